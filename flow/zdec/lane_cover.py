#!/usr/bin/env python3
import argparse
import re


RECT = re.compile(r"^(\s+)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) ;$")


def read_pins_and_obstructions(lef_text):
    start = lef_text.index("  PIN ")
    end = lef_text.index("END zdec_lane")
    return lef_text[start:end]


def join_supply_pieces(text):
    """Joins the pieces of each supply strap again, so that the grid generator drops whole via arrays."""
    output = []
    supply = False
    for line in text.splitlines():
        if line.startswith("  PIN "):
            supply = False
        elif re.match(r"^\s+USE (POWER|GROUND) ;", line):
            supply = True
        found = RECT.match(line)
        if supply and found and output:
            box = [float(value) for value in found.groups()[1:]]
            last = RECT.match(output[-1])
            if last:
                previous = [float(value) for value in last.groups()[1:]]
                same_row = previous[1] == box[1] and previous[3] == box[3] and abs(previous[2] - box[0]) < 1e-6
                same_column = previous[0] == box[0] and previous[2] == box[2] and abs(previous[3] - box[1]) < 1e-6
                if same_row or same_column:
                    joined = previous[:2] + box[2:]
                    output[-1] = f"{found.group(1)}RECT  {' '.join(f'{value:g}' for value in joined)} ;"
                    continue
        output.append(line)
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notch", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-lib", required=True)
    args = parser.parse_args()

    lef_text = open(args.lef).read()
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text).groups())
    notch_x, notch_y = (float(v) for v in open(args.notch).read().split())

    # The bar keeps every pin and obstruction of the lane where it is, also those that lie above its own
    # outline, so the router sees the same lane. The arm only covers the rest of the L for the placer.
    with open(args.out_lef, "w") as out:
        out.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        out.write("MACRO zdec_lane_bar\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
        out.write(f"  SIZE {width:g} BY {notch_y:g} ;\n")
        out.write(join_supply_pieces(read_pins_and_obstructions(lef_text)))
        out.write("END zdec_lane_bar\n\n")
        out.write("MACRO zdec_lane_arm\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
        out.write(f"  SIZE {notch_x:g} BY {height - notch_y:g} ;\n")
        out.write("END zdec_lane_arm\n\nEND LIBRARY\n")

    # BAR TIMING
    lib_text = open(args.lib).read()
    lib_text = re.sub(r"library\s*\(\s*\"?(\w+)\"?\s*\)", r"library (\1_bar)", lib_text, count=1)
    lib_text, cells = re.subn(r"cell\s*\(\s*\"?zdec_lane\"?\s*\)", "cell (zdec_lane_bar)", lib_text)
    if cells != 1:
        raise SystemExit(f"{args.lib}: expected one cell zdec_lane, found {cells}")
    open(args.out_lib, "w").write(lib_text)


if __name__ == "__main__":
    main()
