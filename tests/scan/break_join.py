# Makes a deliberately broken top netlist, in which the lower lane of a joined chain is swapped or cut out.
import argparse
import re
import sys

from scan_chains import plain_name, read_joins


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\b"
    match = re.search(r"\b\w+\s+" + escaped + r"\s*\([^;]*;", text, re.S)
    if not match:
        sys.exit(f"break join: no instance {name} in the netlist text")
    return match.start(), match.end()


def bus_bits(statement, pin):
    """The bus pin's connection as a list of net texts, most significant bit first, and its span."""
    match = re.search(r"\." + pin + r"\s*\(\s*\{([^{}]*)\}\s*\)", statement)
    if not match:
        sys.exit(f"break join: pin {pin} is not connected as a bus")
    return [bit.strip() for bit in match.group(1).split(",")], match.span(1)


def set_bit(statement, pin, index, width, net):
    bits, (start, end) = bus_bits(statement, pin)
    old = bits[width - 1 - index]
    bits[width - 1 - index] = net
    return statement[:start] + ", ".join(bits) + statement[end:], old


def bit(statement, pin, index, width):
    bits, _ = bus_bits(statement, pin)
    return bits[width - 1 - index]


def edit_instance(text, name, change):
    start, end = instance_span(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy of a top netlist with one joined scan chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("joins", help="join report of the scan stitching, or the placement logs' folder")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=8, help="lane chains")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", type=int, nargs=2, metavar=("FIRST", "SECOND"),
                       help="two joined chains of one pocket exchange their lower lane chains, inputs and outputs")
    group.add_argument("--cut", type=int, metavar="CHAIN",
                       help="the lower lane chain takes the top's scan input, so the upper lane chain is cut out")
    args = parser.parse_args()

    try:
        joins = read_joins([args.joins])
    except (OSError, ValueError) as error:
        sys.exit(f"break join: {error}")
    with open(args.netlist) as netlist:
        text = netlist.read()

    if args.swap:
        first, second = args.swap
        if first not in joins or second not in joins:
            sys.exit(f"break join: chains {first} and {second} are not both joined lane chains")
        lower = joins[first][2]
        if joins[second][2] != lower:
            sys.exit(f"break join: chains {first} and {second} pass through different lower lanes")
        first_bit, second_bit = joins[first][3], joins[second][3]

        # Each chain keeps its own ports, so only the report's order and the probes can tell.
        def swap(statement):
            for pin in ("scan_in", "scan_out"):
                one = bit(statement, pin, first_bit, args.width)
                other = bit(statement, pin, second_bit, args.width)
                statement, _ = set_bit(statement, pin, first_bit, args.width, other)
                statement, _ = set_bit(statement, pin, second_bit, args.width, one)
            return statement
        text = edit_instance(text, lower, swap)
        print(f"break join: chains {first} and {second} exchange chains {first_bit} and {second_bit} of {lower}")
    else:
        chain = args.cut
        if chain not in joins:
            sys.exit(f"break join: chain {chain} is not a joined lane chain")
        upper, upper_bit, lower, lower_bit, latch = joins[chain]
        start, end = instance_span(text, upper)
        entry = bit(text[start:end], "scan_in", upper_bit, args.width)
        replaced = []

        def cut(statement):
            statement, old = set_bit(statement, "scan_in", lower_bit, args.width, entry)
            replaced.append(old)
            return statement
        text = edit_instance(text, lower, cut)
        print(f"break join: chain {chain} enters {lower} chain {lower_bit} on {plain_name(entry)} in place of "
              f"{plain_name(replaced[0])}, so {upper} chain {upper_bit} and {latch} are cut out")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
