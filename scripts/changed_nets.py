#!/usr/bin/env python3
"""Nets whose wiring or pins differ between a released DEF and a metal-only variant of it, against the nets of its change."""
import argparse
import collections
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def fail(message):
    print(f"changed_nets: FAIL ({message})")
    sys.exit(1)


def statements(path):
    """Each section's statements, a statement as one line of single spaces."""
    result = {}
    section = None
    current = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    declared = int(words[1])
                    result[section] = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if current:
                    fail(f"{path}:{number}: statement without its ';' before END {section}")
                if len(result[section]) != declared:
                    fail(f"{path}: {len(result[section])} statements in {section}, {declared} declared")
                section = None
                continue
            if not current and words[0] != "-":
                fail(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
            current.extend(words)
            if current[-1].endswith(";"):
                result[section].append(" ".join(current))
                current = []
    missing = [name for name in SECTIONS if name not in result]
    if missing:
        fail(f"{path}: no {', '.join(missing)} section")
    return result


def nets(path, lines):
    """Each net's pins, and its wiring as a multiset of routing statements with the net's other attributes."""
    result = {}
    for line in lines:
        name = line.split()[1]
        body = line[:-1].strip()
        parts = re.split(r" \+ ", body)
        head = parts[0]
        pins = frozenset(PIN.findall(head[len(f"- {name}"):]))
        attributes = []
        wiring = collections.Counter()
        for part in parts[1:]:
            words = part.split()
            if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                for segment in re.split(r" NEW ", " ".join(words[1:])):
                    wiring[f"{words[0]} {segment.strip()}"] += 1
            else:
                attributes.append(part.strip())
        if name in result:
            fail(f"{path}: net {name} twice")
        result[name] = (pins, wiring, tuple(attributes))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("variant")
    parser.add_argument("nets", help="the nets that the change touched, a name a line")
    args = parser.parse_args()
    try:
        with open(args.nets) as stream:
            listed = {line.strip() for line in stream if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.nets}: {error}")
    if not listed:
        fail(f"{args.nets} lists no net")
    release = statements(args.release)
    variant = statements(args.variant)
    faults = []

    # cells, pins and supply wiring as released
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = collections.Counter(release[section])
        after = collections.Counter(variant[section])
        if before != after:
            gone = sorted((before - after).elements())
            new = sorted((after - before).elements())
            faults.append(f"{section} differ: {len(gone)} statements of the release changed or gone, {len(new)} new")
            for text in gone[:3]:
                print(f"  release only: {text[:160]}")
            for text in new[:3]:
                print(f"  variant only: {text[:160]}")

    before = nets(args.release, release["NETS"])
    after = nets(args.variant, variant["NETS"])
    wiring = set()
    pins = set()
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            wiring.add(name)
            pins.add(name)
            continue
        if before[name][0] != after[name][0]:
            pins.add(name)
        if before[name][1:] != after[name][1:]:
            wiring.add(name)
    changed = wiring | pins
    print(f"nets: release {len(before)}, variant {len(after)}, added {len(set(after) - set(before))}, removed {len(set(before) - set(after))}")
    print(f"nets with other wiring: {len(wiring)}, with other pins: {len(pins)}, listed by the change: {len(listed)}")
    for name in sorted(changed):
        what = " and ".join(kind for kind, group in (("wiring", wiring), ("pins", pins)) if name in group)
        state = "added" if name not in before else "removed" if name not in after else what
        print(f"  {name}: {state}{'' if name in listed else '  <- not in the change'}")
    for name in sorted(listed - changed):
        print(f"  {name}: unchanged  <- listed by the change")
    if changed != listed:
        faults.append(f"{len(changed - listed)} changed nets not in {args.nets}, {len(listed - changed)} listed nets unchanged")
    if faults:
        print(f"changed_nets: FAIL ({'; '.join(faults)})")
        return 1
    print(f"changed_nets: PASS (exactly the {len(listed)} nets of {args.nets} differ, cells, pins and supply wiring as released)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
