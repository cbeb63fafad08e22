#!/usr/bin/env python3
"""Check a placed slice (DEF) against its floorplan and scan settings.

Fails on utilization outside its band, macros without halos, pins on the wrong
edge, macros whose pins do not face the texel channel, a channel narrower than
its minimum, routing or pins above the top routing layer, flops that were not
swapped for scan flops, and scan chains that do not match the settings.
"""
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_128x64.lef")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = "SDFH*"
PLAIN_FLOPS = ("DFF*", "DHL*", "DLL*")
PASS_THROUGH = (("BUF*", "A", "Y"), ("INV*", "A", "Y"), ("HB*", "A", "Y"))


def read_config(path):
    """NAME = value lines of a make file, without make's own expansion."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*(?:#.*)?$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_masters(paths):
    """Sizes of all masters, and the x of the signal pins of macros."""
    masters = {}
    for path in paths:
        name = pin = None
        pins_x = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin, pins_x = words[1], None, []
            elif words[0] == "SIZE" and name:
                masters[name] = {"width": float(words[1]), "height": float(words[3]), "pins_x": pins_x}
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] in ("OBS", "USE") and words[-2:] in (["POWER", ";"], ["GROUND", ";"]) or words[0] == "OBS":
                pin = None
            elif words[0] == "RECT" and pin and name.startswith("fakeram"):
                pins_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, _, columns, rows, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(columns) * int(step_x) if int(columns) > 1 else int(step_x),
                               int(rows) * int(step_y) if int(rows) > 1 else int(step_y)))
    # A horizontal row (DO n BY 1) has no vertical step, so its height is
    # taken as the pitch of the rows; otherwise the core ends a row short.
    ys = sorted({row[1] for row in design["rows"]})
    pitch = min((upper - lower for lower, upper in zip(ys, ys[1:])), default=0)
    design["rows"] = [(x, y, width, height or pitch) for x, y, width, height in design["rows"]]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    design["components"] = {}
    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        component = {"master": words[1], "halo": "+ HALO" in statement}
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        design["components"][words[0]] = component

    design["pins"] = {}
    for statement in statements(section("PINS")):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][words[0]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": net.group(1) if net else None, "layers": layers,
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "use": use.group(1) if use else "SIGNAL"}

    design["nets"] = {}
    for statement in statements(section("NETS")):
        name = statement.split()[0]
        design["nets"][name] = {
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]),
            "layers": re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", statement)}
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|Pad)",
                                              section("SPECIALNETS")))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def pins_face_east(master, orient):
    pins_left = sum(master["pins_x"]) / len(master["pins_x"]) < master["width"] / 2
    flipped = orient in ("FN", "S", "MY", "R180")
    return pins_left == flipped


def check_utilization(design, masters, low, high, report):
    scale = design["units"]
    xs = [row[0] for row in design["rows"]] + [row[0] + row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]] + [row[1] + row[3] for row in design["rows"]]
    core = (max(xs) - min(xs)) * (max(ys) - min(ys)) / scale ** 2
    # Fill and decap cells fill what is left after routing, so they are not counted.
    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in design["components"].values()
               if c["master"] in masters and not c["master"].startswith(("FILLER", "DECAP")))
    missing = {c["master"] for c in design["components"].values() if c["master"] not in masters}
    report.item(not missing, f"cell sizes known ({', '.join(sorted(missing)) or 'all'})")
    share = used / core
    report.item(low <= share <= high,
                f"utilization {share:.1%} of a {core:.0f} um2 core (cells and macros {used:.0f} um2), "
                f"band {low:.0%} to {high:.0%}")
    return share


def check_macros(design, masters, minimum_channel, report):
    scale = design["units"]
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["pins_x"]}
    report.item(len(macros) > 0, f"{len(macros)} macros found")
    for name, macro in sorted(macros.items()):
        report.item(macro["halo"], f"macro {name} has a halo")
    if not macros:
        return

    # Columns by x; the channel lies between the westmost and eastmost columns.
    columns = defaultdict(list)
    for name, macro in macros.items():
        columns[macro["x"]].append(name)
    edges = sorted(columns)
    if len(edges) != 2:
        report.item(False, f"macros stand in {len(edges)} columns, not two round one channel")
        return
    west, east = edges
    for name in columns[west]:
        macro = macros[name]
        report.item(pins_face_east(masters[macro["master"]], macro["orient"]),
                    f"west macro {name} ({macro['orient']}) has its pins facing the channel")
    for name in columns[east]:
        macro = macros[name]
        report.item(not pins_face_east(masters[macro["master"]], macro["orient"]),
                    f"east macro {name} ({macro['orient']}) has its pins facing the channel")
    width = max(masters[macros[n]["master"]]["width"] for n in columns[west])
    channel = (east - west) / scale - width
    report.item(channel >= minimum_channel, f"texel channel {channel:.3f} um, at least {minimum_channel} um")


def check_pins(design, edges, report):
    scale = design["units"]
    llx, lly, urx, ury = design["die"]
    middle = (llx + urx) / 2
    wrong = []
    unmatched = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((edge for edge, patterns in edges for pattern in patterns
                         if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            unmatched.append(name)
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        found = {"west": x <= llx + scale, "east": x >= urx - scale,
                 "south": y <= lly + scale, "north": y >= ury - scale}
        side = expected.split("_")[0]
        ok = found[side] and (not expected.endswith("_east") or x >= middle) \
            and (not expected.endswith("_west") or x <= middle)
        if not ok:
            wrong.append(f"{name} at ({x / scale:.2f}, {y / scale:.2f}), expected {expected}")
    report.item(not unmatched, f"every pin has an edge ({len(unmatched)} without: {unmatched[:5]})")
    report.item(not wrong, f"pins on their edges ({len(wrong)} wrong{': ' + '; '.join(wrong[:5]) if wrong else ''})")


def check_layers(design, settings, top_layer, report):
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    configured = settings.get("MAX_ROUTING_LAYER", "")
    report.item(configured in allowed, f"MAX_ROUTING_LAYER {configured or 'unset'}, at most {top_layer}")
    above = {layer for pin in design["pins"].values() for layer in pin["layers"] if layer not in allowed}
    above |= {layer for net in design["nets"].values() for layer in net["layers"] if layer not in allowed}
    above |= {layer for layer in design["special_layers"] if layer not in allowed}
    report.item(not above, f"no pin, wire or strap above {top_layer} ({', '.join(sorted(above)) or 'none'})")


def check_scan(design, chains_wanted, report):
    components = design["components"]
    plain = sorted(name for name, c in components.items()
                   if any(fnmatch.fnmatchcase(c["master"], p) for p in PLAIN_FLOPS))
    report.item(not plain, f"every flop swapped for a scan flop ({len(plain)} left{': ' + ', '.join(plain[:5]) if plain else ''})")
    scan = {name for name, c in components.items() if fnmatch.fnmatchcase(c["master"], SCAN_FLOP)}

    loads = defaultdict(list)
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            loads[net_name].append((owner, pin))
            pin_nets[(owner, pin)] = net_name
    through = {}
    for name, c in components.items():
        for pattern, in_pin, out_pin in PASS_THROUGH:
            if fnmatch.fnmatchcase(c["master"], pattern):
                through[name] = (in_pin, out_pin)

    def next_stops(net_name, depth=0):
        """Scan inputs and ports reached from a net, through buffers and inverters."""
        stops = []
        for owner, pin in loads[net_name]:
            if owner in scan and pin == "SI":
                stops.append(owner)
            elif owner == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                stops.append(("PIN", pin))
            elif owner in through and pin == through[owner][0] and depth < 8:
                out = pin_nets.get((owner, through[owner][1]))
                if out:
                    stops.extend(next_stops(out, depth + 1))
        return stops

    lengths = []
    seen = set()
    for port, pin in sorted(design["pins"].items()):
        if not re.fullmatch(r"scan_in\[\d+\]", port) or not pin["net"]:
            continue
        stops = next_stops(pin["net"])
        length = 0
        end = None
        while True:
            flops = [stop for stop in stops if isinstance(stop, str)]
            ports = [stop[1] for stop in stops if isinstance(stop, tuple)]
            if ports:
                end = ports[0]
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            flop = flops[0]
            seen.add(flop)
            length += 1
            out = pin_nets.get((flop, "QN"))
            if not out:
                break
            stops = next_stops(out)
        if end and re.fullmatch(r"scan_out\[\d+\]", end) and length:
            lengths.append((port, end, length))
    report.item(len(lengths) == chains_wanted,
                f"{len(lengths)} scan chains from scan_in to scan_out, {chains_wanted} wanted")
    report.item(seen == scan, f"{len(seen)} of {len(scan)} scan flops on a chain")
    if lengths:
        longest = max(length for _, _, length in lengths)
        shortest = min(length for _, _, length in lengths)
        report.item(longest - shortest <= max(2, longest // 50),
                    f"chains balanced: {shortest} to {longest} flops")
        for start, end, length in lengths:
            print(f"      {start} -> {end}: {length}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()

    settings = read_config(args.config)
    low, high = (float(value) / 100 for value in settings.get("CHECK_UTILIZATION", "55 60").split())
    edges = [(entry.split(":")[0], entry.split(":")[1].split(","))
             for entry in settings.get("PIN_EDGES", "").split()]
    masters = read_lef_masters(LEFS)
    design = read_def(args.def_file)

    report = Report()
    check_utilization(design, masters, low, high, report)
    check_macros(design, masters, float(settings.get("CHECK_CHANNEL_UM", "18")), report)
    check_pins(design, edges, report)
    check_layers(design, settings, settings.get("CHECK_TOP_LAYER", "M5"), report)
    check_scan(design, int(settings.get("SCAN_CHAINS", "8")), report)
    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
