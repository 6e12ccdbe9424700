#!/usr/bin/env python3
# Copy a GDS with one top-level shape moved, as a bad case for the layer comparison

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Move the first top-cell shape of one layer.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 80/0")
    parser.add_argument("--dx", type=float, default=0.0, help="shift in um")
    parser.add_argument("--dy", type=float, default=0.0, help="shift in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(kdb.LayerInfo(layer, datatype))
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"move: {args.input} has no top-level shape on {args.layer}")

    # move the first shape
    shape = next(iter(top.shapes(index).each()))
    before = shape.dbbox()
    shape.transform(kdb.DTrans(args.dx, args.dy))
    print(f"move: shape on {args.layer} moved from {before} to {shape.dbbox()}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
