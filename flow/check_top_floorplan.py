#!/usr/bin/env python3
"""Holds the placed top to its floorplan targets.

Checks the die's aspect ratio, the six slices in two columns and three rows
(lane i in row i/2 and column i mod 2, all in R0, channels of 10 um or less),
the pin edges of each interface, the routing layers of the flow's settings and
that every flop of the strips is a scan flop. Every check prints one line, and
any failure makes the exit status 1.
"""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# interface patterns and the edge their pins belong on
PIN_EDGES = [
    ("trk_", "west"),
    ("axi_", "east"),
    ("cfg_", "south"),
    ("clk", "south"),
    ("rst_", "south"),
    ("scan_", "south"),
]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))", entry):
            continue
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)),
                                                      layer.group(1) if layer else None)
    return units, die, components, pins


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="placed top")
    parser.add_argument("--config", required=True, help="the top's config.mk")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel between slices, um")
    args = parser.parse_args()

    units, die, components, pins = read_def(args.def_file)
    settings = read_settings(args.config)
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures += 1

    # die
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    report(0.8 <= aspect <= 1.25, f"die {width:.3f} x {height:.3f} um, aspect ratio {aspect:.3f}, band 0.8 to 1.25")

    # slices
    size = read_lef_size(args.slice_lef, "ppc_slice")
    report(size is not None, f"slice size read from {args.slice_lef}")
    slices = {}
    for lane in range(6):
        entry = components.get(f"u_slice{lane}")
        if entry is None or entry[1] is None:
            report(False, f"u_slice{lane} placed")
            continue
        slices[lane] = entry
        report(entry[3] == "N", f"u_slice{lane} in R0 (DEF {entry[3]})")
    if len(slices) == 6 and size:
        columns = [sorted({slices[lane][1] for lane in range(6) if lane % 2 == c}) for c in range(2)]
        rows = [sorted({slices[lane][2] for lane in range(6) if lane // 2 == r}) for r in range(3)]
        aligned = all(len(c) == 1 for c in columns) and all(len(r) == 1 for r in rows)
        report(aligned, "slices aligned in two columns and three rows")
        if aligned:
            column_x = [c[0] / units for c in columns]
            row_y = [r[0] / units for r in rows]
            order = column_x[0] < column_x[1] and row_y[0] < row_y[1] < row_y[2]
            report(order, "lane i in row i/2 from the south and column i mod 2 from the west")
            channel_x = column_x[1] - column_x[0] - size[0]
            channel_y = min(row_y[1] - row_y[0], row_y[2] - row_y[1]) - size[1]
            widest_y = max(row_y[1] - row_y[0], row_y[2] - row_y[1]) - size[1]
            report(0 <= channel_x <= args.max_channel, f"channel between columns {channel_x:.3f} um, at most {args.max_channel}")
            report(0 <= channel_y and widest_y <= args.max_channel,
                   f"channels between rows {channel_y:.3f} to {widest_y:.3f} um, at most {args.max_channel}")

    # pins
    wrong = []
    unplaced = []
    # a pin's place lies within a micrometre of its edge
    margin = units
    for name, (x, y, layer) in pins.items():
        edge = None
        if x <= die[0] + margin:
            edge = "west"
        elif x >= die[2] - margin:
            edge = "east"
        elif y <= die[1] + margin:
            edge = "south"
        elif y >= die[3] - margin:
            edge = "north"
        for prefix, wanted in PIN_EDGES:
            if name.startswith(prefix):
                if edge is None:
                    unplaced.append(name)
                elif edge != wanted:
                    wrong.append(f"{name} on {edge}")
                break
    report(not unplaced, f"every pin on the die edge ({len(unplaced)} not: {unplaced[:5]})")
    report(not wrong, f"pins on their interface's edge ({len(wrong)} wrong: {wrong[:5]})")

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    report(top_layer == "M7", f"MAX_ROUTING_LAYER {top_layer}, M7 wanted")
    high_pins = [name for name, (_, _, layer) in pins.items()
                 if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
    report(not high_pins, f"no signal pin above M7 ({len(high_pins)}: {high_pins[:5]})")

    # scan flops
    plain = [name for name, entry in components.items() if PLAIN_FLOP.match(entry[0])]
    scan = [name for name, entry in components.items() if SCAN_FLOP.match(entry[0])]
    report(not plain and scan, f"every flop swapped for a scan flop ({len(scan)} scan, {len(plain)} left: {plain[:5]})")

    print("top floorplan check " + ("passed" if failures == 0 else f"failed: {failures}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
