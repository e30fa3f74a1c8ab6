# Makes a deliberately broken netlist, in which one scan flop's SI is moved so that its chain skips a flop.
import argparse
import re
import sys

from scan_chains import read_netlist, read_report


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan input moved back by one flop.")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, help="flop whose SI moves; the middle of the chain if not given")
    args = parser.parse_args()

    chains = read_report(args.report)
    if args.chain not in chains:
        sys.exit(f"break chain: the report has no chain {args.chain}")
    flops = [name for kind, name, _ in chains[args.chain] if kind == "flop"]
    position = args.position if args.position is not None else len(flops) // 2
    if not 1 <= position < len(flops):
        sys.exit(f"break chain: position {position} is outside 1 to {len(flops) - 1}")

    instances, _ = read_netlist(args.netlist)
    victim = flops[position]
    skipped = flops[position - 1]
    old_net = instances[victim][1]["SI"]
    new_net = instances[skipped][1]["SI"]

    # The flop takes the net that feeds the flop before it, so the chain is one flop shorter and its
    # inversion count changes by one.
    with open(args.netlist) as netlist:
        text = netlist.read()
    escaped = re.escape("\\" + victim) if not re.fullmatch(r"\w+", victim) else re.escape(victim)
    statement = re.compile(r"(\b\w+\s+" + escaped + r"\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    new_text, count = statement.subn(lambda match: match.group(1) + net_text(new_net) + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"break chain: no SI connection of {victim} found in the netlist text")
    with open(args.out, "w") as out:
        out.write(new_text)
    print(f"break chain: chain {args.chain} flop {position} ({victim}) SI moved from {old_net} to {new_net}, "
          f"which feeds flop {position - 1} ({skipped})")


def net_text(net):
    if re.fullmatch(r"\w+(\[\d+\])?", net):
        return net
    return "\\" + net + " "


if __name__ == "__main__":
    main()
