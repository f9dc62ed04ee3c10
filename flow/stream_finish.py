#!/usr/bin/env python3
"""Finish the streamed GDS: fill in the top cell and the block's pins on the drawing datatype."""

import argparse
import sys

import klayout.db as db

# met1 to met5: pins on 16, drawing on 20
METALS = [68, 69, 70, 71, 72]
PIN, DRAWING = 16, 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")

    # The stream puts the DEF's fill into a cell of its own, which the database does not hold,
    # so its shapes move into the top cell.
    fill = layout.cell(f"{args.top}_DEF_FILL")
    fill_shapes = 0
    if fill is not None:
        fill_shapes = sum(fill.shapes(layer).size() for layer in layout.layer_indexes())
        for instance in list(top.each_inst()):
            if instance.cell_index == fill.cell_index():
                instance.flatten()
        if fill.parent_cells():
            sys.exit(f"{args.gds}: {fill.name} is still placed")
        layout.delete_cell(fill.cell_index())

    # The flow streams the block's pins on the pin datatype alone, so a wire from the parent
    # that meets only the pin would end at nothing drawn.
    copied = 0
    for metal in METALS:
        pins = layout.find_layer(metal, PIN)
        if pins is None:
            continue
        drawing = layout.layer(metal, DRAWING)
        region = db.Region(top.shapes(pins))
        top.shapes(drawing).insert(region)
        copied += region.count()
    if copied == 0:
        sys.exit(f"{args.gds}: no pin shape found in {args.top}")

    # no timestamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: {fill_shapes} fill shapes in the top cell, {copied} pin shapes on the drawing datatype")


if __name__ == "__main__":
    main()
