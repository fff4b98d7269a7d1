"""Two GDS files of the block hold the same shapes on every layer below Metal1.

The metal stack (Metal1 to TopMetal2, the vias between them and the passivation) may differ. Every other
layer must not: the cells that carry such shapes stand in the same places with the same transformations,
each such cell holds the same shapes on them, and so does the top cell, whose own shapes there are fill.
"""

import argparse
import sys
from collections import Counter

import klayout.db as db

# Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67,
# TopVia1 125, TopMetal1 126, TopVia2 133, TopMetal2 134, Passiv 9
METAL_STACK = {8, 9, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def base_layers(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if layout.get_info(index).layer not in METAL_STACK}


def cell_shapes(layout, cell, layers):
    """Shapes of one cell on the base layers, as a counter of (layer, datatype, shape)."""
    shapes = Counter()
    for index, key in layers.items():
        for shape in cell.shapes(index).each():
            shapes[(key, str(shape))] += 1
    return shapes


def signature(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL base layers: {path} has {len(tops)} top cells")
    top = tops[0]
    layers = base_layers(layout)

    # Cells with base-layer shapes anywhere below them
    own = {}
    carries = {}
    for cell in layout.each_cell_bottom_up():
        shapes = cell_shapes(layout, layout.cell(cell), layers) if cell != top.cell_index() else Counter()
        own[cell] = shapes
        carries[cell] = bool(shapes) or any(carries.get(child, False) for child in layout.cell(cell).each_child_cell())
    definitions = {layout.cell(cell).name: shapes for cell, shapes in own.items() if carries[cell] and cell != top.cell_index()}
    instances = Counter()
    for instance in top.each_inst():
        if carries[instance.cell_index]:
            instances[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                       str(instance.a), str(instance.b))] += 1
    fill = cell_shapes(layout, top, layers)
    return {"layers": sorted(set(layers.values())), "definitions": definitions, "instances": instances, "fill": fill}


def differences(name, first, second, limit=3):
    only_first = first - second
    only_second = second - first
    lines = []
    if only_first or only_second:
        lines.append(f"{name}: {sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")
        lines += [f"  first: {item}" for item in list(only_first)[:limit]]
        lines += [f"  second: {item}" for item in list(only_second)[:limit]]
    return lines


def plant(first, second):
    """Two small GDS files whose base layers differ in one placed cell and one fill shape."""
    for path, offset in ((first, 0), (second, 480)):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("sg13g2_inv_1")
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1440, 3780))
        top = layout.create_cell("arundo")
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(offset, 0)))
        top.shapes(layout.layer(1, 22)).insert(db.Box(10000, 10000 + offset, 15000, 15000))
        top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000 + offset, 1000))
        layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--plant", action="store_true", help="write two small GDS files that differ below Metal1")
    args = parser.parse_args()

    if args.plant:
        plant(args.first, args.second)
        return

    first = signature(args.first)
    second = signature(args.second)
    lines = []
    if first["layers"] != second["layers"]:
        lines.append(f"layers: {first['layers']} against {second['layers']}")
    lines += differences("placed cells", first["instances"], second["instances"])
    lines += differences("top-cell shapes", first["fill"], second["fill"])
    names = set(first["definitions"]) | set(second["definitions"])
    changed = [name for name in sorted(names)
               if first["definitions"].get(name) != second["definitions"].get(name)]
    if changed:
        lines.append(f"cells: {len(changed)} differ below Metal1, {', '.join(changed[:3])}")
    if not first["instances"] or not first["layers"]:
        lines.append(f"{args.first} holds no placed cell or no layer below Metal1")
    if lines:
        print(f"FAIL base layers: {args.first} and {args.second} differ below Metal1")
        print("\n".join(lines))
        sys.exit(1)
    print(f"PASS base layers: {len(first['layers'])} layers below Metal1, {sum(first['instances'].values())} placed cells, "
          f"{len(first['definitions'])} cell layouts and {sum(first['fill'].values())} top-cell shapes equal")


if __name__ == "__main__":
    main()
