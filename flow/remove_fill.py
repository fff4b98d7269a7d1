"""Copy of a filled GDS without one layer's fill inside a box, for the density gate's bad input."""

import argparse
import sys

import klayout.db as db

FILL = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number, e.g. 67 for Metal5")
    parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(args.layer, FILL)
    if layer is None:
        sys.exit(f"FAIL: {args.gds} has no layer {args.layer}/{FILL}")

    # The fill lies in the top cell alone, and only squares wholly inside the box are taken out.
    box = db.DBox(*args.box).to_itype(layout.dbu)
    shapes = top.shapes(layer)
    inside = [shape for shape in shapes.each_overlapping(box) if shape.bbox().inside(box)]
    if not inside:
        sys.exit(f"FAIL: no {args.layer}/{FILL} shape inside {args.box}")
    area = sum(shape.darea() for shape in inside)
    for shape in inside:
        shapes.erase(shape)

    layout.write(args.out)
    window = db.DBox(*args.box)
    print(f"removed {len(inside)} shapes of {args.layer}/{FILL} inside {window}, {area:.0f} um2, "
          f"{100 * area / window.area():.1f}% of the box")


if __name__ == "__main__":
    main()
