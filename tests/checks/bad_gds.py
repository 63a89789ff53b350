#!/usr/bin/env python3
# Bad GDS copies for the layer comparison

import argparse
import sys

import klayout.db as db

# GDS layer and datatype of each layer that a copy can be spoiled on, from the kit's layer map
LAYERS = {"Activ": (1, 0), "Metal3": (30, 0)}

# A 2 um square this far inside the lower left corner of the outline, away from the pins on the edges
SQUARE = 2.0
INSET = 5.0


def fail(reason):
    print(f"FAIL bad-gds - {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layer", choices=sorted(LAYERS))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    # Read the good layout
    layout = db.Layout()
    try:
        layout.read(args.good)
    except RuntimeError as error:
        fail(f"cannot read {args.good}: {error}")
    top = layout.top_cell()
    outline = top.dbbox()

    # Find the square empty on that layer, so that the copy differs by the whole square
    layer = layout.layer(*LAYERS[args.layer])
    square = db.DBox(outline.left + INSET, outline.bottom + INSET,
                     outline.left + INSET + SQUARE, outline.bottom + INSET + SQUARE)
    box = square.to_itype(layout.dbu)
    if not db.Region(top.begin_shapes_rec_touching(layer, box)).is_empty():
        fail(f"{args.layer} is not empty at {square}")

    # Draw the square in the top cell and write the copy
    top.shapes(layer).insert(box)
    layout.write(args.bad)
    print(f"bad: {SQUARE:g} um square on {args.layer} {LAYERS[args.layer][0]}/{LAYERS[args.layer][1]} at "
          f"{square.left:g} {square.bottom:g} um, written to {args.bad}")


if __name__ == "__main__":
    main()
