import argparse
import os
import re
import sys
from collections import defaultdict

import openroad

# The requirements' target for wire that only scan needs, in percent of the routed signal wire.
LIMIT_PCT = 3.0
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
LOCKUP = re.compile(r"(^|\.)scan_(join_)?lockup")
SCAN_OUT = re.compile(r"^scan_out")
TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")


def unescape(name):
    return name.replace("\\", "")


# DEF WIRES
# Each net's routing is read straight from the DEF as segments (layer, x1, y1, x2, y2), vias (bottom, top,
# x, y) and patches (layer, x, y, length), so that lengths are the router's own centrelines.
def parse_route(text, via_layers):
    segments, vias, patches = [], [], []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
            elif token == "RECT":
                index += 1
                x1, y1, x2, y2 = (int(value) for value in tokens[index].strip("()").split())
                patches.append((layer, last[0], last[1], abs(abs(x2 - x1) - abs(y2 - y1))))
            elif token == "VIRTUAL":
                index += 1
                values = tokens[index].strip("()").split()
                last = (int(values[0]), int(values[1]))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token != "TAPER":
                if token not in via_layers:
                    sys.exit(f"scan wire: via {token} has no layers")
                bottom, top = via_layers[token]
                vias.append((bottom, top, last[0], last[1]))
                layer = top if layer == bottom else bottom
            index += 1
    return segments, vias, patches


def read_def_wires(path, via_layers):
    routes = {}
    with open(path) as def_file:
        in_nets = False
        statement = []
        for line in def_file:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = unescape(text.split()[1])
                use = re.search(r"\+\s*USE\s+(\S+)", text)
                routes[name] = (use.group(1) if use else "SIGNAL", parse_route(text, via_layers))
    return routes


# A patch counts as its long side less its short side, as the database counts it.
def wire_length(segments, patches):
    return (sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in segments)
            + sum(patch[3] for patch in patches))


# PIN SHAPES
# Pin rectangles of a placed instance in block coordinates, by layer. DEF places the turned cell's lower
# left corner at the location.
def turn(orient, width, height, x, y):
    return {
        "R0": (x, y), "R180": (width - x, height - y), "MY": (width - x, y), "MX": (x, height - y),
        "R90": (height - y, x), "R270": (y, width - x), "MXR90": (y, x), "MYR90": (height - y, width - x),
    }[orient]


def iterm_shapes(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    orient = inst.getOrient()
    origin_x, origin_y = inst.getLocation()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                continue
            corners = [turn(orient, master.getWidth(), master.getHeight(), x, y)
                       for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
            xs = sorted(point[0] + origin_x for point in corners)
            ys = sorted(point[1] + origin_y for point in corners)
            shapes.append((box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1]))
    return shapes


def bterm_shapes(bterm):
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer() is not None]


# SCAN LOADS
# A load is a scan load when it exists only for test: a scan flop's SI or SE, a clock gate's SE, a lockup
# latch's D or clock, a scan output port, a block's scan input or enable, or a repeater input whose output
# net carries only scan loads.
def load_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if master.startswith("SDFH") and pin == "SI":
        return "chain"
    if (master.startswith("SDFH") or master.startswith("ICG")) and pin == "SE":
        return "enable"
    if LOCKUP.search(unescape(inst.getName())) and pin in ("D", "CLK"):
        return "chain"
    # At the top, a hardened lane's scan pins are loads of the top's chains and enable tree.
    if inst.getMaster().isBlock() and pin.startswith("scan_in"):
        return "chain"
    if inst.getMaster().isBlock() and pin == "scan_en":
        return "enable"
    return None


def classify(block):
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    loads = {}
    drivers = {}
    for net in nets:
        name = unescape(net.getName())
        loads[name] = []
        drivers[name] = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers[name].append(("iterm", iterm))
            elif iterm.isInputSignal():
                loads[name].append(("iterm", iterm, load_kind(iterm)))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                drivers[name].append(("bterm", bterm))
            elif SCAN_OUT.match(bterm.getName()):
                loads[name].append(("bterm", bterm, "chain"))
            else:
                loads[name].append(("bterm", bterm, None))

    # Repeaters on scan links pass their output net's kind back to their input, repeated until nothing
    # changes so that a string of repeaters is followed to its end.
    kind_of = {}
    changed = True
    while changed:
        changed = False
        for name, entries in loads.items():
            kinds = {entry[2] for entry in entries}
            kind = None
            if entries and None not in kinds:
                kind = "chain" if "chain" in kinds else "enable"
            if kind_of.get(name) != kind:
                kind_of[name] = kind
                changed = True
        for name, entries in loads.items():
            for position, entry in enumerate(entries):
                if entry[0] != "iterm" or entry[2] is not None:
                    continue
                inst = entry[1].getInst()
                if not REPEATER.match(inst.getMaster().getName()):
                    continue
                outputs = [iterm.getNet() for iterm in inst.getITerms()
                           if iterm.isOutputSignal() and iterm.getNet() is not None]
                if outputs and kind_of.get(unescape(outputs[0].getName())):
                    entries[position] = (entry[0], entry[1], kind_of[unescape(outputs[0].getName())])
                    changed = True
    return loads, drivers, kind_of


# SHARED NETS
# The routed wire of a net is a graph of segment pieces and vias. Leaves that are not a functional pin are
# cut away until none is left; what was cut is the wire that only the scan loads need.
def scan_branch(segments, vias, patches, functional_shapes, scan_shapes):
    nodes = set()
    for layer, x1, y1, x2, y2 in segments:
        nodes.add((layer, x1, y1))
        nodes.add((layer, x2, y2))
    for bottom, top, x, y in vias:
        nodes.add((bottom, x, y))
        nodes.add((top, x, y))
    for layer, x, y, _ in patches:
        nodes.add((layer, x, y))
    by_layer = defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node)

    edges = set()
    for layer, x1, y1, x2, y2 in segments:
        inner = [node for node in by_layer[layer]
                 if min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2)]
        inner.sort(key=lambda node: (node[1], node[2]))
        for first, second in zip(inner, inner[1:]):
            edges.add((first, second, abs(second[1] - first[1]) + abs(second[2] - first[2])))
    for bottom, top, x, y in vias:
        edges.add((min((bottom, x, y), (top, x, y)), max((bottom, x, y), (top, x, y)), 0))

    # Nodes on one pin's shapes are joined through the pin, and every functional pin's nodes are kept.
    def touching(shapes):
        found = []
        for layer, x_min, y_min, x_max, y_max in shapes:
            found.extend(node for node in by_layer[layer]
                         if x_min <= node[1] <= x_max and y_min <= node[2] <= y_max)
        return found

    keep = set()
    unmatched = 0
    pins = [(True, shapes) for shapes in functional_shapes] + [(False, shapes) for shapes in scan_shapes]
    for functional, shapes in pins:
        touched = touching(shapes)
        if functional:
            keep.update(touched)
            unmatched += not touched
        for node in touched[1:]:
            edges.add((min(touched[0], node), max(touched[0], node), 0))

    adjacent = defaultdict(set)
    for edge in edges:
        if edge[0] != edge[1]:
            adjacent[edge[0]].add(edge)
            adjacent[edge[1]].add(edge)
    total = sum(edge[2] for edge in edges)
    cut = 0
    leaves = [node for node in adjacent if len(adjacent[node]) == 1 and node not in keep]
    while leaves:
        node = leaves.pop()
        if len(adjacent[node]) != 1 or node in keep:
            continue
        edge = adjacent[node].pop()
        other = edge[1] if edge[0] == node else edge[0]
        adjacent[other].discard(edge)
        cut += edge[2]
        if len(adjacent[other]) == 1 and other not in keep:
            leaves.append(other)
    return cut, total, unmatched


# The function pins' half-perimeter is a lower bound on any tree that joins them, so the routed length above
# it bounds the scan branches from above.
def half_perimeter(entries):
    boxes = [entry[1].getBBox() for entry in entries]
    if len(boxes) < 2:
        return 0
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    return max(xs) - min(xs) + max(ys) - min(ys)


def shapes_of(entry):
    return iterm_shapes(entry[1]) if entry[0] == "iterm" else bterm_shapes(entry[1])


# PORT LEGS
# The wire between a scan port and the first or last scan cell behind its repeaters carries only scan, and
# cannot be shorter than the Manhattan distance between the two pins. This bounds what any routing of the
# same pins and placement can reach.
def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) and not inst.getMaster().isBlock()


def leg_end(bterm):
    net = bterm.getNet()
    output = bterm.getIoType() == "OUTPUT"
    for _ in range(1000):
        if output:
            ends = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        else:
            ends = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(ends) != 1 or not is_repeater(ends[0].getInst()):
            return ends
        inst = ends[0].getInst()
        follow = [iterm for iterm in inst.getITerms()
                  if (iterm.isInputSignal() if output else iterm.isOutputSignal()) and iterm.getNet() is not None]
        net = follow[0].getNet()
    return []


def port_legs(block):
    total = 0
    legs = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(("scan_in", "scan_out")) or bterm.getNet() is None:
            continue
        port_x, port_y = centre(bterm.getBBox())
        ends = leg_end(bterm)
        if not ends:
            continue
        total += min(abs(x - port_x) + abs(y - port_y) for x, y in (centre(iterm.getBBox()) for iterm in ends))
        legs += 1
    return legs, total


def main():
    parser = argparse.ArgumentParser(description="Routed wire that only scan needs, against the total.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a hardened lane")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent")
    parser.add_argument("--nets", help="write each net with scan wire and its figures here")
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
    dbu = block.getDefUnits()

    via_layers = {}
    for via in list(tech.getDB().getTech().getVias()) + list(block.getVias()):
        via_layers[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())
    routes = read_def_wires(arguments.def_file, via_layers)
    loads, drivers, kind_of = classify(block)

    # TOTALS
    # The database's own wire length of every net must equal the length read from the DEF.
    database_length = {}
    for net in block.getNets():
        wire = net.getWire()
        database_length[unescape(net.getName())] = wire.getLength() if wire is not None else 0
    mismatches = []
    total = 0
    figures = {"chain": [0, 0], "enable": [0, 0], "branch": [0, 0]}
    shared_total = 0
    bound = 0
    unmatched_nets = 0
    unrouted = []
    rows = []
    for name, (use, (segments, vias, patches)) in routes.items():
        if use in ("POWER", "GROUND"):
            continue
        length = wire_length(segments, patches)
        total += length
        if name not in loads:
            sys.exit(f"scan wire: net {name} of the DEF is not in the database")
        if length != database_length[name]:
            mismatches.append(name)
        kinds = {entry[2] for entry in loads[name]}
        kind = kind_of.get(name)
        if kind:
            figures[kind][0] += 1
            figures[kind][1] += length
            rows.append((name, kind, length, length))
            continue
        if not kinds - {None}:
            continue
        if not segments:
            unrouted.append(name)
            continue
        functional_pins = [entry for entry in loads[name] if entry[2] is None] + drivers[name]
        functional = [shapes_of(entry) for entry in functional_pins]
        scan = [shapes_of(entry) for entry in loads[name] if entry[2] is not None]
        cut, graph_total, unmatched = scan_branch(segments, vias, patches, functional, scan)
        unmatched_nets += unmatched > 0
        figures["branch"][0] += 1
        figures["branch"][1] += cut
        shared_total += length
        bound += max(cut, length - half_perimeter(functional_pins))
        rows.append((name, "branch", cut, length))

    if arguments.nets:
        with open(arguments.nets, "w") as table:
            table.write("net\tkind\tscan_um\tnet_um\n")
            for name, kind, scan_length, length in sorted(rows, key=lambda row: -row[2]):
                table.write(f"{name}\t{kind}\t{scan_length / dbu:.3f}\t{length / dbu:.3f}\n")

    # REPORT
    scan_total = sum(figure[1] for figure in figures.values())
    share = 100.0 * scan_total / total if total else 100.0
    print(f"scan wire: {arguments.def_file}")
    print("scan wire: scan-only wire is the routed length of every net whose loads are all scan loads (SI, SE,")
    print("scan wire: lockup latch D and clock, scan_out, a block's scan_in or scan_en, or a repeater that drives")
    print("scan wire: such a net), and on a net shared with the function, the routed branches that reach scan")
    print("scan wire: loads only. It is taken over the routed length of every signal and clock net.")
    print(f"scan wire: routed signal wire {total / dbu:.1f} um on {len(routes)} nets")
    print(f"scan wire: scan chain nets, {figures['chain'][0]} nets, {figures['chain'][1] / dbu:.1f} um")
    print(f"scan wire: scan enable nets, {figures['enable'][0]} nets, {figures['enable'][1] / dbu:.1f} um")
    print(f"scan wire: scan branches of shared nets, {figures['branch'][0]} nets, "
          f"{figures['branch'][1] / dbu:.1f} um of their {shared_total / dbu:.1f} um")
    bound_share = 100.0 * (scan_total - figures["branch"][1] + bound) / total if total else 100.0
    print(f"scan wire: upper bound with each shared net's wire over its function pins' half-perimeter, "
          f"{bound / dbu:.1f} um, giving {bound_share:.2f}% (not checked)")
    legs, leg_length = port_legs(block)
    print(f"scan wire: lower bound of the {legs} legs between the scan ports and their first or last scan cell, "
          f"{leg_length / dbu:.1f} um, {100.0 * leg_length / total if total else 0:.2f}% (not checked)")
    if unmatched_nets:
        print(f"scan wire: {unmatched_nets} shared nets have a functional pin that no wire reaches; their cut "
              f"wire counts as scan, so the figure is an upper bound")
    if unrouted:
        print(f"scan wire: {len(unrouted)} shared nets have no routing ({', '.join(unrouted[:5])})")
    if mismatches:
        print(f"scan wire: {len(mismatches)} nets read with another length than the database's "
              f"({', '.join(mismatches[:5])})")
    ok = total > 0 and not unrouted and not mismatches and share < arguments.limit
    print(f"{'PASS' if ok else 'FAIL'} scan-only wire: {scan_total / dbu:.1f} um, {share:.2f}% of routed "
          f"signal wire (limit {arguments.limit:g}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
