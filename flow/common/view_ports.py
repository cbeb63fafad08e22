"""Worst port paths of a hand-off level's timing views, beside the sign-off's and the routed level's."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from collect_reports import check_signoff

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
CHECKS = {"slow": ["setup"], "fast": ["hold"], "typical": ["setup", "hold"]}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_paths.tcl")


def sdc_commands(path):
    """The commands of an SDC file, with continued lines joined."""
    commands, current = [], ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            current += line
            if current.strip() and not current.lstrip().startswith("#"):
                commands.append(current.strip())
            current = ""
    return commands


def ports_of(command):
    return re.findall(r"\[get_ports \{([^}]*)\}\]", command)


def bounded_ports(commands):
    """Ports that a set_max_delay starts from, whose bound a view leaves out."""
    return sorted({port for command in commands if command.startswith("set_max_delay")
                   for port in ports_of(command.split(" -to ")[0])})


def resolved_sdc(commands, references, inside):
    """The constraints with each port budget counted from the clock's edge at its pin. An input changes
    its budget after the reference register's clock and an output is captured its budget before it, at
    the register's late arrival on max paths and its early one on min paths, as the sign-off takes it.
    For the view alone (inside false) what names the level's inside and the derates are left out."""
    kept = []
    for command in commands:
        name = command.split()[0]
        if name in ("set_input_delay", "set_output_delay"):
            words = command.split()
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command).group(1)
            arrival = references[clock]["late" if "-max" in words else "early"]
            value = float(words[1]) + (arrival if name == "set_input_delay" else -arrival)
            command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
            command = f"{name} {value:.4f} " + command.split(" ", 2)[2]
        elif not inside and (name in ("set_max_delay", "set_timing_derate", "current_design") or "get_pins" in command):
            continue
        kept.append(command)
    return "\n".join(kept) + "\n"


def wrapper_verilog(netlist, level):
    """A module that holds the level as one instance, with its ports."""
    declarations = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {level} "):
                inside = True
            elif inside and re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif inside and declarations:
                break
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    return (f"module {level}_view ({', '.join(names)});\n  " + "\n  ".join(declarations)
            + f"\n  {level} u_view (\n    {connections});\nendmodule\n")


def run_session(tool, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(tool) + [SCRIPT], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"view_ports: the session of {log} failed")


def read_session(path):
    references, paths = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = {"pin": fields[2], "early": float(fields[3]), "late": float(fields[4])}
            elif fields[0] == "path":
                paths[(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
    return references, paths


def signoff_paths(table, skip):
    """Worst input and output path of each check in the sign-off's timing facts, in ps. An input path
    starts at a port, whose name has no divider."""
    if not os.path.isfile(table):
        sys.exit(f"view_ports: {table} is missing")
    worst = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            kind, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            if kind in ("output setup", "output hold"):
                key = ("output", kind.split()[1])
            elif kind in ("setup", "hold") and "/" not in start and start not in skip:
                key = ("input", kind)
            else:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder, REV/LEVEL")
    parser.add_argument("--signoff", required=True, help="sign-off out folder that judged the level's DEF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    args = parser.parse_args()

    level, handoff = args.level, args.handoff
    faults = check_signoff(args.signoff, os.path.join(handoff, f"{level}.def"))
    if faults:
        sys.exit("\n".join(f"FAIL {fault}" for fault in faults))
    os.makedirs(args.out, exist_ok=True)
    commands = sdc_commands(os.path.join(handoff, "sdc", f"{level}_{args.mode}.sdc"))
    skip = bounded_ports(commands)
    wrapper = os.path.join(args.out, f"{level}_view.v")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_verilog(os.path.join(handoff, "netlist", f"{level}.v"), level))

    rows = []
    for corner, checks in CHECKS.items():
        libs = os.environ[f"{corner.upper()}_LIB_FILES"]
        base = os.path.join(args.out, f"{level}_{corner}")
        design = {"PPC_CORNER": corner, "PPC_LIBS": libs, "PPC_SKIP": " ".join(skip),
                  "PPC_ODB": os.path.join(handoff, f"{level}.odb"),
                  "PPC_SPEF": os.path.join(handoff, "spef", f"{level}_{corner}.spef")}
        run_session(args.tool, {**design, "PPC_REFERENCE": "1", "PPC_SDC": f"constraints/{level}_{args.mode}.sdc",
                                "PPC_OUT": base + "_reference.tsv"}, base + "_reference.log")
        references, _ = read_session(base + "_reference.tsv")

        alone = {"PPC_CORNER": corner, "PPC_SKIP": " ".join(skip), "PPC_WRAPPER": wrapper, "PPC_TOP": f"{level}_view",
                "PPC_LIBS": libs + " " + os.path.join(handoff, "views", f"{level}_{corner}.lib")}
        found = {}
        for name, inside, session in (("design", True, design), ("view", False, alone)):
            with open(f"{base}_{name}.sdc", "w") as handle:
                handle.write(resolved_sdc(commands, references, inside))
            run_session(args.tool, {**session, "PPC_SDC": f"{base}_{name}.sdc", "PPC_OUT": f"{base}_{name}.tsv"},
                        f"{base}_{name}.log")
            found[name] = read_session(f"{base}_{name}.tsv")[1]
        found["sign-off"] = signoff_paths(os.path.join(args.signoff, "timing", args.mode,
                                                       SIGNOFF_CORNERS[corner], "sta.tsv"), skip)

        for check in checks:
            for side in ("input", "output"):
                missing = [name for name in found if (side, check) not in found[name]]
                if missing:
                    sys.exit(f"view_ports: no {side} {check} path at the {corner} corner in {', '.join(missing)}")
                signoff, design_path, view = (found[name][(side, check)] for name in ("sign-off", "design", "view"))
                port = view[1] if side == "input" else view[2]
                rows.append([level, corner, check, side, f"{signoff[0]:.1f}", f"{design_path[0]:.1f}",
                             f"{view[0]:.1f}", f"{view[0] - signoff[0]:+.1f}", port.split("/")[-1]])

    header = ["level", "corner", "check", "side", "signoff_ps", "design_ps", "view_ps", "view-signoff", "view_port"]
    with open(os.path.join(args.out, f"{level}_ports.tsv"), "w") as table:
        for row in [header] + rows:
            table.write("\t".join(row) + "\n")
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"left out (bounded by set_max_delay): {' '.join(skip) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
