import argparse
import sys

import odb
import openroad

# Added nets carry this prefix, which no net of either level has; the SPEF fold drops them by it.
PREFIX = "coupled_"


def read_wires(path):
    nets, instances = {}, []
    with open(path) as wires:
        for line in wires:
            words = line.split()
            if words[0] in ("segment", "rect"):
                nets.setdefault(words[1], []).append((words[0], words[2], *(int(value) for value in words[3:7])))
            elif words[0] == "instance":
                instances.append((words[1], words[2], words[3], int(words[4]), int(words[5])))
            elif words[0] != "units":
                sys.exit(f"coupled extract: {path}: unread line: {line.strip()}")
    return nets, instances


def moved(transform, x, y):
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Pin boxes by layer and by cell of a coarse grid, so that each shape meets only the pins near it
class Pins:
    CELL = 5000

    def __init__(self):
        self.cells = {}

    def _cells(self, layer, box):
        for column in range(box[0] // self.CELL, box[2] // self.CELL + 1):
            for row in range(box[1] // self.CELL, box[3] // self.CELL + 1):
                yield (layer, column, row)

    def add(self, layer, box):
        for cell in self._cells(layer, box):
            self.cells.setdefault(cell, []).append(box)

    def touch(self, layer, box):
        return any(overlaps(box, pin) for cell in self._cells(layer, box) for pin in self.cells.get(cell, ()))


# ADDED WIRE
# Each shape becomes a path of the layer's default width, which every routed width of both levels is
# (the clock rule only widens spacing). A patch becomes a path along its longer side. A shape that touches a
# pin of the lane on its layer is left out: there the two levels' metal joins, and the two shapes would
# overlap.
def add_net(block, name, shapes, transform, layers, pins, window, counts):
    kept = []
    for kind, layer_name, x1, y1, x2, y2 in shapes:
        layer = layers[layer_name]
        half = layer.getWidth() // 2
        x1, y1 = moved(transform, x1, y1)
        x2, y2 = moved(transform, x2, y2)
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        if window is not None and not overlaps((x1 - half, y1 - half, x2 + half, y2 + half), window):
            continue
        if kind == "rect":
            counts["patches"] += 1
            if x2 - x1 >= y2 - y1:
                y1 = y2 = (y1 + y2) // 2
                x1, x2 = x1 + half, x2 - half
            else:
                x1 = x2 = (x1 + x2) // 2
                y1, y2 = y1 + half, y2 - half
            # Via landings no longer than the wire is wide
            if x2 <= x1 and y2 <= y1:
                counts["patches left out"] += 1
                continue
        box = (x1 - half, y1 - half, x2 + half, y2 + half)
        if pins.touch(layer_name, box):
            counts["shapes at pins left out"] += 1
            continue
        kept.append((layer, x1, y1, x2, y2))
    if not kept:
        return
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, x1, y1, x2, y2 in kept:
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x1, y1)
        encoder.addPoint(x2, y2)
    encoder.end()
    counts["nets"] += 1
    counts["shapes"] += len(kept)


def box_of(transform, box):
    x1, y1 = moved(transform, box.xMin(), box.yMin())
    x2, y2 = moved(transform, box.xMax(), box.yMax())
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def main():
    parser = argparse.ArgumentParser(description="Extract a routed level, with the other level's wires added as unconnected nets.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lane-wires", help="top: the lane's wires, added under every lane instance")
    parser.add_argument("--lane-master", default="zdec_lane")
    parser.add_argument("--top-wires", help="lane: the top's wires, with its lane instances")
    parser.add_argument("--instance", help="lane: the instance whose surroundings are added")
    parser.add_argument("--margin", type=float, default=1.0, help="lane: um round the die from which top wires are taken")
    arguments = parser.parse_args()

    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    if any(net.getName().startswith(PREFIX) for net in block.getNets()):
        sys.exit(f"coupled extract: the design already has nets named {PREFIX}*")
    counts = dict.fromkeys(("nets", "shapes", "patches", "patches left out", "shapes at pins left out"), 0)

    # TOP: LANE WIRES UNDER EVERY INSTANCE
    if arguments.lane_wires:
        lane_nets, _ = read_wires(arguments.lane_wires)
        instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.lane_master),
                           key=lambda inst: inst.getName())
        if not instances:
            sys.exit(f"coupled extract: no instance of {arguments.lane_master}")
        for index, inst in enumerate(instances):
            transform = inst.getTransform()
            pins = Pins()
            for iterm in inst.getITerms():
                for mpin in iterm.getMTerm().getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None:
                            pins.add(box.getTechLayer().getName(), box_of(transform, box))
            for number, (name, shapes) in enumerate(sorted(lane_nets.items())):
                add_net(block, f"{PREFIX}{index}_{number}", shapes, transform, layers, pins, None, counts)
            print(f"coupled extract: lane wires under {inst.getName()} ({index})")

    # LANE: TOP WIRES OVER ONE INSTANCE
    # The top's wires are brought into the lane's frame by the instance's inverse placement, and only
    # those within the margin of the die are kept.
    if arguments.top_wires:
        top_nets, instances = read_wires(arguments.top_wires)
        placement = [inst for inst in instances if inst[0] == arguments.instance]
        if len(placement) != 1:
            sys.exit(f"coupled extract: {arguments.top_wires} places no instance {arguments.instance}")
        _, _, orient, x, y = placement[0]
        transform = odb.dbTransform(orient, odb.Point(x, y))
        transform.invert()
        die = block.getDieArea()
        margin = block.micronsToDbu(arguments.margin)
        window = (die.xMin() - margin, die.yMin() - margin, die.xMax() + margin, die.yMax() + margin)
        pins = Pins()
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None:
                        pins.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        identity = odb.dbTransform("R0", odb.Point(0, 0))
        for number, (name, shapes) in enumerate(sorted(top_nets.items())):
            local = []
            for kind, layer_name, x1, y1, x2, y2 in shapes:
                x1, y1 = moved(transform, x1, y1)
                x2, y2 = moved(transform, x2, y2)
                local.append((kind, layer_name, x1, y1, x2, y2))
            add_net(block, f"{PREFIX}top_{number}", local, identity, layers, pins, window, counts)

    if arguments.lane_wires or arguments.top_wires:
        print("coupled extract: added " + ", ".join(f"{value} {key}" for key, value in counts.items()))
        if counts["nets"] == 0:
            sys.exit("coupled extract: no wire added")

    # EXTRACTION
    # As in the flow's final report: one process corner from the kit's rules.
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {arguments.rules}")
    design.evalTclString(f"write_spef {arguments.spef}")


if __name__ == "__main__":
    main()
