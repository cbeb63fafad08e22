#!/usr/bin/env python3
"""Fails on negative slack of a placed or routed level, on router violations and
on unrouted nets, unless signoff/pending lists them."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    corners = {}
    counts = {}
    corner_line = re.compile(r"^(slow|fast)\s+setup WNS\s+(-?\d+\.\d+) ns\s+TNS\s+(-?\d+\.\d+) ns"
                             r"\s+hold WNS\s+(-?\d+\.\d+) ns\s+TNS\s+(-?\d+\.\d+) ns$")
    count_line = re.compile(r"^(unrouted nets|router violations) (\d+)$")
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = corner_line.match(line)
        if match:
            corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
            continue
        match = count_line.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        raise ValueError(f"unparsed line in {path}: {line}")
    return corners, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--summary", type=Path, help="timing summary; default under build/LEVEL/")
    args = parser.parse_args()

    folder = "reports" if args.stage == "placed" else "routed_reports"
    summary = args.summary or Path("build") / args.level / folder / "summary.txt"
    if not summary.exists():
        print(f"FAIL {summary} is missing")
        return 1
    try:
        corners, counts = read_summary(summary)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if set(corners) != {"slow", "fast"}:
        print(f"FAIL {summary} lacks a corner: {sorted(corners)}")
        return 1

    # Placed: setup at the slow corner, since hold is repaired after the tree.
    # Routed: setup and hold at both corners, router violations, unrouted nets.
    figures = {f"{args.level}_{args.stage}_setup": corners["slow"][0]}
    if args.stage == "routed":
        figures[f"{args.level}_routed_setup"] = min(corners["slow"][0], corners["fast"][0])
        figures[f"{args.level}_routed_hold"] = min(corners["slow"][2], corners["fast"][2])
        for name, key in (("router violations", "route_drc"), ("unrouted nets", "unrouted")):
            if name not in counts:
                print(f"FAIL {summary} has no line for {name}")
                return 1
            figures[f"{args.level}_{key}"] = -counts[name]

    listed = pending_keys(Path("signoff/pending"))
    failed = False
    for key, value in figures.items():
        shown = f"{value:.3f} ns" if key.endswith(("setup", "hold")) else f"{-int(value)}"
        if value < 0 and key not in listed:
            print(f"FAIL {key} {shown}, and signoff/pending has no row for it")
            failed = True
        elif value >= 0 and key in listed:
            print(f"FAIL signoff/pending lists {key}, but it passes ({shown})")
            failed = True
        else:
            print(f"pass {key} {shown}" + (" (pending)" if value < 0 else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
