#!/usr/bin/env python3
"""Lists the GDS layers on which two layouts of one top cell differ.

The shapes of the top cell itself are compared layer by layer (an XOR of the merged shapes), and the
placements of its cells are compared as a set, so that a metal-only change shows which masks it needs.
"""
import argparse
import sys
from xml.etree import ElementTree

import klayout.db as kdb

def layer_names(path):
    """Layer and purpose names from a KLayout layer-properties file, by (layer, datatype)."""
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name")
        if name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def load(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL {path}: no cell {top_name}")
    return layout, top


def placements(layout, top):
    found = set()
    for instance in top.each_inst():
        found.add((layout.cell(instance.cell_index).name, str(instance.cplx_trans)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    args = parser.parse_args()

    layout_a, top_a = load(args.before, args.top)
    layout_b, top_b = load(args.after, args.top)

    keys = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True

    names = layer_names(args.layers)
    changed = 0
    print(f"{'layer':<20} {'GDS':>7} {'before um2':>14} {'after um2':>14} {'XOR um2':>12}")
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(top.shapes(index))
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layout_a.dbu ** 2
        if not difference.is_empty():
            changed += 1
        name = names.get((layer, datatype), "")
        print(f"{name:<20} {f'{layer}/{datatype}':>7} {regions[0].area() * layout_a.dbu ** 2:>14.1f} "
              f"{regions[1].area() * layout_b.dbu ** 2:>14.1f} {area:>12.3f}"
              + ("  CHANGED" if not difference.is_empty() else ""))

    # placed cells that differ, and the layers that they draw on (the router's vias are placed cells)
    cells_a = placements(layout_a, top_a)
    cells_b = placements(layout_b, top_b)
    differ = {}
    via_layers = {}
    for layout, found in ((layout_a, cells_a - cells_b), (layout_b, cells_b - cells_a)):
        for cell_name, _ in found:
            differ[cell_name] = differ.get(cell_name, 0) + 1
            cell = layout.cell(cell_name)
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    key = (info.layer, info.datatype)
                    via_layers[key] = via_layers.get(key, 0) + 1
    print(f"cell placements: {len(cells_a)} before, {len(cells_b)} after, {sum(differ.values())} differ")
    for cell_name in sorted(differ):
        print(f"  {cell_name:<40} {differ[cell_name]:>6}")
    for key in sorted(via_layers):
        print(f"{names.get(key, ''):<20} {f'{key[0]}/{key[1]}':>7}  {via_layers[key]} placed cells differ  CHANGED")
    print(f"RESULT {changed} layers changed in the top cell's shapes, {len(via_layers)} through placed cells, "
          f"{sum(differ.values())} placements changed")


if __name__ == "__main__":
    main()
