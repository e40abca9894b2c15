import argparse
import sys

import klayout.db as db


def read_def(def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.map_file = map_file
    config.dbu = 0.001
    config.via_cellname_prefix = "VIA_"
    config.produce_cell_outlines = False
    # every macro and cell becomes an empty placeholder that the GDS fills
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' and memories' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.top_cell()
    placeholders = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]

    # the kit's memories share subcells of one name with differing content,
    # so each layout keeps its own copy under a new name
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for gds in args.gds:
        layout.read(gds, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # a few of the kit's own subcells are empty; the placeholders must not be
    empty = sorted(name for name in placeholders if merged.cell(name) is not None and merged.cell(name).is_empty())
    for name in empty:
        print(f"merge_gds: {name} has no layout", file=sys.stderr)
    loose = sorted(cell.name for cell in merged.each_cell() if cell.name != top.name and cell.parent_cells() == 0)
    for name in loose:
        print(f"merge_gds: {name} is not placed in {top.name}", file=sys.stderr)
    if empty or loose:
        return 1

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False  # the same layout gives the same file
    merged.write(args.output, options)
    print(f"merge_gds: {top.name}, {len(placeholders)} cells filled from {len(args.gds)} layouts, {merged.cells()} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
