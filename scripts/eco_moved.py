#!/usr/bin/env python3
"""Instances of a released DEF against the DEF of its ECO.

usage: eco_moved.py RELEASE.def ECO.def [--fill PATTERN ...]

Every component of the release must stand in the ECO with the same master,
place and orientation. Fill cells under new cells may go; any other removed
or moved component fails the check.
"""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(.*);$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"eco_moved: FAIL ({message})")
    sys.exit(1)


def components(path):
    result = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    expected = None
    inside = False
    statement = ""
    with stream:
        for line in stream:
            line = line.strip()
            if line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}: unparsed component line: {statement[:120]}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            if not place:
                fail(f"{path}: component {name} is not placed")
            status, x, y, orient = place.groups()
            result[name] = (master, int(x), int(y), orient, status)
            statement = ""
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if len(result) != expected:
        fail(f"{path}: {len(result)} components read, the section declares {expected}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--fill", nargs="*", default=["sg13g2_fill_*"])
    arguments = parser.parse_args()
    release = components(arguments.release)
    eco = components(arguments.eco)

    def is_fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in arguments.fill)

    moved = []
    resized = []
    removed = []
    fill_removed = []
    for name, (master, x, y, orient, status) in sorted(release.items()):
        if name not in eco:
            (fill_removed if is_fill(master) else removed).append(name)
            continue
        other = eco[name]
        if other[0] != master:
            resized.append(f"{name} {master} -> {other[0]}")
        if other[1:4] != (x, y, orient) or other[4] != status:
            moved.append(f"{name} ({x} {y}) {orient} {status} -> ({other[1]} {other[2]}) {other[3]} {other[4]}")
    added = sorted(name for name in eco if name not in release)
    fill_added = [name for name in added if is_fill(eco[name][0])]
    cells_added = [name for name in added if not is_fill(eco[name][0])]

    print(f"release components {len(release)}, ECO components {len(eco)}")
    print(f"moved {len(moved)}")
    for line in moved:
        print(f"  moved {line}")
    print(f"resized {len(resized)}")
    for line in resized:
        print(f"  resized {line}")
    print(f"removed {len(removed)}")
    for name in removed:
        print(f"  removed {name} {release[name][0]}")
    print(f"fill cells removed {len(fill_removed)}, fill cells added {len(fill_added)}")
    print(f"cells added {len(cells_added)}")
    for name in cells_added:
        master, x, y, orient, status = eco[name]
        print(f"  added {name} {master} ({x} {y}) {orient}")
    if moved or resized or removed:
        print(f"eco_moved: FAIL ({len(moved)} moved, {len(resized)} resized, {len(removed)} removed)")
        return 1
    print(f"eco_moved: PASS (every component of {arguments.release} in place in {arguments.eco})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
