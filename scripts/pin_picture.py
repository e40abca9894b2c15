import argparse
import re
import subprocess
import sys
from collections import defaultdict

# pin groups by port name, in legend order
GROUPS = [
    ("sample inputs", "#1c7fb8", r"smp\d_(data|valid)"),
    ("trigger outputs", "#d0402b", r"trig\["),
    ("clocks and resets", "#000000", r"(clk_smp|test_clk|rst_smp_n|hclk|hresetn)$"),
    ("AHB-Lite slave", "#7a3fb0", r"h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)\b"),
    ("result stream", "#d98a12", r"res_"),
    ("scan and test", "#2f8f3a", r"(scan_|test_mode)"),
]
VDD = "#f2c4c4"
VSS = "#c4d2f2"
PARTITION = "#dfe5ec"
MEMORY = "#a8a8a8"
TICK = 14
MARGIN_WEST = 195
MARGIN_EAST = 135
GAP = 20
LINE = 15


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, cell, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block, re.M):
        components[name] = (cell, float(x) / units, float(y) / units, orient)

    # pins: every shape of every port, placed
    block = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = {}
    for entry in block.split(";\n"):
        header = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not header:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                sys.exit(f"pin_picture: pin {header.group(1)} is not placed")
            if placed.group(3) != "N":
                sys.exit(f"pin_picture: pin {header.group(1)} has orientation {placed.group(3)}, only N is read")
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, left, bottom, right, top in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(left)) / units, (y + int(bottom)) / units,
                               (x + int(right)) / units, (y + int(top)) / units))
        if not shapes:
            sys.exit(f"pin_picture: pin {header.group(1)} has no shape")
        pins[header.group(1)] = (direction.group(1) if direction else "", shapes)
    return die, components, pins


def group_of(name):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if re.match(pattern, name):
            return index
    return None


def label_of(name):
    position = re.match(r"smp(\d)_|trig\[(\d)\]", name)
    if position:
        number = position.group(1) or position.group(2)
        return f"smp{number}, trig[{number}]"
    if name in ("clk_smp", "test_clk", "rst_smp_n"):
        return "clk_smp, rst_smp_n, test_clk"
    if name in ("hclk", "hresetn"):
        return "hclk, hresetn"
    if name.startswith("res_"):
        return "res_*"
    if name.startswith("scan_") or name == "test_mode":
        return "scan_*, test_mode"
    return "AHB-Lite slave"


# label rows as near their anchors as a line apart allows
def spread(wanted, low, high):
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    placed = [0.0] * len(wanted)
    last = low - LINE
    for index in order:
        placed[index] = max(wanted[index], last + LINE)
        last = placed[index]
    overflow = last - high
    if overflow > 0:
        for index in order:
            placed[index] -= overflow
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="wce_position")
    parser.add_argument("--partition-def", help="the partition's final DEF, for the memories inside it")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--title", default="")
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    scale = (arguments.width - MARGIN_WEST - MARGIN_EAST) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * GAP

    def px(x):
        return MARGIN_WEST + (x - die[0]) * scale

    def py(y):
        return GAP + (die[3] - y) * scale

    mvg = ["stroke-antialias 0", "font DejaVu-Sans"]

    # supply straps
    straps = defaultdict(list)
    for net, colour in (("VDD", VDD), ("VSS", VSS)):
        if net not in pins:
            sys.exit(f"pin_picture: no {net} pin")
        for layer, left, bottom, right, top in pins[net][1]:
            straps[(net, layer)].append((left, bottom, right, top))
            if right - left > 10 * (top - bottom):
                mvg += [f"stroke {colour}", "stroke-width 1",
                        f"line {px(left):.1f},{py((top + bottom) / 2):.1f} {px(right):.1f},{py((top + bottom) / 2):.1f}"]

    # partitions and memories, with the partition's own memories inside each
    memories = []
    partitions = []
    for name, (cell, x, y, orient) in components.items():
        if cell == arguments.partition or cell.startswith("RM_IHPSG13"):
            if cell not in sizes:
                sys.exit(f"pin_picture: no LEF size for {cell}")
            width, height_um = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height_um = height_um, width
            (partitions if cell == arguments.partition else memories).append((name, cell, x, y, width, height_um))
    if not partitions:
        sys.exit(f"pin_picture: no instance of {arguments.partition}")
    inner = []
    if arguments.partition_def:
        _, partition_components, _ = read_def(arguments.partition_def)
        for name, (cell, x, y, orient) in partition_components.items():
            if cell.startswith("RM_IHPSG13"):
                if cell not in sizes:
                    sys.exit(f"pin_picture: no LEF size for {cell}")
                width, height_um = sizes[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height_um = height_um, width
                inner.append((name, cell, x, y, width, height_um))
    for name, cell, x, y, width, height_um in partitions:
        mvg += [f"fill {PARTITION}", "stroke #606060", "stroke-width 1",
                f"rectangle {px(x):.1f},{py(y + height_um):.1f} {px(x + width):.1f},{py(y):.1f}"]
        for _, _, left, bottom, inner_width, inner_height in inner:
            memories.append((None, None, x + left, y + bottom, inner_width, inner_height))
        mvg += ["stroke none", "fill #202020", "font-size 13",
                f"text {px(x + width / 2) - 40:.0f},{py(y + height_um / 2) + 18:.0f} '{name}'"]
    for name, cell, x, y, width, height_um in memories:
        mvg += [f"fill {MEMORY}", "stroke #505050", "stroke-width 1",
                f"rectangle {px(x):.1f},{py(y + height_um):.1f} {px(x + width):.1f},{py(y):.1f}"]

    # die outline
    mvg += ["fill none", "stroke black", "stroke-width 2",
            f"rectangle {px(die[0]):.1f},{py(die[3]):.1f} {px(die[2]):.1f},{py(die[1]):.1f}"]

    # signal pins as ticks outside their edge, and one label a function and edge
    rows = defaultdict(list)
    summary = defaultdict(list)
    for name, (direction, shapes) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        group = group_of(name)
        if group is None:
            sys.exit(f"pin_picture: pin {name} is in no group")
        layer, left, bottom, right, top = shapes[0]
        x, y = (left + right) / 2, (bottom + top) / 2
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        if edge not in ("west", "east"):
            sys.exit(f"pin_picture: pin {name} lies on the {edge} edge, which the picture does not label")
        colour = GROUPS[group][1]
        if edge == "west":
            mvg += ["stroke none", f"fill {colour}", f"rectangle {px(die[0]) - TICK:.1f},{py(y) - 0.8:.1f} {px(die[0]) - 2:.1f},{py(y) + 0.8:.1f}"]
        else:
            mvg += ["stroke none", f"fill {colour}", f"rectangle {px(die[2]) + 2:.1f},{py(y) - 0.8:.1f} {px(die[2]) + TICK:.1f},{py(y) + 0.8:.1f}"]
        rows[(edge, label_of(name))].append((y, group))
        summary[(edge, label_of(name))].append((name, direction, layer, y))

    for edge in ("west", "east"):
        labels = [(key[1], members) for key, members in rows.items() if key[0] == edge]
        anchors = [py(sum(y for y, _ in members) / len(members)) for _, members in labels]
        placed = spread(anchors, GAP, height - GAP)
        for (text, members), anchor, row in zip(labels, anchors, placed):
            top_pin = py(max(y for y, _ in members))
            bottom_pin = py(min(y for y, _ in members))
            colour = GROUPS[members[0][1]][1] if len({group for _, group in members}) == 1 else "#000000"
            if edge == "west":
                bar = px(die[0]) - TICK - 4
                mvg += ["stroke #404040", "stroke-width 1", "fill none",
                        f"line {bar:.1f},{top_pin:.1f} {bar:.1f},{bottom_pin:.1f}",
                        f"line {bar:.1f},{anchor:.1f} {bar - 6:.1f},{row:.1f}",
                        "stroke none", f"fill {colour}", "font-size 10", "text-anchor end",
                        f"text {bar - 8:.0f},{row + 4:.0f} '{text}'", "text-anchor start"]
            else:
                bar = px(die[2]) + TICK + 4
                mvg += ["stroke #404040", "stroke-width 1", "fill none",
                        f"line {bar:.1f},{top_pin:.1f} {bar:.1f},{bottom_pin:.1f}",
                        f"line {bar:.1f},{anchor:.1f} {bar + 6:.1f},{row:.1f}",
                        "stroke none", f"fill {colour}", "font-size 10",
                        f"text {bar + 8:.0f},{row + 4:.0f} '{text}'"]

    # legend and the run below the picture
    entries = [(name, colour) for name, colour, _ in GROUPS] + \
              [("VDD strap (TopMetal2)", VDD), ("VSS strap (TopMetal2)", VSS), ("partitions", PARTITION), ("memories", MEMORY)]
    columns = 2
    per_column = (len(entries) + columns - 1) // columns
    legend = 40 + per_column * 18
    mvg += ["stroke none", "fill black", "font-size 11", f"text 10,{height + 14} '{arguments.title}'"]
    for index, (name, colour) in enumerate(entries):
        left = 10 + (index // per_column) * (arguments.width // columns)
        row_top = height + 30 + (index % per_column) * 18
        mvg += [f"fill {colour}", "stroke #606060", "stroke-width 1", f"rectangle {left},{row_top} {left + 18},{row_top + 11}",
                "stroke none", "fill black", f"text {left + 26},{row_top + 10} '{name}'"]

    drawing = "\n".join(mvg)
    subprocess.run(["convert", "-size", f"{arguments.width}x{height + legend}", "xc:white", "-draw", drawing, arguments.image], check=True)

    # the pin map in numbers
    print(f"pin_picture: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    for (edge, text), members in sorted(summary.items(), key=lambda item: (item[0][0], -max(y for *_, y in item[1]))):
        layers = sorted({layer for _, _, layer, _ in members})
        low = min(y for *_, y in members)
        high = max(y for *_, y in members)
        print(f"pin_picture: {edge:5s} {text:40s} {len(members):4d} pins, y {low:8.2f} to {high:8.2f} um, {' '.join(layers)}")
    for (net, layer), shapes in sorted(straps.items()):
        long_shapes = [shape for shape in shapes if shape[2] - shape[0] > 10 * (shape[3] - shape[1])]
        across = [shape for shape in long_shapes if shape[0] <= die[0] + 1 and shape[2] >= die[2] - 1]
        widths = sorted({round(shape[3] - shape[1], 3) for shape in long_shapes})
        centres = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in across})
        pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        print(f"pin_picture: {net} {layer} {len(long_shapes)} horizontal shapes, {len(across)} across the die, "
              f"widths {widths} um, pitch {pitches} um, y {centres[0]:.2f} to {centres[-1]:.2f} um")
    print(f"pin_picture: {len(partitions)} partitions, {len(memories)} memories, {arguments.image}")


if __name__ == "__main__":
    main()
