import argparse
import sys

import klayout.db as db

from metal_fill import FILLER, METALS


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("boxes")
    parser.add_argument("--top", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    layout = db.Layout()
    layout.read(options.gds)
    if not layout.has_cell(options.top):
        sys.exit(f"{options.gds} has no cell {options.top}")
    top = layout.cell(options.top)

    # the top cell's own shapes only: the fill of a lane placed in the top belongs to the lane's extraction
    lines = [f"UNITS {round(1 / layout.dbu)}"]
    for name, metal in METALS.items():
        index = layout.find_layer(metal.number, FILLER)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                polygon = shape.polygon
                if not polygon.is_box():
                    pieces = polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                else:
                    pieces = [polygon]
                for piece in pieces:
                    if not piece.is_box():
                        sys.exit(f"{name} fill at {piece.bbox()} is not made of rectangles")
                    box = piece.bbox()
                    lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
                    count += 1
        print(f"{name:10} {count:8d} rectangles")

    with open(options.boxes, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
