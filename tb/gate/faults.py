#!/usr/bin/env python3
"""Copies of a gate netlist with known faults, on which the gate-level checks must fail."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        yield match.group(1), match.group(2), dict(PIN.findall(match.group(3))), match.span(3)


def output_net(text, port):
    match = re.search(rf"assign {re.escape(port)} = (\S+);", text)
    return match.group(1) if match else port


def scan_faults(text):
    """Chains 2 and 3 swap their outputs, chain 5 ends in a tie-off, and chain
    6 bypasses its first flop."""
    net2, net3 = output_net(text, "scan_out[2]"), output_net(text, "scan_out[3]")
    if net2 == "scan_out[2]" or net3 == "scan_out[3]":
        sys.exit("faults: scan outputs are not driven by assign statements")
    text = text.replace(f"assign scan_out[2] = {net2};", f"assign scan_out[2] = {net3};")
    text = text.replace(f"assign scan_out[3] = {net3};", f"assign scan_out[3] = {net2};", 1)
    text = re.sub(r"assign scan_out\[5\] = \S+;", "assign scan_out[5] = 1'b0;", text)

    # chain 6 bypasses its first flop: the second takes the first one's scan input
    cells = list(instances(text))
    loads = {}
    for entry in cells:
        for pin in ("A", "SI"):
            if pin in entry[2]:
                loads.setdefault(entry[2][pin], []).append(entry)

    def next_flop(net):
        for _ in range(16):
            entry = next((e for e in loads.get(net, []) if e[0].startswith(("SDF", "BUF", "HB"))), None)
            if entry is None:
                break
            if entry[0].startswith("SDF"):
                return entry
            net = entry[2]["Y"]
        sys.exit("faults: chain 6 cannot be followed")

    first = next_flop("scan_in[6]")
    second = next_flop(first[2]["QN"])
    start, end = second[3]
    body = text[start:end].replace(f".SI({second[2]['SI']})", f".SI({first[2]['SI']})")
    print(f"faults: chain 6 bypasses {first[1]}")
    return text[:start] + body + text[end:]


def reset_fault(text, port):
    """The flop behind an output takes its own output as its next state, so it
    never leaves an unknown start."""
    net = output_net(text, port)
    cells = list(instances(text))
    drivers = {pins.get("Y", pins.get("QN")): entry for entry in cells for pins in [entry[2]]}
    for _ in range(4):
        cell, name, pins, (start, end) = drivers[net]
        if "QN" in pins:
            body = text[start:end].replace(f".D({pins['D']})", f".D({pins['QN']})")
            print(f"faults: {name} takes its own output")
            return text[:start] + body + text[end:]
        net = pins.get("A")
    sys.exit(f"faults: no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--scan", help="write the netlist with broken chains here")
    parser.add_argument("--reset", help="write the netlist with an output flop that never resets here")
    parser.add_argument("--port", default="rsp_valid", help="output behind the flop that never resets")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.scan:
        Path(args.scan).write_text(scan_faults(text))
    if args.reset:
        Path(args.reset).write_text(reset_fault(text, args.port))


if __name__ == "__main__":
    main()
