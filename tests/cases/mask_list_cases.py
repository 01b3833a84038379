#!/usr/bin/env python3
"""Bad copies of a layout for the mask-list check, and a small clip of it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--square", type=int, metavar="LAYER",
                        help="add a 10 um square at the centre of the outline on LAYER/0")
    action.add_argument("--rename-top", metavar="NAME", help="rename the top cell")
    action.add_argument("--clip", type=float, metavar="UM",
                        help="keep a square of this side at the centre, flattened, under the same top name")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        sys.exit("mask_list_cases: cannot import klayout")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    centre = top.dbbox().center()

    if args.square is not None:
        square = db.DBox(centre.x - 5, centre.y - 5, centre.x + 5, centre.y + 5)
        top.shapes(layout.layer(args.square, 0)).insert(square)
    elif args.rename_top:
        top.name = args.rename_top
    else:
        # The clip keeps every layer of the window and the top cell's name, so
        # the check reads it as it reads the whole layout.
        half = args.clip / 2
        window = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        name = top.name
        clip = layout.cell(layout.clip(top.cell_index(), window))
        clip.flatten(True)
        for cell in [c for c in layout.each_cell() if c.cell_index() != clip.cell_index()]:
            layout.delete_cell(cell.cell_index())
        clip.name = name
    layout.write(args.out)


if __name__ == "__main__":
    main()
