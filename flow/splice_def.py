"""Puts the routed nets of a scratch DEF into the patched DEF that it was read from."""

import argparse
import fnmatch
import hashlib
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"splice_def: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Lines of a DEF, the digest of each section but NETS, and each net's statement as its lines."""
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    nets = {}
    section = None
    digest = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
            section = words[0]
            digest = hashlib.sha256()
            continue
        if section is not None and words[0] == "END" and words[1:2] == [section]:
            sections[section] = digest.hexdigest()
            section = None
            continue
        if section is None:
            continue
        if section != "NETS":
            digest.update(line.encode())
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                fail(f"{path}:{index + 1}: unparsed line in NETS: {line.strip()}")
            name = words[1]
            if name in nets:
                fail(f"{path}: net {name} twice")
            nets[name] = [index, index]
        if line.rstrip().endswith(";"):
            nets[name][1] = index
            name = None
    for required in ("COMPONENTS", "NETS", "VIAS"):
        if required not in sections:
            fail(f"{path}: no {required} section")
    return lines, sections, nets


def pins(lines, first, last):
    text = " ".join(line.strip() for line in lines[first:last + 1])
    head = text.split(" + ")[0]
    return set(PIN.findall(head[head.index(" ", 2):]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets", help="the nets to take from the routed DEF, a name a line")
    parser.add_argument("output")
    parser.add_argument("--diodes", default="", help="name pattern of the island diodes, whose pins the routing session may add")
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")
    patched, patched_sections, patched_nets = read_def(args.patched)
    routed, routed_sections, routed_nets = read_def(args.routed)

    # the scratch session changes wires only
    for section in ("COMPONENTS", "PINS", "VIAS", "BLOCKAGES", "SPECIALNETS"):
        if patched_sections.get(section) != routed_sections.get(section):
            fail(f"{section} of {args.routed} differ from {args.patched}")
    if set(patched_nets) != set(routed_nets):
        fail(f"the nets of {args.routed} differ from those of {args.patched}")

    replace = {}
    for name in names:
        if name not in patched_nets:
            if name in routed_nets:
                fail(f"net {name} is in {args.routed} only")
            print(f"splice_def: {name} is gone")
            continue
        first, last = routed_nets[name]
        before = pins(patched, *patched_nets[name])
        after = pins(routed, first, last)
        for instance, pin in before ^ after:
            if not args.diodes or not fnmatch.fnmatchcase(instance, args.diodes):
                fail(f"net {name}: pin {instance} {pin} differs between the DEFs and is no island diode")
            print(f"splice_def: {name} {'gains' if (instance, pin) in after else 'loses'} {instance} {pin}")
        replace[patched_nets[name][0]] = (patched_nets[name][1], routed[first:last + 1])

    output = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, lines = replace[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as stream:
        stream.writelines(output)
    print(f"splice_def: {len(replace)} nets of {args.routed} put into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
