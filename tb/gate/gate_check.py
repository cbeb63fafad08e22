#!/usr/bin/env python3
"""Gate-level checks of a slice or top netlist: scan shift and outputs known after reset."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import cell_models  # noqa: E402

SCAN_CHAINS = {"ppc_slice": 8, "ppc_top": 16}
SLICES = 6
SLICES_PER_TOP_CHAIN = 3
MIN_WINDOW = 64


class CheckError(Exception):
    pass


# A run that fails, ends early or runs out of time fails the check.
def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"no result after {timeout} s: {command} (log {log})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"exit {result.returncode} after {seconds:.0f} s: {command} (log {log})\n"
                         + "\n".join("    " + line for line in tail))
    return seconds


def verilog_netlist(path, level, args, work):
    """The netlist as Verilog, written from a database or DEF when needed."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    if path.suffix == ".v":
        return path
    if path.suffix not in (".odb", ".def"):
        raise CheckError(f"netlist {path} is neither Verilog, a database nor DEF")
    if not args.layout_tool:
        raise CheckError(f"--layout-tool is needed to read {path}")
    folder = work / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / f"{level}_{path.stem}.v"
    if out.is_file() and out.stat().st_mtime > path.stat().st_mtime:
        return out
    environment = f"GATE_VERILOG={shlex.quote(str(out))} "
    if path.suffix == ".odb":
        environment += f"GATE_ODB={shlex.quote(str(path))} "
    else:
        environment += f"GATE_DEF={shlex.quote(str(path))} GATE_LEFS={shlex.quote(' '.join(args.lef))} "
    seconds = run(f"{environment}{args.layout_tool} {HERE / 'write_netlist.tcl'}",
                  out.with_suffix(".log"), args.timeout)
    print(f"netlist {out} from {path} ({seconds:.0f} s)")
    return out


def prepare(args, work, bench):
    """Netlists, cell models and the file list."""
    netlists = [verilog_netlist(args.netlist, args.level, args, work)]
    if args.level == "ppc_top":
        if not args.slice_netlist:
            raise CheckError("the top needs --slice-netlist")
        netlists.append(verilog_netlist(args.slice_netlist, "ppc_slice", args, work))
    models = work / "cells.sv"
    wanted = cell_models.used_cells(netlists) - {"fakeram7_128x64", "ppc_slice"}
    cells = {}
    for lib in args.lib:
        cells.update(cell_models.read_liberty(lib, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {' '.join(missing)}")
    cell_models.write_models(cells, models)

    sources = [models, Path(args.sram_model).resolve(), *[n.resolve() for n in netlists]]
    sources += [HERE / name for name in bench]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    return file_list, netlists


def simulate(args, work, file_list, top, plusargs):
    command = args.simulate.format(files=file_list, top=top, work=work, plusargs=plusargs)
    seconds = run(command, work / "simulation.log", args.timeout)
    print(f"simulation of {top}: {seconds:.0f} s")
    return seconds


# scan shift

def read_chain_report(path):
    """Rows of a layout's chain report by chain name: the chain's own flops,
    and at the top the number of slice chains that it passes."""
    rows = {}
    if not path or not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[1].isdigit() and (fields[0].isdigit() or fields[0] == "cfg"):
            passed = int(fields[2]) if len(fields) >= 3 and fields[2].isdigit() else 0
            rows[fields[0]] = (int(fields[1]), passed)
    return rows


def expected_lengths(args):
    """Expected length of each chain, or None where the reports give none."""
    names = [str(i) for i in range(SCAN_CHAINS[args.level])]
    report = read_chain_report(args.chain_report)
    if args.level == "ppc_slice":
        return {name: report[name][0] if name in report else None for name in names}, names
    # Top chain j passes its own flops and then chain j mod 8 of three
    # slices, whatever the report's count of slice chains says.
    slices = read_chain_report(args.slice_chain_report)
    expected = {}
    for name in names:
        segment, inner = report.get(name), slices.get(str(int(name) % 8))
        expected[name] = None if segment is None or inner is None else segment[0] + SLICES_PER_TOP_CHAIN * inner[0]
    expected["cfg"] = report["cfg"][0] if "cfg" in report else None
    return expected, names + ["cfg"]


def measure(inputs, output):
    """Smallest delay and inversion with which output repeats inputs."""
    cycles = len(output)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MIN_WINDOW + 1):
        tail = output[delay:]
        if tail == inputs[:cycles - delay]:
            return delay, False
        if tail == flipped[:cycles - delay]:
            return delay, True
    return None


def scan_check(args, work):
    expected, names = expected_lengths(args)
    bench = ["gate_scan_recorder.sv", "scan_slice_tb.sv" if args.level == "ppc_slice" else "scan_top_tb.sv"]
    file_list, netlists = prepare(args, work, bench)
    flops = [len(re.findall(r"^\s*SDF\w+\s", netlist.read_text(), re.M)) for netlist in netlists]
    known = [length for length in expected.values() if length]
    if len(known) == len(names):
        longest = max(known)
    else:
        # Without a full report, a chain through every scan flop of the top
        # and of one slice column bounds the length.
        longest = flops[0] + SLICES_PER_TOP_CHAIN * (flops[1] if len(flops) > 1 else 0)
    cycles = 2 * longest + MIN_WINDOW
    log = work / "scan_shift.log"
    top = "scan_slice_tb" if args.level == "ppc_slice" else "scan_top_tb"
    simulate(args, work, file_list, top, f"+cycles={cycles} +log={log}")

    lines = log.read_text().splitlines() if log.is_file() else []
    if not lines or lines[-1] != "done":
        raise CheckError(f"the bench did not finish its {cycles} cycles ({log})")
    rows = [line.split() for line in lines[1:-1]]
    width = len(names)
    # columns are written most significant bit first
    inputs = ["".join(row[0][width - 1 - i] for row in rows) for i in range(width)]
    outputs = ["".join(row[1][width - 1 - i] for row in rows) for i in range(width)]

    faults = 0
    measured = 0
    table = [f"{'chain':>6} {'length':>7} {'expected':>9} {'inverts':>8}  result"]
    for i, name in enumerate(names):
        output = outputs[i]
        result = measure(inputs[i], output)
        want = expected.get(name)
        label = f"scan_out[{name}]" if name != "cfg" else "scan_cfg_out"
        if result is None:
            faults += 1
            if len(set(output[len(output) // 2:])) == 1:
                verdict = f"{label} stays {output[-1]}: chain not stitched"
            else:
                sources = [names[k] for k in range(width) if k != i and measure(inputs[k], output)]
                verdict = (f"{label} carries the pattern of chain {', '.join(sources)}" if sources
                           else f"{label} never repeats its input in {cycles} cycles")
            table.append(f"{name:>6} {'-':>7} {want if want else '-':>9} {'-':>8}  FAIL {verdict}")
            continue
        delay, inverted = result
        measured += delay
        problems = []
        if want is None:
            problems.append("no expected length in the chain report")
        else:
            if delay != want:
                problems.append(f"length {delay}, report {want}")
            if inverted != bool(want % 2):
                problems.append("inversion does not match the number of flops")
        faults += bool(problems)
        verdict = "FAIL " + "; ".join(problems) if problems else "pass"
        table.append(f"{name:>6} {delay:>7} {want if want else '-':>9} {'yes' if inverted else 'no':>8}  {verdict}")

    # every scan flop of the top and of each slice lies on exactly one chain
    total = flops[0] + (SLICES * flops[1] if len(flops) > 1 else 0)
    covered = measured == total
    table.append(f"scan flops on the chains: {measured} of {total}" + ("" if covered else ", FAIL"))
    table.append(f"scan_check {args.level}: {len(names) - faults} of {len(names)} chains pass")
    summary = "\n".join(table) + "\n"
    (work / "result.txt").write_text(summary)
    print(summary, end="")
    return faults == 0 and covered


# outputs known after reset

def xcheck(args, work):
    bench = ["xcheck_slice_tb.sv" if args.level == "ppc_slice" else "xcheck_top_tb.sv"]
    file_list, _ = prepare(args, work, bench)
    top = "xcheck_slice_tb" if args.level == "ppc_slice" else "xcheck_top_tb"
    simulate(args, work, file_list, top, f"+idle_cycles={args.idle_cycles}")
    text = (work / "simulation.log").read_text(errors="replace")
    reports = [line for line in text.splitlines() if line.startswith("xcheck")]
    (work / "result.txt").write_text("\n".join(reports) + "\n")
    print("\n".join(reports))
    return bool(reports) and reports[-1].startswith("xcheck: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=["scan", "xcheck"])
    parser.add_argument("--level", choices=sorted(SCAN_CHAINS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level: .v, .odb or .def")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, to read a DEF")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {plusargs} and optionally {work}")
    parser.add_argument("--layout-tool", help="command that runs the Tcl script given after it on a layout")
    parser.add_argument("--chain-report", help="the layout's chain report of the level")
    parser.add_argument("--slice-chain-report", help="the slice's chain report, for the top")
    parser.add_argument("--idle-cycles", type=int, default=200)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        passed = scan_check(args, work) if args.check == "scan" else xcheck(args, work)
    except CheckError as error:
        print(f"{args.check} {args.level}: cannot run: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
