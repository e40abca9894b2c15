"""Counts the cells of a flat gate netlist by kind, with the area from Liberty."""

import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def instances(path, known):
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r'\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(', line)
            if match and match.group(1) in known:
                counts[match.group(1)] += 1
    return counts


def kind(cell):
    if cell.startswith("RM_"):
        return "memory"
    if re.match(r"sg13g2_(s?dfrbp|dl)", cell):
        return "register"
    if re.match(r"sg13g2_buf_", cell):
        return "buffer"
    if re.match(r"sg13g2_inv_", cell):
        return "inverter"
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return "filler"
    if re.match(r"sg13g2_(tiehi|tielo|antennanp)", cell):
        return "tie or antenna"
    return "logic"


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libraries)
    counts = instances(netlist, areas)
    if not counts:
        sys.exit(f"no library cell found in {netlist}")

    totals = Counter()
    area = Counter()
    for cell, count in counts.items():
        totals[kind(cell)] += count
        area[kind(cell)] += count * areas[cell]

    standard = [k for k in totals if k not in ("memory", "filler")]
    cells = sum(totals[k] for k in standard)
    cell_area = sum(area[k] for k in standard)
    print(f"{'kind':<16}{'cells':>10}{'area_um2':>14}")
    for name in sorted(totals):
        print(f"{name:<16}{totals[name]:>10}{area[name]:>14.1f}")
    print(f"{'cells':<16}{cells:>10}{cell_area:>14.1f}")
    print(f"{'without buffers':<16}{cells - totals['buffer']:>10}{cell_area - area['buffer']:>14.1f}")


if __name__ == "__main__":
    main()
