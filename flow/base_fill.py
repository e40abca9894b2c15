"""Puts the released fill of the base layers back into a metal-only variant's GDS."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"base_fill: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("variant")
    parser.add_argument("output")
    parser.add_argument("--kit-layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layer", action="append", required=True, help="a fill layer by the kit's name, such as Activ.filler")
    args = parser.parse_args()

    sources = {}
    try:
        tree = ElementTree.parse(args.kit_layers)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.kit_layers}: {error}")
    for properties in tree.iter("properties"):
        match = re.match(r"^(\d+)/(\d+)", properties.findtext("source") or "")
        if properties.findtext("name") and match:
            sources[properties.findtext("name")] = (int(match.group(1)), int(match.group(2)))
    unknown = [name for name in args.layer if name not in sources]
    if unknown:
        fail(f"{args.kit_layers} has no layer {', '.join(unknown)}")

    release, release_top = read(args.release)
    variant, variant_top = read(args.variant)
    if release_top.name != variant_top.name:
        fail(f"top cells {release_top.name} and {variant_top.name} differ")
    for name in args.layer:
        info = db.LayerInfo(*sources[name])
        source = release.find_layer(info)
        if source is None or release_top.shapes(source).is_empty():
            fail(f"{args.release} holds no {name} ({info}) in {release_top.name}")
        target = variant.layer(info)
        drawn = variant_top.shapes(target).size()
        variant_top.shapes(target).clear()
        variant_top.shapes(target).insert(release_top.shapes(source), db.ICplxTrans(release.dbu / variant.dbu))
        print(f"base_fill: {name} ({info}) of {release_top.name}: {drawn} shapes drawn for the variant, "
              f"{variant_top.shapes(target).size()} of the release put back")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    variant.write(args.output, options)
    print(f"base_fill: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
