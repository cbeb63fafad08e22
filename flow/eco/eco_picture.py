#!/usr/bin/env python3
"""Picture of the ECO cells in the routed slice: the GDS with M2 to M5, and a
box on a marker layer round each cell that the ECO wired. Run with the Python
that has the klayout module."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MARKER = (255, 0)
# M2 to M5 in colours of their own, and the cell outlines
SHOWN = {(20, 0): 0x3060ff, (30, 0): 0x20a040, (40, 0): 0xff9000, (50, 0): 0xa040c0, (100, 0): 0xb0b0b0}


def eco_cells(path, patterns):
    """Instance names of the ECO's cells whose labels match, from eco_cells.txt."""
    names = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        label, _function, name = line.split()[:3]
        if any(fnmatch.fnmatch(label, pattern) for pattern in patterns):
            names.append(name)
    return names


def placements(def_path, names):
    """Place and master of each named instance in the DEF's COMPONENTS."""
    wanted = set(names)
    found = {}
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {def_path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        name = match.group(1).replace("\\", "")
        if name in wanted:
            found[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    missing = wanted - set(found)
    if missing:
        raise SystemExit(f"FAIL {len(missing)} ECO cells not placed in {def_path}, e.g. {sorted(missing)[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the run")
    parser.add_argument("--labels", nargs="+", default=["*"], help="labels of the cells to mark and frame")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--margin", type=float, default=4.0, help="um round the marked cells")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="um; frame this window in place of the marked cells")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = 1000.0 * layout.dbu

    cells = placements(args.def_path, eco_cells(args.cells, args.labels))
    if not cells:
        print(f"FAIL no ECO cell matches {args.labels}")
        return 1
    marker = layout.layer(*MARKER)
    frame = db.Box()
    for name, (master, x, y) in cells.items():
        master_cell = layout.cell(master)
        if master_cell is None:
            print(f"FAIL {args.gds} has no cell {master}")
            return 1
        size = master_cell.bbox()
        box = db.Box(0, 0, size.width(), size.height()).moved(round(x / scale), round(y / scale))
        top.shapes(marker).insert(db.Polygon(box).sized(-2))
        frame += box

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.load_layer_props(args.layers)
    view.max_hier()

    for node in view.each_layer():
        colour = SHOWN.get((node.source_layer, node.source_datatype))
        node.visible = colour is not None
        if colour is not None:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1 if node.source_layer == 100 else 5
    properties = lay.LayerPropertiesNode()
    properties.source = f"{MARKER[0]}/{MARKER[1]}@{index + 1}"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 1
    properties.width = 2
    properties.name = "ECO cells"
    view.insert_layer(view.end_layers(), properties)

    margin = round(args.margin / layout.dbu)
    frame = frame.enlarged(margin, margin)
    if args.window:
        frame = db.Box(*(round(value / layout.dbu) for value in args.window))
    view.zoom_box(db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu,
                          frame.right * layout.dbu, frame.top * layout.dbu))
    height = max(200, round(args.width * frame.height() / max(frame.width(), 1)))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(cells)} ECO cells in {frame.width() * layout.dbu:.1f} x {frame.height() * layout.dbu:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
