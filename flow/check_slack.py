#!/usr/bin/env python3
"""Fails on negative setup slack of a placed level that signoff/pending does not list."""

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


def main():
    if len(sys.argv) != 2:
        print("usage: check_slack.py LEVEL")
        return 2
    level = sys.argv[1]
    summary = Path("build") / level / "reports" / "summary.txt"
    if not summary.exists():
        print(f"FAIL {summary} is missing")
        return 1

    # setup at the slow corner; hold is repaired after the clock tree
    pattern = re.compile(r"^slow\s+setup WNS\s+(-?\d+\.\d+) ns\s+TNS\s+(-?\d+\.\d+) ns")
    slack = None
    for line in summary.read_text().splitlines():
        match = pattern.match(line)
        if match:
            slack = float(match.group(1))
            total = float(match.group(2))
    if slack is None:
        print(f"FAIL no slow-corner setup line in {summary}")
        return 1

    key = f"{level}_placed_setup"
    listed = key in pending_keys(Path("signoff/pending"))
    print(f"{level}: placed setup WNS {slack:.3f} ns, TNS {total:.3f} ns at the slow corner")
    if slack < 0 and not listed:
        print(f"FAIL negative setup slack, and signoff/pending has no row {key}")
        return 1
    if slack >= 0 and listed:
        print(f"FAIL signoff/pending lists {key}, but nothing fails under it")
        return 1
    print("pass" if slack >= 0 else f"pass (listed as pending: {key})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
