import argparse
import re
import sys

# The requirements' leakage target: SLVT cells at most 35% of the instances at each level.
LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among a placed design's instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent")
    args = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not in_components or words[0] != "-":
                continue
            master = words[2]
            if PHYSICAL.match(master):
                continue
            flavor = FLAVOR.search(master)
            if flavor:
                counts[flavor.group(1)] += 1
            else:
                other += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"FAIL vt share: no standard cell read from {args.def_file}")
    share = 100.0 * counts["SL"] / cells
    print(f"vt share: {cells} logic cells ({counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT), "
          f"{other} other instances left out")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share: {share:.2f}% of logic cells (limit {args.limit:g}%)")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
