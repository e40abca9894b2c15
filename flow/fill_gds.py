"""Metal and Activ fill for a merged GDS, drawn as plain shapes in the design's top cell.

The kit's density rules ask for 35 to 55 % of Activ, 35 to 60 % of Metal1 to
Metal5 and 25 to 70 % of TopMetal1 over the whole die, and at least 25 % of
each metal in any window of 800 um. The routed layouts
reach less, so this step adds filler shapes (datatype 22 of each layer) where
the kit's fill rules allow them:

- metal fill keeps 0.5 um from drawn metal of its layer (MnFil.c asks 0.42)
  and 0.6 um from other fill (MnFil.b, 0.42), and is 1.2 to 4.6 um wide
  (MnFil.a1, MnFil.a2); on Metal4 and Metal5, whose wires leave more room
  and where fill of that size took the partition's Metal4 to the maximum of
  60 % in a trial, it is at most 4.0 um wide and keeps 1.0 um apart, which
  still brings Metal5 to 35 % once the clock wires are kept clear; TopMetal1 fill keeps 3.1 um from TopMetal1 and other fill
  (TM1Fil.b, TM1Fil.c) and is 5.0 to 9.0 um wide (TM1Fil.a, TM1Fil.a1);
- Activ fill keeps out of every cell's outline (no device layer over a cell),
  1.1 um from GatPoly and Cont (AFil.c), 1.0 um from NWell (AFil.d) and
  0.6 um from Activ and other Activ fill (AFil.c1, AFil.b, 0.42), and is 1.2
  to 4.6 um wide (AFil.a1, AFil.a);
- metal fill keeps 1.0 um from clock wires of its own layer and of the
  layers above and below, so that the clock trees keep their insertion delay
  and skew; extracted as grounded metal, fill that came up to the clock
  wires added up to 0.44 ns to a branch of the top's tree;
- nothing is drawn over the kit's memories or a hardened block, nor within a
  margin of their outlines and of the die's edge; a hardened block carries
  its own fill.

The free area of each layer is cut by a grid whose cells are the widest fill
and stand apart by the fill space; each piece is then cut back to its parts
of at least the narrowest width, and a piece that this leaves closer than the
rule's space to itself or another piece is dropped. Every edge lies on the
drawn shapes' grid, or on the grid's lines at multiples of 5 nm from the
die's corner.
"""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

# layer: (GDS layer, widest fill, narrowest fill, space to drawn shapes, space between fill,
#         the rule's space between fill, margin to blocks and the die's edge), in um
METALS = {
    "Metal1": (8, 4.6, 1.2, 0.5, 0.6, 0.42, 1.0),
    "Metal2": (10, 4.6, 1.2, 0.5, 0.6, 0.42, 1.0),
    "Metal3": (30, 4.6, 1.2, 0.5, 0.6, 0.42, 1.0),
    "Metal4": (50, 4.0, 1.2, 0.5, 1.0, 0.42, 1.0),
    "Metal5": (67, 4.0, 1.2, 0.5, 1.0, 0.42, 1.0),
    "TopMetal1": (126, 9.0, 5.0, 3.1, 3.1, 3.0, 5.0),
}
FILL_DATATYPE = 22
CLOCK_KEEP = 1.0
DRAWN_DATATYPES = (0, 2)  # drawing and pin shapes
ACTIV, GATPOLY, CONT, NWELL = 1, 5, 6, 31
ACTIV_CELL, ACTIV_WIDTH = 4.6, 1.2
ACTIV_SPACE = 0.6
ACTIV_MARGIN = 1.5


def um(layout, value):
    return int(round(value / layout.dbu))


def drawn(layout, top, layer, skip):
    """Every shape of a layer below the top cell, but inside the skipped cells."""
    region = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    region.merge()
    return region


def fill(layout, top, free, layer, cell, width, space, rule_space):
    """Fill a free region, cut into squares of a grid, each piece at least the given width; returns its area.

    The grid's cells are the widest fill allowed and stand apart by the fill
    space. A piece that is narrower than the minimum width anywhere is cut back
    to its wide parts; a piece that the cut leaves with a gap under the fill
    space, to itself or to another piece, is dropped.
    """
    die = top.bbox()
    pitch = um(layout, cell + space)
    size = um(layout, cell)
    grid = db.Region()
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            grid.insert(db.Box(x, y, x + size, y + size))
    half = um(layout, width / 2)
    pieces = (free & grid).sized(-half).sized(half)
    narrow = pieces.width_check(um(layout, width) - 1).polygons(1)
    close = pieces.space_check(um(layout, rule_space)).polygons(1)
    pieces = pieces - pieces.interacting(narrow + close)
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(pieces)
    return pieces.area()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--clock-wires", help="clock wire rectangles of the level's database, a layer and corners in database units a line")
    parser.add_argument("--blocks", nargs="*", default=[], help="name patterns of cells kept free of fill: memories and hardened blocks; each must match")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILL_DATATYPE and not top.shapes(index).is_empty():
            print(f"fill_gds: {top.name} in {args.input} already holds fill on {layout.get_info(index)}", file=sys.stderr)
            return 1
    die = top.bbox()
    area = die.area()
    skip = set()
    blocks = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
        if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in args.blocks):
            blocks.insert(instance.bbox())
            skip.add(instance.cell.cell_index())
    names = {layout.cell(index).name for index in skip}
    missing = [pattern for pattern in args.blocks if not fnmatch.filter(names, pattern)]
    if missing:
        print(f"fill_gds: no instance of {', '.join(missing)} in {top.name}", file=sys.stderr)
        return 1
    outlines.merge()
    blocks.merge()
    print(f"fill_gds: {top.name}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(skip)} blocks kept free")

    clocks = {name: db.Region() for name in METALS}
    if args.clock_wires:
        with open(args.clock_wires) as stream:
            header = stream.readline().split()
            if len(header) != 2 or header[0] != "dbu" or abs(float(header[1]) - layout.dbu) > 1e-9:
                print(f"fill_gds: {args.clock_wires} does not start with the database unit {layout.dbu}", file=sys.stderr)
                return 1
            count = 0
            for line in stream:
                fields = line.split()
                if len(fields) != 5 or not all(field.lstrip("-").isdigit() for field in fields[1:]):
                    print(f"fill_gds: unparsed line in {args.clock_wires}: {line.strip()}", file=sys.stderr)
                    return 1
                if fields[0] in clocks:
                    clocks[fields[0]].insert(db.Box(*map(int, fields[1:])))
                    count += 1
        if count == 0:
            print(f"fill_gds: no clock wire on a filled layer in {args.clock_wires}", file=sys.stderr)
            return 1
        print(f"fill_gds: {count} clock wire rectangles kept clear by {CLOCK_KEEP} um")
    names = list(METALS)

    def clock_keep(name):
        index = names.index(name)
        near = names[max(index - 1, 0):index + 2]
        region = db.Region()
        for other in near:
            region += clocks[other]
        return region.sized(um(layout, CLOCK_KEEP))

    def inside(margin):
        return db.Region(die.enlarged(-um(layout, margin), -um(layout, margin))) - blocks.sized(um(layout, margin))

    for name, (layer, cell, width, keep, space, rule_space, margin) in METALS.items():
        shapes = drawn(layout, top, layer, skip)
        free = inside(margin) - shapes.sized(um(layout, keep)) - clock_keep(name)
        added = fill(layout, top, free, layer, cell, width, space, rule_space)
        before = (shapes & db.Region(die)).area()
        print(f"fill_gds: {name:9} {100 * before / area:5.1f} % drawn outside blocks, {100 * added / area:5.1f} % fill, "
              f"{100 * (before + added) / area:5.1f} % in all ({time.time() - start:.0f} s)")

    keep = db.Region()
    for layer, space in ((ACTIV, ACTIV_SPACE), (GATPOLY, 1.1), (CONT, 1.1), (NWELL, 1.0)):
        keep += drawn(layout, top, layer, skip).sized(um(layout, space))
    free = inside(ACTIV_MARGIN) - outlines.sized(um(layout, 0.1)) - keep
    before = drawn(layout, top, ACTIV, skip).area()
    added = fill(layout, top, free, ACTIV, ACTIV_CELL, ACTIV_WIDTH, ACTIV_SPACE, 0.42)
    print(f"fill_gds: {'Activ':9} {100 * before / area:5.1f} % drawn outside blocks, {100 * added / area:5.1f} % fill "
          f"({time.time() - start:.0f} s)")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False  # the same layout gives the same file
    layout.write(args.output, options)
    print(f"fill_gds: wrote {args.output} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
