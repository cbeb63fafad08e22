#!/usr/bin/env python3
"""Judges the flat timing and the clock targets of the whole block from the reports in build/flat."""

import argparse
import re
import statistics
import sys
from pathlib import Path

SLICE = re.compile(r"^u_slice(\d)/")
NUMBER = r"(-?(?:[\d.]+|inf))"
SUMMARY = re.compile(rf"^(slow|fast)\s+setup WNS\s+{NUMBER}\s+TNS\s+{NUMBER}\s+hold WNS\s+{NUMBER}\s+TNS\s+{NUMBER}$",
                     re.IGNORECASE)


class CheckError(Exception):
    pass


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.exists():
        raise CheckError(f"{path} is missing")
    figures = {}
    unannotated = None
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            corner = match.group(1)
            values = [float(value) for value in match.groups()[1:]]
            figures[corner] = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), values))
        elif re.fullmatch(r"unannotated loaded drivers \d+", line):
            unannotated = int(line.split()[-1])
        elif not re.fullmatch(r"stage \w+ mode \w+ slices \w+", line):
            raise CheckError(f"unparsed line in {path}: {line}")
    if set(figures) != {"slow", "fast"} or unannotated is None:
        raise CheckError(f"{path} lacks a corner line or the annotation count")
    return figures, unannotated


def read_endpoints(path):
    """Worst slack (ps) and its startpoint for each endpoint."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}:{number} is not start, end, clock and slack")
        start, end, _, slack = fields
        try:
            slack = float(slack)
        except ValueError:
            raise CheckError(f"{path}:{number} has no slack") from None
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        raise CheckError(f"{path} lists no endpoint")
    return ends


def place(name):
    match = SLICE.match(name)
    return f"u_slice{match.group(1)}" if match else "top"


def path_class(start, end):
    start, end = place(start), place(end)
    if start == "top" and end == "top":
        return "top"
    if start == "top":
        return f"into {end}"
    if end == "top":
        return f"out of {start}"
    if start == end:
        return f"inside {start}"
    return f"{start} to {end}"


def class_figures(ends):
    classes = {}
    for end, (slack, start) in ends.items():
        figures = classes.setdefault(path_class(start, end), [float("inf"), 0.0, 0, 0])
        figures[0] = min(figures[0], slack)
        figures[1] += min(slack, 0.0)
        figures[2] += slack < 0
        figures[3] += 1
    return classes


def ns(value):
    return "-" if value is None or value == float("inf") else f"{value / 1000:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def compare_check(check, flat_ends, view_ends, worst_count):
    lines = [f"{check}: worst slack by path class (ns), flat against the top on the slice views", ""]
    flat_classes, view_classes = class_figures(flat_ends), class_figures(view_ends)
    order = sorted(set(flat_classes) | set(view_classes), key=lambda name: (name != "top", name))
    rows = []
    for name in order:
        flat = flat_classes.get(name, [None, 0.0, 0, 0])
        view = view_classes.get(name, [None, 0.0, 0, 0])
        difference = flat[0] - view[0] if flat[0] is not None and view[0] is not None else None
        rows.append([name, ns(flat[0]), ns(view[0]), "-" if difference is None else f"{difference / 1000:+.3f}",
                     ns(flat[1]), ns(view[1]), flat[2], view[2]])
    lines += table(["class", "flat WNS", "views WNS", "difference", "flat TNS", "views TNS",
                    "flat fails", "views fails"], rows)

    # Endpoints of the top are the same in both runs; the slices' inner ones have no twin.
    shared = set(flat_ends) & set(view_ends)
    moved = sorted(shared, key=lambda end: flat_ends[end][0] - view_ends[end][0])[:worst_count]
    lines += ["", f"{check}: top endpoints that lose most when the slices are read flat (ns)", ""]
    lines += table(["endpoint", "flat", "views", "difference", "flat startpoint"],
                   [[end, ns(flat_ends[end][0]), ns(view_ends[end][0]),
                     f"{(flat_ends[end][0] - view_ends[end][0]) / 1000:+.3f}", flat_ends[end][1]] for end in moved])

    worst = sorted(flat_ends, key=lambda end: flat_ends[end][0])[:worst_count]
    lines += ["", f"{check}: worst endpoints read flat (ns)", ""]
    lines += table(["endpoint", "flat", "views", "startpoint"],
                   [[end, ns(flat_ends[end][0]), ns(view_ends[end][0]) if end in view_ends else "-",
                     flat_ends[end][1]] for end in worst])
    return lines


def judge(key, slack, limit, pending, lines):
    """One verdict line; True where the figure passes."""
    listed = key in pending
    text = f"{key}: {slack / 1000:.3f} ns against {limit / 1000:.3f} ns"
    if slack < limit and not listed:
        lines.append(f"FAIL {text}, and signoff/pending has no row {key}")
        return False
    if slack >= limit and listed:
        lines.append(f"FAIL {text} passes, but signoff/pending still lists {key}")
        return False
    if listed:
        lines.append(f"pass {text} (listed as pending at {pending[key] or 'no figure'} ns)")
    else:
        lines.append(f"pass {text}")
    return True


def check_timing(options):
    base = Path(options.dir)
    pending = pending_rows(Path(options.pending))
    passed = True
    for mode in options.modes:
        folder = base / mode
        flat_figures, flat_unannotated = read_summary(folder / "netlist")
        view_figures, view_unannotated = read_summary(folder / "views")
        stage = (folder / "netlist" / "summary.txt").read_text().split()[1]
        lines = [f"Flat timing, {mode} mode, {stage} stage", ""]
        rows = []
        for corner in ("slow", "fast"):
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                flat, view = flat_figures[corner][figure], view_figures[corner][figure]
                rows.append([corner, figure.replace("_", " "), ns(flat), ns(view), f"{(flat - view) / 1000:+.3f}"])
        lines += table(["corner", "figure", "flat", "views", "difference"], rows)
        lines.append("")

        for check in ("setup", "hold"):
            flat_ends = read_endpoints(folder / "netlist" / f"endpoints_{check}.tsv")
            view_ends = read_endpoints(folder / "views" / f"endpoints_{check}.tsv")
            lines += compare_check(check, flat_ends, view_ends, options.worst) + [""]

        prefix = "flat" if mode == "func" else f"flat_{mode}"
        verdicts = []
        for name, count in (("flat", flat_unannotated), ("views", view_unannotated)):
            if count:
                verdicts.append(f"FAIL {count} loaded drivers have no parasitics in the {name} run "
                                f"({folder / ('netlist' if name == 'flat' else name) / 'unannotated.txt'})")
        ok = not verdicts
        ok &= judge(f"{prefix}_setup_slow", flat_figures["slow"]["setup_wns"], options.setup_limit, pending, verdicts)
        ok &= judge(f"{prefix}_hold_fast", flat_figures["fast"]["hold_wns"], options.hold_limit, pending, verdicts)
        lines += verdicts
        (folder / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print()
        passed &= ok
    return passed


def read_arrivals(path):
    """{group: {corner: {pin: ps}}} and the clock periods."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    groups, periods, view = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "period" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "view" and len(fields) == 4:
                view[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "arrival" and len(fields) == 6:
                group = fields[1] if fields[1] != "port" else f"port_{fields[2]}"
                if fields[1] == "port" or fields[2] == "clk":
                    groups.setdefault(group, {}).setdefault(fields[3], {})[fields[4]] = float(fields[5])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number} is not a period, view or arrival line") from None
    return groups, periods, view


def spread(arrivals, mean):
    pin = max(arrivals, key=lambda name: abs(arrivals[name] - mean))
    return arrivals[pin] - mean, pin


def check_clocks(options):
    base = Path(options.dir) / "clocks"
    stage = (base / "stage.txt").read_text().split() if (base / "stage.txt").exists() else []
    if len(stage) != 2 or stage[0] != "stage":
        raise CheckError(f"{base / 'stage.txt'} is missing or unparsed")
    groups, periods, view = read_arrivals(base / "arrivals.tsv")
    corners = ("slow", "fast")
    lines = [f"Clock targets, func mode, {stage[1]} stage", ""]
    verdicts = []

    def limit(clock):
        if options.limit is not None:
            return options.limit
        return max(options.floor, options.share * periods[clock])

    # port registers: each clock's group about its own mean
    rows = []
    for clock in sorted(periods):
        group = groups.get(f"port_{clock}")
        if not group:
            verdicts.append(f"FAIL no port registers found on {clock}")
            continue
        for corner in corners:
            arrivals = group.get(corner)
            if not arrivals:
                verdicts.append(f"FAIL no arrivals of the {clock} port registers at the {corner} corner")
                continue
            mean = statistics.fmean(arrivals.values())
            offset, pin = spread(arrivals, mean)
            ok = abs(offset) <= limit(clock)
            rows.append([clock, corner, len(arrivals), f"{mean:.1f}", f"{offset:+.1f}", f"{limit(clock):.1f}",
                         "pass" if ok else "FAIL", pin])
            if not ok:
                verdicts.append(f"FAIL {clock} port register {pin} is {offset:+.1f} ps from the mean at {corner}, "
                                f"limit {limit(clock):.1f} ps")
    lines += ["Port registers: clock arrival (ps) against their mean", ""]
    lines += table(["clock", "corner", "registers", "mean", "worst", "limit", "verdict", "worst register"], rows)

    # slice-facing registers of the strips against each slice's own leaves
    rows = []
    for index in range(6):
        slice_name = f"u_slice{index}"
        leaves, facing, pin_arrival = (groups.get(f"{kind}_{slice_name}") for kind in ("leaves", "facing", "clock_pin"))
        if not leaves or not facing or not pin_arrival:
            verdicts.append(f"FAIL {slice_name}: leaves, slice-facing registers or its clock pin were not measured")
            continue
        for corner in corners:
            if corner not in leaves or corner not in facing or corner not in pin_arrival:
                verdicts.append(f"FAIL {slice_name}: no arrivals at the {corner} corner")
                continue
            leaf_mean = statistics.fmean(leaves[corner].values())
            facing_mean = statistics.fmean(facing[corner].values())
            # The nearest load on the slice's clock net stands for its clock pin.
            pin = min(pin_arrival[corner].values())
            inner = view.get((corner, "insertion"))
            view_leaves = pin + inner if inner is not None else None
            offset, worst_pin = spread(facing[corner], leaf_mean)
            ok = abs(offset) <= limit("clk")
            rows.append([slice_name, corner, len(facing[corner]), f"{facing_mean:.1f}", f"{leaf_mean:.1f}",
                         "-" if view_leaves is None else f"{view_leaves:.1f}", f"{facing_mean - leaf_mean:+.1f}",
                         f"{offset:+.1f}", f"{limit('clk'):.1f}", "pass" if ok else "FAIL"])
            if not ok:
                verdicts.append(f"FAIL {slice_name}: slice-facing register {worst_pin} is {offset:+.1f} ps from the "
                                f"slice's leaves at {corner}, limit {limit('clk'):.1f} ps")
            if view_leaves is not None and abs(view_leaves - leaf_mean) > limit("clk"):
                lines_note = (f"note {slice_name} {corner}: the view puts the leaves at {view_leaves:.1f} ps, "
                              f"the slice's own wires at {leaf_mean:.1f} ps")
                verdicts.append(lines_note)
    lines += ["", "Slice-facing registers of the strips against the slices' leaves (ps)", ""]
    lines += table(["slice", "corner", "registers", "facing mean", "leaves", "leaves by view", "mean offset",
                    "worst", "limit", "verdict"], rows)
    lines += ["", "Leaves are the mean arrival at the slice's registers read flat; by view, the earliest arrival",
              "just inside its clock pin plus the insertion delay of its timing view.", ""]
    # Unbuffered clock nets say nothing about a tree, so a placed stage never passes.
    if stage[1] != "final":
        verdicts.append(f"FAIL not judged: the {stage[1]} stage has no clock tree, and its figures only try the script")
    # A miss of each group stands as pending under its own key
    pending = pending_rows(Path("signoff/pending"))
    for key, marker in (("clock_targets_ports", " port register "), ("clock_targets_facing", "slice-facing register")):
        missed = [line for line in verdicts if line.startswith("FAIL") and marker in line]
        if key in pending and missed:
            verdicts = [f"pending ({key}){line[4:]}" if line in missed else line for line in verdicts]
        elif key in pending:
            verdicts.append(f"FAIL signoff/pending lists {key}, but its registers pass")
    if not any(line.startswith("FAIL") for line in verdicts):
        verdicts.append("pass")
    lines += verdicts
    (base / "clock_targets.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not any(line.startswith("FAIL") for line in verdicts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="flat setup and hold against the top on the slice views")
    timing.add_argument("--dir", default="build/flat")
    timing.add_argument("--modes", nargs="+", default=["func"])
    timing.add_argument("--pending", default="signoff/pending")
    timing.add_argument("--setup-limit", type=float, default=0.0, help="least setup slack, ps")
    timing.add_argument("--hold-limit", type=float, default=0.0, help="least hold slack, ps")
    timing.add_argument("--worst", type=int, default=15, help="endpoints listed per table")
    clocks = commands.add_parser("clocks", help="port register skew and the slice-facing offset")
    clocks.add_argument("--dir", default="build/flat")
    clocks.add_argument("--share", type=float, default=0.05, help="limit as a share of the period")
    clocks.add_argument("--floor", type=float, default=30.0, help="least limit, ps")
    clocks.add_argument("--limit", type=float, default=None, help="fixed limit in ps, in place of the two above")
    options = parser.parse_args()
    try:
        passed = check_timing(options) if options.command == "timing" else check_clocks(options)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
