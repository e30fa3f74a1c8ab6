#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b")
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
SINGLE_PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")
JOIN = re.compile(r"scan join: (\w+)\[(\d+)\] -> (\S+) chain (\d+) -> lockup (\S+) -> (\S+) chain (\d+) -> (\w+)\[(\d+)\]")

# The stitching keeps these off the end of a chain, as synchronizer first stages.
SYNC_FIRST_STAGE = re.compile(r"\.meta(\$|_reg|$)")
BALANCE_LIMIT = 10


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_report(path):
    """Chains by port index, each a list of (kind, instance, clock) in shift order."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 4 or fields[0] == "chain":
                continue
            chain, _, kind, instance = fields[:4]
            if kind not in ("flop", "lockup"):
                raise ValueError(f"chain report: unknown element kind {kind}")
            clock = fields[4] if len(fields) > 4 else ""
            chains.setdefault(int(chain), []).append((kind, instance, clock))
    if not chains:
        raise ValueError(f"chain report {path} lists no chain")
    return chains


def read_joins(paths):
    """Joined lane chains by port index, as (upper lane, chain, lower lane, chain, lockup latch), from the
    stitching's join report or the placement logs."""
    joins = {}
    for path in paths:
        files = sorted(glob.glob(os.path.join(path, "*.log"))) if os.path.isdir(path) else [path]
        for name in files:
            with open(name, errors="replace") as log:
                for line in log:
                    match = JOIN.search(line)
                    if not match:
                        continue
                    _, entry, upper, upper_chain, latch, lower, lower_chain, _, leave = match.groups()
                    if entry != leave:
                        raise ValueError(f"scan join enters on port {entry} and leaves on {leave}: {line.strip()}")
                    join = (upper.replace("\\", ""), int(upper_chain), lower.replace("\\", ""), int(lower_chain),
                            latch.replace("\\", ""))
                    if joins.get(int(entry), join) != join:
                        raise ValueError(f"two different joins for port {entry} in {paths}")
                    joins[int(entry)] = join
    if not joins:
        raise ValueError(f"no 'scan join:' line in {' '.join(paths)}")
    return joins


class Netlist:
    """One flat module: its ports, instances as (master, pins), and the driver of every net.

    Bus pins of a block are split into bits when the block's ports are given."""

    def __init__(self, path, blocks=None):
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        blocks = blocks or {}

        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("module"):
                modules += 1
                self.module = statement.split()[1].split("(")[0]
                continue
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, names = port.groups()
                for name in names.split(","):
                    width = None if msb is None else (int(msb), int(lsb))
                    self.ports[plain_name(name)] = (direction, width)
                continue
            if DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise ValueError(f"netlist: assignment not understood: {statement[:80]}")
                self.drivers[plain_name(match.group(1))] = ("assign", "BUF_assign", plain_name(match.group(2)), "Y")
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                continue
            master, name, body = match.groups()
            name = plain_name(name)
            block = blocks.get(master)
            pins = {}
            outputs = set(OUTPUT_PINS)
            # Bus pins matter only on blocks, whose chains pass through them, so a macro's are passed over.
            for pin, bits in BUS_PIN.findall(body) if block is not None else []:
                if pin not in block or block[pin][1] is None:
                    raise ValueError(f"netlist: bus pin {pin} of {name} ({master}) has no known width")
                msb, lsb = block[pin][1]
                nets = [plain_name(net) for net in bits.split(",")]
                indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                if len(nets) != len(indices):
                    raise ValueError(f"netlist: pin {pin} of {name} has {len(nets)} bits, not {len(indices)}")
                for index, net in zip(indices, nets):
                    pins[f"{pin}[{index}]"] = net
            for pin, net in SINGLE_PIN.findall(BUS_PIN.sub("", body)):
                pins[pin] = plain_name(net)
            if block is not None:
                outputs = {pin for pin in pins if block.get(pin.split("[")[0], ("",))[0] == "output"}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs and net:
                    self.drivers[net] = (name, master, pins.get("A"), pin)
        if modules != 1:
            raise ValueError(f"netlist {path} holds {modules} modules, not one flat module")

    def trace_back(self, net):
        """Inverters between a net and the element behind it, that element's driver entry and its net."""
        count = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return count, None, net
            master, input_net = driver[1], driver[2]
            if not REPEATER.match(master) or input_net is None:
                return count, driver, net
            if INVERTER.match(master):
                count += 1
            net = input_net
        raise ValueError(f"netlist: repeater loop behind {net}")


def read_netlist(path):
    """Instances by name as (master, pins) and the driver of every net, for one flat module."""
    netlist = Netlist(path)
    return netlist.instances, netlist.drivers


class Chain:
    """Expected behaviour of one chain: flops, lockup latches, inverters on its links, the parity seen at
    each probed flop's QN, and what was found wrong in its netlist."""

    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.lockups = 0
        self.link_inverters = 0
        self.elements = []
        self.faults = []

    @property
    def inversions(self):
        return self.flops + self.link_inverters

    def add(self, kind, path, name, clock, inverters_before):
        self.link_inverters += inverters_before
        if kind == "flop":
            self.flops += 1
        else:
            self.lockups += 1
        parity = (self.flops + self.link_inverters) % 2
        self.elements.append((kind, path, name, clock, self.flops - 1, parity))

    def row(self):
        return (self.index, self.flops, self.lockups, self.link_inverters, self.inversions)


def element_pins(kind):
    return ("SI", "QN") if kind == "flop" else ("D", "Q")


# Lengths come from the report. Every SDFH flop inverts, because it has only QN, and placement can put
# inverters on a link, so those are counted in the netlist behind each element's scan input and behind
# the scan output. Each link is also traced back to the element that the report puts before it.
def trace_chain(netlist, chain, elements, entry_net, path="", exit_net=None):
    previous = None
    for kind, name, clock in elements:
        if name not in netlist.instances:
            raise ValueError(f"chain {chain.index}: {name} from the report is not in the netlist")
        master, pins = netlist.instances[name]
        in_pin, _ = element_pins(kind)
        if in_pin not in pins:
            raise ValueError(f"chain {chain.index}: {name} ({master}) has no {in_pin} connection")
        inverters, driver, source = netlist.trace_back(pins[in_pin])
        expected = entry_net if previous is None else previous
        found = source if driver is None else driver[0]
        if found != expected:
            chain.faults.append(f"{path}{name} is fed from {found}, the report puts {expected} before it")
        chain.add(kind, path, name, clock, inverters)
        previous = name
    if exit_net is not None:
        inverters, driver, source = netlist.trace_back(exit_net)
        found = source if driver is None else driver[0]
        if found != previous:
            chain.faults.append(f"{exit_net} is fed from {found}, the report ends the chain on {previous}")
        chain.link_inverters += inverters
    return previous


def lane_chains(netlist, chains, in_port="scan_in", out_port="scan_out"):
    result = {}
    for index in sorted(chains):
        chain = Chain(index)
        trace_chain(netlist, chain, chains[index], f"{in_port}[{index}]", exit_net=f"{out_port}[{index}]")
        result[index] = chain
    return result


def chain_table(netlist_path, report_path, out_port="scan_out"):
    netlist = Netlist(netlist_path)
    chains = lane_chains(netlist, read_report(report_path), out_port=out_port)
    return [chain.row() for chain in chains.values()]


# A joined chain runs from the top's scan input through the upper lane's chain, the pocket's lockup latch
# and the lower lane's chain to the top's scan output. The lane's own inverters and parities come from the
# lane netlist and report, the links between from the top netlist.
def join_chain(top, lane, lane_chain_of, index, join, in_port="scan_in", out_port="scan_out"):
    upper, upper_index, lower, lower_index, latch = join
    chain = Chain(index)
    for name in (upper, lower):
        if name not in top.instances or top.instances[name][0] != lane.module:
            raise ValueError(f"chain {index}: no {lane.module} instance {name} in the top netlist")
    if latch not in top.instances or not top.instances[latch][0].startswith("DLL"):
        raise ValueError(f"chain {index}: no lockup latch {latch} in the top netlist")

    def link(label, net, source, source_pin=None):
        inverters, driver, found = top.trace_back(net)
        if source_pin is None:
            ok = driver is None and found == source
            seen = found if driver is None else driver[0]
            wanted = source
        else:
            ok = driver is not None and driver[0] == source and driver[3] == source_pin
            seen = found if driver is None else f"{driver[0]}/{driver[3]}"
            wanted = f"{source}/{source_pin}"
        if not ok:
            chain.faults.append(f"{label} is fed from {seen}, where the join puts {wanted}")
        chain.link_inverters += inverters

    def lane_part(name, lane_index):
        part = lane_chain_of[lane_index]
        start = chain.link_inverters + chain.flops
        for kind, _, element, clock, position, parity in part.elements:
            chain.elements.append((kind, verilog_name(name) + ".", element, clock, chain.flops + position,
                                   (start + parity) % 2))
        chain.flops += part.flops
        chain.lockups += part.lockups
        chain.link_inverters += part.link_inverters
        chain.faults += [f"{name}: {fault}" for fault in part.faults]

    upper_pins = top.instances[upper][1]
    lower_pins = top.instances[lower][1]
    latch_pins = top.instances[latch][1]
    link(f"{upper}/scan_in[{upper_index}]", upper_pins.get(f"scan_in[{upper_index}]", ""), f"{in_port}[{index}]")
    lane_part(upper, upper_index)
    link(f"{latch}/D", latch_pins.get("D", ""), upper, f"scan_out[{upper_index}]")
    chain.lockups += 1
    chain.elements.append(("lockup", "", latch, "", chain.flops - 1, (chain.flops + chain.link_inverters) % 2))
    link(f"{lower}/scan_in[{lower_index}]", lower_pins.get(f"scan_in[{lower_index}]", ""), latch, "Q")
    lane_part(lower, lower_index)
    link(f"{out_port}[{index}]", f"{out_port}[{index}]", lower, f"scan_out[{lower_index}]")
    return chain


# Rules of the requirements' test section that the netlist's chains can be held to: a lockup latch
# wherever the clock changes, no chain ending on a synchronizer first stage, and chains of one kind
# within 10 flops of each other.
def rule_faults(chains, groups):
    faults = []
    for chain in chains.values():
        clock = None
        latched = False
        last = None
        for kind, path, name, element_clock, _, _ in chain.elements:
            if kind == "lockup":
                latched = True
                continue
            if clock is not None and element_clock != clock and not latched:
                faults.append(f"chain {chain.index}: clock changes from {clock} to {element_clock} at {path}{name} "
                              "without a lockup latch")
            clock = element_clock
            latched = False
            last = path + name
        if last is not None and SYNC_FIRST_STAGE.search(last):
            faults.append(f"chain {chain.index}: ends on the synchronizer first stage {last}")
    for label, indices in groups.items():
        lengths = [chains[index].flops for index in indices]
        if lengths and max(lengths) - min(lengths) > BALANCE_LIMIT:
            faults.append(f"{label} chains hold {min(lengths)} to {max(lengths)} flops, "
                          f"more than {BALANCE_LIMIT} apart")
    return faults


def rule_summary(chains, groups):
    lines = []
    for label, indices in groups.items():
        lengths = [chains[index].flops for index in indices]
        if lengths:
            lines.append(f"{len(indices)} {label} chains of {min(lengths)} to {max(lengths)} flops")
    for chain in chains.values():
        clocks = []
        for kind, _, _, clock, _, _ in chain.elements:
            if kind == "flop" and (not clocks or clocks[-1] != clock):
                clocks.append(clock)
        if len(clocks) > 1:
            lines.append(f"chain {chain.index} runs on {', '.join(clocks)} with {chain.lockups} lockup latches")
    return lines


def top_chains(top_path, lane_path, top_report, lane_report, join_logs, in_port="scan_in", out_port="scan_out"):
    lane = Netlist(lane_path)
    lane_chain_of = lane_chains(lane, read_report(lane_report))
    top = Netlist(top_path, blocks={lane.module: lane.ports})
    joins = read_joins(join_logs)
    own = read_report(top_report)

    width = top.ports.get(in_port, (None, None))[1]
    if width is None:
        raise ValueError(f"top netlist has no bus port {in_port}")
    ports = set(range(min(width), max(width) + 1))
    if set(joins) & set(own):
        raise ValueError(f"ports {sorted(set(joins) & set(own))} are both joined lane chains and top chains")
    if set(joins) | set(own) != ports:
        raise ValueError(f"chains on ports {sorted(set(joins) | set(own))}, the top has {in_port}[{max(ports)}:0]")

    chains = {}
    for index, join in joins.items():
        for lane_index in (join[1], join[3]):
            if lane_index not in lane_chain_of:
                raise ValueError(f"chain {index}: the lane report has no chain {lane_index}")
        chains[index] = join_chain(top, lane, lane_chain_of, index, join, in_port, out_port)
    for index, elements in own.items():
        chain = Chain(index)
        trace_chain(top, chain, elements, f"{in_port}[{index}]", exit_net=f"{out_port}[{index}]")
        chains[index] = chain
    groups = {"joined lane": sorted(joins), "top": sorted(own)}
    return dict(sorted(chains.items())), rule_faults(chains, groups), rule_summary(chains, groups)


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("# chain flops lockups link_inverters inversions\n")
        for row in rows:
            table.write("%d %d %d %d %d\n" % row)


# Probes are the first, middle and last flop of each part of a chain between lockup latches. Each gives
# its chain, its flop position and the parity of the inversions up to its QN.
def probe_points(chains):
    points = []
    for chain in chains.values():
        parts = [[]]
        for element in chain.elements:
            if element[0] == "lockup":
                parts.append([])
            else:
                parts[-1].append(element)
        for part in parts:
            if not part:
                continue
            chosen = sorted({0, len(part) // 2, len(part) - 1})
            for position in chosen:
                _, path, name, _, flop, parity = part[position]
                points.append((chain.index, flop, parity, path + verilog_name(name)))
    return points


def write_probes(path, points, scope):
    with open(path, "w") as out:
        out.write(f"localparam int PROBES = {len(points)};\n")
        out.write("localparam int PROBE_CHAIN [PROBES] = '{%s};\n" % ", ".join(str(p[0]) for p in points))
        out.write("localparam int PROBE_FLOP [PROBES] = '{%s};\n" % ", ".join(str(p[1]) for p in points))
        out.write("localparam bit PROBE_PARITY [PROBES] = '{%s};\n" % ", ".join(str(p[2]) for p in points))
        out.write("wire probe_value [PROBES];\n")
        for number, point in enumerate(points):
            out.write(f"assign probe_value[{number}] = {scope}.{point[3]}.QN;\n")


def main():
    parser = argparse.ArgumentParser(description="Chain table of the scan shift testbench, from a flat netlist and the chain report.")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("table")
    args = parser.parse_args()

    try:
        rows = chain_table(args.netlist, args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    write_table(args.table, rows)
    for index, flops, lockups, inverters, total in rows:
        print(f"chain {index}: {flops} flops, {lockups} lockup latches, {inverters} inverters on links, "
              f"{total} inversions")


if __name__ == "__main__":
    main()
