"""GDS of a routed layout: the DEF's wires and pins, with the cells' and macros' layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", required=True, help="the layout's LEF files, technology first")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells and macros")
    args = parser.parse_args()

    # The LEF files are named one by one, because a technology file's relative paths count from the DEF's
    # folder and a miss there loses the vias with only a warning.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_labels = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    placed = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

    # Cell layouts
    # The DEF leaves every cell and macro as an empty stand-in, which reading their GDS fills.
    for gds in args.cells:
        layout.read(gds)

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(missing))

    top_cell = layout.cell(args.top)
    if top_cell is None:
        sys.exit("merge_gds: no cell " + args.top)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top_cell.cell_index():
            cell.prune_cell()

    print(f"merge_gds: {len(placed)} masters placed, {len(list(top_cell.each_child_cell()))} cells below {args.top}")
    layout.write(args.gds_file)


if __name__ == "__main__":
    main()
