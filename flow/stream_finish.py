#!/usr/bin/env python3
"""Copy the top cell's pin shapes from the pin datatype to the drawing datatype of each metal."""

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
    layout.write(args.output)
    print(f"{args.output}: {copied} pin shapes copied to the drawing datatype")


if __name__ == "__main__":
    main()
