#!/usr/bin/env python3
"""Check that a hand-off GDS holds the layout of every cell that it places."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--contains", nargs="*", default=[], help="cells that must be placed with a layout")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells that may be empty")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds-cells: {args.gds} has {len(tops)} top cells ({', '.join(tops[:3])} ...), not {args.top} alone")
    top = layout.cell(args.top)

    placed = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed[cell.name] = shapes + cell.child_cells()

    empty = sorted(name for name, content in placed.items()
                   if content == 0 and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    absent = sorted(name for name in args.contains if not placed.get(name))
    for name in empty:
        print(f"gds-cells: {name} is placed in {args.top} but has no layout")
    for name in absent:
        print(f"gds-cells: {args.top} places no layout of {name}")
    if empty or absent:
        print(f"gds-cells: {args.gds} FAILED")
        return 1

    allowed = sorted(name for name, content in placed.items() if content == 0)
    print(f"gds-cells: {args.gds} places {len(placed)} cells, each with its layout"
          + (f" except {', '.join(allowed)}" if allowed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
