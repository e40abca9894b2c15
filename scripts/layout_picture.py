import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# hierarchy groups of the top's placed logic, by instance name
GROUPS = [
    ("fit", "#d0402b", r"u_fit\."),
    ("segment writers and bank arbiters", "#2f8f3a", r"u_(writer|bank)\d"),
    ("register file, AHB slave and ring host", "#7a3fb0", r"u_(regs|ahb|ring)\."),
    ("result FIFO, formatter and stream", "#d98a12", r"u_(fifo|result_ram|formatter|stream)\."),
    ("port registers, clocks and resets", "#1c7fb8", r"u_(west|clocks|resets)\.|scan_(entry|exit)_"),
]
CLOCK_BUFFERS = r"clkbuf_|clkload|test_clk_trunk"
CLOCK = "#000000"
PARTITION = "#b9c4d0"
MEMORY = "#8f8f8f"
UNLABELLED = "#d8d8d8"
SPARE = "#e0177f"
SPARE_MARK = 36.0
BIG_NET = 64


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

    # placed components
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, cell, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block, re.M):
        components[name] = (cell, float(x) / units, float(y) / units, orient)

    # nets: members, and the routed wires of clock nets
    block = text[text.index("\nNETS"):text.index("\nEND NETS")]
    members = {}
    clock_wires = {}
    for entry in block.split(";\n"):
        header = re.match(r"\s*- (\S+)", entry)
        if not header:
            continue
        net = header.group(1)
        members[net] = re.findall(r"\( (\S+) \S+ \)", entry.split("+", 1)[0])
        if "+ USE CLOCK" in entry:
            segments = []
            for routed in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", routed):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                if len(points) > 1:
                    segments.append(points)
            clock_wires[net] = segments
    return die, components, members, clock_wires


def label_cells(components, members, sizes, macros):
    labels = {}
    for name, (cell, *_rest) in components.items():
        if cell in macros or cell not in sizes:
            continue
        plain = name.replace("\\", "")
        for index, (_, _, pattern) in enumerate(GROUPS):
            if re.match(pattern, plain):
                labels[name] = index
                break
        else:
            if re.match(CLOCK_BUFFERS, plain):
                labels[name] = "clock"

    # unnamed logic takes the group that most of its neighbours on small nets have
    neighbours = defaultdict(set)
    for net, names in members.items():
        if 1 < len(names) <= BIG_NET:
            for name in names:
                neighbours[name].update(names)
    for _ in range(12):
        changed = 0
        for name, near in neighbours.items():
            if name in labels or name not in components or components[name][0] in macros:
                continue
            votes = Counter(labels[other] for other in near if isinstance(labels.get(other), int))
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="wce_position")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, members, clock_wires = read_def(arguments.def_file)
    macros = {cell for cell, *_rest in components.values() if cell.startswith("RM_IHPSG13") or cell == arguments.partition}
    physical = re.compile(r"sg13g2_(fill|decap|antenna)")
    labels = label_cells(components, members, sizes, macros)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    order = [("partition", PARTITION), ("memory", MEMORY), ("unlabelled", UNLABELLED)] + \
            [(index, colour) for index, (_, colour, _) in enumerate(GROUPS)] + [("clock", CLOCK), ("wire", CLOCK), ("spare", SPARE)]
    for number, (key, colour) in enumerate(order):
        layers[key] = (layout.layer(number + 1, 0), colour)

    def box(key, x, y, width, height):
        top.shapes(layers[key][0]).insert(db.DBox(x, y, x + width, y + height))

    counts = Counter()
    labels_at = []
    for name, (cell, x, y, orient) in components.items():
        if cell not in sizes or physical.match(cell):
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if cell == arguments.partition:
            box("partition", x, y, width, height)
            labels_at.append((name.replace("\\", ""), x + width / 2, y + height / 2))
        elif cell in macros:
            box("memory", x, y, width, height)
        else:
            key = labels.get(name, "unlabelled")
            counts[key] += 1
            box(key, x, y, width, height)

    # the clock trunk and branches: clock nets between buffers, without the
    # leaf nets that reach registers and memories
    sink = re.compile(r"sg13g2_s?df|sg13g2_dl|RM_IHPSG13")
    drawn = 0
    for net, segments in clock_wires.items():
        if any(sink.match(components.get(name, ("",))[0]) for name in members[net]):
            continue
        drawn += 1
        for points in segments:
            top.shapes(layers["wire"][0]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 3.0))
    if not drawn:
        sys.exit("layout_picture: no clock net between buffers")

    # spare islands, each marked by a square around its cells
    islands = defaultdict(list)
    for name, (cell, x, y, orient) in components.items():
        match = re.match(r"spare_[a-z]+_(\d+)_", name)
        if match and cell in sizes:
            islands[match.group(1)].append((x, y, x + sizes[cell][0], y + sizes[cell][1]))
    for boxes in islands.values():
        x_mid = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y_mid = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        box("spare", x_mid - SPARE_MARK / 2, y_mid - SPARE_MARK / 2, SPARE_MARK, SPARE_MARK)

    # die outline
    outline = db.DBox(die[0], die[1], die[2], die[3])
    top.shapes(layers["wire"][0]).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                                   db.DPoint(outline.right, outline.bottom), outline.p1], 4.0))

    scratch = tempfile.mkdtemp()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    layout.write(f"{scratch}/picture.gds")
    view.load_layout(f"{scratch}/picture.gds", True)
    view.max_hier()
    for key, (layer, colour) in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    height = int(arguments.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(f"{scratch}/layout.png", arguments.width, height)

    # partition names, and a legend with the run below the layout
    scale = arguments.width / (die[2] - die[0] + 40)
    mvg = ["font DejaVu-Sans", "font-size 15", "fill #202020", "gravity NorthWest"]
    for name, x, y in labels_at:
        mvg.append(f"text {(x - die[0] + 20) * scale - 45:.0f},{height - (y - die[1] + 20) * scale + 5:.0f} '{name}'")
    entries = [("partitions", PARTITION), ("memories", MEMORY)] + [(name, colour) for name, colour, _ in GROUPS] + \
              [("clock trunk, branches and their buffers", CLOCK)] + \
              ([(f"spare islands ({len(islands)})", SPARE)] if islands else [])
    rows = (len(entries) + 1) // 2
    legend = 34 + rows * 22
    mvg += ["font-size 13", "fill black", f"text 10,{height + 8} '{arguments.title}'"]
    for index, (name, colour) in enumerate(entries):
        left = 10 + (index // rows) * (arguments.width // 2)
        row_top = height + 32 + (index % rows) * 22
        mvg += [f"fill {colour}", "stroke #606060", f"rectangle {left},{row_top} {left + 22},{row_top + 14}", "stroke none",
                "fill black", f"text {left + 30},{row_top} '{name}'"]
    subprocess.run(["convert", f"{scratch}/layout.png", "-background", "white", "-extent", f"{arguments.width}x{height + legend}",
                    "-draw", "\n".join(mvg), arguments.image], check=True)

    for key, count in sorted(counts.items(), key=str):
        name = GROUPS[key][0] if isinstance(key, int) else key
        print(f"layout_picture: {count:6d} cells, {name}")
    shutil.rmtree(scratch)
    print(f"layout_picture: {drawn} clock nets drawn, {len(islands)} spare islands, {arguments.image}")


if __name__ == "__main__":
    main()
