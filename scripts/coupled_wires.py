import argparse
import sys

import odb
import openroad


# WIRE DECODING
# A routed net's wire is read from its encoded path: each step between two points on one layer is a
# segment (layer, centreline), and each patch is a rectangle. Vias are left out.
def wire_shapes(wire):
    segments, rects = [], []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = (decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if last is not None and (x, y) != last:
                segments.append((layer.getName(), last[0], last[1], x, y))
            last = (x, y)
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif code == odb.dbWireDecoder.RECT:
            # The binding's getRect returns nothing; the offsets are the opcode's four data words.
            start = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(start + offset) for offset in range(4))
            rects.append((layer.getName(), last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
    return segments, rects


def main():
    parser = argparse.ArgumentParser(description="Write a routed level's signal wires as plain shapes.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--wires", required=True, help="shapes written, one a line")
    arguments = parser.parse_args()

    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()

    # The lengths read must add up to the wire's own length, so that no opcode goes unread. The database
    # counts a patch by the difference of its sides.
    nets = segments_total = rects_total = 0
    read_length = wire_length = 0
    with open(arguments.wires, "w") as out:
        out.write(f"units {block.getDefUnits()}\n")
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() not in ("SIGNAL", "CLOCK") or wire is None:
                continue
            segments, rects = wire_shapes(wire)
            name = net.getName()
            for layer, x1, y1, x2, y2 in segments:
                out.write(f"segment {name} {layer} {x1} {y1} {x2} {y2}\n")
                read_length += abs(x2 - x1) + abs(y2 - y1)
            for layer, x1, y1, x2, y2 in rects:
                out.write(f"rect {name} {layer} {x1} {y1} {x2} {y2}\n")
                read_length += abs(abs(x2 - x1) - abs(y2 - y1))
            wire_length += wire.getLength()
            nets += 1
            segments_total += len(segments)
            rects_total += len(rects)

        # Hardened blocks, by the transform from their own frame
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                transform = inst.getTransform()
                x, y = transform.getOffset()[:2]
                out.write(f"instance {inst.getName()} {inst.getMaster().getName()} {transform.getOrient()} {x} {y}\n")
    print(f"coupled wires: {nets} nets, {segments_total} segments, {rects_total} patches, "
          f"{read_length / block.getDefUnits():.1f} um read, {wire_length / block.getDefUnits():.1f} um in the wires")
    if nets == 0 or read_length != wire_length:
        sys.exit("coupled wires: the segments read do not add up to the wires' length")


if __name__ == "__main__":
    main()
