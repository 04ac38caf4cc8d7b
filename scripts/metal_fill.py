import argparse
import collections
import sys

import klayout.db as db

FILLER = 22
NO_FILL = (160, 0)
TRANS = (26, 0)

# space: to every drawn shape and pin, and to the outline; pitch and gap: the grid that cuts the free area into
# pieces; width: the narrowest piece kept. Metal2 to Metal5 keep 0.5 or 0.6 um from the wires, since at 1 um
# their free area in the routed lane is too small for 35%.
Metal = collections.namedtuple("Metal", "number space pitch gap width trans_space")
METALS = {
    "Metal1": Metal(8, 1.0, 5.0, 0.5, 1.0, 1.0),
    "Metal2": Metal(10, 0.6, 5.0, 0.5, 1.0, 1.0),
    "Metal3": Metal(30, 0.5, 5.0, 0.5, 1.0, 1.0),
    "Metal4": Metal(50, 0.6, 5.0, 0.5, 1.0, 1.0),
    "Metal5": Metal(67, 0.6, 5.0, 0.5, 1.0, 1.0),
    "TopMetal1": Metal(126, 4.0, 12.0, 3.5, 5.0, 4.9),
    "TopMetal2": Metal(134, 4.0, 12.0, 3.5, 5.0, 4.9),
}
ORDER = list(METALS)

# Activ fill is the kit's square of 3.4 um on a 5 um pitch, and GatPoly fill a 0.7 um strip centred in the gap
# above each square. The two never overlap, since GatPoly fill across Activ fill would be extracted as a
# transistor. spaces: keep-out from the drawn shapes of each layer (number: um); the largest is also kept from
# the outline and from the bounding box of every cell with front-end layers, whose own shapes are not read
Front = collections.namedtuple("Front", "number tile spaces")
FRONTS = {
    "Activ": Front(1, (0.8, 0.8, 4.2, 4.2), {1: 0.42, 5: 1.1, 6: 1.1, 26: 1.0, 31: 1.0, 32: 1.0, 46: 1.5}),
    "GatPoly": Front(5, (0.8, 4.65, 4.2, 5.35),
                     {1: 1.1, 5: 1.1, 6: 1.1, 7: 1.1, 14: 1.1, 26: 1.1, 28: 1.1, 31: 1.1, 32: 1.1}),
}
FRONT_PITCH = 5.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", default="", help="cells kept free of fill up to the layer above their own top metal")
    parser.add_argument("--skip", default="", help="layers left unfilled")
    parser.add_argument("--feol", action="store_true", help="also fill Activ and GatPoly outside every cell")
    return parser.parse_args()


def outline(layout, top):
    for boundary in ((189, 0), (189, 4)):
        index = layout.find_layer(*boundary)
        if index is not None and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).merged()
    return db.Region(top.bbox())


def drawn(layout, top, number, skipped=()):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILLER:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(skipped))
            region += db.Region(shapes)
    return region


def highest_metal(layout, cell):
    used = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    return max((ORDER.index(name) for name, metal in METALS.items() if metal.number in used), default=-1)


def grid(box, pitch, gap):
    lines = db.Region()
    for x in range(box.left, box.right, pitch):
        lines.insert(db.Box(x, box.bottom, x + gap, box.top))
    for y in range(box.bottom, box.top, pitch):
        lines.insert(db.Box(box.left, y, box.right, y + gap))
    return lines


def fill_layer(layout, top, name, area, macros):
    metal, dbu = METALS[name], layout.dbu

    def um(value):
        return round(value / dbu)

    covered = {cell.cell_index() for cell in macros if ORDER.index(name) <= highest_metal(layout, cell) + 1}
    blocked = drawn(layout, top, metal.number, covered)
    for instance in top.each_inst():
        if instance.cell_index in covered:
            blocked.insert(instance.bbox())
    keep_out = blocked.merged().sized(um(metal.space))
    for layer, space in ((TRANS, metal.trans_space), (NO_FILL, 0.0)):
        index = layout.find_layer(*layer)
        if index is not None:
            keep_out += db.Region(top.begin_shapes_rec(index)).sized(um(space))

    # fill also keeps its space from the outline: the level above takes this cell as a black box and never
    # checks this fill against its own shapes and fill
    free = area.sized(-um(metal.space)) - keep_out

    # the free area is cut on a fixed grid, and what is narrower than the minimum width is dropped
    pieces = free - grid(area.bbox(), um(metal.pitch), um(metal.gap))
    pieces = pieces.sized(-um(metal.width / 2)).sized(um(metal.width / 2))

    # a neck cut away at the minimum width can leave two pieces of one grid cell too close, or join two
    # squares at a corner; such pieces are dropped
    faults = pieces.space_check(um(metal.gap)).polygons(1) + pieces.width_check(um(metal.width)).polygons(1)
    fill = pieces - pieces.interacting(faults)

    top.shapes(layout.layer(metal.number, FILLER)).insert(fill)
    return fill


def front_cells(layout, top):
    numbers = {number for front in FRONTS.values() for number in front.spaces}
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]
    cells = {instance.cell_index for instance in top.each_inst()}
    return {index for index in cells if any(not layout.cell(index).bbox(layer).empty() for layer in indexes)}


def fill_front(layout, top, name, area, cells):
    front, dbu = FRONTS[name], layout.dbu

    def um(value):
        return round(value / dbu)

    margin = um(max(front.spaces.values()))
    keep_out = db.Region()
    for number, space in front.spaces.items():
        keep_out += drawn(layout, top, number, cells).sized(um(space))
    for instance in top.each_inst():
        if instance.cell_index in cells:
            keep_out.insert(instance.bbox().enlarged(margin, margin))
    free = area.sized(-margin) - keep_out

    # whole tiles only, so every piece has the same size and spaces
    box, pitch = area.bbox(), um(FRONT_PITCH)
    left, bottom, right, upper = (um(value) for value in front.tile)
    tiles = db.Region()
    for x in range(box.left, box.right, pitch):
        for y in range(box.bottom, box.top, pitch):
            tiles.insert(db.Box(x + left, y + bottom, x + right, y + upper))
    fill = tiles.inside(free)

    top.shapes(layout.layer(front.number, FILLER)).insert(fill)
    return fill


def main():
    options = arguments()
    skipped = options.skip.split()
    if unknown := set(skipped) - set(ORDER):
        sys.exit(f"no such layer to skip: {' '.join(sorted(unknown))}")
    layout = db.Layout()
    layout.read(options.source)
    if not layout.has_cell(options.top):
        sys.exit(f"{options.source} has no cell {options.top}")
    top = layout.cell(options.top)
    macros = [layout.cell(name) for name in options.macros.split()]
    if None in macros:
        sys.exit(f"{options.source} lacks a macro of {options.macros}")
    area = outline(layout, top)
    total = area.area()

    for name in ORDER:
        if name in skipped:
            print(f"{name:10} not filled")
            continue
        fill = fill_layer(layout, top, name, area, macros)
        print(f"{name:10} {fill.count():8d} pieces  {100 * fill.area() / total:6.2f}% of the outline", flush=True)

    if options.feol:
        cells = front_cells(layout, top)
        for name in FRONTS:
            fill = fill_front(layout, top, name, area, cells)
            print(f"{name:10} {fill.count():8d} pieces  {100 * fill.area() / total:6.2f}% of the outline", flush=True)

    # without time stamps the same layout gives the same file, whose digest sign-off compares across levels
    saving = db.SaveLayoutOptions()
    saving.gds2_write_timestamps = False
    layout.write(options.target, saving)


if __name__ == "__main__":
    main()
