#!/usr/bin/env python3
"""Markers of the kit's full DRC deck, by rule and cell, and whether all lie inside the kit's memories."""
import argparse
import collections
import glob
import os
import sys
from xml.etree import ElementTree

import klayout.db as db

MEMORY_PREFIX = "RM_IHPSG13_"


def fail(text):
    print(f"kit_drc: FAIL ({text})")
    sys.exit(1)


def memory_cells(gds, top):
    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"no cell {top} in {gds}")
    inside, outside = set(), set()
    for index in top_cell.each_child_cell():
        child = layout.cell(index)
        below = {layout.cell(called).name for called in child.called_cells()} | {child.name}
        if child.name.startswith(MEMORY_PREFIX):
            inside |= below
        else:
            outside |= below
    return inside - outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("log")
    parser.add_argument("gds")
    parser.add_argument("--top", default="wce_top")
    args = parser.parse_args()

    log = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    if "Total DRC Run time" not in log:
        fail(f"{args.log} does not show the end of the run")
    reports = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
    if not reports:
        fail(f"no report in {args.run_dir}")
    memories = memory_cells(args.gds, args.top)

    counts = collections.Counter()
    rules = 0
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            fail(f"{report} cannot be read: {error}")
        categories, items = root.find("categories"), root.find("items")
        if categories is None or items is None:
            fail(f"{report} has no categories or items section")
        rules += len(categories.findall("category"))
        for item in items:
            category, cell = item.find("category"), item.find("cell")
            if category is None or cell is None or not category.text or not cell.text:
                fail(f"an item of {report} names no rule or cell")
            counts[(category.text.strip("'"), cell.text.strip())] += 1

    outside = 0
    for (rule, cell), count in sorted(counts.items()):
        where = "inside a kit memory" if cell in memories else "outside the kit memories"
        print(f"{rule:28s} {count:7d}  {cell} ({where})")
        if cell not in memories:
            outside += count
    total = sum(counts.values())
    print(f"kit_drc: {len(reports)} reports, {rules} rules, {total} markers, {outside} outside the kit memories")
    if outside:
        fail(f"{outside} markers outside the kit memories")
    print(f"kit_drc: PASS ({total} markers, all inside the kit memories)")


if __name__ == "__main__":
    main()
