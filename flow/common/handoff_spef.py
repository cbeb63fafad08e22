"""Parasitics of a hand-off level: the sign-off's SPEF of each corner, from the run that judged the DEF handed off."""

import argparse
import os
import shutil
import sys

from collect_reports import check_signoff


def design_of(spef):
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if line.startswith("*NAME_MAP"):
                break
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off out folder")
    parser.add_argument("--def", dest="layout_def", required=True, help="the DEF that the hand-off ships")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", metavar="CORNER=NAME", help="hand-off corner and the sign-off's")
    args = parser.parse_args()

    faults = check_signoff(args.signoff, args.layout_def)
    copies = []
    for item in args.corners:
        corner, _, name = item.partition("=")
        source = os.path.join(args.signoff, "parasitics", f"{name}.spef")
        if not os.path.isfile(source):
            faults.append(f"{source} is missing")
        elif design_of(source) != args.design:
            faults.append(f"{source} is of {design_of(source)}, not {args.design}")
        else:
            copies.append((source, os.path.join(args.out, f"{args.design}_{corner}.spef")))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    os.makedirs(args.out, exist_ok=True)
    for source, target in copies:
        shutil.copyfile(source, target + ".new")
        os.replace(target + ".new", target)
        print(f"{target} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
