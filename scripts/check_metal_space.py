import argparse
import sys
import time

import klayout.db as db

# M1 to M3 have no spacing rule under 18 nm, whatever the lengths of the facing edges, so every gap below
# it breaks the kit's rules. The whole die is read, since a gap at a short edge can lie anywhere.
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SPACE_NM = 18


def main():
    parser = argparse.ArgumentParser(description="Finds M1 to M3 gaps under 18 nm anywhere in a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--listed", type=int, default=50, help="places written out for each layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"metal space: no top cell in {args.gds}")
    store = db.DeepShapeStore()
    store.threads = args.threads
    limit = int(round(SPACE_NM / 1000.0 / layout.dbu))

    # SPACE BY LAYER
    lines = [f"gds {args.gds}", f"top cell {top.name}, space under {SPACE_NM} nm, euclidean, every edge"]
    total = 0
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"metal space: layer {name} ({layer}/{datatype}) is not in {args.gds}")
        started = time.time()
        region = db.Region(top.begin_shapes_rec(index), store)
        pairs = region.space_check(limit, False, db.Metrics.Euclidian)
        found = pairs.count()
        total += found
        lines.append(f"{name} {found} gaps, {region.count()} shapes, {time.time() - started:.0f} s")
        for number, pair in enumerate(pairs.each()):
            if number == args.listed:
                lines.append(f"  ... {found - number} more")
                break
            box = pair.bbox()
            gap = pair.distance() * layout.dbu * 1000.0
            lines.append(f"  {name} gap {gap:.1f} nm at ({box.center().x * layout.dbu:.3f}, "
                         f"{box.center().y * layout.dbu:.3f}) um, box {box.left * layout.dbu:.3f} "
                         f"{box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")

    lines.append(f"{'FAIL' if total else 'PASS'} metal space: {total} gaps under {SPACE_NM} nm on "
                 f"{', '.join(LAYERS)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
