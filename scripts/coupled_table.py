import argparse
import os
import re
import sys

# Endpoints under this slack (ps) in the baseline are the ones a loss can matter at.
CLOSE = 50.0
SLACK = re.compile(r"^(setup|hold|flop setup) worst slack ([+-]\d+\.\d+) ps$")


# Worst setup and hold slack of one session, from its summary; a session that wrote none has failed. The
# setup slack at flip-flops is shown where the session measured it.
def slacks(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        return None
    found = {}
    with open(path) as summary:
        for line in summary:
            match = SLACK.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found if "setup" in found and "hold" in found else None


# Slack change at the endpoints in both runs' lists of worst endpoints: the largest loss, and where.
def endpoint_change(base_folder, coupled_folder, check):
    lists = []
    for folder in (base_folder, coupled_folder):
        path = os.path.join(folder, f"endpoints_{check}.tsv")
        if not os.path.isfile(path):
            return None
        with open(path) as endpoints:
            lists.append(dict(line.rstrip("\n").split("\t") for line in endpoints if line.strip()))
    common = set(lists[0]) & set(lists[1])
    if not common:
        return None
    loss, pin = min((float(lists[1][pin]) - float(lists[0][pin]), pin) for pin in common)
    close = [(float(lists[1][pin]) - float(lists[0][pin]), pin) for pin in common if float(lists[0][pin]) < CLOSE]
    close_loss = min(close)[0] if close else 0.0
    return len(common), loss, pin, float(lists[0][pin]), float(lists[1][pin]), len(close), close_loss


def main():
    parser = argparse.ArgumentParser(description="Baseline against coupled slack, per level, mode and corner.")
    parser.add_argument("--timing", required=True, help="folder holding LEVEL/RUN/MODE_CORNER")
    parser.add_argument("--top-modes", required=True)
    parser.add_argument("--lane-modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    rows = []
    missing = []
    for level, modes in (("top", arguments.top_modes.split()), ("lane", arguments.lane_modes.split())):
        for mode in modes:
            for corner in arguments.corners.split():
                result = {}
                for run in ("baseline", "coupled"):
                    folder = os.path.join(arguments.timing, level, run, f"{mode}_{corner}")
                    result[run] = slacks(folder)
                    if result[run] is None:
                        missing.append(folder)
                rows.append((level, mode, corner, result))

    def cell(result, check):
        return "-" if result is None or check not in result else f"{result[check]:+.1f}"

    def change(row, check):
        base, coupled = row[3]["baseline"], row[3]["coupled"]
        if base is None or coupled is None or check not in base or check not in coupled:
            return "-"
        return f"{coupled[check] - base[check]:+.1f}"

    checks = ("setup", "flop setup", "hold")
    header = ["level", "mode", "corner"]
    for check in checks:
        header += [f"{check} base", f"{check} coupled", "change"]
    lines = ["\t".join(header)]
    for row in rows:
        fields = list(row[:3])
        for check in checks:
            fields += [cell(row[3]["baseline"], check), cell(row[3]["coupled"], check), change(row, check)]
        lines.append("\t".join(fields))
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(line.expandtabs(8) for line in lines))

    # ENDPOINTS
    changes = []
    for row in rows:
        for check in ("setup", "hold"):
            folders = [os.path.join(arguments.timing, row[0], run, f"{row[1]}_{row[2]}") for run in ("baseline", "coupled")]
            result = endpoint_change(*folders, check)
            if result is not None:
                changes.append(f"{row[0]}\t{row[1]}\t{row[2]}\t{check}\t{result[0]}\t{result[1]:+.2f}\t"
                               f"{result[3]:+.2f}\t{result[4]:+.2f}\t{result[2]}\t{result[5]}\t{result[6]:+.2f}")
    if changes:
        changes.insert(0, "level\tmode\tcorner\tcheck\tendpoints in both\tlargest slack loss\tbaseline\tcoupled\tat\t"
                       f"under {CLOSE:.0f} ps\tlargest loss there")
        with open(os.path.splitext(arguments.table)[0] + "_endpoints.txt", "w") as table:
            table.write("\n".join(changes) + "\n")
        print("\n".join(changes))

    if missing:
        sys.exit(f"coupled table: {len(missing)} sessions wrote no slack: {' '.join(missing)}")
    negative = [f"{row[0]} {row[1]} {row[2]} {run}" for row in rows for run in ("baseline", "coupled")
                if min(row[3][run].values()) < 0]
    if negative:
        sys.exit(f"coupled table: negative slack in {', '.join(negative)}")


if __name__ == "__main__":
    main()
