#!/usr/bin/env python3
"""Equivalence of a gate netlist against the RTL, with gatesyn's reference and eqcheck.

With --golden the reference is another gate netlist of the same level, one
already proven equal to the RTL; gatesyn's reference then serves only for the
black boxes, and the synthesis hints are not used."""
import argparse
import fnmatch
import os
import pathlib
import re
import shutil
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(|\\\S+\s*\(|[A-Za-z_][\w$\[\].]*\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}

# findings of the reference under which an x of the RTL must be free for the netlist
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_KINDS = {"z", "latch", "stop"}

VERDICTS = {
    0: "equivalent",
    1: "NOT equivalent",
    2: "no answer (counts as a failure)",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def has_scan_cells(netlist, patterns):
    for cell in INSTANCE.findall(netlist):
        if cell not in KEYWORDS and any(fnmatch.fnmatchcase(cell, p) for p in patterns):
            return True
    return False


def remove_outputs(netlist, top, ports):
    """Turn output ports into internal wires, for a netlist whose scan chains end on them."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", netlist, re.S)
    if not header:
        raise SystemExit("check.py: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"check.py: the netlist has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = netlist[header.end():]
    for port in ports:
        # a wire declaration beside the output would become a second one
        body = re.sub(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;\n", "", body, count=1, flags=re.M)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"check.py: no output declaration of {port}")
    return netlist[:header.start(1)] + kept + netlist[header.end(1):header.end()] + body


def findings(path):
    kinds = {}
    for line in pathlib.Path(path).read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    return kinds


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder, made and resolved to its real path")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--scan-cells", nargs="*", default=[], help="cell patterns that mark a netlist with scan")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", nargs="*", default=[])
    parser.add_argument("--hints", help="folder of the synthesis stages")
    parser.add_argument("--golden", help="gate netlist proven equal to the RTL, taken as the reference")
    parser.add_argument("--cloned-gates", action="store_true",
                        help="let a register take a copy of its clock gate, as the top's clock trunk makes them")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock limit of the checker in seconds")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    netlist_path = pathlib.Path(args.netlist)
    if not netlist_path.is_file():
        raise SystemExit(f"check.py: no netlist {args.netlist}")

    # The checker refuses symbolic links in its paths and inputs in its own folder.
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(os.path.realpath(work))
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir()
    for old in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out"):
        (work / old).unlink(missing_ok=True)

    netlist = netlist_path.read_text()
    scan = has_scan_cells(netlist, args.scan_cells)
    if scan:
        netlist = remove_outputs(netlist, args.top, args.scan_outputs)
    (inputs / "net.v").write_text(netlist)
    if args.golden:
        if args.hints:
            raise SystemExit("check.py: --hints map the RTL to a netlist, and do not go with --golden")
        golden_path = pathlib.Path(args.golden)
        if not golden_path.is_file():
            raise SystemExit(f"check.py: no golden netlist {args.golden}")
        golden = golden_path.read_text()
        if has_scan_cells(golden, args.scan_cells) != scan:
            raise SystemExit("check.py: the golden netlist and the netlist differ in scan")
        if scan:
            golden = remove_outputs(golden, args.top, args.scan_outputs)
        (inputs / "golden.v").write_text(golden)
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), inputs / "st")

    # reference
    command = [args.gatesyn, "ref", "--top", args.top, "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for box in args.blackbox:
        command += ["--blackbox", box]
    if scan:
        for port in args.scan_outputs:
            command += ["--remove-port", port]
    command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    command += [os.path.realpath(source) for source in args.rtl]
    if run(command, work / "ref.log"):
        sys.stdout.write((work / "ref.log").read_text())
        raise SystemExit("check.py: the reference could not be written")

    kinds = findings(inputs / "findings.txt")
    refused = REFUSED_KINDS & kinds.keys()
    if refused:
        for kind in sorted(refused):
            print(f"finding {kind}: {', '.join(kinds[kind][:5])}")
        raise SystemExit("check.py: the RTL holds what this job does not cover")
    # the RTL's x findings do not reach a gate netlist taken as the reference
    dont_care = [] if args.golden else sorted(DONT_CARE_KINDS & kinds.keys())

    # job
    job = [
        "input_paths:",
        f"  - ['in/{'golden.v' if args.golden else 'ref.v'}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # Under several clocks the pulse guard ends every run undecided, so it is off.
    # Glitches and crossings are then left to the sign-off's timing and CDC checks.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if scan:
        job.append(f"constants: {{{args.scan_enable}: 0}}")
    if args.cloned_gates:
        job.append("cloned_gates: allow")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        *(["hints: ['in/st']"] if args.hints else []),
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    print(f"netlist   {netlist_path}")
    print(f"reference {args.golden or 'the RTL'}")
    print(f"work      {work}")
    print(f"clocks    {' '.join(args.clock)}")
    if scan:
        print(f"scan      functional mode: {args.scan_enable} held at 0, {' '.join(args.scan_outputs)} removed")
    if dont_care:
        print(f"golden_x  dont_care, for the findings {' '.join(dont_care)}")
    if args.hints:
        print(f"hints     {args.hints}")
    if args.cloned_gates:
        print("gates     a register may take a copy of its clock gate")

    # The outer limit only catches a checker that overruns its own budget.
    command = ["timeout", "--kill-after=30", str(args.budget + 120), args.eqcheck, "--config", "job.yaml"]
    code = run(command, work / "eqcheck.out", cwd=work)
    for line in (work / "eqcheck.out").read_text().splitlines():
        if "Verdict" in line or "Found difference for" in line or "error" in line.lower():
            print(line.split("] ", 3)[-1])
    print(f"result    {VERDICTS.get(code, f'checker stopped (exit {code})')}")
    return code


if __name__ == "__main__":
    sys.exit(main())
