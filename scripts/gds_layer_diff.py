#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS files of one block

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(lyt):
    """Map (layer, datatype) to the name that the technology's layer map gives it."""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top, via_prefix):
    """Every instance of the top cell that is not a via, as (cell, transformation) strings."""
    result = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(via_prefix):
            continue
        result.append(f"{name} {instance.dcplx_trans}" + (f" {instance.na}x{instance.nb}" if instance.is_regular_array() else ""))
    return sorted(result)


def wiring(layout, top, layer_index, via_prefix):
    """The top cell's own shapes on one layer, with the via instances flattened into it."""
    shapes = top.begin_shapes_rec(layer_index)
    shapes.unselect_all_cells()
    shapes.select_cells(via_prefix + "*")
    shapes.select_cells([top.cell_index()])
    region = kdb.Region(shapes)
    region.merged_semantics = True
    return region


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--held", default="", help="comma-separated layers that must not change")
    parser.add_argument("--via-prefix", default="VIA_")
    parser.add_argument("-o", "--output", help="also write the table to this file")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    held = [name for name in args.held.split(",") if name]
    unknown = [name for name in held if name not in names.values()]
    if unknown:
        sys.exit(f"gds: held layers not in the layer map: {' '.join(unknown)}")

    print(f"gds: reading {args.before} and {args.after}")
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    lines = []

    # cells and their places
    cells_before = placements(before, before_top, args.via_prefix)
    cells_after = placements(after, after_top, args.via_prefix)
    cells_equal = cells_before == cells_after
    lines.append(f"cells: {len(cells_before)} before, {len(cells_after)} after, "
                 + ("same cells in the same places" if cells_equal else "placements differ"))

    # every layer that either file uses
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    lines.append(f"{'layer':<10} {'gds':>7} {'before':>9} {'after':>9} {'xor':>7} {'xor_um2':>10}  result")
    changed = []
    for key in sorted(keys):
        name = names.get(key, "-")
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(kdb.LayerInfo(*key))
            regions.append(kdb.Region() if index is None else wiring(layout, top, index, args.via_prefix))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        result = "same" if difference.is_empty() else "changed"
        if result == "changed":
            changed.append(name)
        lines.append(f"{name:<10} {key[0]:>3}/{key[1]:<3} {regions[0].count():>9} {regions[1].count():>9} "
                     f"{difference.count():>7} {area:>10.4f}  {result}")
    lines.append("changed layers: " + (" ".join(changed) if changed else "none"))

    for line in lines:
        print(line)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    failed = [name for name in held if name in changed]
    if not cells_equal:
        print("gds: FAIL cells or their places changed")
    if failed:
        print(f"gds: FAIL held layers changed: {' '.join(failed)}")
    if failed or not cells_equal:
        sys.exit(1)
    print("gds: passed" + (f", held layers unchanged: {' '.join(held)}" if held else ""))


if __name__ == "__main__":
    main()
