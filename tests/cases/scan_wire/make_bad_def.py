# Makes a deliberately bad layout: a copy of a good routed lane DEF with one long fake wire on a scan-only net.
import argparse
import re
import sys

ROW_UM = 100.0
STEP_DBU = 144


def serpentine(x, y, length, dbu, die_right, die_top):
    # Rows of ROW_UM joined by short steps, inwards from the start and downwards if the die has no room above.
    lines = []
    row = int(ROW_UM * dbu)
    step = STEP_DBU if y + STEP_DBU * (length // row + 2) < die_top else -STEP_DBU
    left = length
    direction = 1 if x + row <= die_right else -1
    while left > 0:
        run = min(row, left)
        lines.append(f"      NEW M4 ( {x} {y} ) ( {x + direction * run} * )")
        x += direction * run
        left -= run
        if left > 0:
            run = min(abs(step), left)
            lines.append(f"      NEW M4 ( {x} {y} ) ( * {y + (run if step > 0 else -run)} )")
            y += run if step > 0 else -run
            left -= run
        direction = -direction
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--net", default="scan_in[0]")
    parser.add_argument("--length-um", type=float, default=2000.0)
    arguments = parser.parse_args()

    with open(arguments.good) as good:
        lines = good.read().split("\n")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    die = next(re.findall(r"-?\d+", line) for line in lines if line.startswith("DIEAREA"))
    die_right = int(die[2])
    die_top = int(die[3])

    escaped = arguments.net.replace("[", r"\[").replace("]", r"\]")
    header = re.compile(rf"^\s*- ({re.escape(arguments.net)}|{re.escape(escaped)}) ")
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    start = next((index for index in range(nets, len(lines)) if header.match(lines[index])), None)
    if start is None:
        sys.exit(f"no net {arguments.net}")
    for index in range(start + 1, len(lines)):
        match = re.match(r"^\s*(?:\+ ROUTED|NEW) M4 \( (\d+) (\d+) \) \(", lines[index])
        if match:
            break
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"net {arguments.net} has no M4 segment to start from")
    length = int(round(arguments.length_um * dbu))
    added = serpentine(int(match.group(1)), int(match.group(2)), length, dbu, die_right, die_top)
    lines[index + 1:index + 1] = added
    with open(arguments.bad, "w") as bad:
        bad.write("\n".join(lines))
    print(f"{arguments.bad}: {arguments.length_um:g} um of M4 added to {arguments.net} in {len(added)} segments")


if __name__ == "__main__":
    main()
