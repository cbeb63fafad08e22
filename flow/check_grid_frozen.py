#!/usr/bin/env python3
"""Fails unless the special wires (SPECIALNETS) of two DEF files are the same:
every supply net, and every wire and via of it, in any order."""

import argparse
import collections
import re
import sys
from pathlib import Path


class GridError(Exception):
    pass


def special_nets(path):
    """Each special net's wiring as a count of its segments, whitespace folded."""
    text = Path(path).read_text()
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise GridError(f"{path} has no SPECIALNETS section")
    declared = int(match.group(1))
    nets = {}
    for statement in re.split(r";\s*\n", match.group(2)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise GridError(f"{path}: unparsed special net statement: {statement[:80]}")
        name = statement.split()[1]
        # Wiring starts at the first + ROUTED, + FIXED, + COVER or + SHIELD; each
        # NEW opens another segment.
        body = re.split(r"\+ (?=(?:ROUTED|FIXED|COVER|SHIELD)\b)", statement)
        segments = collections.Counter()
        for part in body[1:]:
            for segment in re.split(r"\bNEW\b", part):
                segment = segment.strip()
                if segment:
                    segments[segment] += 1
        nets[name] = segments
    if len(nets) != declared:
        raise GridError(f"{path}: SPECIALNETS declares {declared} nets, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--show", type=int, default=10, help="differences listed for each net")
    args = parser.parse_args()

    try:
        for path in (args.start, args.eco):
            if not Path(path).is_file():
                raise GridError(f"no file {path}")
        start = special_nets(args.start)
        eco = special_nets(args.eco)
    except GridError as error:
        print(f"FAIL {error}")
        return 1

    faults = 0
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            print(f"FAIL special net {name} is gone")
            faults += 1
            continue
        if name not in start:
            print(f"FAIL special net {name} is new")
            faults += 1
            continue
        start_segments, eco_segments = start[name], eco[name]
        removed = start_segments - eco_segments
        added = eco_segments - start_segments
        if removed or added:
            faults += 1
            print(f"FAIL {name}: {sum(removed.values())} segments gone, {sum(added.values())} new")
            for segment in list(removed)[:args.show]:
                print(f"    gone  {segment}")
            for segment in list(added)[:args.show]:
                print(f"    new   {segment}")
        else:
            print(f"same  {name}: {sum(start_segments.values())} segments")

    if faults:
        print(f"grid check: FAIL, {faults} special nets differ")
        return 1
    print(f"grid check: pass, {len(start)} special nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
