import argparse
import re
import sys

# The lane owns M1 to M6 over its L, so the top's router may use those layers only in the notch and on
# the short stretch between each pin and the notch edge. The abstract's grown shapes leave gaps between the
# lane's wires, and merged they close that stretch, so every obstruction on M1 to M6 is replaced here. The
# whole L is blocked, less a corridor round each pin to the notch edge, on M2 to M6. A corridor reaches
# 0.2 um past the pin's inner end and 0.3 um to either side, so that the corridors of neighbouring pins
# join into one band along the edge. Within the band the lane's own shapes stay as they are, less the pins,
# which the lane's wires to them cover. With corridors only one spacing wider than their pins, the router
# found no access to any pin. Shapes on other layers inside the L are dropped, since no cut or implant of
# the top can reach them without the metal above or below.
PIN = re.compile(r"^  PIN (\S+)$")
LAYER = re.compile(r"^\s+LAYER (\S+) ;")
RECT = re.compile(r"^\s+RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) ;")
SIZE = re.compile(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;")
LANE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
MARGIN = 0.2
SIDE = 0.3
ZONE = 0.3


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    pieces = [
        (x1, y1, hx1, y2),
        (hx2, y1, x2, y2),
        (max(x1, hx1), y1, min(x2, hx2), hy1),
        (max(x1, hx1), hy2, min(x2, hx2), y2),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] + 1e-6 and piece[3] > piece[1] + 1e-6]


def touching(first, second):
    """Shapes that overlap or abut along an edge; a shared corner alone does not count."""
    eps = 1e-6
    x_touch = first[0] <= second[2] + eps and second[0] <= first[2] + eps
    y_touch = first[1] <= second[3] + eps and second[1] <= first[3] + eps
    x_overlap = min(first[2], second[2]) - max(first[0], second[0]) > eps
    y_overlap = min(first[3], second[3]) - max(first[1], second[1]) > eps
    return x_touch and y_touch and (x_overlap or y_overlap)


def pin_wires(lines, start, end, pins, reach):
    """The lane's own shapes on each signal pin's layer that join the pin, found by flooding from it.

    Written as part of the pin, they leave no obstruction against the pin's inner end, which the router's
    checker otherwise reads as a foreign shape at end-of-line spacing."""
    shapes = []
    layer = None
    for index in range(start + 1, end):
        found = LAYER.match(lines[index])
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(lines[index])
        if found:
            shapes.append((index, layer, tuple(float(value) for value in found.groups())))
    # Shapes are binned by layer and a 2 um grid, so that each step looks only at its neighbours.
    bins = {}
    for index, layer, shape in shapes:
        for column in range(int(shape[0] // 2), int(shape[2] // 2) + 1):
            for row in range(int(shape[1] // 2), int(shape[3] // 2) + 1):
                bins.setdefault((layer, column, row), []).append((index, shape))
    joined = {}
    for name, supply, pin_layer, pin_box in pins:
        if supply:
            continue
        found = {}
        frontier = [pin_box]
        while frontier:
            box = frontier.pop()
            for column in range(int(box[0] // 2), int(box[2] // 2) + 1):
                for row in range(int(box[1] // 2), int(box[3] // 2) + 1):
                    for index, shape in bins.get((pin_layer, column, row), []):
                        if index not in found and touching(box, shape):
                            found[index] = shape
                            frontier.append(shape)
        boxes = list(found.values())
        if boxes:
            x1 = min(box[0] for box in boxes + [pin_box])
            y1 = min(box[1] for box in boxes + [pin_box])
            x2 = max(box[2] for box in boxes + [pin_box])
            y2 = max(box[3] for box in boxes + [pin_box])
            if x2 - x1 > reach or y2 - y1 > reach:
                sys.exit(f"lane abstract: the wire of pin {name} spans {x2 - x1:.2f} by {y2 - y1:.2f} um, "
                         f"more than {reach} um, so it may have joined shapes of other nets")
        joined[name] = (found, boxes)
    return joined


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def blocked_l(layer, lines, start, end, width, height, notch_x, notch_y, pins, corridors):
    """The whole L on one layer, less the pin corridors, with the lane's own shapes inside them."""
    kept = []
    current = None
    for line in lines[start + 1:end]:
        found = LAYER.match(line)
        if found:
            current = found.group(1)
            continue
        found = RECT.match(line)
        if not found or current != layer:
            continue
        box = tuple(float(value) for value in found.groups())
        for corridor in corridors[layer]:
            if overlaps(box, corridor):
                pieces = [(max(box[0], corridor[0]), max(box[1], corridor[1]),
                           min(box[2], corridor[2]), min(box[3], corridor[3]))]
                for _, _, pin_layer, pin_box in pins:
                    if pin_layer == layer:
                        pieces = [piece for part in pieces for piece in subtract(part, pin_box)]
                kept.extend(pieces)

    pieces = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    holes = corridors[layer] + [pin_box for _, _, pin_layer, pin_box in pins if pin_layer == layer]
    for hole in holes:
        pieces = [piece for box in pieces for piece in subtract(box, hole)]
    return pieces + kept


def beyond_l(layer, lines, start, end, notch_x, notch_y):
    """The lane's shapes on one layer that reach past the L into the notch.

    The rails on the notch's south edge are centred on the lane's last row line, so half of each lies in
    the notch. The blocked L stops at the row line, and the top's wires would keep their spacing from the
    L's edge and not from the rail's."""
    shapes = []
    current = None
    for line in lines[start + 1:end]:
        found = LAYER.match(line)
        if found:
            current = found.group(1)
            continue
        found = RECT.match(line)
        if not found or current != layer:
            continue
        box = tuple(float(value) for value in found.groups())
        if box[2] > notch_x + 1e-6 and box[3] > notch_y + 1e-6:
            shapes.append(box)
    return shapes


def split_supply(lines, start, end, length):
    """Writes each supply strap as abutting pieces of about the given length.

    The IR drop analysis draws a block's current at the centre of each of its supply pin shapes. Whole
    straps would draw a lane's current at the middle of the lane only, which its cells do not; pieces
    spread the draw along every strap, as the lane's own rails do."""
    output = []
    supply = False
    inside = None
    for index, line in enumerate(lines):
        if index >= start:
            output.extend(lines[index:])
            break
        if PIN.match(line):
            inside, supply = PIN.match(line).group(1), False
        elif line.startswith("  END "):
            inside = None
        elif re.match(r"^\s+USE (POWER|GROUND) ;", line):
            supply = True
        found = RECT.match(line)
        if not (inside and supply and found):
            output.append(line)
            continue
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        indent = line[:len(line) - len(line.lstrip())]
        horizontal = x2 - x1 >= y2 - y1
        span = x2 - x1 if horizontal else y2 - y1
        count = max(1, round(span / length))
        cuts = [round((x1 if horizontal else y1) + span * piece / count, 3) for piece in range(count)]
        cuts.append(x2 if horizontal else y2)
        for first, last in zip(cuts, cuts[1:]):
            box = (first, y1, last, y2) if horizontal else (x1, first, x2, last)
            output.append(f"{indent}RECT  {' '.join(number(value) for value in box)} ;")
    shift = len(output) - len(lines)
    return output, start + shift, end + shift


def pin_vias(def_path, tech_lef_path, corridors):
    """Cut shapes of the lane's own vias inside the pin corridors, where the top's vias can meet them."""
    cuts = {}
    name = None
    cut_layer = None
    for line in open(tech_lef_path):
        found = re.match(r"^VIA (\S+)", line)
        if found:
            name, cut_layer = found.group(1), None
            continue
        if re.match(r"^(END|VIARULE|LAYER|SITE|MACRO)\b", line):
            name = None
            continue
        found = re.match(r"^\s+LAYER (V\d) ;", line)
        if found and name:
            cut_layer = found.group(1)
            continue
        found = RECT.match(line)
        if found and name and cut_layer:
            cuts.setdefault(name, []).append((cut_layer, tuple(float(value) for value in found.groups())))
    areas = [box for boxes in corridors.values() for box in boxes]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    shapes = {}
    in_nets = False
    for line in open(def_path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets or "VIA" not in line:
            continue
        found = re.search(r"(?:NEW|ROUTED|FIXED)\s+M\d\s+(.*?)\s+(VIA\w+)", line)
        if not found or found.group(2) not in cuts:
            continue
        x = y = None
        for px, py in point.findall(found.group(1)):
            x = x if px == "*" else int(px) / 1000
            y = y if py == "*" else int(py) / 1000
        if x is None or not any(area[0] - 0.1 <= x <= area[2] + 0.1 and area[1] - 0.1 <= y <= area[3] + 0.1
                                for area in areas):
            continue
        for layer, (x1, y1, x2, y2) in cuts[found.group(2)]:
            shapes.setdefault(layer, set()).add((round(x + x1, 4), round(y + y1, 4), round(x + x2, 4), round(y + y2, 4)))
    return shapes


def via_keepout(def_path, tech_lef_path, corridors, zones, pin_metal, margin, clearance, blocked_layers):
    """Metal obstructions round the lane's own vias near the pins.

    The abstract carries no cuts, and the lane's wires next to a via are no wider in it than in the
    layout, so the top's router can put a via on the next track beside a lane via, closer than the cut
    spacing. Near the pins, where the top's wires reach into the L, the metal round each lane via is
    blocked on each layer where the via is not on a pin or its wire. The top's wires, and so its vias, then
    keep off the neighbouring tracks. Each keep-out also stays a clearance away from every pin, because a
    top wire that ends on a pin's inner end has its end-of-line zone there, and an obstruction inside that
    zone is a marker to the router's checker."""
    areas = [box for boxes in corridors.values() for box in boxes] + [box for boxes in zones.values() for box in boxes]
    cuts = pin_vias(def_path, tech_lef_path, {"all": areas})
    shapes = {}
    for cut_layer, boxes in cuts.items():
        level = int(cut_layer[1:])
        for metal in (f"M{level}", f"M{level + 1}"):
            if metal not in LANE_LAYERS or metal in blocked_layers:
                continue
            on_pin = pin_metal.get(metal, [])
            for box in boxes:
                if any(overlaps(box, shape) for shape in on_pin):
                    continue
                pieces = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)]
                for shape in on_pin:
                    clear = (shape[0] - clearance, shape[1] - clearance, shape[2] + clearance, shape[3] + clearance)
                    pieces = [piece for part in pieces for piece in subtract(part, clear)]
                shapes.setdefault(metal, set()).update(
                    tuple(round(value, 4) for value in piece) for piece in pieces)
    return shapes


def obstruction_lines(shapes):
    lines = []
    for layer in sorted(shapes):
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT  {' '.join(number(value) for value in box)} ;" for box in sorted(shapes[layer]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Blocks the lane's L in its abstract, with corridors to its pins.")
    parser.add_argument("lef")
    parser.add_argument("--notch", required=True, help="file with the notch corner x y in um")
    parser.add_argument("--open-tracks", action="store_true",
                        help="keep the lane's own shapes as obstructions and open only the pins")
    parser.add_argument("--blocked-layers", default="",
                        help="with --open-tracks, layers (comma-separated) on which the whole L is blocked")
    parser.add_argument("--supply-piece", type=float, default=0.0,
                        help="write each supply strap as pieces of about this length in um")
    parser.add_argument("--pin-wires", type=float, default=0.0,
                        help="with --open-tracks, write the lane's wire that joins each signal pin on its layer "
                             "as part of the pin, up to this span in um")
    parser.add_argument("--exact-lef",
                        help="the lane's abstract without bloat, whose shapes give the pin wires and stand round them")
    parser.add_argument("--routed-def", help="the lane's routed DEF, whose vias at the pins become obstructions")
    parser.add_argument("--tech-lef", help="the technology LEF that defines the vias of the routed DEF")
    parser.add_argument("--via-keepout", type=float, default=0.0,
                        help="with --open-tracks and --routed-def, block the metal round each lane via at the "
                             "pins by this margin in um, on the layers where the via is not on a pin, in place of "
                             "the cut obstructions")
    parser.add_argument("--pin-clearance", type=float, default=0.0,
                        help="with --via-keepout, keep each via keep-out this far in um from every pin")
    args = parser.parse_args()
    blocked_layers = [layer for layer in args.blocked_layers.split(",") if layer]

    with open(args.notch) as notch_file:
        notch_x, notch_y = (float(value) for value in notch_file.read().split())
    with open(args.lef) as lef_file:
        lines = lef_file.read().splitlines()

    # PINS
    width = height = None
    pins = []
    pin = None
    supply = False
    layer = None
    for line in lines:
        found = SIZE.match(line)
        if found:
            width, height = float(found.group(1)), float(found.group(2))
        found = PIN.match(line)
        if found:
            pin, supply = found.group(1), False
            continue
        if line.startswith("  OBS"):
            break
        if pin is None:
            continue
        if line.startswith("  END "):
            pin = None
            continue
        if re.match(r"^\s+USE (POWER|GROUND) ;", line):
            supply = True
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        found = RECT.match(line)
        if found:
            pins.append((pin, supply, layer, tuple(float(value) for value in found.groups())))
    if width is None or not pins:
        sys.exit(f"lane abstract: no SIZE or no pins in {args.lef}")

    # CORRIDORS
    # A pin on the notch's west edge runs east to it, one on the south edge north to it.
    corridors = {layer: [] for layer in LANE_LAYERS}
    for name, supply, layer, (x1, y1, x2, y2) in pins:
        if supply:
            continue
        if abs(notch_x - x2) < 0.5 and y1 >= notch_y:
            corridor = (x1 - MARGIN, y1 - SIDE, notch_x, y2 + SIDE)
        elif abs(notch_y - y2) < 0.5 and x1 >= notch_x:
            corridor = (x1 - SIDE, y1 - MARGIN, x2 + SIDE, notch_y)
        else:
            sys.exit(f"lane abstract: pin {name} at {x1} {y1} {x2} {y2} is not at a notch edge")
        # M2 to M6 get the same corridor, so that the router may also come down to the pin from M7, which
        # the top may use over the lanes.
        for other in LANE_LAYERS[1:]:
            corridors[other].append(corridor)

    start = next(index for index, line in enumerate(lines) if line.startswith("  OBS"))
    end = next(index for index in range(start + 1, len(lines)) if lines[index].startswith("  END"))
    if args.supply_piece > 0:
        lines, start, end = split_supply(lines, start, end, args.supply_piece)

    # OPEN TRACKS
    # Every shape of the lane stays an obstruction, less the pins that the lane's wires cover, so that the
    # top may use the tracks that the lane leaves free.
    if args.open_tracks:
        joined = {}
        taken = set()
        zones = {}
        exact = {}
        exact_lines = None
        if args.pin_wires > 0 and args.exact_lef:
            # The pin wires come from the unbloated abstract. Round each, the bloated obstructions on its
            # layer give way to the lane's exact shapes, so that no grown shape lies in the keep-out at
            # the wire's end, while elsewhere the bloat keeps the top's vias clear of the lane's.
            with open(args.exact_lef) as exact_file:
                exact_lines = exact_file.read().splitlines()
            exact_start = next(index for index, line in enumerate(exact_lines) if line.startswith("  OBS"))
            exact_end = next(index for index in range(exact_start + 1, len(exact_lines))
                             if exact_lines[index].startswith("  END"))
            joined = pin_wires(exact_lines, exact_start, exact_end, pins, args.pin_wires)
            wire_shapes = set(index for found, _ in joined.values() for index in found)
            for name, supply, pin_layer, pin_box in pins:
                if name in joined and joined[name][1]:
                    boxes = joined[name][1] + [pin_box]
                    zones.setdefault(pin_layer, []).append((
                        min(box[0] for box in boxes) - ZONE, min(box[1] for box in boxes) - ZONE,
                        max(box[2] for box in boxes) + ZONE, max(box[3] for box in boxes) + ZONE))
            layer = None
            for index in range(exact_start + 1, exact_end):
                found = LAYER.match(exact_lines[index])
                if found:
                    layer = found.group(1)
                    continue
                found = RECT.match(exact_lines[index])
                if not found or index in wire_shapes or layer not in zones:
                    continue
                box = tuple(float(value) for value in found.groups())
                for zone in zones[layer]:
                    if overlaps(box, zone):
                        exact.setdefault(layer, set()).add((max(box[0], zone[0]), max(box[1], zone[1]),
                                                            min(box[2], zone[2]), min(box[3], zone[3])))
        elif args.pin_wires > 0:
            joined = pin_wires(lines, start, end, pins, args.pin_wires)
            taken = set(index for found, _ in joined.values() for index in found)
        # Each signal pin's shapes and wire, by layer, before the wires are written into the pins.
        pin_metal = {}
        for name, supply, pin_layer, pin_box in pins:
            if not supply:
                pin_metal.setdefault(pin_layer, []).append(pin_box)
                pin_metal[pin_layer].extend(joined.get(name, (None, []))[1])
        output = []
        pin = None
        for line in lines[:start + 1]:
            output.append(line)
            found = PIN.match(line)
            if found:
                pin = found.group(1)
            if RECT.match(line) and pin in joined:
                indent = line[:len(line) - len(line.lstrip())]
                output.extend(f"{indent}RECT  {' '.join(number(value) for value in box)} ;"
                              for box in joined.pop(pin)[1])
        layer = None
        cut = 0
        for index in range(start + 1, end):
            line = lines[index]
            if index in taken:
                continue
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
            if layer in blocked_layers:
                continue
            found = RECT.match(line)
            if not found:
                output.append(line)
                continue
            box = tuple(float(value) for value in found.groups())
            pieces = [box]
            for _, supply, pin_layer, pin_box in pins:
                if pin_layer == layer and not supply:
                    pieces = [piece for part in pieces for piece in subtract(part, pin_box)]
            for zone in zones.get(layer, []):
                pieces = [piece for part in pieces for piece in subtract(part, zone)]
            if pieces == [box]:
                output.append(line)
                continue
            cut += 1
            output.extend(f"      RECT  {' '.join(number(value) for value in piece)} ;" for piece in pieces)
        if exact:
            output.extend(obstruction_lines(exact))
            print(f"lane abstract: {sum(len(zone) for zone in zones.values())} pin wires, "
                  f"{sum(len(boxes) for boxes in exact.values())} exact shapes round them")
        if args.routed_def and args.via_keepout > 0:
            keepout = via_keepout(args.routed_def, args.tech_lef, corridors, zones, pin_metal,
                                  args.via_keepout, args.pin_clearance, blocked_layers)
            output.extend(obstruction_lines(keepout))
            print(f"lane abstract: {sum(len(boxes) for boxes in keepout.values())} metal keep-outs round the "
                  f"lane's vias at the pins")
        elif args.routed_def:
            via_shapes = pin_vias(args.routed_def, args.tech_lef, corridors)
            output.extend(obstruction_lines(via_shapes))
            print(f"lane abstract: {sum(len(boxes) for boxes in via_shapes.values())} via cuts at the pins")
        beyond = 0
        for layer in blocked_layers:
            output.append(f"    LAYER {layer} ;")
            boxes = blocked_l(layer, lines, start, end, width, height, notch_x, notch_y, pins, corridors)
            if exact_lines:
                edge = beyond_l(layer, exact_lines, exact_start, exact_end, notch_x, notch_y)
            else:
                edge = beyond_l(layer, lines, start, end, notch_x, notch_y)
            beyond += len(edge)
            boxes += edge
            output.extend(f"      RECT  {' '.join(number(value) for value in box)} ;" for box in boxes)
        output.extend(lines[end:])
        with open(args.lef, "w") as lef_file:
            lef_file.write("\n".join(output) + "\n")
        if taken:
            print(f"lane abstract: {len(taken)} shapes of the lane's pin wires written as pins")
        print(f"lane abstract: open tracks, {cut} obstructions cut back from the pins, L blocked on "
              f"{', '.join(blocked_layers) or 'no layer'}, with {beyond} of the lane's shapes past its edge")
        return

    blocked = {layer: blocked_l(layer, lines, start, end, width, height, notch_x, notch_y, pins, corridors)
               + beyond_l(layer, lines, start, end, notch_x, notch_y) for layer in LANE_LAYERS}

    output = lines[:start + 1]
    if args.routed_def:
        via_shapes = pin_vias(args.routed_def, args.tech_lef, corridors)
        output.extend(obstruction_lines(via_shapes))
        print(f"lane abstract: {sum(len(boxes) for boxes in via_shapes.values())} via cuts at the pins")
    for layer in LANE_LAYERS:
        output.append(f"    LAYER {layer} ;")
        output.extend(f"      RECT  {' '.join(number(value) for value in box)} ;" for box in blocked[layer])
    output.extend(lines[end:])
    with open(args.lef, "w") as lef_file:
        lef_file.write("\n".join(output) + "\n")
    counts = ", ".join(f"{layer} {len(blocked[layer])}" for layer in LANE_LAYERS)
    print(f"lane abstract: {sum(len(c) for c in corridors.values())} pin corridors; obstructions {counts}")


if __name__ == "__main__":
    main()
