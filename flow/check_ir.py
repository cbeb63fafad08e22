#!/usr/bin/env python3
"""Static drop of slice and top together at every SRAM, per rail.

The top is analysed with each slice drawing its power at the middle of its M5
pins, fed at the bump points of the sources file, and each slice alone, fed
where the top's M6 straps cross its M5 straps. The drop at an SRAM is the top's
drop at that slice plus the slice's own drop at the SRAM. 'prepare' writes the
settings and the bumps, 'power' the slice's power after its step, and 'judge'
the table, which fails on a sum above the limit, on a level over its share or
on any result that is missing.
"""
import argparse
import csv
import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def need(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    return path


def read_rows(path):
    with open(need(path)) as file:
        return list(csv.DictReader(file))


def drops(path, rail, volts):
    """Worst drop in volts of each instance on a rail."""
    worst = {}
    for row in read_rows(path):
        voltage = float(row["Voltage"])
        drop = volts - voltage if rail == "VDD" else voltage
        worst[row["Instance"]] = max(drop, worst.get(row["Instance"], drop))
    if not worst:
        raise Missing(f"{path} holds no instance")
    return worst


def errors_found(path):
    return path.exists() and path.read_text().strip()


def prepare(args):
    sources = tomllib.loads(need(args.sources).read_text())["power"]["sources"]
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise Missing(f"{args.sources} names no source of {rail}")
        volts = args.volts if rail == "VDD" else 0.0
        lines = [f"{x}, {y}, {args.bump_size}, {volts}" for _, x, y in points]
        (args.out / f"bumps_{rail}.csv").write_text("\n".join(lines) + "\n")

    settings = {"volts": args.volts, "sram_mw": args.sram_mw, "sram_mw_given": args.sram_mw is not None,
                "slice_mw": args.slice_mw, "activity": args.activity,
                "workload": args.workload or "", "feed_size": args.feed_size,
                "scope_ppc_top": args.top_scope, "scope_ppc_slice": args.slice_scope}
    write_settings(args.out, settings)
    return 0


def write_settings(out, settings):
    # The layout steps need a number for the SRAMs. Without a given figure the
    # slice power step runs with 0, which only the drop steps would read, and
    # the power step puts in the Liberty one before them.
    values = settings | {"sram_mw": settings["sram_mw"] or 0}
    (out / "settings.json").write_text(json.dumps(settings, indent=1) + "\n")
    (out / "settings.tcl").write_text(
        "".join(f"set ir_{name} {{{value}}}\n" for name, value in values.items()))


def power(args):
    """Slice power with every SRAM at its Liberty figure, as the sign-off counts
    it, or at a given one in its place; a figure for the whole slice overrides both."""
    settings = json.loads(need(args.out / "settings.json").read_text())
    total = json.loads(need(args.out / "slice_power.json").read_text())["Total"]["total"]
    srams = json.loads(need(args.out / "slice_sram_power.json").read_text())
    if not srams:
        raise Missing("the timer gave no SRAM power")
    liberty_mw = max(entry["total"] for entry in srams) * 1e3
    print(f"SRAM power {liberty_mw:.2f} mW each from Liberty")
    if not settings["sram_mw_given"]:
        settings["sram_mw"] = liberty_mw
        write_settings(args.out, settings)
    slice_mw = (total - sum(entry["total"] for entry in srams)) * 1e3 + len(srams) * settings["sram_mw"]
    print(f"slice power {slice_mw:.2f} mW from the activity")
    if settings["slice_mw"]:
        slice_mw = settings["slice_mw"]
        print(f"slice power {slice_mw:.2f} mW as given")
    (args.out / "slice_power.tcl").write_text(f"set ir_slice_mw {slice_mw:.4f}\n")
    return 0


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def results(args, volts):
    for step in ("top", "slice"):
        for rail in RAILS:
            for errors in args.out.glob(f"{step}_*{rail}_errors.txt"):
                if errors_found(errors):
                    raise Missing(f"the {rail} grid is not connected, see {errors}")
    slices = [row["instance"] for row in read_rows(args.out / "top_slices.csv")]
    if not slices:
        raise Missing("the top holds no slice")
    top = {rail: drops(args.out / f"top_{rail}.csv", rail, volts) for rail in RAILS}
    for row in read_rows(args.out / "slice_feeds.csv"):
        if int(row["points"]) == 0 or row["points"] != row["landed"]:
            raise Missing(f"{row['instance']} {row['net']}: {row['landed']} of {row['points']} feed points "
                          "land on the slice's M5 straps, so the slice layout and its abstract differ")
    srams = [row["instance"] for row in read_rows(args.out / "slice_srams.csv")]
    if not srams:
        raise Missing("the slice holds no SRAM")
    own = {(name, rail): drops(args.out / f"slice_{name}_{rail}.csv", rail, volts)
           for name in slices for rail in RAILS}
    return slices, srams, top, own


def judge(args):
    settings = json.loads(need(args.out / "settings.json").read_text())
    volts = settings["volts"]
    slice_mw = float(need(args.out / "slice_power.tcl").read_text().split()[-1])
    slices, srams, top, own = results(args, volts)

    def mv(value):
        return f"{value * 1e3:.2f}"

    def pct(value):
        return f"{value / volts * 100:.2f}"

    failures = 0
    over = 0
    limit = args.limit / 100 * volts
    rows = []
    for name in slices:
        for sram in srams:
            row = [f"{name}/{sram}"]
            ok = True
            for rail in RAILS:
                top_drop = top[rail].get(name)
                slice_drop = own[name, rail].get(sram)
                if top_drop is None or slice_drop is None:
                    raise Missing(f"no {rail} voltage for {name}/{sram}")
                total = top_drop + slice_drop
                ok &= total <= limit
                row += [mv(top_drop), mv(slice_drop), f"{mv(total)} ({pct(total)}%)"]
            failures += not ok
            rows.append(row + [f"{args.limit:.1f}%", "pass" if ok else "FAIL"])
    header = ["SRAM"] + [f"{rail} {part}" for rail in RAILS for part in ("top mV", "slice mV", "sum mV")] \
        + ["limit", "result"]
    macro_table = list_table("Drop at each SRAM", header, rows)

    # each level against its share
    share_rows = []
    for level, budget, worst in (
            ("ppc_slice", args.slice_share, {rail: max(max(own[name, rail].values()) for name in slices)
                                             for rail in RAILS}),
            ("ppc_top", args.top_share, {rail: max(top[rail].values()) for rail in RAILS})):
        for rail in RAILS:
            within = worst[rail] <= budget / 100 * volts
            over += not within
            share_rows.append([level, rail, mv(worst[rail]), pct(worst[rail]), f"{budget:.1f}",
                               "within" if within else "OVER"])
    share_table = list_table("Worst drop of each level against its share",
                             ["Level", "Rail", "Worst mV", "Worst %", "Share %", "Share"], share_rows)

    activity = f"the workload {settings['workload']}" if settings["workload"] else \
        f"an input activity of {settings['activity']} a cycle, propagated through the logic"
    sram = f"{settings['sram_mw']:.2f} mW" + ("" if settings["sram_mw_given"] else " from Liberty")
    slice_power = f"each SRAM at {sram}, each slice at {slice_mw:.2f} mW as given" if settings["slice_mw"] else \
        f"each SRAM at {sram}, so that each slice draws {slice_mw:.2f} mW"
    notes = (f"Supply {volts} V. Power at the typical corner from {activity}, {slice_power}. "
             "The top draws each slice's current at the middle of its M5 pins and reads its drop there.")
    text = "\n\n".join([macro_table, share_table, notes]) + "\n"
    (args.out / "flat_ir.rst").write_text(text)
    print(text)
    print(f"FAIL  {failures} of {len(rows)} SRAMs over {args.limit}% on a rail" if failures else
          f"pass  every SRAM within {args.limit}% on both rails")
    if over:
        print(f"FAIL  {over} level and rail pairs over their share")
    return 1 if failures or over else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("prepare", "power", "judge"))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "ir")
    parser.add_argument("--sources", type=pathlib.Path,
                        default=ROOT / "signoff/ppc_top.sources.toml",
                        help="bump points of the top, from its grid script")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the typical corner")
    parser.add_argument("--sram-mw", type=float, help="power of each SRAM in place of its Liberty figure, "
                        "which counts one access a cycle")
    parser.add_argument("--slice-mw", type=float, help="power of a whole slice, such as its sign-off figure, "
                        "in place of the one from the activity")
    parser.add_argument("--activity", type=float, default=0.2, help="input activity without a workload")
    parser.add_argument("--workload", help="VCD or SAIF of the sustained workload")
    parser.add_argument("--top-scope", default="tb/dut", help="the top's scope in the workload")
    parser.add_argument("--slice-scope", default="tb/dut/u_slice0", help="a slice's scope in the workload")
    parser.add_argument("--bump-size", type=float, default=1.6, help="side of a bump's source square, um")
    parser.add_argument("--feed-size", type=float, default=0.288, help="side of a slice feed's square, um")
    parser.add_argument("--limit", type=float, default=3.0, help="drop of each rail at an SRAM, %% of supply")
    parser.add_argument("--slice-share", type=float, default=1.0)
    parser.add_argument("--top-share", type=float, default=2.0)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        return {"prepare": prepare, "power": power, "judge": judge}[args.action](args)
    except (Missing, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
