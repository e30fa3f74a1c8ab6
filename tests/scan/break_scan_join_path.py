# Makes a deliberately broken lane netlist for scan_join_paths.py: the scan flop behind scan_in[0] takes its
# SE pin from the lane's test_mode port instead of scan_en, so that its SI would be observed outside shift.
import argparse
import re
import sys

from break_join import edit_instance
from scan_chains import Netlist
from scan_join_paths import forward, loads_by_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    reached, _ = forward(netlist, loads_by_net(netlist), "scan_in[0]")
    flops = [name for name, master, pin in reached if pin == "SI"]
    if not flops:
        sys.exit("break scan join path: scan_in[0] reaches no SI pin")
    with open(args.netlist) as source:
        text = source.read()

    def move_enable(statement):
        changed, count = re.subn(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE(test_mode)", statement)
        if count != 1:
            sys.exit(f"break scan join path: {flops[0]} has {count} SE connections")
        return changed

    with open(args.out, "w") as out:
        out.write(edit_instance(text, flops[0], move_enable))
    print(f"break scan join path: {flops[0]} now takes SE from test_mode")


if __name__ == "__main__":
    main()
