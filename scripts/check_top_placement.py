#!/usr/bin/env python3
import argparse
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        elif statement.strip().startswith("-"):
            components.append((statement.split()[1], statement.split()[2], None, None, None))
    return components


# The L in the lane's own frame: the full-width south bar and the west arm above it.
def lane_shapes(x, y, orient, width, height, notch_x, notch_y):
    shapes = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    placed = []
    for x1, y1, x2, y2 in shapes:
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        if orient not in ("N", "FN", "FS", "S"):
            raise SystemExit(f"lane orientation {orient} is not handled")
        placed.append((x + x1, y + y1, x + x2, y + y2))
    return placed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="No top instance may overlap a lane's L.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--notch", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--lane-master", default="zdec_lane")
    args = parser.parse_args()

    sizes = read_sizes([args.lane_lef] + args.cell_lef)
    notch_x, notch_y = (float(v) for v in open(args.notch).read().split())
    lane_width, lane_height = sizes[args.lane_master]
    components = read_components(args.def_file)

    faults = []
    lanes = []
    for name, master, x, y, orient in components:
        if master == args.lane_master:
            if x is None:
                faults.append(f"lane {name} is not placed")
                continue
            lanes.append((name, lane_shapes(x, y, orient, lane_width, lane_height, notch_x, notch_y),
                          (x, y, x + lane_width, y + lane_height)))
    if not lanes:
        faults.append(f"no instance of {args.lane_master} in {args.def_file}")

    checked = 0
    in_notch = {lane: 0 for lane, _, _ in lanes}
    for name, master, x, y, orient in components:
        if master == args.lane_master:
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if master not in sizes:
            faults.append(f"{name}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        checked += 1
        for lane, shapes, outline in lanes:
            if any(overlaps(box, shape) for shape in shapes):
                faults.append(f"{name} ({master}) at ({x:.3f}, {y:.3f}) overlaps the L of {lane}")
            elif overlaps(box, outline):
                in_notch[lane] += 1

    print(f"check_top_placement: {len(lanes)} lanes, {checked} top instances checked")
    for lane, count in in_notch.items():
        print(f"  {count:6d} instances in the notch of {lane}")
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if faults:
        print(f"check_top_placement: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_top_placement: PASS")


if __name__ == "__main__":
    main()
