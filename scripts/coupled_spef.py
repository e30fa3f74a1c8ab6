import argparse
import sys

PREFIX = "coupled_"


def fail(message):
    sys.exit(f"coupled spef: {message}")


def read_name_map(path):
    names = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if not words:
                    continue
                if not words[0].startswith("*") or words[0][1:2].isalpha():
                    break
                names[words[0]] = words[1]
    return names


def node_net(node):
    # Internal nodes are *NET:N and ports *NET; instance pins (*INST:PIN) name no net here.
    return node.split(":")[0]


# FOLD
# Every coupling capacitor between a real net and an added one becomes a grounded capacitor on the real
# net's node, with its full value: the neighbour is taken as quiet. OpenRCX lists each coupling capacitor
# under both nets, so the added nets' own D_NETs are dropped whole, and their share must match.
def fold(arguments):
    names = read_name_map(arguments.spef)
    added = {key for key, name in names.items() if name.startswith(PREFIX)}
    if not added:
        fail(f"{arguments.spef} holds no net named {PREFIX}*")
    real_share = added_share = 0
    folded = {}
    dropped = 0
    with open(arguments.spef) as spef, open(arguments.out, "w") as out:
        section = None
        net = None
        skip = False
        for line in spef:
            words = line.split()
            if section == "map":
                if words and words[0].startswith("*") and not words[0][1:2].isalpha():
                    if words[0] not in added:
                        out.write(line)
                    continue
                section = None
            if line.startswith("*NAME_MAP"):
                section = "map"
                out.write(line)
                continue
            if line.startswith("*D_NET"):
                net = words[1]
                skip = net in added
                dropped += skip
                section = "net"
                if not skip:
                    out.write(line)
                continue
            if skip:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES") or line.startswith("*CONN"):
                    section = "net"
                elif line.startswith("*END"):
                    skip = False
                    section = None
                elif section == "cap" and len(words) == 4 and \
                        (node_net(words[1]) in added) != (node_net(words[2]) in added):
                    added_share += float(words[3])
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*INDUC") or line.startswith("*END"):
                section = "net" if not line.startswith("*END") else None
            elif section == "cap" and len(words) == 4:
                first, second = node_net(words[1]), node_net(words[2])
                if first in added and second in added:
                    fail(f"coupling between two added nets under {names.get(net, net)}: {line.strip()}")
                if first in added or second in added:
                    node = words[2] if first in added else words[1]
                    real_share += float(words[3])
                    folded[net] = folded.get(net, 0.0) + float(words[3])
                    out.write(f"{words[0]} {node} {words[3]}\n")
                    continue
            out.write(line)
    if dropped != len(added):
        fail(f"{len(added)} added nets in the name map, {dropped} D_NETs dropped")
    # Values are rounded in the SPEF, so the two shares agree to a small fraction.
    if abs(real_share - added_share) > 1e-6 * max(real_share, 1e-12) + 1e-9:
        fail(f"coupling to added nets: {real_share:.6g} pF under real nets, {added_share:.6g} pF under added nets")
    print(f"coupled spef: {len(added)} added nets dropped, {len(folded)} nets took "
          f"{real_share * 1e3:.1f} fF of coupling to them as ground")


# COMPARE
# Each net's total capacitance, ground and coupling, from two SPEFs of the same netlist.
def net_totals(path):
    names = read_name_map(path)
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                if net in totals:
                    fail(f"{path}: {net} twice")
                totals[net] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) in (3, 4):
                    totals[net] += float(words[-1])
                elif words:
                    fail(f"{path}: unread line under {net}: {line.strip()}")
    if not totals:
        fail(f"{path}: no D_NET")
    return totals


def compare(arguments):
    base = net_totals(arguments.baseline)
    coupled = net_totals(arguments.coupled)
    if set(base) != set(coupled):
        only = sorted(set(base) ^ set(coupled))
        fail(f"{len(only)} nets not in both SPEFs, first {only[:5]}")
    rows = sorted(((coupled[net] - base[net], net) for net in base), reverse=True)
    grown = sum(1 for change, _ in rows if change > 1e-9)
    total = sum(change for change, _ in rows)
    with open(arguments.report, "w") as report:
        report.write("net\tbaseline_fF\tcoupled_fF\tadded_fF\n")
        for change, net in rows:
            report.write(f"{net}\t{base[net] * 1e3:.3f}\t{coupled[net] * 1e3:.3f}\t{change * 1e3:.3f}\n")
    print(f"coupled spef: {arguments.label}: {len(base)} nets, {grown} with more capacitance, "
          f"{total * 1e3:.1f} fF added in all, most {rows[0][0] * 1e3:.2f} fF on {rows[0][1]}")


def main():
    parser = argparse.ArgumentParser(description="Fold coupling to added nets into ground; compare net capacitance.")
    commands = parser.add_subparsers(dest="command", required=True)
    folding = commands.add_parser("fold")
    folding.add_argument("spef")
    folding.add_argument("out")
    comparing = commands.add_parser("compare")
    comparing.add_argument("baseline")
    comparing.add_argument("coupled")
    comparing.add_argument("--report", required=True)
    comparing.add_argument("--label", default="")
    arguments = parser.parse_args()
    if arguments.command == "fold":
        fold(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
