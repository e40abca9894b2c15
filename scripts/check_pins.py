#!/usr/bin/env python3
"""Hold a layout's DEF and abstract LEF to the pin table that placed its pins."""
import argparse
import re
import sys

from pin_reader import PinError, read_def_pins, read_lef_pins

TOLERANCE = 0.0005


def read_table(path):
    text = open(path).read()
    die = re.search(r"^set pin_die \{(\S+) (\S+) (\S+) (\S+)\}$", text, re.M)
    body = re.search(r"^set pin_table \{\n(.*?)^\}$", text, re.S | re.M)
    if not die or not body:
        raise PinError(f"{path}: no pin_die or pin_table")
    pins = {}
    for line in body.group(1).splitlines():
        match = re.fullmatch(r"  \{\{(\S+)\} (\w+) (\S+) (\S+) (\S+) (\S+) (\S+)\}", line)
        if not match:
            raise PinError(f"{path}: cannot read the line {line!r}")
        name, direction, layer, *numbers = match.groups()
        x, y, width, height = (float(value) for value in numbers)
        pins[name] = (direction, layer, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    if not pins:
        raise PinError(f"{path}: the table is empty")
    return tuple(float(value) for value in die.groups()), pins


def text(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def compare(label, table_die, table_pins, die, pins):
    faults = []
    if not same_box(table_die, die):
        faults.append(f"{label}: die {text(die)} is not the table's {text(table_die)}")
    for name in sorted(set(table_pins) - set(pins)):
        faults.append(f"{label}: no pin {name}")
    for name in sorted(set(pins) - set(table_pins)):
        faults.append(f"{label}: pin {name} is not in the table")
    for name in sorted(set(table_pins) & set(pins)):
        want, got = table_pins[name], pins[name]
        if want[0] != got[0]:
            faults.append(f"{label}: {name} is {got[0]}, the table has {want[0]}")
        if want[1] != got[1]:
            faults.append(f"{label}: {name} is on {got[1]}, the table has {want[1]}")
        if not same_box(want[2], got[2]):
            faults.append(f"{label}: {name} at {text(got[2])}, the table has {text(want[2])}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        table_die, table_pins = read_table(args.table)
        die, pins = read_def_pins(open(args.def_file).read(), args.def_file)
        faults = compare("DEF", table_die, table_pins, die, pins)
        size, lef_pins = read_lef_pins(open(args.lef).read(), args.lef, args.macro)
        lef_die = (size[0] + table_die[0], size[1] + table_die[1], size[2] + table_die[0], size[3] + table_die[1])
        faults += compare("LEF", table_die, table_pins, lef_die, lef_pins)
    except (OSError, PinError) as error:
        print(f"check_pins: FAIL ({error})")
        return 1
    for fault in faults[:40]:
        print(fault)
    if faults:
        print(f"check_pins: FAIL ({len(faults)} differences from {args.table})")
        return 1
    print(f"check_pins: PASS ({len(table_pins)} pins and the die of {args.table} in {args.def_file} and {args.lef})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
