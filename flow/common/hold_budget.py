#!/usr/bin/env python3
"""Copy of the slice's timing view with its hold budget on every budgeted input.

The slice's constraints assume that no lane, broadcast or gate input changes
sooner than the hold budget (a share of the functional period) after the mean
clock arrival at the slice's registers. The view itself holds only what the
slice's registers need, which at the fast corner lies about 2 ps before that
mean, so the top's hold repair, which reads the view, left 408 inputs short of
the budget (top-route-28, worst -19.0 ps). In this copy, each hold check of
those inputs is raised, row by row, to no less than the mean clock arrival at
the registers (the mean of the view's shortest and longest clock tree paths at
that clock slew) plus the budget, less the hold uncertainty that the top's
constraints add to every hold check. The top's layout reads the copy, so that its
hold repair delivers the budget; timing reports and the flat checks read the
view as written.

    hold_budget.py VIEW OUT [--share 0.04] [--period 833] [--uncertainty 8]
                   [--exempt clk scan_en]

Any part of the view that the script cannot read stops it with an error: no
copy is written then.
"""

import argparse
import re
import sys


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def templates(view):
    """index_1 of every lu_table_template, by name."""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", view, re.S):
        index = re.search(r'index_1\s*\("([^"]*)"\)', match.group(2))
        if index:
            found[match.group(1)] = numbers(index.group(1))
    return found


def block_end(text, start):
    """Index just after the brace that closes the block opening at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ViewError("a block of the view does not close")


def pin_blocks(view):
    for match in re.finditer(r'pin\("?([\w\[\]]+)"?\)\s*\{', view):
        yield match.group(1), match.start(), block_end(view, match.start())


def table(block, kind, arc):
    """(template, values) of the first arc table of a timing block."""
    match = re.search(kind + r"\((\w+)\)\s*\{\s*values\((.*?)\);", block, re.S)
    if not match:
        raise ViewError(f"no {kind} table in the {arc} arc")
    return match.group(1), numbers(match.group(2))


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if x <= points[index]:
            share = (x - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def clock_arrival(view, clock, found):
    """Mean clock arrival at the registers against the clock pin's slew: points and values."""
    for name, start, end in pin_blocks(view):
        if name != clock:
            continue
        block = view[start:end]
        arcs = {}
        for arc in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(r"timing_type\s*:\s*" + arc + r"\s*;(.*?)\}\s*\}", block, re.S)
            if not match:
                raise ViewError(f"the clock pin {clock} has no {arc} arc")
            template, values = table(match.group(1), "cell_rise", arc)
            if template not in found or len(found[template]) != len(values):
                raise ViewError(f"the {arc} table does not match its template {template}")
            arcs[arc] = (found[template], values)
        points = arcs["min_clock_tree_path"][0]
        if arcs["max_clock_tree_path"][0] != points:
            raise ViewError("the clock tree path tables have different slew points")
        mean = [(short + long) / 2 for short, long in zip(arcs["min_clock_tree_path"][1], arcs["max_clock_tree_path"][1])]
        return points, mean
    raise ViewError(f"the view has no pin {clock}")


def raise_holds(view, clock, exempt, budget):
    found = templates(view)
    points, arrival = clock_arrival(view, clock, found)
    pieces, last, pins, raised, worst = [], 0, 0, 0, 0.0
    for name, start, end in pin_blocks(view):
        block = view[start:end]
        if name in exempt or not re.search(r"direction\s*:\s*input", block):
            continue
        holds = list(re.finditer(r'related_pin\s*:\s*"' + re.escape(clock) + r'"\s*;\s*timing_type\s*:\s*hold_rising\s*;', block))
        if not holds:
            raise ViewError(f"input {name} has no hold check against {clock}")
        pins += 1
        edited = block
        for hold in reversed(holds):
            arc_end = block_end(block, block.rfind("timing()", 0, hold.start()))
            arc = block[hold.start():arc_end]
            new_arc = arc
            for kind in ("rise_constraint", "fall_constraint"):
                match = re.search(kind + r"\((\w+)\)\s*\{\s*values\((.*?)\);", new_arc, re.S)
                if not match:
                    raise ViewError(f"the hold check of {name} has no {kind}")
                if match.group(1) not in found:
                    raise ViewError(f"the hold check of {name} names an unknown template {match.group(1)}")
                rows_at = found[match.group(1)]
                rows = re.findall(r'"([^"]*)"', match.group(2))
                if len(rows) != len(rows_at):
                    raise ViewError(f"the hold check of {name} has {len(rows)} rows for {len(rows_at)} slews")
                new_rows = []
                for slew, row in zip(rows_at, rows):
                    floor = interpolate(points, arrival, slew) + budget
                    values = numbers(row)
                    worst = max(worst, max(floor - value for value in values))
                    raised += sum(1 for value in values if value < floor)
                    new_rows.append(",".join(f"{max(value, floor):.4g}" for value in values))
                text = ",\\\n ".join(f'"{row}"' for row in new_rows)
                new_arc = new_arc[:match.start(2)] + text + new_arc[match.end(2):]
            edited = edited[:hold.start()] + new_arc + edited[arc_end:]
        pieces.append(view[last:start])
        pieces.append(edited)
        last = end
    pieces.append(view[last:])
    return "".join(pieces), pins, raised, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view")
    parser.add_argument("out")
    parser.add_argument("--share", type=float, default=0.04, help="hold budget as a share of the period")
    parser.add_argument("--period", type=float, default=833.0, help="functional period in the view's time unit")
    parser.add_argument("--uncertainty", type=float, default=0.0,
                        help="hold uncertainty of the reader's constraints, in the view's time unit")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--exempt", nargs="*", default=["clk", "scan_en"], help="inputs without the budget")
    options = parser.parse_args()
    with open(options.view) as handle:
        view = handle.read()
    if 'time_unit : "1ps"' not in view and "time_unit : 1ps" not in view:
        raise ViewError(f"{options.view} does not give its times in ps")
    budget = options.share * options.period
    text, pins, raised, worst = raise_holds(view, options.clock, set(options.exempt), budget - options.uncertainty)
    if pins == 0:
        raise ViewError(f"{options.view} has no budgeted input")
    header = (f"/* Generated by flow/common/hold_budget.py from {options.view.split('/')[-1]}: hold checks of "
              f"{pins} inputs raised to the mean register clock arrival plus {budget:.1f} ps, less the reader's "
              f"hold uncertainty of {options.uncertainty:.1f} ps. */\n")
    with open(options.out, "w") as handle:
        handle.write(header + text)
    print(f"hold budget {budget:.1f} ps: {pins} inputs, {raised} table entries raised, by up to {worst:.1f} ps")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError, ValueError) as error:
        print(f"hold_budget: {error}", file=sys.stderr)
        sys.exit(1)
