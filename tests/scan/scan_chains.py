#!/usr/bin/env python3
import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b")


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_report(path):
    """Chains by port index, each a list of (kind, instance) in shift order."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 4 or fields[0] == "chain":
                continue
            chain, _, kind, instance = fields[:4]
            if kind not in ("flop", "lockup"):
                raise ValueError(f"chain report: unknown element kind {kind}")
            chains.setdefault(int(chain), []).append((kind, instance))
    if not chains:
        raise ValueError(f"chain report {path} lists no chain")
    return chains


def read_netlist(path):
    """Instances by name as (master, pins) and the driver of every net, for one flat module."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    instances = {}
    drivers = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
        if DECLARATION.match(statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise ValueError(f"netlist: assignment not understood: {statement[:80]}")
            drivers[plain_name(match.group(1))] = ("assign", "BUF_assign", plain_name(match.group(2)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: plain_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body)}
        name = plain_name(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, master, pins.get("A"))
    if modules != 1:
        raise ValueError(f"netlist {path} holds {modules} modules, not one flat module")
    return instances, drivers


def inversions_before(net, drivers):
    """Inverters between a net and the first element behind it that is not a repeater."""
    count = 0
    for _ in range(10000):
        driver = drivers.get(net)
        if driver is None:
            return count
        name, master, input_net = driver
        if not REPEATER.match(master) or input_net is None:
            return count
        if INVERTER.match(master):
            count += 1
        net = input_net
    raise ValueError(f"netlist: repeater loop behind {net}")


# Lengths come from the report. Every SDFH flop inverts, because it has only QN, and placement can put
# inverters on a link, so those are counted in the netlist behind each element's scan input and behind
# the scan output.
def chain_table(netlist_path, report_path, out_port="scan_out"):
    chains = read_report(report_path)
    instances, drivers = read_netlist(netlist_path)
    rows = []
    for index in sorted(chains):
        elements = chains[index]
        flops = sum(1 for kind, _ in elements if kind == "flop")
        lockups = len(elements) - flops
        inverters = 0
        for kind, name in elements:
            if name not in instances:
                raise ValueError(f"chain {index}: {name} from the report is not in the netlist")
            master, pins = instances[name]
            pin = "SI" if kind == "flop" else "D"
            if pin not in pins:
                raise ValueError(f"chain {index}: {name} ({master}) has no {pin} connection")
            inverters += inversions_before(pins[pin], drivers)
        inverters += inversions_before(f"{out_port}[{index}]", drivers)
        rows.append((index, flops, lockups, inverters, flops + inverters))
    return rows


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("# chain flops lockups link_inverters inversions\n")
        for row in rows:
            table.write("%d %d %d %d %d\n" % row)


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
