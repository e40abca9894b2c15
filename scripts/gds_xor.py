#!/usr/bin/env python3
"""Difference of two GDS files of one design, layer by layer.

usage: gds_xor.py RELEASE.gds ECO.gds [--grow UM] [--boxes N]

The top cells' own shapes are compared by XOR on every layer, their cell
instances by name and transformation, and every other cell by its shapes.
Each layer's difference is given as its area and as the boxes of the areas
that changed, with shapes within 2 um of each other joined.
"""
import argparse
import sys

import klayout.db as db

LAYERS = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
          30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
          126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary"}
PURPOSES = {0: "drawing", 2: "pin", 4: "boundary", 22: "fill", 25: "text"}


def fail(message):
    print(f"gds_xor: FAIL ({message})")
    sys.exit(1)


def layer_name(info):
    return f"{LAYERS.get(info.layer, info.layer)}.{PURPOSES.get(info.datatype, info.datatype)} ({info.layer}/{info.datatype})"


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


def own_region(layout, cell, info):
    index = layout.find_layer(info)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--grow", type=float, default=2.0)
    parser.add_argument("--boxes", type=int, default=12)
    arguments = parser.parse_args()
    release, release_top = read(arguments.release)
    eco, eco_top = read(arguments.eco)
    if release_top.name != eco_top.name:
        fail(f"top cells {release_top.name} and {eco_top.name} differ")
    dbu = release.dbu
    if abs(eco.dbu - dbu) > 1e-12:
        fail("database units differ")

    infos = sorted({(i.layer, i.datatype) for i in release.layer_infos()} | {(i.layer, i.datatype) for i in eco.layer_infos()})
    grow = int(round(arguments.grow / dbu))
    changed_layers = 0
    print(f"top cell {release_top.name}: own shapes by layer")
    print(f"{'layer':34s} {'release':>9s} {'ECO':>9s} {'xor um2':>10s} {'areas':>6s}")
    for layer, datatype in infos:
        info = db.LayerInfo(layer, datatype)
        first = own_region(release, release_top, info)
        second = own_region(eco, eco_top, info)
        difference = first ^ second
        if difference.is_empty() and first.count() == second.count():
            continue
        changed_layers += 1
        areas = difference.sized(grow).merged()
        print(f"{layer_name(info):34s} {first.count():9d} {second.count():9d} {difference.area() * dbu * dbu:10.2f} {areas.count():6d}")
        for polygon in sorted(areas.each(), key=lambda item: (item.bbox().bottom, item.bbox().left))[:arguments.boxes]:
            box = polygon.bbox().enlarged(-grow, -grow)
            print(f"    x {box.left * dbu:9.2f} to {box.right * dbu:9.2f}, y {box.bottom * dbu:9.2f} to {box.top * dbu:9.2f} um")
        if areas.count() > arguments.boxes:
            print(f"    and {areas.count() - arguments.boxes} more")
    print(f"layers with a difference: {changed_layers}")

    def placements(layout, cell):
        result = {}
        for instance in cell.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
            result[key] = result.get(key, 0) + 1
        return result

    first = placements(release, release_top)
    second = placements(eco, eco_top)
    removed = sorted(key for key in first if first[key] > second.get(key, 0))
    added = sorted(key for key in second if second[key] > first.get(key, 0))
    print(f"cell instances of the top: release {sum(first.values())}, ECO {sum(second.values())}, removed {len(removed)}, added {len(added)}")
    for kind, keys in (("removed", removed), ("added", added)):
        by_cell = {}
        for name, trans in keys:
            by_cell[name] = by_cell.get(name, 0) + 1
        for name, count in sorted(by_cell.items()):
            print(f"    {kind} {count} x {name}")

    differing = []
    for cell in release.each_cell():
        if cell.cell_index() == release_top.cell_index():
            continue
        other = eco.cell(cell.name)
        if other is None:
            continue
        for layer, datatype in infos:
            info = db.LayerInfo(layer, datatype)
            if not (own_region(release, cell, info) ^ own_region(eco, other, info)).is_empty():
                differing.append(cell.name)
                break
    print(f"other cells with different shapes: {len(differing)}{' (' + ', '.join(differing[:10]) + ')' if differing else ''}")
    print(f"gds_xor: done ({changed_layers} layers of the top cell differ)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
