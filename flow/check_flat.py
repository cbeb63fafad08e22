#!/usr/bin/env python3
"""Judges the flat timing and the clock targets of the whole block from its reports (build/flat by default)."""

import argparse
import fnmatch
import re
import statistics
import sys
import tomllib
from bisect import bisect_left
from pathlib import Path

SLICE = re.compile(r"^u_slice(\d)/")
NUMBER = r"(-?(?:[\d.]+|inf))"
SUMMARY = re.compile(rf"^(slow|fast)\s+setup WNS\s+{NUMBER}\s+TNS\s+{NUMBER}\s+hold WNS\s+{NUMBER}\s+TNS\s+{NUMBER}$",
                     re.IGNORECASE)
CORNERS = ("slow", "fast")
INTERFACES = {"trk": "tracker", "axi": "memory (AXI)", "cfg": "register"}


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


def key_prefix(base, mode):
    return base if mode == "func" else f"{base}_{mode}"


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
    if set(figures) != set(CORNERS) or unannotated is None:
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


def compare_check(title, flat_ends, view_ends, worst_count):
    lines = [f"{title}: worst slack by path class (ns), flat against the top on the slice views", ""]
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
    lines += ["", f"{title}: top endpoints that lose most when the slices are read flat (ns)", ""]
    lines += table(["endpoint", "flat", "views", "difference", "flat startpoint"],
                   [[end, ns(flat_ends[end][0]), ns(view_ends[end][0]),
                     f"{(flat_ends[end][0] - view_ends[end][0]) / 1000:+.3f}", flat_ends[end][1]] for end in moved])

    worst = sorted(flat_ends, key=lambda end: flat_ends[end][0])[:worst_count]
    lines += ["", f"{title}: worst endpoints read flat (ns)", ""]
    lines += table(["endpoint", "flat", "views", "startpoint"],
                   [[end, ns(flat_ends[end][0]), ns(view_ends[end][0]) if end in view_ends else "-",
                     flat_ends[end][1]] for end in worst])
    return lines


def judge(key, value, limit, pending, lines, unit="ns"):
    """One verdict line for a figure that must reach the limit; True where it passes or is pending."""
    listed = key in pending
    shown = (lambda figure: f"{figure / 1000:.3f} ns") if unit == "ns" else (lambda figure: f"{figure:+.1f} ps")
    text = f"{key}: {shown(value)} against {shown(limit)}"
    if value < limit and not listed:
        lines.append(f"FAIL {text}, and signoff/pending has no row {key}")
        return False
    if value >= limit and listed:
        lines.append(f"FAIL {text} passes, but signoff/pending still lists {key}")
        return False
    if listed:
        lines.append(f"pending {text} (listed at {pending[key] or 'no figure'})")
    else:
        lines.append(f"pass {text}")
    return True


def read_boundary(path):
    """Clock period, the mean clock arrival at each slice's registers and the earliest change at its inputs."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    period, leaves, inputs = None, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "period" and len(fields) == 3:
                period = float(fields[2])
            elif fields[0] == "leaves" and len(fields) == 5:
                leaves[(fields[1], fields[2])] = float(fields[4])
            elif fields[0] == "input" and len(fields) == 5:
                inputs.setdefault((fields[1], fields[2]), {})[fields[3]] = None if fields[4] == "-" else float(fields[4])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number} is not a period, leaves or input line") from None
    if period is None:
        raise CheckError(f"{path} has no clock period")
    return period, leaves, inputs


def check_boundary(mode, folder, hold_ends, options):
    """Hold into each slice read flat, and the earliest change at its inputs against the slice's hold budget;
    the report lines and, for each corner, the worst hold slack (ps) and the worst margin to the budget (ps)."""
    # leaves read flat; inputs read with the slice's view, where the top's wire ends at the slice's pin
    period, leaves, _ = read_boundary(folder / "netlist" / "boundary.tsv")
    view_period, _, inputs = read_boundary(folder / "views" / "boundary.tsv")
    if view_period != period:
        raise CheckError(f"the two boundary files of {folder} give different periods")
    # The top's registers and tree are the same in every mode, so the budget is a
    # share of the functional period in shift mode too, as in the slice's constraints.
    budget_period = period
    if mode != "func":
        budget_period, _, _ = read_boundary(folder.parent / "func" / "netlist" / "boundary.tsv")
    budget = options.hold_budget_share * budget_period
    rows, lines, unclocked = [], [], []
    worst = {corner: [None, None] for corner in CORNERS}
    for index in range(6):
        slice_name = f"u_slice{index}"
        for corner in CORNERS:
            changes = inputs.get((slice_name, corner))
            if (slice_name, corner) not in leaves or not changes:
                raise CheckError(f"{folder / 'netlist' / 'boundary.tsv'} lacks {slice_name} at the {corner} corner")
            clocked = {pin: time for pin, time in changes.items() if time is not None}
            unclocked += [f"{pin} ({corner})" for pin, time in changes.items() if time is None]
            if not clocked:
                raise CheckError(f"no input of {slice_name} changes on clk at the {corner} corner")
            pin = min(clocked, key=clocked.get)
            earliest = clocked[pin] - leaves[(slice_name, corner)]
            crossing = [slack for end, (slack, start) in hold_ends[corner].items()
                        if place(end) == slice_name and place(start) != slice_name]
            if not crossing:
                raise CheckError(f"no hold path enters {slice_name} at the {corner} corner in {mode} mode")
            hold = min(crossing)
            rows.append([slice_name, corner, len(clocked), f"{leaves[(slice_name, corner)]:.1f}",
                         f"{earliest:+.1f}", f"{budget:.1f}", "met" if earliest >= budget else "short",
                         pin.split("/", 1)[1], ns(hold)])
            figures = worst[corner]
            figures[0] = hold if figures[0] is None else min(figures[0], hold)
            figures[1] = earliest - budget if figures[1] is None else min(figures[1], earliest - budget)
    lines += [f"Slice inputs in {mode} mode: hold budget {options.hold_budget_share:.0%} of {budget_period:.0f} ps, "
              "and the hold slack of paths that enter the slice, read flat", ""]
    lines += table(["slice", "corner", "inputs", "leaves (ps)", "earliest change (ps)", "budget (ps)", "budget",
                    "earliest input", "hold into slice (ns)"], rows)
    lines += ["", "The earliest change counts from the mean clock arrival at the slice's own registers, read flat, to",
              "the earliest change at the slice's pin, read with the slice's view, where the top's wire ends. The",
              "slice's constraints assume no input changes sooner than the budget; the hold into the slice is what",
              "the assembled block has."]
    if unclocked:
        lines.append(f"{len(unclocked)} slice inputs carry no change on clk (constant or unclocked), "
                     f"such as {', '.join(unclocked[:3])}")
    lines.append("")
    return lines, worst


def check_timing(options):
    base = Path(options.dir)
    pending = pending_rows(Path(options.pending))
    passed = True
    closing = []
    for mode in options.modes:
        folder = base / mode
        flat_figures, flat_unannotated = read_summary(folder / "netlist")
        view_figures, view_unannotated = read_summary(folder / "views")
        stage = (folder / "netlist" / "summary.txt").read_text().split()[1]
        lines = [f"Flat timing, {mode} mode, {stage} stage", ""]
        rows = []
        for corner in CORNERS:
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                flat, view = flat_figures[corner][figure], view_figures[corner][figure]
                rows.append([corner, figure.replace("_", " "), ns(flat), ns(view), f"{(flat - view) / 1000:+.3f}"])
        lines += table(["corner", "figure", "flat", "views", "difference"], rows)
        lines.append("")

        hold_ends = {}
        for check in ("setup", "hold"):
            for corner in CORNERS:
                flat_ends = read_endpoints(folder / "netlist" / f"endpoints_{check}_{corner}.tsv")
                view_ends = read_endpoints(folder / "views" / f"endpoints_{check}_{corner}.tsv")
                if check == "hold":
                    hold_ends[corner] = flat_ends
                lines += compare_check(f"{check} at the {corner} corner", flat_ends, view_ends, options.worst) + [""]

        boundary_lines, boundary = check_boundary(mode, folder, hold_ends, options)
        lines += boundary_lines

        prefix = key_prefix("flat", mode)
        verdicts = []
        for name, count in (("netlist", flat_unannotated), ("views", view_unannotated)):
            if count:
                verdicts.append(f"FAIL {count} loaded drivers have no parasitics in the {name} run "
                                f"({folder / name / 'unannotated.txt'})")
        ok = not verdicts
        for corner in CORNERS:
            corner_lines = []
            figures = flat_figures[corner]
            hold_into, budget_margin = boundary[corner]
            corner_ok = judge(f"{prefix}_setup_{corner}", figures["setup_wns"], options.setup_limit,
                              pending, corner_lines)
            corner_ok &= judge(f"{prefix}_hold_{corner}", figures["hold_wns"], options.hold_limit, pending,
                               corner_lines)
            corner_ok &= judge(f"{prefix}_boundary_hold_{corner}", hold_into, options.hold_limit, pending,
                               corner_lines)
            corner_ok &= judge(f"{prefix}_hold_budget_{corner}", budget_margin, 0.0, pending, corner_lines,
                               unit="ps")
            verdicts += corner_lines
            state = ("FAIL" if not corner_ok else
                     "pending" if any(line.startswith("pending") for line in corner_lines) else "pass")
            closing.append(f"{state:7s} {mode:5s} {corner:4s}  setup {ns(figures['setup_wns'])} ns, "
                           f"hold {ns(figures['hold_wns'])} ns, hold into the slices {ns(hold_into)} ns, "
                           f"earliest slice input {budget_margin:+.1f} ps from the budget")
            ok &= corner_ok
        lines += verdicts
        (folder / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print()
        passed &= ok
    print("Verdicts by mode and corner")
    print("\n".join(closing))
    return passed


def read_arrivals(path):
    """Arrivals by group, corner and clock pin, the clocks of the top's registers, the port registers,
    the slew at each slice's clock entry and the timing views."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    data = {"groups": {}, "clock_of": {}, "periods": {}, "pins": {}, "ports": {}, "reach": {}, "slews": {},
            "views": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "period" and len(fields) == 3:
                data["periods"][fields[1]] = float(fields[2])
            elif kind == "arrival" and len(fields) == 6:
                group, clock, corner, pin, time = fields[1:]
                if group == "top":
                    data["clock_of"][pin] = clock
                elif clock != "clk":
                    continue
                data["groups"].setdefault(group, {}).setdefault(corner, {})[pin] = float(time)
            elif kind == "pin" and len(fields) == 4:
                data["pins"].setdefault(fields[1], set()).add(fields[3])
            elif kind == "port" and len(fields) == 5:
                data["ports"].setdefault(fields[1], {}).setdefault(fields[4], set()).add(f"{fields[3]} ({fields[2]})")
            elif kind == "reach" and len(fields) == 3:
                data["reach"].setdefault(fields[1], set()).add(fields[2])
            elif kind == "slew" and len(fields) == 5:
                data["slews"].setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
            elif kind == "view" and len(fields) == 3:
                data["views"][fields[1]] = Path(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number} is not a period, arrival, pin, port, reach, slew or view line") from None
    return data


def view_insertion(path):
    """Insertion delay of the slice's clock pin in its timing view, midway between min and max, as a
    function of the input slew (ps)."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    templates = dict(re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text))
    clock_pin = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.DOTALL)
    if not clock_pin:
        raise CheckError(f"{path} has no clk pin")
    tables = {}
    for side in ("min", "max"):
        match = re.search(rf'timing_type : {side}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*'
                          r'(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)', clock_pin.group(1))
        if not match or (match.group(1) not in templates and not match.group(2)):
            raise CheckError(f"{path}: no {side} insertion delay of the clk pin")
        index = [float(value) for value in (match.group(2) or templates[match.group(1)]).split(",")]
        values = [float(value) for value in match.group(3).split(",")]
        if len(index) != len(values):
            raise CheckError(f"{path}: the {side} insertion table of the clk pin does not fit its index")
        tables[side] = (index, values)

    def at(slew):
        result = []
        for index, values in tables.values():
            if len(index) == 1:
                result.append(values[0])
                continue
            step = min(max(bisect_left(index, slew), 1), len(index) - 1)
            left, right = index[step - 1], index[step]
            result.append(values[step - 1] + (values[step] - values[step - 1]) * (slew - left) / (right - left))
        return sum(result) / len(result)
    return at


def read_offsets(config):
    """[[timing.offset]] entries of the top's sign-off configuration and the files it includes."""
    entries, queue, seen = [], [Path(config)], set()
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.exists():
            raise CheckError(f"{path} is missing")
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        queue += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        for entry in data.get("timing", {}).get("offset", []):
            names = entry.get("name", [])
            entries.append(([names] if isinstance(names, str) else list(names), entry.get("reason", ""), path))
    return entries


def clock_means(arrivals, clock_of):
    """Mean arrival of the top's registers on each clock."""
    times = {}
    for pin, time in arrivals.items():
        times.setdefault(clock_of[pin], []).append(time)
    return {clock: statistics.fmean(values) for clock, values in times.items()}


def check_clocks(options):
    base = Path(options.dir) / "clocks"
    pending = pending_rows(Path(options.pending))
    offsets = read_offsets(options.config)
    runs = {}
    for mode in dict.fromkeys(options.modes + [options.limit_mode]):
        stage_path = base / mode / "stage.txt"
        words = stage_path.read_text().split() if stage_path.exists() else []
        if len(words) != 4 or words[0] != "stage" or words[2:] != ["mode", mode]:
            raise CheckError(f"{stage_path} is missing or unparsed; run clock_targets for the {mode} mode")
        runs[mode] = (words[1], read_arrivals(base / mode / "arrivals.tsv"))

    # The tree is the same in every mode, so each is held to the share of the functional period.
    periods = runs[options.limit_mode][1]["periods"]

    def limit(clock):
        if options.limit is not None:
            return options.limit
        return max(options.floor, options.share * periods[clock])

    lines, verdicts = [], []
    listed_beyond = set()
    port_registers = set()
    for mode in options.modes:
        stage, data = runs[mode]
        groups, clock_of = data["groups"], data["clock_of"]
        top = groups.get("top", {})
        prefix = key_prefix("clock_targets", mode)
        lines += [f"Clock targets, {mode} mode, {stage} stage", ""]
        if not data["ports"]:
            verdicts.append(f"FAIL {mode}: no port register found")

        # port registers against the mean of every top register on their clock
        rows, notes, misses = [], [], []
        for corner in CORNERS:
            arrivals = top.get(corner)
            if not arrivals:
                verdicts.append(f"FAIL {mode}: no arrivals at the top's registers at the {corner} corner")
                continue
            means = clock_means(arrivals, clock_of)
            for interface, registers in sorted(data["ports"].items()):
                missing = [pin for pin in registers if pin not in arrivals]
                if missing:
                    verdicts.append(f"FAIL {mode}: port register {missing[0]} has no clock arrival at {corner}")
                    continue
                port_registers.update(registers)
                for clock in sorted({clock_of[pin] for pin in registers}):
                    group = {pin: arrivals[pin] - means[clock] for pin in registers if clock_of[pin] == clock}
                    bound = max(limit(clock) - options.margin, 0.0)
                    out = {pin: offset for pin, offset in group.items() if abs(offset) > bound}
                    for pin, offset in out.items():
                        reasons = [reason for names, reason, _ in offsets
                                   if any(fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], name) for name in names)]
                        if reasons:
                            listed_beyond.add(pin)
                            notes.append(f"offset {mode} {corner}: {pin} at {offset:+.1f} ps, listed: {reasons[0]}")
                        else:
                            misses.append((pin, interface, corner, offset, bound))
                    worst = max(group, key=lambda pin: abs(group[pin]))
                    rows.append([INTERFACES.get(interface, interface), clock, corner, len(group), f"{means[clock]:.1f}",
                                 f"{statistics.fmean(group.values()):+.1f}", f"{group[worst]:+.1f}", f"{bound:.1f}",
                                 len(out), "pass" if not out else "FAIL", worst])
        lines += ["Port registers: clock arrival against the mean of every top register on the same clock (ps)", ""]
        lines += table(["interface", "clock", "corner", "registers", "all mean", "group mean", "worst", "limit",
                        "beyond", "verdict", "worst register"], rows)
        lines += ["", f"The limit is {options.share:.0%} of the functional period less a margin of "
                      f"{options.margin:.1f} ps."]
        for interface, reached in sorted(data["reach"].items()):
            wider = reached - data["ports"].get(interface, {}).keys()
            figures = []
            for corner in CORNERS:
                arrivals = top.get(corner, {})
                means = clock_means(arrivals, clock_of)
                offsets_here = [arrivals[pin] - means[clock_of[pin]] for pin in wider if pin in arrivals]
                if offsets_here:
                    figures.append(f"{corner} {max(offsets_here, key=abs):+.1f} ps")
            if wider:
                lines.append(f"note: {len(wider)} more registers lie on longer paths from or to the "
                             f"{INTERFACES.get(interface, interface)} pins (worst {', '.join(figures)}); "
                             "they are not port registers and are not judged")
        for interface, pins in sorted(data["pins"].items()):
            served = {port.split(" (")[0] for ports in data["ports"].get(interface, {}).values() for port in ports}
            alone = sorted(pins - served)
            if alone:
                lines.append(f"note: {len(alone)} {INTERFACES.get(interface, interface)} pins meet no register "
                             f"within one select: {', '.join(alone)}")
        lines += notes + [""]
        for pin, interface, corner, offset, bound in misses:
            verdicts.append(f"FAIL {mode} {corner}: {INTERFACES.get(interface, interface)} port register {pin} is "
                            f"{offset:+.1f} ps from the mean of the top's registers, limit {bound:.1f} ps")
        if f"{prefix}_ports" in pending and misses:
            verdicts = [f"pending ({prefix}_ports){line[4:]}" if line.startswith(f"FAIL {mode} ") and
                        " port register " in line else line for line in verdicts]
        elif f"{prefix}_ports" in pending:
            verdicts.append(f"FAIL signoff/pending lists {prefix}_ports, but every port register in {mode} mode "
                            "is within the limit or listed as an offset")

        # slice-facing registers of the strips against each slice's own leaves
        rows, facing_misses = [], []
        for index in range(6):
            slice_name = f"u_slice{index}"
            leaves, facing, entry = (groups.get(f"{kind}_{slice_name}") for kind in ("leaves", "facing", "clock_pin"))
            if not leaves or not facing or not entry:
                verdicts.append(f"FAIL {mode} {slice_name}: leaves, slice-facing registers or its clock pin "
                                "were not measured")
                continue
            for corner in CORNERS:
                if corner not in leaves or corner not in facing or corner not in entry:
                    verdicts.append(f"FAIL {mode} {slice_name}: no arrivals at the {corner} corner")
                    continue
                leaf_mean = statistics.fmean(leaves[corner].values())
                facing_mean = statistics.fmean(facing[corner].values())
                # The nearest load on the slice's clock net stands for its clock pin.
                pin = min(entry[corner], key=entry[corner].get)
                slew = data["slews"].get((slice_name, corner), {}).get(pin)
                view_path = data["views"].get(corner)
                view_leaves = None
                if slew is not None and view_path is not None:
                    view_leaves = entry[corner][pin] + view_insertion(view_path)(slew)
                worst_pin = max(facing[corner], key=lambda name: abs(facing[corner][name] - leaf_mean))
                offset = facing[corner][worst_pin] - leaf_mean
                ok = abs(offset) <= limit("clk")
                rows.append([slice_name, corner, len(facing[corner]), f"{facing_mean:.1f}", f"{leaf_mean:.1f}",
                             "-" if view_leaves is None else f"{view_leaves:.1f}", f"{facing_mean - leaf_mean:+.1f}",
                             f"{offset:+.1f}", f"{limit('clk'):.1f}", "pass" if ok else "FAIL"])
                if not ok:
                    facing_misses.append(f"FAIL {mode} {corner}: {slice_name}: slice-facing register {worst_pin} is "
                                         f"{offset:+.1f} ps from the slice's leaves, limit {limit('clk'):.1f} ps")
                if view_leaves is None:
                    verdicts.append(f"FAIL {mode} {slice_name}: no slew or timing view at the {corner} corner, "
                                    "so the leaves by view were not read")
        lines += ["Slice-facing registers of the strips against the slices' leaves (ps)", ""]
        lines += table(["slice", "corner", "registers", "facing mean", "leaves", "leaves by view", "mean offset",
                        "worst", "limit", "verdict"], rows)
        lines += ["", "Leaves are the mean arrival at the slice's registers read flat; by view, the earliest arrival",
                  "just inside its clock pin plus the insertion delay of its timing view at that pin's slew.", ""]
        if f"{prefix}_facing" in pending and facing_misses:
            verdicts += [f"pending ({prefix}_facing){line[4:]}" for line in facing_misses]
        elif f"{prefix}_facing" in pending:
            verdicts.append(f"FAIL signoff/pending lists {prefix}_facing, but every slice-facing register "
                            f"in {mode} mode is within the limit")
        else:
            verdicts += facing_misses

        # Unbuffered clock nets say nothing about a tree, so a placed stage never passes.
        if stage != "final":
            verdicts.append(f"FAIL not judged: the {stage} stage has no clock tree, and its figures only try the script")

    # A listed offset must name port registers, give its reason and still be needed.
    for names, reason, path in offsets:
        matched = {pin for pin in port_registers if any(fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], name)
                                                        for name in names)}
        label = ", ".join(names)
        if not reason.strip():
            verdicts.append(f"FAIL the timing offset {label} in {path} gives no reason")
        if not matched:
            verdicts.append(f"FAIL the timing offset {label} in {path} names no port register")
        elif not matched & listed_beyond:
            verdicts.append(f"FAIL the timing offset {label} in {path} is listed, but its registers are within "
                            "the limit in every mode and corner")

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
    timing.add_argument("--modes", nargs="+", default=["func", "shift"])
    timing.add_argument("--pending", default="signoff/pending")
    timing.add_argument("--setup-limit", type=float, default=0.0, help="least setup slack, ps")
    timing.add_argument("--hold-limit", type=float, default=0.0, help="least hold slack, ps")
    timing.add_argument("--hold-budget-share", type=float, default=0.04,
                        help="the slices' hold budget at their inputs, as a share of the period")
    timing.add_argument("--worst", type=int, default=15, help="endpoints listed per table")
    clocks = commands.add_parser("clocks", help="port register arrivals and the slice-facing offset")
    clocks.add_argument("--dir", default="build/flat")
    clocks.add_argument("--modes", nargs="+", default=["func", "shift"])
    clocks.add_argument("--pending", default="signoff/pending")
    clocks.add_argument("--config", default="signoff/ppc_top.toml", help="sign-off configuration with the offsets")
    clocks.add_argument("--limit-mode", default="func", help="mode whose clock periods set the limits")
    clocks.add_argument("--share", type=float, default=0.05, help="limit as a share of the period")
    clocks.add_argument("--floor", type=float, default=30.0, help="least limit, ps")
    clocks.add_argument("--margin", type=float, default=5.0, help="ps kept back from the port registers' limit")
    clocks.add_argument("--limit", type=float, default=None, help="fixed limit in ps, in place of share and floor")
    options = parser.parse_args()
    try:
        passed = check_timing(options) if options.command == "timing" else check_clocks(options)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
