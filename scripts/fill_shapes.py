"""Writes the metal fill of a level's GDS as rectangles for extraction.

Each line holds a layer name and a rectangle in database units. The first
line gives the database unit in um.
"""

import argparse
import sys

import klayout.db as db

LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        sys.exit(f"fill_shapes: FAIL no cell {arguments.cell} in {arguments.gds}")

    total = 0
    with open(arguments.output, "w") as stream:
        stream.write(f"dbu {layout.dbu}\n")
        for name, number in LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            count = 0
            for shape in top.shapes(index).each():
                if shape.is_box():
                    boxes = [shape.box]
                else:
                    polygon = shape.polygon
                    if polygon is None:
                        sys.exit(f"fill_shapes: FAIL {name} shape {shape} is neither box nor polygon")
                    boxes = []
                    for part in polygon.decompose_trapezoids():
                        if not part.is_box():
                            sys.exit(f"fill_shapes: FAIL {name} shape {polygon} is not rectilinear")
                        boxes.append(part.bbox())
                for box in boxes:
                    stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            print(f"fill_shapes: {name} {count} rectangles")
            total += count
    if total == 0:
        sys.exit(f"fill_shapes: FAIL no fill of datatype {FILL_DATATYPE} in cell {arguments.cell}")
    print(f"fill_shapes: {total} rectangles from {arguments.gds}")


if __name__ == "__main__":
    main()
