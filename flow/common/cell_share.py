#!/usr/bin/env python3
"""Cell count and threshold-voltage share of ASAP7 gate netlists."""
import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def count(netlist):
    cells = collections.Counter()
    for cell, _ in INSTANCE.findall(pathlib.Path(netlist).read_text()):
        if cell in KEYWORDS:
            continue
        flavor = next((vt for suffix, vt in VT_SUFFIX.items() if cell.endswith(suffix)), "macro")
        cells[flavor] += 1
    return cells


def share(cells):
    standard = sum(n for vt, n in cells.items() if vt != "macro")
    return standard, cells["SLVT"] / standard if standard else 0.0


def area(netlist):
    found = pathlib.Path(netlist).parent / "area.txt"
    if found.exists():
        numbers = re.findall(r"[\d.]+", found.read_text())
        return numbers[-1] if numbers else "-"
    return "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, help="fail when the SLVT share of cells is above this")
    parser.add_argument("--table", action="store_true", help="one row a netlist, named by its folder")
    args = parser.parse_args()

    if args.table:
        print(f"{'run':<12} {'cells':>8} {'macros':>6} {'SLVT':>6} {'area um2':>10}")
    failed = False
    for netlist in args.netlists:
        cells = count(netlist)
        standard, slvt = share(cells)
        if args.table:
            print(f"{pathlib.Path(netlist).parent.name:<12} {standard:>8} {cells['macro']:>6} {slvt:>6.1%} {area(netlist):>10}")
        else:
            flavors = ", ".join(f"{vt} {n}" for vt, n in sorted(cells.items()))
            print(f"{netlist}: {standard} standard cells ({flavors}), SLVT share {slvt:.1%}")
        if args.limit is not None and slvt > args.limit:
            print(f"SLVT share {slvt:.1%} is above {args.limit:.0%}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
