"""GDS of the hand-off: the top's slice cell merged again, and every cell checked against its source."""

import argparse
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    """Shapes drawn in the cell itself, by layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def merge(args):
    layout = read(args.gds)
    if layout.cell(args.block) is None:
        print(f"FAIL {args.gds} has no cell {args.block}")
        return 1

    # Every cell that the block's GDS holds, the standard cells too, is taken whole
    # from it. Read in the default way, a cell of both files gets the shapes of both,
    # and the flow's merge leaves every standard cell of the slices drawn twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block_gds, options)
    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    layout.write(args.out, saving)
    print(f"wrote {args.out}: {args.block} and its cells from {args.block_gds}")
    return 0


def check(args):
    layout = read(args.gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    if top is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.block)
        print(f"{args.top}: {placed} instances of {args.block}")
        if placed != args.instances:
            faults.append(f"{placed} instances of {args.block} in {args.top}, not {args.instances}")

    # each cell against the first source that holds it
    sources = {}
    for path in args.sources:
        source = read(path)
        for cell in source.each_cell():
            sources.setdefault(cell.name, (path, source, cell))
    if layout.cell(args.block) is None:
        faults.append(f"no cell {args.block}")

    allowed_empty = re.compile(args.allow_empty) if args.allow_empty else None
    compared = 0
    for cell in layout.each_cell():
        name = cell.name
        if cell.is_empty():
            if allowed_empty and allowed_empty.fullmatch(name):
                print(f"empty cell {name}: allowed, {args.allow_reason}")
            else:
                faults.append(f"empty cell {name}")
            continue
        if name not in sources:
            if name != args.top and not name.startswith("VIA_"):
                faults.append(f"cell {name} comes from no source")
            continue
        path, source, original = sources[name]
        compared += 1
        here, there = own_shapes(layout, cell), own_shapes(source, original)
        for key in sorted(set(here) | set(there)):
            if here.get(key, 0) != there.get(key, 0):
                faults.append(f"cell {name}, layer {key[0]}/{key[1]}: {here.get(key, 0)} shapes, "
                              f"{there.get(key, 0)} in {path}")
        if cell.child_instances() != original.child_instances():
            faults.append(f"cell {name}: {cell.child_instances()} instances, {original.child_instances()} in {path}")
    print(f"{compared} cells compared with their sources")

    for fault in faults[:args.show]:
        print(f"FAIL {fault}")
    if len(faults) > args.show:
        print(f"FAIL ... and {len(faults) - args.show} more")
    print(f"gds {'FAIL' if faults else 'PASS'} {args.gds}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    merging = commands.add_parser("merge", help="the block's cell and its children taken from the block's GDS")
    merging.add_argument("--gds", required=True)
    merging.add_argument("--block", required=True)
    merging.add_argument("--block-gds", required=True)
    merging.add_argument("--out", required=True)

    checking = commands.add_parser("check", help="top cell, block instances, and every cell against its source")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--top", required=True)
    checking.add_argument("--block", required=True)
    checking.add_argument("--instances", type=int, required=True)
    checking.add_argument("--sources", nargs="+", required=True, help="GDS files in order of precedence")
    checking.add_argument("--allow-empty", help="regular expression of cells that may be empty")
    checking.add_argument("--allow-reason", default="no reason given")
    checking.add_argument("--show", type=int, default=20)

    args = parser.parse_args()
    return merge(args) if args.command == "merge" else check(args)


if __name__ == "__main__":
    sys.exit(main())
