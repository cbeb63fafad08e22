#!/usr/bin/env python3
"""Top GDS with another slice layout: the cell ppc_slice of the top's GDS is
emptied and filled from the given slice GDS. The top's own cells and wires stay
as they are. Run with the Python that has the klayout module."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="GDS of the routed top")
    parser.add_argument("--slice", required=True, help="GDS of the slice to put in")
    parser.add_argument("--cell", default="ppc_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    target = top.cell(args.cell)
    if target is None:
        print(f"FAIL {args.top} has no cell {args.cell}")
        return 1

    block = db.Layout()
    block.read(args.slice)
    source = block.cell(args.cell)
    if source is None or abs(block.dbu - top.dbu) > 1e-12:
        print(f"FAIL {args.slice} has no cell {args.cell} at the top's grid")
        return 1

    before = target.bbox()
    target.prune_subcells()
    target.clear()
    target.copy_tree(source)
    if target.bbox() != before:
        print(f"FAIL the new {args.cell} spans {target.bbox()}, the old one {before}")
        return 1

    top.write(args.out)
    print(f"{args.out}: {args.cell} from {args.slice}, {top.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
