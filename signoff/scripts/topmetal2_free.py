"""The block's GDS leaves TopMetal2 to the chip: no shape on it in any cell."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--plant", action="store_true", help="write a small GDS with one TopMetal2 shape instead")
    args = parser.parse_args()

    if args.plant:
        layout = db.Layout()
        top = layout.create_cell("arundo")
        top.shapes(layout.layer(TOPMETAL2, 0)).insert(db.Box(0, 0, 5000, 5000))
        layout.write(args.gds)
        return

    layout = db.Layout()
    layout.read(args.gds)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        for cell in layout.each_cell():
            shapes += cell.shapes(index).size()
    cells = layout.cells()
    if cells == 0:
        sys.exit(f"FAIL TopMetal2: {args.gds} holds no cell")
    if shapes:
        print(f"FAIL TopMetal2: {shapes} shapes in {args.gds}")
        sys.exit(1)
    print(f"PASS TopMetal2: no shape in {cells} cells of {args.gds}")


if __name__ == "__main__":
    main()
