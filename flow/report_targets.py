#!/usr/bin/env python3
"""Floorplan targets of one level's layout that the sign-off does not measure.

Runs the level's own floorplan check on the layout without its fill cells, and
adds the outline against the specification, the SLVT share, the cell and
macro areas and, for the slice, the texel channel against its specified width.
Prints one reStructuredText table and exits 1 on any miss.
"""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "flow"), str(ROOT / "flow" / "common")]

import cell_share  # noqa: E402
import check_floorplan  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

LEVELS = ("ppc_slice", "ppc_top")
COLUMN_GRID_UM = 0.432

# sentences of the specification's Sizes section that give the figures
SPECIFIED = {
    "ppc_slice": r"gives a slice of ([\d.]+) x ([\d.]+) um",
    "ppc_top": r"the die is ([\d.]+) x ([\d.]+) um",
    "texel": r"texel channel is ([\d.]+) um wide",
}


def specified(name):
    text = " ".join((ROOT / "doc" / "specification.rst").read_text().split())
    found = re.search(SPECIFIED[name], text)
    return tuple(float(value) for value in found.groups()) if found else None


def layout(level, given):
    if given:
        return pathlib.Path(given)
    final = ROOT / "build" / level / f"{level}_final.def"
    return final if final.exists() else ROOT / "build" / level / f"{level}_placed.def"


def without_fill(source, target):
    """Copy of a DEF without its fill and decap cells; the source itself if it has none."""
    text = source.read_text()
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    entries = re.findall(r"^\s*- .*?;\s*$\n?", found.group(2), re.S | re.M)
    kept = [entry for entry in entries if not FILL.match(entry.split()[2])]
    if len(kept) == len(entries):
        return source, 0
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    target.write_text(text[:found.start()] + body + text[found.start(2) + len(found.group(2)):])
    return target, len(entries) - len(kept)


def own_check(level, design, args):
    if level == "ppc_slice":
        command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"),
                   "--def", str(design), "--config", args.config]
    else:
        command = [sys.executable, str(ROOT / "flow" / "check_top_floorplan.py"),
                   "--def", str(design), "--config", args.config, "--slice-lef", args.slice_lef]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    rows = []
    for line in result.stdout.splitlines():
        found = re.match(r"^(pass|FAIL)  (.*)$", line)
        if found:
            rows.append([pathlib.Path(command[1]).name, found.group(2), found.group(1)])
    if result.returncode != 0 and not any(row[2] == "FAIL" for row in rows):
        rows.append([pathlib.Path(command[1]).name, f"ended with exit {result.returncode}: "
                     f"{result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no output'}", "FAIL"])
    return rows, result.stdout


def added_rows(level, design, check_output, args):
    lefs = list(check_floorplan.LEFS) + ([args.slice_lef] if level == "ppc_top" else [])
    masters = check_floorplan.read_lef_masters(lefs)
    placed = check_floorplan.read_def(str(design))
    scale = placed["units"]
    rows = []

    def row(text, ok):
        rows.append(["targets", text, ok if isinstance(ok, str) else ("pass" if ok else "FAIL")])

    # outline
    llx, lly, urx, ury = placed["die"]
    width, height = (urx - llx) / scale, (ury - lly) / scale
    wanted = specified(level)
    if wanted:
        row(f"die {width:.3f} x {height:.3f} um, specified {wanted[0]:.2f} x {wanted[1]:.2f} um",
            abs(width - wanted[0]) < 0.01 and abs(height - wanted[1]) < 0.01)
    else:
        row(f"die {width:.3f} x {height:.3f} um, no outline found in the specification", False)
    if level == "ppc_slice":
        row(f"aspect ratio {width / height:.3f} (the 0.8 to 1.25 band holds for the die of the top)", "note")

    # areas, fill left out
    standard = macro = 0.0
    counts = {}
    unknown = set()
    for component in placed["components"].values():
        name = component["master"]
        if FILL.match(name):
            continue
        if name not in masters:
            unknown.add(name)
            continue
        area = masters[name]["width"] * masters[name]["height"]
        if STANDARD.search(name):
            standard += area
            flavor = next(vt for suffix, vt in cell_share.VT_SUFFIX.items() if name.endswith(suffix))
            counts[flavor] = counts.get(flavor, 0) + 1
        else:
            macro += area
            counts["macro"] = counts.get("macro", 0) + 1
    row(f"every master's size known ({', '.join(sorted(unknown)) or 'all'})", not unknown)
    cells, slvt = cell_share.share(counts)
    row(f"standard cells {cells} in {standard:.1f} um2, macros {counts.get('macro', 0)} in {macro:.1f} um2", "note")
    row(f"SLVT share {slvt:.1%} of standard cells, at most {args.slvt_limit:.0%}", slvt <= args.slvt_limit)

    # texel channel, from the slice check's own figure
    if level == "ppc_slice":
        found = re.search(r"texel channel ([\d.]+) um", check_output)
        wanted = specified("texel")
        if found and wanted:
            channel = float(found.group(1))
            row(f"texel channel {channel:.3f} um, specified {wanted[0]} um to within one column "
                f"step ({COLUMN_GRID_UM} um)", abs(channel - wanted[0]) <= COLUMN_GRID_UM)
        else:
            row("texel channel not measured by the floorplan check or not found in the specification", False)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_file", help="layout; default final, else placed")
    parser.add_argument("--config", help="the level's config.mk")
    parser.add_argument("--slice-lef", default="build/ppc_slice/views/ppc_slice.lef")
    parser.add_argument("--slvt-limit", type=float, default=0.35)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "targets")
    args = parser.parse_args()
    args.config = args.config or f"flow/{args.level}/config.mk"
    args.out.mkdir(parents=True, exist_ok=True)

    design = layout(args.level, args.def_file)
    if not design.exists():
        print(f"FAIL  no layout at {design}")
        return 1
    if args.level == "ppc_top" and not pathlib.Path(args.slice_lef).exists():
        print(f"FAIL  no slice abstract at {args.slice_lef}")
        return 1
    checked, removed = without_fill(design, args.out / f"{args.level}_without_fill.def")
    rows, output = own_check(args.level, checked, args)
    rows += added_rows(args.level, checked, output, args)
    if removed:
        rows.insert(0, ["targets", f"{removed} fill and decap cells left out of {design.name}", "note"])

    lines = [f".. list-table:: Floorplan targets of {args.level} ({design.name})", "   :header-rows: 1", ""]
    for source, text, result in [["Source", "Item", "Result"]] + rows:
        lines += [f"   * - {source}", f"     - {text}", f"     - {result}"]
    table = "\n".join(lines) + "\n"
    (args.out / f"{args.level}.rst").write_text(table)
    print(table)
    failures = sum(row[2] == "FAIL" for row in rows)
    print(f"FAIL  {failures} targets missed" if failures else "pass  every target met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
