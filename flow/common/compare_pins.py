"""Pins of two LEF abstracts of one macro: names, directions, layers and shapes must match."""

import argparse
import re
import sys


def pins(path, macro):
    """{pin: (direction, use, sorted shapes)} and the macro's size."""
    found, size = {}, None
    inside = pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                found[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                if words[:2] == ["END", macro]:
                    inside = False
            elif words[0] == "DIRECTION":
                found[pin]["direction"] = words[1]
            elif words[0] == "USE":
                found[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                found[pin]["shapes"].append((layer, *re.findall(r"-?[0-9.]+", line)))
            elif words[:2] == ["END", pin]:
                found[pin]["shapes"].sort()
                pin = None
    return found, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    first, first_size = pins(args.reference, args.macro)
    second, second_size = pins(args.other, args.macro)
    faults = []
    if not first:
        faults.append(f"{args.reference} has no pins of {args.macro}")
    if not second:
        faults.append(f"{args.other} has no pins of {args.macro}")
    if first_size != second_size:
        faults.append(f"size {first_size} against {second_size}")
    for name in sorted(set(first) - set(second)):
        faults.append(f"pin {name} only in {args.reference}")
    for name in sorted(set(second) - set(first)):
        faults.append(f"pin {name} only in {args.other}")
    for name in sorted(set(first) & set(second)):
        for field in ("direction", "use", "shapes"):
            if first[name][field] != second[name][field]:
                faults.append(f"pin {name}: {field} differs")

    for fault in faults[:args.show]:
        print(f"FAIL {fault}")
    if len(faults) > args.show:
        print(f"FAIL ... and {len(faults) - args.show} more")
    print(f"pins {'FAIL' if faults else 'PASS'}: {len(first)} pins of {args.macro} compared")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
