#!/usr/bin/env python3
"""Spare islands of one level, read from its DEF: counts, coverage, flops and utilization."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

MIX = {
    "inv_1": 2, "nand2_1": 2, "nor2_1": 2, "and2_1": 1, "or2_1": 1, "xor2_1": 1, "mux2_1": 1,
    "a21oi_1": 1, "o21ai_1": 1, "buf_4": 1, "dlygate4sd3_1": 1, "antennanp": 4, "tielo": 1,
    "tiehi": 1, "sdfrbpq_1": 1,
}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|inv|clkbuf)")


def fail(message):
    print(f"spare_report: FAIL ({message})")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = float(units.group(1))
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            fail(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    if len(components) != int(section.group(1)):
        fail(f"{len(components)} components read, {section.group(1)} declared")
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not rows:
        fail(f"no ROW in {path}")
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", body)
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return dbu, components, rows, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, choices=["top", "position"])
    parser.add_argument("--max-distance", type=float, default=200.0)
    parser.add_argument("--share", type=float, nargs=2, metavar=("MIN", "MAX"))
    parser.add_argument("--max-area", type=float)
    parser.add_argument("--max-utilization", type=float)
    parser.add_argument("--list", dest="list_file")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, components, rows, nets = read_def(args.def_file)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")

    def size(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    def center(name):
        master, x, y, orient = components[name]
        width, height = size(name)
        return x + width / 2, y + height / 2

    def area(name):
        width, height = size(name)
        return width * height

    prefix = re.compile(rf"^spare_{args.level}_(\d+)_(.+)$")
    islands = defaultdict(list)
    cells = []
    blocks = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_") or master == "wce_position":
            blocks.append(name)
            continue
        if PHYSICAL.match(master):
            continue
        match = prefix.match(name)
        if match:
            islands[int(match.group(1))].append(name)
        cells.append(name)
    if not islands:
        fail(f"no spare cells named spare_{args.level}_N_* in {args.def_file}")
    spares = [name for names in islands.values() for name in names]
    problems = []

    # mix of each island
    full = {}
    for island, names in sorted(islands.items()):
        kinds = Counter(components[name][0].replace("sg13g2_", "") for name in names)
        missing = [f"{kind} ({kinds[kind]} of {count})" for kind, count in MIX.items() if kinds[kind] < count]
        if missing:
            problems.append(f"island {island} lacks {', '.join(missing)}")
            continue
        xs = [center(name)[0] for name in names]
        ys = [center(name)[1] for name in names]
        full[island] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if not full:
        fail("no island holds the whole mix")

    # coverage: every placed standard cell to the nearest whole island
    worst = (0.0, "")
    for name in cells:
        x, y = center(name)
        distance = min(abs(x - ix) + abs(y - iy) for ix, iy in full.values())
        if distance > worst[0]:
            worst = (distance, name)
    if worst[0] > args.max_distance:
        problems.append(f"{worst[1]} is {worst[0]:.1f} um from the nearest island, over {args.max_distance:.0f}")

    spare_area = sum(area(name) for name in spares)
    share = 100.0 * len(spares) / len(cells)
    print(f"spare islands, level {args.level}: {len(islands)} islands, {len(full)} with the whole mix")
    print(f"spare cells: {len(spares)} of {len(cells)} standard cells ({share:.2f} %), {spare_area:.0f} um2")
    print(f"largest distance to a whole island: {worst[0]:.1f} um ({worst[1]}), limit {args.max_distance:.0f}")
    if args.share and not args.share[0] <= share <= args.share[1]:
        problems.append(f"spare share {share:.2f} % outside {args.share[0]} to {args.share[1]} %")
    if args.max_area is not None and spare_area > args.max_area:
        problems.append(f"spare area {spare_area:.0f} um2 over {args.max_area:.0f}")

    # utilization of the core, whose outline the rows give
    x_low = min(int(row[0]) for row in rows) / dbu
    y_low = min(int(row[1]) for row in rows) / dbu
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / dbu
    y_high = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / dbu
    height = max(sizes[components[name][0]][1] for name in cells)
    y_high += height
    core = (x_high - x_low) * (y_high - y_low)
    used = sum(area(name) for name in cells) + sum(area(name) for name in blocks if components[name][0].startswith("RM_"))
    utilization = 100.0 * used / core
    print(f"utilization: {used:.0f} um2 of cells and memories in a core of {core:.0f} um2, {utilization:.2f} %, "
          f"spares {100.0 * spare_area / core:.2f} points")
    if args.max_utilization is not None and utilization > args.max_utilization:
        problems.append(f"utilization {utilization:.2f} % over {args.max_utilization}")

    # flops: domain from the name, region from the place, clock net and chain
    # from the wiring
    partitions = [components[name] for name in blocks if components[name][0] == "wce_position"]
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[inst][pin] = net

    def region(x):
        if args.level == "position":
            third = (x_high - x_low) / 3
            return ["west", "middle", "east"][min(2, int((x - x_low) / third))]
        west = min(p[1] for p in partitions)
        east = max(p[1] + sizes["wce_position"][0] for p in partitions)
        return "west strip" if x < west else ("channel" if x < east else "east")

    def chain(flop):
        # next scan cell: the SCD pin on the Q net or behind buffers on it
        visited = set()
        net = pins[flop].get("Q")
        for step in range(100000):
            if not net or net in visited:
                return ""
            visited.add(net)
            frontier = [net]
            following = None
            while frontier and following is None:
                current = frontier.pop()
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        match = re.match(r"scan_out\[(\d+)\]", pin)
                        if match:
                            return match.group(1)
                    elif pin == "SCD":
                        following = pins[inst].get("Q")
                        break
                    elif pin == "A" and BUFFERS.match(components.get(inst, ("",))[0]):
                        output = pins[inst].get("X") or pins[inst].get("Y")
                        if output and output not in visited:
                            visited.add(output)
                            frontier.append(output)
            net = following
        return ""

    flops = Counter()
    listing = []
    for name in sorted(spares, key=lambda n: (int(prefix.match(n).group(1)), n)):
        master, x, y, orient = components[name]
        island = prefix.match(name).group(1)
        clock = domain = scan = ""
        if master == "sg13g2_sdfrbpq_1":
            domain = name.rsplit("_sdfrbpq_1_", 1)[-1]
            clock = pins[name].get("CLK", "")
            scan = chain(name)
            if not clock:
                problems.append(f"{name} has no clock")
            if not pins[name].get("RESET_B"):
                problems.append(f"{name} has no reset")
            if not scan:
                problems.append(f"{name} is on no scan chain")
            flops[(domain, region(x))] += 1
        listing.append([name, master, f"{x:.2f}", f"{y:.2f}", orient, island, domain, clock, scan])
    for (domain, place), count in sorted(flops.items()):
        print(f"spare flops: {domain:9s} {place:12s} {count}")

    if args.list_file:
        with open(args.list_file, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["# spare cells of the level, written by scripts/spare_report.py from the final DEF"])
            writer.writerow(["name", "cell", "x_um", "y_um", "orient", "island", "domain", "clock_net", "chain"])
            writer.writerows(listing)

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems")
    print(f"spare_report {args.level}: PASS")


if __name__ == "__main__":
    main()
