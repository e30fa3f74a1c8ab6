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


def read_components(text):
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


def read_pins(text):
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name:
            pins.append((name.group(1), (int(place.group(1)), int(place.group(2))) if place else None))
    return pins


# Pin sides of the floorplan, first match wins.
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"(s_axil_|axil_clk$|axil_rst_n$|tck$|trst_n$|tms$|tdi$|tdo$|clk$|rst_n$|scan_out)", "south"),
    (r"(test_mode$|scan_en$|scan_in)", "north"),
]


def pin_side(x, y, die_width, die_height):
    sides = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    return min(sides, key=sides.get)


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
    parser = argparse.ArgumentParser(description="No top instance may overlap a lane's L, and lanes, units and pins keep their places.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--notch", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--lane-master", default="zdec_lane")
    args = parser.parse_args()

    sizes = read_sizes([args.lane_lef] + args.cell_lef)
    notch_x, notch_y = (float(v) for v in open(args.notch).read().split())
    lane_width, lane_height = sizes[args.lane_master]
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = read_components(text)

    faults = []
    lanes = []
    lane_at = {}
    for name, master, x, y, orient in components:
        if master == args.lane_master:
            if x is None:
                faults.append(f"lane {name} is not placed")
                continue
            lanes.append((name, lane_shapes(x, y, orient, lane_width, lane_height, notch_x, notch_y),
                          (x, y, x + lane_width, y + lane_height)))
            number = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
            if not number:
                faults.append(f"lane {name} has no lane number")
                continue
            lane_at[int(number.group(1))] = (x, y, orient)
    if not lanes:
        faults.append(f"no instance of {args.lane_master} in {args.def_file}")

    # LANE ORIENTATION
    # Lane 2p stands upright in the lower row and lane 2p+1 above it, mirrored about the x axis.
    for number, (x, y, orient) in sorted(lane_at.items()):
        expected = "N" if number % 2 == 0 else "FS"
        if orient != expected:
            faults.append(f"lane {number} is {orient}, not {expected}")
        partner = lane_at.get(number ^ 1)
        if partner and number % 2 == 1 and (abs(partner[0] - x) > 1e-6 or partner[1] >= y):
            faults.append(f"lane {number} does not stand above lane {number - 1}")

    # POCKETS
    # Pocket p spans the notches of lanes 2p and 2p+1 and the spine channel between them.
    pockets = {}
    for number, (x, y, orient) in lane_at.items():
        if number % 2 == 0:
            upper = lane_at.get(number + 1)
            top = upper[1] + lane_height - notch_y if upper else y + lane_height
            pockets[number // 2] = (x + notch_x, y + notch_y, x + lane_width, top)
    unit_pockets = []
    if pockets:
        last = max(pockets)
        middle = last // 2
        unit_pockets = [("u_dispatch", 0), ("u_collect", last)]
        unit_pockets += [(unit, middle) for unit in ("u_regs", "u_tap", "u_mbist", "u_event_count", "u_axil_reset")]
        unit_pockets += [(f"g_pocket[{pocket}].u_spine_stage", pocket) for pocket in pockets]
        unit_pockets += [(f"g_lane[{number}].g_present.u_lane_stage", number // 2) for number in lane_at]
    unit_cells = {unit: 0 for unit, _ in unit_pockets}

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
        plain_name = name.replace("\\", "")
        for unit, pocket in unit_pockets:
            if plain_name.startswith(unit + "."):
                unit_cells[unit] += 1
                x1, y1, x2, y2 = pockets[pocket]
                if not (x1 <= box[0] and box[2] <= x2 and y1 <= box[1] and box[3] <= y2):
                    faults.append(f"{name} of {unit} at ({x:.3f}, {y:.3f}) lies outside pocket {pocket}")
        for lane, shapes, outline in lanes:
            if any(overlaps(box, shape) for shape in shapes):
                faults.append(f"{name} ({master}) at ({x:.3f}, {y:.3f}) overlaps the L of {lane}")
            elif overlaps(box, outline):
                in_notch[lane] += 1

    for unit, count in unit_cells.items():
        if count == 0:
            faults.append(f"no cell of {unit} in the layout")

    # PIN SIDES
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die_width, die_height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    pin_count = 0
    for name, place in read_pins(text):
        if name in ("VDD", "VSS"):
            continue
        pin_count += 1
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            faults.append(f"pin {name} has no side in the floorplan")
        elif place is None:
            faults.append(f"pin {name} is not placed")
        else:
            side = pin_side(place[0] / units, place[1] / units, die_width, die_height)
            if side != expected:
                faults.append(f"pin {name} is on the {side} edge, not the {expected}")

    print(f"check_top_placement: {len(lanes)} lanes, {checked} top instances and {pin_count} pins checked")
    for unit, count in unit_cells.items():
        print(f"  {count:6d} cells of {unit}")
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
