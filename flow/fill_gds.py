"""Density fill of a block's GDS, drawn by the kit's fill rules."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL = 22
PIN = 2
BLOCK = 21

# Layers of the kit
ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
METAL1 = 8
METAL2 = 10
PSD = 14
TRANS = 26
SALBLOCK = 28
METAL3 = 30
NWELL = 31
NBULAY = 32
PWELL = 46
METAL4 = 50
METAL5 = 67
TOPMETAL1 = 126
TOPMETAL2 = 134
FRONT_END_LAYERS = {ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL}


class Plan:
    """Fill of one layer: what it keeps away from and how far, and the fill's size, space and least width."""

    def __init__(self, name, layer, keep_away, size, space, least_width, front_end=False):
        self.name = name
        self.layer = layer
        self.keep_away = keep_away
        self.size = size
        self.space = space
        self.least_width = least_width
        self.front_end = front_end


# Rules of the kit's DRC decks, in um
# Activ fill: AFil.c1 0.42 to Activ, AFil.c 1.1 to Cont and GatPoly, AFil.d 1.0 to NWell and nBuLay,
# AFil.e 1.0 to TRANS, AFil.i 1.5 to PWell:block, width 1 to 5 (AFil.a1, AFil.a), space 0.42 (AFil.b).
# GatPoly fill: GFil.d, GFil.e and GFil.f 1.1, width 0.7 to 5 (GFil.b, GFil.a), space 0.8 (GFil.c).
# Metal fill: MFil.c 0.42 to its metal, MFil.d 1.0 to TRANS, width 1 to 5 (MFil.a1, MFil.a2), space 0.42 (MFil.b).
# TopMetal1 fill: TM1Fil.c 3 to TopMetal1, TM1Fil.d 4.9 to TRANS, width 5 to 10, space 3 (TM1Fil.b).
#
# Fill is the free room of a layer cut into squares of at most `size`, `space` apart, less every part
# narrower than `least_width`. The kit's own filler patterns (3.5 um metal squares 1.5 um apart, and
# fixed grids) left Metal2, Metal3 and Metal5 well under the 35% minimum, because the macros take 28% of
# the die and the free room between the wires is narrow. Sizes and spaces keep a margin on the rules.
def metal(name, layer):
    return Plan(name, layer, [((layer, 0), 0.42), ((layer, PIN), 0.42), ((TRANS, 0), 1.0)], 4.95, 0.45, 1.0)


# Activ and GatPoly fill stay out of every cell and macro. A cell's shapes lie inside its outline, so
# the outline kept 1.1 um away stands for them, and only the top cell's own shapes are read.
ACTIV_PLAN = Plan(
    "Activ", ACTIV,
    [((ACTIV, 0), 0.42), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((NWELL, 0), 1.0), ((NBULAY, 0), 1.0),
     ((TRANS, 0), 1.0), ((PWELL, BLOCK), 1.5)], 4.8, 0.6, 1.0, front_end=True)

# GatPoly fill keeps 0.8 um from the Activ fill, so that no end cap over it (GFil.j) arises.
GATPOLY_PLAN = Plan(
    "GatPoly", GATPOLY,
    [((ACTIV, 0), 1.1), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((PSD, 0), 1.1), ((NSD, BLOCK), 1.1),
     ((SALBLOCK, 0), 1.1), ((NWELL, 0), 1.1), ((NBULAY, 0), 1.1), ((TRANS, 0), 1.1), ((ACTIV, FILL), 0.8)],
    4.8, 1.0, 0.8, front_end=True)

TOPMETAL1_PLAN = Plan("TopMetal1", TOPMETAL1,
                      [((TOPMETAL1, 0), 3.0), ((TOPMETAL1, PIN), 3.0), ((TRANS, 0), 4.9)], 10.0, 3.05, 5.0)

# Plans that run one after another, Activ before GatPoly
CHAINS = [[ACTIV_PLAN, GATPOLY_PLAN], [metal("Metal1", METAL1)], [metal("Metal2", METAL2)],
          [metal("Metal3", METAL3)], [metal("Metal4", METAL4)], [metal("Metal5", METAL5)], [TOPMETAL1_PLAN]]

DENSITY_LAYERS = [("Activ", ACTIV), ("GatPoly", GATPOLY), ("Metal1", METAL1), ("Metal2", METAL2),
                  ("Metal3", METAL3), ("Metal4", METAL4), ("Metal5", METAL5), ("TopMetal1", TOPMETAL1),
                  ("TopMetal2", TOPMETAL2)]

# Set in the parent before the workers fork
LAYOUT = None
TOP = None
MACROS = []
MACRO_BOXES = None
CELL_BOXES = None


def um(value):
    return int(round(value / LAYOUT.dbu))


def drawn(layer, datatype, own_only):
    """Flat shapes of a layer, without the macros' insides, or of the top cell alone."""
    index = LAYOUT.find_layer(layer, datatype)
    region = db.Region()
    if index is not None and own_only:
        region.insert(TOP.shapes(index))
    elif index is not None:
        shapes = TOP.begin_shapes_rec(index)
        for name in MACROS:
            shapes.unselect_cells(name)
        region.insert(shapes)
    region.merged_semantics = False
    return region


def mesh(area, size, space):
    """Squares of one size at one space over an area, as a flat region."""
    scratch = db.Layout()
    scratch.dbu = LAYOUT.dbu
    square = db.Box(0, 0, um(size), um(size))
    pitch = um(size + space)
    columns = (area.width() - square.width()) // pitch + 1
    rows = (area.height() - square.height()) // pitch + 1
    region = db.Region()
    if columns > 0 and rows > 0:
        layer = scratch.layer(1, 0)
        unit = scratch.create_cell("unit")
        unit.shapes(layer).insert(square)
        holder = scratch.create_cell("holder")
        holder.insert(db.CellInstArray(unit.cell_index(), db.Trans(area.left, area.bottom), db.Vector(pitch, 0),
                                       db.Vector(0, pitch), columns, rows))
        region.insert(holder.begin_shapes_rec(layer))
    region.merged_semantics = False
    return region


def fill_chain(chain):
    """Fill of each plan in a chain, as lists of polygons."""
    done = {}
    result = []
    for plan in chain:
        # Keep-outs, with the macros and the die's edge held at the largest space
        outline_space = max(space for _, space in plan.keep_away)
        blocked = MACRO_BOXES.sized(um(outline_space), 5)
        if plan.front_end:
            blocked += CELL_BOXES.sized(um(outline_space), 5)
        for (layer, datatype), space in plan.keep_away:
            shapes = done[(layer, datatype)] if (layer, datatype) in done else \
                drawn(layer, datatype, plan.front_end)
            if shapes.count():
                blocked += shapes.sized(um(space), 5)
        area = TOP.bbox().enlarged(-um(outline_space), -um(outline_space))

        # Free room cut into squares, less its narrow parts, then what is left on a mesh half a pitch over
        free = db.Region(area) - blocked
        half = um(plan.least_width / 2)
        shift = um((plan.size + plan.space) / 2)
        fill = db.Region()
        for offset in (0, shift):
            squares = free & mesh(area.moved(offset, offset), plan.size, plan.space)
            squares = squares.sized(-half, 5).sized(half, 5)
            fill += squares
            free -= squares.sized(um(plan.space), 5)

        # Pieces cut from slanted edges can be narrow or close across a corner, so every piece that a
        # width or space check finds is dropped.
        faults = fill.width_check(um(plan.least_width)).polygons(1) + fill.space_check(um(plan.space)).polygons(1)
        fill = fill.not_interacting(faults)
        fill.merged_semantics = False
        done[(plan.layer, FILL)] = fill
        result.append((plan.name, plan.layer, [polygon for polygon in fill.each()]))
    return result


def densities(_):
    """Share of the die that each layer covers, drawn and fill together."""
    store = db.DeepShapeStore()
    die_area = TOP.bbox().area()
    result = {}
    for name, layer in DENSITY_LAYERS:
        parts = [db.Region(TOP.begin_shapes_rec(index), store)
                 for index in (LAYOUT.find_layer(layer, datatype) for datatype in (0, FILL)) if index is not None]
        result[name] = sum(parts[1:], parts[0]).area() / die_area if parts else 0.0
    return result


def main():
    global LAYOUT, TOP, MACROS, MACRO_BOXES, CELL_BOXES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro, kept clear of all fill")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds_in)
    TOP = LAYOUT.cell(args.top)
    if TOP is None:
        sys.exit("fill_gds: no cell " + args.top)
    MACROS = args.macro
    missing = [name for name in MACROS if LAYOUT.cell(name) is None]
    if missing:
        sys.exit("fill_gds: no macro " + ", ".join(missing))
    for layer in (ACTIV, GATPOLY, METAL1, METAL2, METAL3, METAL4, METAL5, TOPMETAL1):
        index = LAYOUT.find_layer(layer, FILL)
        if index is not None and not LAYOUT.begin_shapes(TOP, index).at_end():
            sys.exit(f"fill_gds: {args.gds_in} already has fill on layer {layer}")

    # Outlines of the cells and macros
    # Via cells carry metal and cuts alone and stay out of the front-end keep-outs, so that a change in
    # the routes leaves the Activ and GatPoly fill as it was.
    front_end = [index for index in LAYOUT.layer_indexes() if LAYOUT.get_info(index).layer in FRONT_END_LAYERS]
    carries = set()
    for cell_index in LAYOUT.each_cell_bottom_up():
        cell = LAYOUT.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in front_end) \
                or any(child in carries for child in cell.each_child_cell()):
            carries.add(cell_index)
    macro_indexes = {LAYOUT.cell(name).cell_index() for name in MACROS}
    MACRO_BOXES = db.Region()
    CELL_BOXES = db.Region()
    for instance in TOP.each_inst():
        if instance.cell_index in macro_indexes:
            MACRO_BOXES.insert(instance.bbox())
        elif instance.cell_index in carries:
            CELL_BOXES.insert(instance.bbox())
    MACRO_BOXES.merged_semantics = False
    CELL_BOXES.merged_semantics = False

    # Each chain and the densities before fill in a process of their own
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        before = pool.apply_async(densities, (None,))
        chains = pool.map(fill_chain, CHAINS, chunksize=1)
        before = before.get()

    die_area = TOP.bbox().area()
    after = dict(before)
    placed = {}
    for chain in chains:
        for name, layer, polygons in chain:
            shapes = TOP.shapes(LAYOUT.layer(layer, FILL))
            for polygon in polygons:
                shapes.insert(polygon)
                after[name] += polygon.area() / die_area
            placed[name] = len(polygons)
    LAYOUT.write(args.gds_out)

    print(f"fill_gds: {args.gds_out} in {time.time() - start:.0f} s")
    for name, _ in DENSITY_LAYERS:
        print(f"fill_gds: {name:10s} {placed.get(name, 0):7d} shapes, density {100 * before[name]:5.1f}% "
              f"-> {100 * after[name]:5.1f}%")


if __name__ == "__main__":
    main()
