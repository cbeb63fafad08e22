#!/usr/bin/env python3
"""Compares the spare stage's pool report with the pool tables of the
specification: every kind, group, count and region (to the micrometre), the
tie cells and the reserve. Exits 1 on any difference or unread line."""

import argparse
import re
import sys

GROUPS = {"miss": "stage C", "texel": "stages R and X"}
FLAVOURS = {"L": "LVT", "SL": "SLVT"}


def list_tables(text):
    """Rows of every list-table, by the table's title"""
    tables = {}
    title = None
    row = None
    for line in text.splitlines():
        match = re.match(r"\.\. list-table:: (.+)", line)
        if match:
            title = match.group(1).strip()
            tables[title] = []
            continue
        if title is None:
            continue
        match = re.match(r"   \* - (.*)", line)
        if match:
            row = [match.group(1).strip()]
            tables[title].append(row)
            continue
        match = re.match(r"     - (.*)", line)
        if match and row is not None:
            row.append(match.group(1).strip())
            continue
        if line.strip() and not line.startswith("   :"):
            title = None
            row = None
    return tables


def kind_name(master):
    match = re.match(r"(\w+?)_ASAP7_75t_(L|SL)$", master)
    if not match:
        raise ValueError(f"unknown master {master}")
    return f"{match.group(1)}, {FLAVOURS[match.group(2)]}"


def read_report(path):
    mapped, reserve, ties = {}, {}, None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "mapped" and len(words) == 8:
                x0, y0, x1, y1 = (round(float(value)) for value in words[4:8])
                mapped[(kind_name(words[1]), GROUPS[words[2]])] = (int(words[3]), f"x {x0} to {x1}, y {y0} to {y1}")
            elif words[0] == "ties" and len(words) == 8:
                ties = int(words[3])
            elif words[0] == "reserve" and len(words) == 5:
                reserve[words[1]] = tuple(int(value) for value in words[2:5])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    if ties is None or not mapped or not reserve:
        raise ValueError(f"{path}: no mapped, tie or reserve lines")
    return mapped, reserve, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        mapped, reserve, ties = read_report(args.report)
        with open(args.spec) as spec:
            tables = list_tables(spec.read())
        pool_rows = tables.get("Spare pool of revision A")
        reserve_rows = tables.get("Reserve of the spare pool")
        if not pool_rows or not reserve_rows:
            raise ValueError("the specification has no pool or reserve table")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    spec_mapped, spec_ties = {}, None
    for row in pool_rows[1:]:
        if len(row) != 4:
            failures.append(f"pool table row {row} does not have four cells")
        elif row[0].startswith("TIELOx1"):
            spec_ties = int(row[2])
        else:
            spec_mapped[(row[0], row[1])] = (int(row[2]), row[3])
    for key in sorted(set(mapped) | set(spec_mapped)):
        if mapped.get(key) != spec_mapped.get(key):
            failures.append(f"{key[0]} in {key[1]}: report {mapped.get(key)}, specification {spec_mapped.get(key)}")
    if spec_ties != ties:
        failures.append(f"tie cells: report {ties}, specification {spec_ties}")

    spec_reserve = {}
    for row in reserve_rows[1:]:
        if len(row) != 4:
            failures.append(f"reserve table row {row} does not have four cells")
            continue
        spec_reserve[row[0]] = tuple(int(value) for value in row[1:4])
    for kind in sorted(set(reserve) | set(spec_reserve)):
        if reserve.get(kind) != spec_reserve.get(kind):
            failures.append(f"reserve {kind}: report {reserve.get(kind)}, specification {spec_reserve.get(kind)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    total = sum(count for count, _ in mapped.values())
    print(f"pass  {total} mapped spares in {len(mapped)} kinds and groups, {ties} tie cells, "
          f"reserve of {len(reserve)} kinds as the specification gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
