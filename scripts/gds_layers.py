#!/usr/bin/env python3
"""Layers on which a metal-only variant's GDS differs from its release, named by the kit's layer properties."""
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# metal, via and metal fill layers by the kit's names; pins and labels stay
ALLOWED = re.compile(r"^((Top)?Metal\d+\.(drawing|filler)|(Top)?Via\d+\.drawing)$")


def fail(message):
    print(f"gds_layers: FAIL ({message})")
    sys.exit(1)


def kit_layers(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not any(ALLOWED.match(name) for name in names.values()):
        fail(f"{path} names no metal, via or fill layer")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def own(layout, cell, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return db.Region() if index is None else db.Region(cell.shapes(index))


def cell_layers(layout, cell):
    """Every layer that a cell holds shapes on, its subcells included."""
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def placements(layout, cell):
    result = collections.Counter()
    for instance in cell.each_inst():
        result[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array(),
                str(instance.a), str(instance.b), instance.na, instance.nb)] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("variant")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--boxes", type=int, default=8)
    args = parser.parse_args()
    names = kit_layers(args.layers)
    release, release_top = read(args.release)
    variant, variant_top = read(args.variant)
    if release_top.name != variant_top.name:
        fail(f"top cells {release_top.name} and {variant_top.name} differ")
    if abs(release.dbu - variant.dbu) > 1e-12:
        fail("database units differ")
    dbu = release.dbu
    keys = sorted({(info.layer, info.datatype) for layout in (release, variant) for info in layout.layer_infos()})
    changed = collections.defaultdict(list)

    # the top cell's own shapes
    for key in keys:
        first = own(release, release_top, key)
        second = own(variant, variant_top, key)
        difference = first ^ second
        if not difference.is_empty():
            areas = difference.sized(1000).merged()
            boxes = sorted((polygon.bbox().enlarged(-1000, -1000) for polygon in areas.each()), key=lambda box: (box.bottom, box.left))
            where = "; ".join(f"x {box.left * dbu:.2f} to {box.right * dbu:.2f}, y {box.bottom * dbu:.2f} to {box.top * dbu:.2f}"
                              for box in boxes[:args.boxes])
            more = f" and {len(boxes) - args.boxes} more" if len(boxes) > args.boxes else ""
            changed[key].append(f"top shapes: {first.count()} -> {second.count()}, {difference.area() * dbu * dbu:.3f} um2 "
                                f"in {len(boxes)} areas ({where}{more})")

    # placements in the top, each counted on every layer that its cell holds
    for layout, top, other in ((release, release_top, variant_top), (variant, variant_top, release_top)):
        here = placements(layout, top)
        there = placements(variant if layout is release else release, other)
        extra = here - there
        by_cell = collections.Counter(key[0] for key in extra.elements())
        side = "release only" if layout is release else "variant only"
        for name, count in sorted(by_cell.items()):
            for key in cell_layers(layout, layout.cell(name)):
                changed[key].append(f"placements of {name}: {count} in the {side}")

    # every cell of both files by its own shapes and placements
    for cell in release.each_cell():
        if cell.cell_index() == release_top.cell_index():
            continue
        other = variant.cell(cell.name)
        if other is None:
            continue
        for key in keys:
            if not (own(release, cell, key) ^ own(variant, other, key)).is_empty():
                changed[key].append(f"cell {cell.name}: own shapes differ")
        if placements(release, cell) != placements(variant, other):
            for key in cell_layers(release, cell) | cell_layers(variant, other):
                changed[key].append(f"cell {cell.name}: placements differ")

    failed = []
    print(f"{'layer':22s} {'gds':>7s}  difference")
    for key in sorted(changed):
        name = names.get(key, "not in the kit")
        allowed = bool(ALLOWED.match(names.get(key, "")))
        if not allowed:
            failed.append(f"{name} ({key[0]}/{key[1]})")
        for line in changed[key][:args.boxes]:
            print(f"{name:22s} {key[0]:>3d}/{key[1]:<3d}  {line}{'' if allowed else '  <- not a metal, via or metal fill layer'}")
        if len(changed[key]) > args.boxes:
            print(f"{name:22s} {key[0]:>3d}/{key[1]:<3d}  and {len(changed[key]) - args.boxes} more")
    print(f"layers with a difference: {len(changed)} ({', '.join(names.get(key, f'{key[0]}/{key[1]}') for key in sorted(changed))})")
    if failed:
        print(f"gds_layers: FAIL ({args.variant} differs from {args.release} on {', '.join(failed)})")
        return 1
    if not changed:
        print(f"gds_layers: FAIL ({args.variant} equals {args.release}: no change to judge)")
        return 1
    print(f"gds_layers: PASS ({args.variant} differs from {args.release} on metal, via and metal fill layers only)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
