import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb
import openroad

# TARGETS
# The specification's floorplan and test targets, by level. The L is sized for 53%; placement adds taps,
# tie cells and repair buffers, so one point over it is allowed.
TARGETS = {
    "zdec_lane": {
        "utilization_pct": 53.0,
        "utilization_tolerance_pct": 1.0,
        "own_chains": 8,
        "joined_chains": 0,
        "output_lockup": True,
    },
    "zdec": {
        "own_chains": 4,
        # Each upper lane's chain k is joined to the facing lower lane's chain k, so a pair of lanes gives
        # eight joined chains; the count is set from the LANES parameter (--lanes).
        "joined_chains": None,
        "output_lockup": False,
        "channel_um": 10.0,
    },
}
CHAIN_BALANCE = 10
EDGE_TOLERANCE_UM = 1.0
SRAM_ORIENTS = {"R0", "MY"}
LANE_ORIENTS = {"R0", "MX"}

TOP_PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^m_axis_", "east"),
    (r"^(s_axil_|axil_clk$|axil_rst_n$)", "south"),
    (r"^(tck|trst_n|tms|tdi|tdo)$", "south"),
    (r"^(clk|rst_n)$", "south"),
    (r"^(scan_in|scan_en$|test_mode$)", "north"),
    (r"^scan_out", "south"),
]
SYNC_FIRST_STAGE = re.compile(r"\.meta($|\$|_reg)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")

misses = []


def report(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
    if not ok:
        misses.append(name)


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(value, dbu):
    return value / dbu


def overlaps(box, x_low, y_low, x_high, y_high):
    return box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low


def net_loads(net, seen):
    """Chain elements fed by a net, through buffers and inverters that repair may have added."""
    found = []
    for term in net.getBTerms():
        if str(term.getIoType()) == "OUTPUT" and term.getName().startswith("scan_out"):
            found.append(("port", term))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        if master.getName().startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.getName().startswith("DLL") and pin == "D":
            found.append(("latch", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", term))
        elif PASS_THROUGH.match(master.getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() and output.getNet().getName() not in seen:
                    seen.add(output.getNet().getName())
                    found.extend(net_loads(output.getNet(), seen))
    return found


def wire_points(net):
    """Layer and location of every point of a net's routed wire."""
    wire = net.getWire()
    if not wire:
        return []
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            points.append((layer, point[0], point[1]))
    return points


def output_net(inst, pin):
    term = inst.findITerm(pin)
    return term.getNet() if term else None


clock_roots = {}


def clock_root(net):
    start = net.getName()
    if start in clock_roots:
        return clock_roots[start]
    root = start
    for _ in range(64):
        ports = [term for term in net.getBTerms() if str(term.getIoType()) == "INPUT"]
        if ports:
            root = ports[0].getName()
            break
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            root = net.getName()
            break
        upstream = None
        for pin in ("CLK", "A"):
            term = drivers[0].findITerm(pin)
            if term and term.getNet():
                upstream = term.getNet()
                break
        if upstream is None:
            root = net.getName()
            break
        net = upstream
    clock_roots[start] = root
    return root


def chain_span(block, start, elements, end):
    """Manhattan length of a chain through the centres of its placed elements, in um."""
    points = []
    for term in (start, end):
        box = term.getBPins()[0].getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    path = [points[0]]
    for kind, name, _ in elements:
        if kind == "block":
            continue
        box = block.findInst(name).getBBox()
        path.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    path.append(points[1])
    span = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(path, path[1:]))
    return span / block.getDefUnits()


def trace_chain(block, start):
    """Follows one chain from a scan input port to the port where it leaves."""
    elements = []
    net = start.getNet()
    visited = set()
    while net is not None:
        loads = net_loads(net, {net.getName()})
        if len(loads) != 1:
            return elements, None, f"net {net.getName()} feeds {len(loads)} chain elements"
        kind, item = loads[0]
        if kind == "port":
            return elements, item, None
        if kind == "block":
            inst = item.getInst()
            pin = item.getMTerm().getName().replace("scan_in", "scan_out")
            elements.append(("block", inst.getName(), None))
            net = output_net(inst, pin)
            continue
        if item.getName() in visited:
            return elements, None, f"loop at {item.getName()}"
        visited.add(item.getName())
        clock_net = output_net(item, "CLK")
        clock = clock_root(clock_net) if clock_net else None
        elements.append((kind, item.getName(), clock))
        net = output_net(item, "QN" if kind == "flop" else "Q")
    return elements, None, "chain ends on an open output"


def check_chains(block, target, settings):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^DFF(?!ASR)", inst.getMaster().getName())
                   and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    asynchronous = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASR")]
    report("plain flops left", not plain_flops, f"{len(plain_flops)} (asynchronous reset or set, kept out: {len(asynchronous)})")

    starts = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in")),
                    key=lambda term: int(re.search(r"\d+", term.getName()).group()))
    own = []
    joined = []
    chained = set()
    chain_length = 0.0
    for start in starts:
        if start.getNet() is None or not net_loads(start.getNet(), set()):
            continue
        elements, end, fault = trace_chain(block, start)
        name = start.getName()
        if fault:
            report(f"chain {name}", False, fault)
            continue
        start_index = re.search(r"\d+", name).group()
        end_index = re.search(r"\d+", end.getName()).group()
        report(f"chain {name} ends on its own output", start_index == end_index, end.getName())

        chain_length += chain_span(block, start, elements, end)
        flops = [element for element in elements if element[0] == "flop"]
        chained.update(element[1] for element in flops)
        (joined if any(element[0] == "block" for element in elements) else own).append((name, len(flops)))

        lockup_misses = []
        for index in range(1, len(elements)):
            before, after = elements[index - 1], elements[index]
            if before[0] == "flop" and after[0] == "flop" and before[2] != after[2]:
                lockup_misses.append(f"{before[1]} ({before[2]}) to {after[1]} ({after[2]})")
            if before[0] == "block" and after[0] == "block":
                lockup_misses.append(f"{before[1]} to {after[1]}")
        if target["output_lockup"] and (not elements or elements[-1][0] != "latch"):
            lockup_misses.append("scan output")
        report(f"chain {name} lockup latches", not lockup_misses,
               ", ".join(lockup_misses) if lockup_misses else f"{sum(e[0] == 'latch' for e in elements)} latches")

        segment_ends = [elements[index - 1][1] for index in range(1, len(elements))
                        if elements[index - 1][0] == "flop" and elements[index][0] != "flop"
                        and SYNC_FIRST_STAGE.search(elements[index - 1][1])]
        if segment_ends:
            print(f"INFO chain {name} changes clock after a synchronizer first stage: {', '.join(segment_ends)}")
        last_flop = next((element[1] for element in reversed(elements) if element[0] == "flop"), "")
        report(f"chain {name} end", not SYNC_FIRST_STAGE.search(last_flop), f"{last_flop or 'no flop'}")

    configured = settings.get("SCAN_CHAINS")
    if configured is None:
        print("INFO SCAN_CHAINS is not set in the flow settings, so the stitching takes its default of 8")
    else:
        report("SCAN_CHAINS setting", int(configured) == target["own_chains"],
               f"{configured} (target {target['own_chains']})")
    report("own chains", len(own) == target["own_chains"], f"{len(own)} (target {target['own_chains']})")
    report("lane chains joined", len(joined) == target["joined_chains"],
           f"{len(joined)} (target {target['joined_chains']})")
    if own:
        lengths = [length for _, length in own]
        report("chain balance", max(lengths) - min(lengths) <= CHAIN_BALANCE,
               f"{min(lengths)} to {max(lengths)} flops (at most {CHAIN_BALANCE} apart)")
    print(f"INFO scan chain length, Manhattan between placed elements: {chain_length:.0f} um")
    unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    report("scan flops on a chain", not unchained,
           f"{len(scan_flops) - len(unchained)} of {len(scan_flops)}" + (f", first off: {unchained[0]}" if unchained else ""))


def check_layers(block, tech, limits, settings):
    routing = limits.get("routing", {})
    signal_top = tech.findLayer(routing.get("top_layer", "M6"))
    supply_top = tech.findLayer(routing.get("top_supply_layer", routing.get("top_layer", "M6")))
    configured = settings.get("MAX_ROUTING_LAYER")
    if configured is not None:
        layer = tech.findLayer(configured)
        report("MAX_ROUTING_LAYER setting", layer is not None and layer.getRoutingLevel() <= signal_top.getRoutingLevel(),
               f"{configured} (limit {signal_top.getName()})")

    def highest(layers):
        levels = [layer for layer in layers if layer is not None and layer.getRoutingLevel() > 0]
        return max(levels, key=lambda layer: layer.getRoutingLevel()) if levels else None

    signal_layers = []
    supply_layers = []
    for term in block.getBTerms():
        layers = supply_layers if term.getSigType() in ("POWER", "GROUND") else signal_layers
        for pin in term.getBPins():
            layers.extend(box.getTechLayer() for box in pin.getBoxes())
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                supply_layers.extend(box.getTechLayer() for box in wire.getWires() if not box.isVia())
        else:
            signal_layers.extend(layer for layer, _, _ in wire_points(net))
    top_signal = highest(signal_layers)
    top_supply = highest(supply_layers)
    report("signal and pin layers", top_signal is None or top_signal.getRoutingLevel() <= signal_top.getRoutingLevel(),
           f"up to {top_signal.getName() if top_signal else 'none'} (limit {signal_top.getName()})")
    report("supply layers", top_supply is None or top_supply.getRoutingLevel() <= supply_top.getRoutingLevel(),
           f"up to {top_supply.getName() if top_supply else 'none'} (limit {supply_top.getName()})")


def check_lane_floorplan(block, target):
    dbu = block.getDefUnits()
    die = block.getDieArea()
    core = block.getCoreArea()
    notch_x = die.xMin() + die.dx() * 2 / 3
    notch_y = die.yMin() + die.dy() * 2 / 3
    notch = (notch_x, notch_y, die.xMax(), die.yMax())
    print(f"INFO notch: ({microns(notch_x, dbu):.3f}, {microns(notch_y, dbu):.3f}) to the north-east corner")

    # UTILIZATION OVER THE L
    cut_x = max(0, core.xMax() - max(core.xMin(), notch_x))
    cut_y = max(0, core.yMax() - max(core.yMin(), notch_y))
    l_area = core.dx() * core.dy() - cut_x * cut_y
    # Filler cells are left out, so that a routed DEF reads the same as a placed one.
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if str(inst.getMaster().getType()) != "CORE_SPACER")
    utilization = 100.0 * cell_area / l_area
    limit = target["utilization_pct"] + target["utilization_tolerance_pct"]
    report("utilization over the L", utilization <= limit,
           f"{utilization:.1f}% of {l_area / dbu / dbu:.0f} um2 (target {target['utilization_pct']:.0f}%, at most {limit:.0f}%)")

    # NOTCH
    cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *notch)]
    report("cells in the notch", not cells, f"{len(cells)}" + (f", such as {cells[0]}" if cells else ""))
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *notch)]
    report("rows in the notch", not rows, f"{len(rows)}" + (f", such as {rows[0]}" if rows else ""))
    supply = 0
    wires = 0
    edge_rails = 0
    # The top rail of the rows just below the notch, and its vias, are centred on the notch's south edge and
    # reach half their width (at most 23 nm) into it, as the rail of the top's own first row there does from
    # the other side.
    rail_height = dbu // 10
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not overlaps(box, *notch):
                        continue
                    if box.yMin() + box.yMax() == 2 * notch_y and box.yMax() - box.yMin() <= rail_height:
                        edge_rails += 1
                    else:
                        supply += 1
        else:
            wires += sum(1 for _, x, y in wire_points(net) if notch[0] < x <= notch[2] and notch[1] < y <= notch[3])
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            supply += sum(1 for pin in term.getBPins() for box in pin.getBoxes() if overlaps(box, *notch))
    report("supply shapes in the notch", supply == 0, f"{supply}")
    print(f"INFO rails centred on the notch's south edge: {edge_rails}")
    report("signal wires in the notch", wires == 0, f"{wires}")
    obstructions = sum(1 for obstruction in block.getObstructions() if overlaps(obstruction.getBBox(), *notch))
    print(f"INFO routing obstructions over the notch: {obstructions}")

    # PORTS ON THE NOTCH'S INNER EDGES
    tolerance = EDGE_TOLERANCE_UM * dbu
    off_edge = []
    ports = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        for pin in term.getBPins():
            box = pin.getBBox()
            west = abs(box.xMax() - notch_x) <= tolerance and box.yMin() >= notch_y - tolerance
            south = abs(box.yMax() - notch_y) <= tolerance and box.xMin() >= notch_x - tolerance
            if not (west or south) or overlaps(box, notch_x + tolerance, notch_y + tolerance, die.xMax(), die.yMax()):
                off_edge.append(term.getName())
    report("ports on the notch's inner edges", not off_edge,
           f"{ports - len(off_edge)} of {ports}" + (f", first off: {off_edge[0]}" if off_edge else ""))


def lane_notch(inst):
    """The notch of a placed lane in the top's frame; the lane's own notch is its north-east third."""
    box = inst.getBBox()
    width = (box.xMax() - box.xMin()) / 3
    height = (box.yMax() - box.yMin()) / 3
    orient = str(inst.getOrient())
    east = orient in ("R0", "MX")
    north = orient in ("R0", "MY")
    x_low = box.xMax() - width if east else box.xMin()
    y_low = box.yMax() - height if north else box.yMin()
    return (x_low, y_low, x_low + width, y_low + height)


def check_top_floorplan(block, target):
    dbu = block.getDefUnits()
    die = block.getDieArea()
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "zdec_lane"]
    report("lanes placed", len(lanes) == target["lanes"], f"{len(lanes)} (LANES {target['lanes']})")
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in lanes if str(inst.getOrient()) not in LANE_ORIENTS]
    report("lane orientation", not bad, ", ".join(bad) or "R0 and MX only")

    # CHANNELS BETWEEN LANES
    widest = 0.0
    for lane in lanes:
        box = lane.getBBox()
        right = [other.getBBox().xMin() - box.xMax() for other in lanes
                 if other is not lane and other.getBBox().xMin() >= box.xMax()
                 and overlaps(other.getBBox(), other.getBBox().xMin(), box.yMin(), other.getBBox().xMax(), box.yMax())]
        above = [other.getBBox().yMin() - box.yMax() for other in lanes
                 if other is not lane and other.getBBox().yMin() >= box.yMax()
                 and overlaps(other.getBBox(), box.xMin(), other.getBBox().yMin(), box.xMax(), other.getBBox().yMax())]
        for gaps in (right, above):
            if gaps:
                widest = max(widest, min(gaps) / dbu)
    report("channels between lanes", widest <= target["channel_um"], f"widest {widest:.2f} um (at most {target['channel_um']:.0f} um)")

    # TOP CELLS OFF THE LANES' L
    # A top cell may lie in a lane's notch and reach past the lane's outline into a channel; only the part
    # of it inside the outline must lie in the notch.
    intruders = []
    for lane in lanes:
        box = lane.getBBox()
        notch = lane_notch(lane)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not overlaps(inst.getBBox(), box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                continue
            cell = inst.getBBox()
            inside = (max(cell.xMin(), box.xMin()), max(cell.yMin(), box.yMin()),
                      min(cell.xMax(), box.xMax()), min(cell.yMax(), box.yMax()))
            if not (inside[0] >= notch[0] and inside[1] >= notch[1] and inside[2] <= notch[2] and inside[3] <= notch[3]):
                intruders.append(inst.getName())
    report("top cells off the lanes' L", not intruders, f"{len(intruders)}" + (f", such as {intruders[0]}" if intruders else ""))

    # PIN SIDES
    tolerance = EDGE_TOLERANCE_UM * dbu
    wrong = []
    checked = 0
    for term in block.getBTerms():
        side = next((side for pattern, side in TOP_PIN_SIDES if re.match(pattern, term.getName())), None)
        if side is None:
            continue
        checked += 1
        for pin in term.getBPins():
            box = pin.getBBox()
            on_side = {
                "west": box.xMin() <= die.xMin() + tolerance,
                "east": box.xMax() >= die.xMax() - tolerance,
                "south": box.yMin() <= die.yMin() + tolerance,
                "north": box.yMax() >= die.yMax() - tolerance,
            }[side]
            if not on_side:
                wrong.append(f"{term.getName()} (not {side})")
    report("pin sides", not wrong and checked > 0, f"{checked - len(wrong)} of {checked}" + (f", first off: {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits (limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a hardened lane")
    parser.add_argument("--lanes", type=int, help="the top's LANES parameter; the top level needs it")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
    tech = openroad.Tech()
    for lef in lefs + arguments.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    settings = read_make_settings(arguments.config)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    level = block.getName()
    if level not in TARGETS:
        report("level", False, f"{level} has no targets here")
        return 1
    target = dict(TARGETS[level])
    if level == "zdec":
        if arguments.lanes is None:
            report("LANES", False, "not given (--lanes)")
            return 1
        target["lanes"] = arguments.lanes
        target["joined_chains"] = 8 * (arguments.lanes // 2)
    print(f"INFO level {level}, {len(block.getInsts())} instances")

    macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if str(inst.getOrient()) not in SRAM_ORIENTS]
    report("SRAM orientation", not bad, ", ".join(bad) or f"{len(macros)} macros in R0 or MY")

    if level == "zdec_lane":
        check_lane_floorplan(block, target)
    else:
        check_top_floorplan(block, target)
    check_layers(block, design.getTech().getDB().getTech(), limits, settings)
    check_chains(block, target, settings)

    print(f"{len(misses)} misses" if misses else "all targets met")
    return 1 if misses else 0


sys.exit(main())
