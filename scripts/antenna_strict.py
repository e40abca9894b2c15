"""Writes the kit's antenna deck with diodes counted per layer, and reads its report.

usage: antenna_strict.py deck KIT_DECK OUTPUT_DECK
       antenna_strict.py report LYRDB LOG
"""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# The kit's deck excuses a net from every ratio once a diode joins it on any
# layer, so a gate that the partition's edge leaves bare on the lower metals
# passes as soon as the top's wiring reaches a driver. The copy takes a diode
# into each layer's ratio only where the metal up to that layer joins it.
EDITS = [
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]
LAST_STEP = "Evaluating cumulative ratio after TopVia2"


def fail(text):
    print(f"antenna_strict: FAIL ({text})")
    sys.exit(1)


def write_deck(kit_deck, output):
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck {kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    script_dirs = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_dirs) != 1:
        fail(f"the kit's deck sets script_dir {len(script_dirs)} times, not once")
    folder = kit_deck.rsplit("/", 1)[0]
    lines[script_dirs[0]] = f"  script_dir = '{folder}'\n"
    open(output, "w").write("".join(lines))


def read_report(lyrdb, log):
    try:
        log_text = open(log).read()
    except OSError as error:
        fail(f"no log: {error}")
    if LAST_STEP not in log_text:
        fail(f"the deck did not reach its last step ('{LAST_STEP}') in {log}")
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{lyrdb} has no categories or items section")
    counts = Counter()
    for item in items:
        category = item.find("category")
        if category is None or not category.text:
            fail(f"an item of {lyrdb} names no category")
        counts[category.text.strip("'")] += 1
    if counts:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        fail(f"{sum(counts.values())} markers: {listed}")
    print(f"antenna_strict: PASS (no marker in {len(categories)} rules)")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("deck", "report"):
        fail("usage: antenna_strict.py deck KIT_DECK OUTPUT_DECK | report LYRDB LOG")
    if sys.argv[1] == "deck":
        write_deck(sys.argv[2], sys.argv[3])
    else:
        read_report(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
