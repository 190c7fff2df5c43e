#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SESSION_TIMEOUT_S = 1800


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(pattern, text, where, group=1):
    match = re.search(pattern, text, re.MULTILINE)
    need(match, f"no line matching {pattern!r} in {where}")
    return float(match.group(group))


def ranges(names):
    """luma_a_data[81] ... luma_a_data[127] becomes luma_a_data[127:81]."""
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = None
    parts = []
    for base, bits in sorted(buses.items()):
        if bits is None:
            parts.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


class Report:
    def __init__(self, path):
        try:
            self.data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}")
        self.path = path
        need(isinstance(self.data.get("figures"), dict), f"{path} has no figures")
        need(isinstance(self.data.get("checks"), dict), f"{path} has no checks")

    def figure(self, key):
        value = self.data["figures"].get(key)
        need(isinstance(value, (int, float)) and not isinstance(value, bool), f"{self.path} has no figure {key}")
        return float(value)

    def item(self, check, name):
        section = self.data["checks"].get(check)
        need(isinstance(section, dict), f"{self.path} has no check {check}")
        for item in section.get("items", []):
            if item.get("name") == name:
                need(isinstance(item.get("text"), str), f"{self.path}: {check} {name} has no text")
                return item["text"]
        raise Failure(f"{self.path}: check {check} has no item {name}")

    def notes(self, check):
        section = self.data["checks"].get(check)
        need(isinstance(section, dict), f"{self.path} has no check {check}")
        return section.get("notes", [])


class Sheet:
    def __init__(self):
        self.lines = []

    def section(self, title):
        self.lines += ["", title, "-" * len(title)]

    def figure(self, label, value, source):
        self.lines.append(f"{label:<60} {value:<36} {source}")

    def text(self):
        return "\n".join(self.lines) + "\n"


# sessions

def run_session(corner, out, flow, reuse):
    table = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    clock_table = out / "port_clocks_typical.tsv"
    if reuse and table.exists() and (corner != "typical" or clock_table.exists()):
        return table
    table.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_BUILD=str(flow), FIGURES_CORNER=corner,
                       FIGURES_OUTPUT=str(table))
    if corner == "typical":
        clock_table.unlink(missing_ok=True)
        environment.update(CLOCK_CORNER=corner, CLOCK_OUTPUT=str(clock_table))
    else:
        environment.pop("CLOCK_OUTPUT", None)
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + [
        "-no_splash", "-exit", str(PROJECT / "scripts/integration_figures.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S, cwd=PROJECT)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {corner} session ran past {SESSION_TIMEOUT_S} s, see {log}")
    except OSError as error:
        raise Failure(f"the {corner} session could not start openroad: {error}")
    errors = [line for line in read_text(log).splitlines() if line.startswith("Error")]
    need(result.returncode == 0, f"the {corner} session failed (exit {result.returncode}"
         f"{': ' + errors[-1] if errors else ''}), see {log}")
    need(table.exists(), f"the {corner} session wrote no {table}, see {log}")
    return table


def read_session(path):
    rows = defaultdict(list)
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        need(len(fields) >= 2, f"{path}:{number_} is not a record: {line[:80]!r}")
        rows[fields[0]].append(fields[1:])
    return rows


def session_rows(rows, kind, path, width):
    found = rows.get(kind, [])
    need(found, f"{path} has no {kind} rows")
    for fields in found:
        need(len(fields) == width, f"{path}: a {kind} row has {len(fields)} fields, not {width}: {fields[:4]}")
    return found


def read_clock_table(path):
    arrivals = defaultdict(dict)
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            need(len(fields) == 6, "")
            clock, group, role, pin = fields[:4]
            late = float(fields[5])
        except (Failure, ValueError):
            raise Failure(f"{path}:{number_} is not a clock arrival: {line[:80]!r}")
        arrivals[(clock, group, role)][pin] = late
    need(arrivals, f"{path} is empty")
    return arrivals


def read_summary(path):
    lines = read_text(path).splitlines()
    need(lines and lines[0].startswith("corner\t"), f"{path} has no heading")
    heading = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        need(len(fields) == len(heading), f"{path}: unparsed line {line[:80]!r}")
        row = dict(zip(heading, fields))
        rows[(row["corner"], row["clock"], row["group"])] = row
    return rows


def verdict_line(path, check):
    lines = [line for line in read_text(path).splitlines() if re.match(rf"^{check}: (PASS|FAIL)", line)]
    need(lines, f"{path} has no verdict of the {check} check")
    return lines[-1]


# figures

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--out", help="folder for the session tables (default BUILD/integration)")
    parser.add_argument("--reuse", action="store_true", help="take the session tables already in --out")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    out = Path(arguments.out).resolve() if arguments.out else build / "integration"
    flow = build / "flow"
    signoff = build / "signoff/full"
    checks = build / "physical_checks"
    for path in [flow / "final.odb", flow / "final.spef", flow / "scan_chains.txt", signoff / "report.json",
                 signoff / "ir/VDD.log", signoff / "ir/VSS.log", checks / "port_clocks/slow.tsv",
                 checks / "port_clocks/fast.tsv", checks / "port_clocks/summary.tsv",
                 build / "gate_level/power/summary.txt", build / "gate_level/scan/run.log"]:
        need(path.is_file(), f"no {path}")

    # the sessions read the checkout's kit view
    own_kit = PROJECT / "build/kit/kit.tcl"
    need(read_text(own_kit) == read_text(build / "kit/kit.tcl"),
         f"{own_kit}, which the sessions read, differs from {build / 'kit/kit.tcl'}")

    report = Report(signoff / "report.json")
    out.mkdir(parents=True, exist_ok=True)
    session = {}
    tables = {}
    for corner in ("TT", "SS", "FF"):
        role = CORNERS[corner]
        tables[corner] = run_session(role, out, flow, arguments.reuse)
        session[corner] = read_session(tables[corner])
        need(session[corner].get("corner") == [[role]], f"{tables[corner]} is not a {role} table")

    def source(corner, what):
        return f"session {corner}: {what} ({tables[corner].name})"

    sheet = Sheet()
    sheet.lines += [f"Galley-ME integration figures of {build}",
                    "written by scripts/integration_figures.py"]

    # overview
    sheet.section("Galley-ME integration")
    cells = {name: int(count) for name, count in session_rows(session["TT"], "cells", tables["TT"], 2)}
    for master, use in (("fakeram7_64x256", "window RAMs"), ("fakeram7_256x32", "vector RAMs")):
        need(master in cells, f"{tables['TT']} counts no {master}")
        sheet.figure(f"{use} ({master})", str(cells[master]), source("TT", "cells"))
    failed = [name for name, check in report.data["checks"].items() if check.get("status") == "fail"]
    need(isinstance(report.data.get("verdict"), str), f"{report.path} has no verdict")
    sheet.figure("sign-off verdict", report.data["verdict"], "report.json verdict")
    sheet.figure("sign-off checks failed", ", ".join(failed) or "none", "report.json checks.*.status")
    for check, log in (("floorplan check", "outline"), ("port clocks", "port_clocks"), ("vt share", "vt_share"),
                       ("rc table", "rc_table"), ("endpoints", "endpoints"), ("stage margins", "stage_margins")):
        line = verdict_line(checks / f"{log}.log", check)
        sheet.figure(f"own check {check}", re.match(rf"^{check}: (PASS|FAIL)", line).group(1),
                     f"physical_checks/{log}.log")

    # outline
    sheet.section("Outline")
    die = {axis: report.figure(f"die_{axis}_um") for axis in ("width", "height")}
    core = {axis: report.figure(f"core_{axis}_um") for axis in ("width", "height")}
    sheet.figure("die width x height (um)", f"{die['width']:.3f} x {die['height']:.3f}",
                 "report.json figures.die_width_um, die_height_um")
    sheet.figure("die area (um2)", f"{report.figure('die_area_um2'):,.0f}", "report.json figures.die_area_um2")
    sheet.figure("core width x height (um)", f"{core['width']:.3f} x {core['height']:.3f}",
                 "report.json figures.core_width_um, core_height_um")
    sheet.figure("core area (um2)", f"{report.figure('core_area_um2'):,.0f}", "report.json figures.core_area_um2")
    sheet.figure("core inset on each side (um)",
                 f"{(die['width'] - core['width']) / 2:.3f} x {(die['height'] - core['height']) / 2:.3f}",
                 "report.json, die less core, halved")

    # pins
    sheet.section("Pins")
    pins = {}
    sizes = defaultdict(set)
    for name, direction, layer, *box in session_rows(session["TT"], "pin", tables["TT"], 7):
        x1, y1, x2, y2 = map(float, box)
        need(name not in pins, f"{name} has more than one pin shape in {tables['TT']}")
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edge = ("west" if x < 1 else "east" if x > die["width"] - 1 else
                "south" if y < 1 else "north" if y > die["height"] - 1 else None)
        need(edge, f"the pin of {name} at ({x:.3f}, {y:.3f}) is on no die edge")
        pins[name] = (edge, layer, y if edge in ("west", "east") else x)
        sizes[layer].add(f"{x2 - x1:.3f} x {y2 - y1:.3f}")
    groups = [
        ("luma A", ["luma_a_valid", "luma_a_ready", "luma_a_data"]),
        ("core clock and reset", ["core_clk", "core_rst_n"]),
        ("temporal vectors", ["tvec_valid", "tvec_ready", "tvec_data"]),
        ("luma B", ["luma_b_valid", "luma_b_ready", "luma_b_data"]),
        ("results", ["mv_valid", "mv_ready", "mv_data"]),
        ("register port", ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]),
        ("register clock and reset", ["cfg_clk", "cfg_rst_n"]),
        ("scan inputs", ["scan_in"]),
        ("scan outputs and enable", ["scan_out", "scan_en"]),
    ]
    placed = set()
    for group, bases in groups:
        members = [name for name in pins if name.split("[")[0] in bases]
        need(members, f"no pins of {group} in {tables['TT']}")
        placed.update(members)
        edges = {pins[name][0] for name in members}
        layers = {pins[name][1] for name in members}
        need(len(edges) == 1, f"{group} spans the edges {sorted(edges)}")
        positions = sorted(pins[name][2] for name in members)
        axis = "y" if edges <= {"west", "east"} else "x"
        if len(positions) == 2:
            span = f"{axis} {positions[0]:.3f} and {positions[1]:.3f}"
        else:
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            span = f"{axis} {positions[0]:.3f} to {positions[-1]:.3f}, steps {'/'.join(map(str, sorted(steps)))}"
        sheet.figure(f"{group}: {len(members)} pins, {edges.pop()} {'/'.join(sorted(layers))}", span,
                     source("TT", "pin"))
    stray = sorted(set(pins) - placed)
    need(not stray, f"pins of no interface: {', '.join(stray[:5])}")
    for layer, shapes in sorted(sizes.items()):
        sheet.figure(f"pin size on {layer}, x by y (um)", ", ".join(sorted(shapes)), source("TT", "pin"))
    for edge in ("west", "east", "north", "south"):
        positions = [position for side, _, position in pins.values() if side == edge]
        need(positions, f"no pins on the {edge} edge")
        sheet.figure(f"pins on the {edge} edge", f"{len(positions)} within {max(positions) - min(positions):.1f} um",
                     source("TT", "pin"))

    nets = session_rows(session["TT"], "port_net", tables["TT"], 6)
    unloaded = [name for name, _, direction, loads, _, _ in nets if direction == "INPUT" and loads == "0"]
    tied = [f"{name} ({driver})" for name, _, direction, _, driver, _ in nets
            if direction == "OUTPUT" and driver.startswith("TIE")]
    sheet.figure("inputs with no load", f"{len(unloaded)}: {ranges(unloaded)}", source("TT", "port_net"))
    sheet.figure("outputs driven by a tie cell", ", ".join(tied) or "none", source("TT", "port_net"))
    notes = " ".join(report.notes("structure"))
    listed_unread = number(r"unread inputs that are listed: (\d+)", notes, "report.json checks.structure.notes")
    listed_constant = number(r"constant outputs that are listed: (\d+)", notes, "report.json checks.structure.notes")
    sheet.figure("unread inputs and constant outputs listed", f"{listed_unread:.0f} and {listed_constant:.0f}",
                 "report.json checks.structure.notes")

    # keep-outs
    sheet.section("Keep-outs")
    straps = defaultdict(list)
    for supply, layer, *box in session_rows(session["TT"], "strap", tables["TT"], 6):
        straps[(supply, layer)].append(tuple(map(float, box)))
    geometry = {}
    for layer in ("M7", "M8", "M9"):
        centres = {}
        widths = set()
        vertical = None
        for supply in ("VDD", "VSS"):
            boxes = straps.get((supply, layer))
            need(boxes, f"{supply} has no straps on {layer} in {tables['TT']}")
            vertical = statistics.median((y2 - y1) - (x2 - x1) for x1, y1, x2, y2 in boxes) > 0
            widths |= {round((x2 - x1) if vertical else (y2 - y1), 3) for x1, y1, x2, y2 in boxes}
            centres[supply] = sorted({round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3)
                                      for x1, y1, x2, y2 in boxes})
        need(len(widths) == 1, f"{layer} straps have the widths {sorted(widths)}")
        width = widths.pop()
        every = sorted(centres["VDD"] + centres["VSS"])
        spacing = min(b - a for a, b in zip(every, every[1:])) - width
        pitch = statistics.mode(round(b - a, 3) for a, b in zip(centres["VDD"], centres["VDD"][1:]))
        geometry[layer] = (vertical, width, spacing, pitch, centres)
    sheet.figure("M8 and M9 strap width and gap (um)",
                 f"{geometry['M9'][1]:.3f} and {geometry['M9'][2]:.3f}", source("TT", "strap"))

    reports = read_text(out / "typical.nets.rpt")
    wires = {}
    for block in re.split(r"^Net ", reports, flags=re.MULTILINE)[1:]:
        name = block.split("\n", 1)[0].strip()
        match = re.search(r"^\s*Wire capacitance: ([\d.]+)(-[\d.]+)?$", block, re.MULTILINE)
        need(match, f"no wire capacitance in the report_net of {name}")
        wires[name] = float((match.group(2) or "-" + match.group(1))[1:])
    per_um = []
    widest = (0.0, None)
    for name, net, direction, loads, driver, reach in nets:
        if loads == "0" and direction == "INPUT":
            continue
        need(net in wires, f"no report_net of {net} in {out / 'typical.nets.rpt'}")
        if direction == "INPUT" and wires[net] > widest[0]:
            widest = (wires[net], name)
        if pins[name][1] == "M6" and int(loads) + (driver != "-") == 1 and float(reach) > 0:
            per_um.append(wires[net] / float(reach))
    need(per_um and widest[1], "no two-pin port nets on M6 with wire")
    median = statistics.median(per_um)
    sheet.figure("port wire capacitance on M6, median (fF/um)", f"{median:.3f} over {len(per_um)} nets",
                 source("TT", "report_net over pin-to-cell reach"))
    sheet.figure("reach of 10 fF of such wire (um)", f"{10 / median:.0f}", "the median above")

    # port timing
    sheet.section("Clock reference")
    for clock in ("core_clk", "cfg_clk"):
        values = []
        for corner in CORNERS:
            functional = report.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            shift = report.figure(f"clock_arrival_{clock}_shift_{corner}_ns")
            need(abs(functional - shift) < 5e-4, f"{clock} arrives {1e3 * functional:.1f} ps in func and "
                 f"{1e3 * shift:.1f} ps in shift at {corner}")
            values.append(f"{1e3 * functional:.1f}")
        sheet.figure(f"{clock} reference SS / TT / FF (ps)", " / ".join(values),
                     f"report.json figures.clock_arrival_{clock}_func_*_ns, equal in shift")

    sheet.section("Port registers")
    clock_tables = {"SS": checks / "port_clocks/slow.tsv", "TT": out / "port_clocks_typical.tsv",
                    "FF": checks / "port_clocks/fast.tsv"}
    arrivals = {corner: read_clock_table(path) for corner, path in clock_tables.items()}
    interfaces = {"luma_a": "core_clk", "luma_b": "core_clk", "tvec": "core_clk", "mv": "core_clk", "cfg": "cfg_clk"}
    for group, clock in interfaces.items():
        for role in ("capture", "launch"):
            counts = {len(arrivals[corner].get((clock, group, role), {})) for corner in CORNERS}
            need(0 not in counts, f"no {role} registers of {group} in one of {list(clock_tables.values())}")
            need(len(counts) == 1, f"{group} has {sorted(counts)} {role} registers at different corners")
            spans = []
            for corner in CORNERS:
                values = arrivals[corner][(clock, group, role)].values()
                low, high = min(values), max(values)
                spans.append(f"{high:.1f}" if round(low, 1) == round(high, 1) else f"{low:.1f}-{high:.1f}")
            sheet.figure(f"{group} {role}, {counts.pop()} registers, SS / TT / FF (ps)", " / ".join(spans),
                         "physical_checks/port_clocks/{slow,fast}.tsv, session TT port_clocks_typical.tsv")
    summary = read_summary(checks / "port_clocks/summary.tsv")
    for corner, role in (("SS", "slow"), ("FF", "fast")):
        row = summary.get((role, "core_clk", "all"))
        need(row, f"{checks / 'port_clocks/summary.tsv'} has no {role} core_clk row")
        sheet.figure(f"core_clk late arrival, all {row['registers']} registers, {corner} (ps)",
                     f"{row['min_ps']} to {row['max_ps']}, mean {row['mean_ps']}", "physical_checks/port_clocks/summary.tsv")
    typical = list(arrivals["TT"].get(("core_clk", "all", "register"), {}).values())
    need(typical, f"no core_clk registers in {clock_tables['TT']}")
    sheet.figure(f"core_clk late arrival, all {len(typical)} registers, TT (ps)",
                 f"{min(typical):.1f} to {max(typical):.1f}, mean {statistics.mean(typical):.1f}",
                 "session TT port_clocks_typical.tsv")
    worst = None
    for (role, clock, group), row in summary.items():
        if row["launch_insertion_ps"] != "-":
            margin = float(row["insertion_bar_ps"]) - float(row["launch_insertion_ps"])
            if worst is None or margin < worst[0]:
                worst = (margin, f"{group} {row['launch_insertion_ps']} against {row['insertion_bar_ps']} at {role}")
    need(worst, f"{checks / 'port_clocks/summary.tsv'} has no launch insertion")
    sheet.figure("port clock check, closest launch insertion (ps)", worst[1], "physical_checks/port_clocks/summary.tsv")
    sheet.figure("port clock check verdict", verdict_line(checks / "port_clocks.log", "port clocks").split(",")[0][13:],
                 "physical_checks/port_clocks.log")

    sheet.section("Slack at the ports")
    slack = {}
    for corner in ("SS", "FF"):
        for group, side, check, value, start, end in session_rows(session[corner], "port_slack", tables[corner], 6):
            slack[(corner, group, side, check)] = (float(value), start, end)
    for group in interfaces:
        values = []
        for corner, side, check in (("SS", "input", "setup"), ("FF", "input", "hold"),
                                    ("SS", "output", "setup"), ("FF", "output", "hold")):
            need((corner, group, side, check) in slack, f"{tables[corner]} has no {side} {check} slack of {group}")
            values.append(f"{slack[(corner, group, side, check)][0]:.1f}")
        sheet.figure(f"{group} in setup SS / in hold FF / out setup SS / out hold FF (ps)", " / ".join(values),
                     "sessions SS and FF: port_slack")

    # the worst path of sign-off that starts or ends at an interface port must
    # read the same in the session, else the session does not time as sign-off
    ports = {group: patterns for group, patterns in (
        ("luma_a", ("luma_a_*",)), ("luma_b", ("luma_b_*",)), ("tvec", ("tvec_*",)), ("mv", ("mv_*",)),
        ("cfg", ("cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*")))}
    agreed = []
    for item, corner, side, check in (("setup/func/SS", "SS", "input", "setup"), ("hold/func/FF", "FF", "input", "hold"),
                                      ("output_setup/func/SS", "SS", "output", "setup"),
                                      ("output_hold/func/FF", "FF", "output", "hold")):
        text = report.item("slack", item)
        match = re.match(r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$", text)
        need(match, f"report.json checks.slack item {item} is not parsed: {text!r}")
        port = match.group(2) if side == "input" else match.group(3)
        for group, patterns in ports.items():
            if any(fnmatch(port, pattern) for pattern in patterns):
                measured = slack[(corner, group, side, check)][0]
                need(abs(measured - 1e3 * float(match.group(1))) < 0.5,
                     f"the {corner} session reads {measured:.1f} ps on {group} where sign-off's {item} reads {text}")
                agreed.append(f"{item} {measured:.1f}")
    sheet.figure("sign-off worst port paths read alike", ", ".join(agreed) or "none at an interface port",
                 "report.json checks.slack items")

    sheet.section("Clocks and resets")
    for clock in ("core_clk", "cfg_clk"):
        period = report.figure(f"period_{clock}_ns")
        sheet.figure(f"{clock} frequency (MHz)", f"{1e3 / period:g}", f"report.json figures.period_{clock}_ns")

    # supply
    sheet.section("Supply")
    for layer, (vertical, width, spacing, pitch, centres) in geometry.items():
        sheet.figure(f"{layer} {'vertical' if vertical else 'horizontal'} width / spacing / pitch (um)",
                     f"{width:.3f} / {spacing:.3f} / {pitch:.3f}", source("TT", "strap"))
    for supply in ("VDD", "VSS"):
        centres = geometry["M9"][4][supply]
        boxes = straps[(supply, "M9")]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        need(len(steps) == 1, f"{supply} M9 straps are unevenly spaced: {sorted(steps)}")
        sheet.figure(f"{supply} M9 straps", f"{len(centres)} at x = {centres[0]:.3f} + {steps.pop():.3f}k",
                     source("TT", "strap"))
        sheet.figure(f"{supply} M9 straps run (um)",
                     f"y {min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f}", source("TT", "strap"))

    sheet.section("Bumps")
    config = PROJECT / "signoff/galley_me_power.toml"
    try:
        sources = tomllib.loads(read_text(config))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"{config} has no power.sources: {error}")
    ir_note = " ".join(report.notes("ir"))
    bumps = {}
    for supply in ("VDD", "VSS"):
        points = sources.get(supply)
        need(points, f"{config} has no sources.{supply}")
        noted = number(rf"{supply} at the (\d+) points", ir_note, "report.json checks.ir.notes")
        need(noted == len(points), f"sign-off fed {supply} at {noted:.0f} points, {config} lists {len(points)}")
        clusters = []
        for _, x, y in sorted(points, key=lambda point: (point[2], point[1])):
            if clusters and clusters[-1][1] == y and x - clusters[-1][0][-1] < 16:
                clusters[-1][0].append(x)
            else:
                clusters.append(([x], y))
        bumps[supply] = len(clusters)
        rows = sorted({y for _, y in clusters})
        offset = max(min(abs(x - centre) for centre in geometry["M9"][4][supply]) for _, x, _ in points)
        sheet.figure(f"{supply} feed points and bumps", f"{len(points)} under {len(clusters)} bumps, rows y = "
                     f"{', '.join(f'{y:g}' for y in rows)}", "signoff/galley_me_power.toml, report.json checks.ir.notes")
        sheet.figure(f"{supply} feed point off its strap centre, worst (um)", f"{offset:.3f}",
                     "signoff/galley_me_power.toml against " + source("TT", "strap"))

    sheet.section("Static drop")
    supply_v = number(r"^Supply voltage\s*:\s*(\S+) V", read_text(signoff / "ir/VDD.log"), "ir/VDD.log")
    power = report.figure("power_mw")
    sheet.figure("full-load power for the drop (mW)", f"{power:.2f}", "report.json figures.power_mw")
    sheet.figure("supply (V)", f"{supply_v:.2f}", "signoff/full/ir/VDD.log")
    shares = []
    for supply in ("VDD", "VSS"):
        text = report.item("ir", f"drop/{supply}")
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text)
        need(match, f"report.json checks.ir item drop/{supply} is not parsed: {text!r}")
        percent, limit, millivolts = float(match.group(1)), float(match.group(2)), float(match.group(3))
        average = number(r"^Average IR drop\s*:\s*(\S+) V", read_text(signoff / f"ir/{supply}.log"), f"ir/{supply}.log")
        sheet.figure(f"{supply} worst drop", f"{millivolts:.1f} mV, {percent:.3f}%", f"report.json checks.ir drop/{supply}")
        sheet.figure(f"{supply} worst drop at", f"{match.group(4)} ({match.group(5)}, {match.group(6)})",
                     f"report.json checks.ir drop/{supply}")
        sheet.figure(f"{supply} average drop (mV)", f"{1e3 * average:.2f}", f"signoff/full/ir/{supply}.log")
        share = limit - percent
        shares.append(share)
        sheet.figure(f"{supply} share left to the SoC at a {limit:g}% sum", f"{share:.2f}% ({10 * share * supply_v:.1f} mV)",
                     f"report.json checks.ir drop/{supply}")
    current = power / supply_v
    sheet.figure("full-load current (mA)", f"{current:.0f}, {current / bumps['VDD']:.1f} a VDD bump",
                 "report.json figures.power_mw over the supply")

    # idle
    sheet.section("Idle")
    idle_text = read_text(build / "gate_level/power/summary.txt")
    figures = {}
    for run in ("idle", "workload"):
        match = re.search(rf"^{run}\s+standard cells\s+([\d.]+) mW \(.*\), macros ([\d.]+) mW", idle_text, re.MULTILINE)
        need(match, f"no {run} line in gate_level/power/summary.txt")
        figures[run] = (float(match.group(1)), float(match.group(2)))
    ratio = number(r"^RATIO ([\d.]+) ", idle_text, "gate_level/power/summary.txt")
    sheet.figure("idle standard cells (mW)", f"{figures['idle'][0]:.3f}, {ratio:.2f}% of full load",
                 "gate_level/power/summary.txt")
    sheet.figure("full load standard cells, workload window (mW)", f"{figures['workload'][0]:.3f}",
                 "gate_level/power/summary.txt")
    sheet.figure("idle RAMs (mW)", f"{figures['idle'][1]:.3f}", "gate_level/power/summary.txt")
    leakage = {}
    for corner in ("SS", "TT"):
        groups = {group: float(value) for group, value in session_rows(session[corner], "leakage", tables[corner], 2)}
        need({"total", "macro"} <= set(groups), f"{tables[corner]} lacks total or macro leakage")
        leakage[corner] = (groups["total"], groups["total"] - groups["macro"])
    sheet.figure("leakage SS over TT, whole block / standard cells",
                 f"{leakage['SS'][0] / leakage['TT'][0]:.1f} / {leakage['SS'][1] / leakage['TT'][1]:.1f}",
                 "sessions SS and TT: report_power")

    # scan
    sheet.section("Scan")
    clocks = {}
    for (clock, group, role), values in arrivals["SS"].items():
        if group == "all":
            for pin in values:
                clocks[pin.rsplit("/", 1)[0]] = clock
    chain_clocks = defaultdict(set)
    for number_, line in enumerate(read_text(flow / "scan_chains.txt").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        need(len(fields) == 3 and fields[0].isdigit(), f"scan_chains.txt:{number_} is not parsed: {line[:80]!r}")
        need(fields[2] in clocks, f"{fields[2]} of chain {fields[0]} has no clock in {clock_tables['SS']}")
        chain_clocks[int(fields[0])].add(clocks[fields[2]])
    run_log = read_text(build / "gate_level/scan/run.log")
    chains = re.findall(r"^CHAIN (\d+) listed (\d+) measured (\d+) inversion (odd|even) expected (odd|even) "
                        r"fits (\d+) wrong_flops (\d+)$", run_log, re.MULTILINE)
    need(len(chains) == 16, f"{len(chains)} CHAIN lines in gate_level/scan/run.log, not 16")
    kinds = defaultdict(list)
    for chain, listed, measured, inversion, _, _, _ in chains:
        need(listed == measured, f"chain {chain} is listed at {listed} and measured at {measured}")
        need(len(chain_clocks[int(chain)]) == 1, f"chain {chain} has the clocks {sorted(chain_clocks[int(chain)])}")
        kinds[(next(iter(chain_clocks[int(chain)])), int(listed),
               "inverted" if inversion == "odd" else "true")].append(int(chain))
    for (clock, length, polarity), members in sorted(kinds.items()):
        runs = []
        for member in sorted(members):
            if runs and member == runs[-1][1] + 1:
                runs[-1][1] = member
            else:
                runs.append([member, member])
        spans = ", ".join(f"{first} to {last}" if last > first else str(first) for first, last in runs)
        sheet.figure(f"chains {spans}", f"{clock}, {length} flops, {polarity}",
                     "gate_level/scan/run.log, scan_chains.txt with port_clocks/slow.tsv")
    flops = number(r"^END chains 16 flops (\d+) ", run_log, "gate_level/scan/run.log")
    longest = max(int(listed) for _, listed, *_ in chains)
    sheet.figure("flip-flops on the chains", f"{flops:,.0f}", "gate_level/scan/run.log")
    sheet.figure("load at 100 MHz", f"{longest:,} cycles, {longest * 10e-3:.2f} us", "gate_level/scan/run.log")
    sheet.figure("shift setup SS / hold FF (ps)", f"{1e3 * report.figure('setup_slack_shift_SS_ns'):.1f} / "
                 f"{1e3 * report.figure('hold_slack_shift_FF_ns'):.1f}",
                 "report.json figures.setup_slack_shift_SS_ns, hold_slack_shift_FF_ns")

    sheet.section("Scan enable")
    levels = defaultdict(list)
    for level, master, count in session_rows(session["TT"], "scan_enable_level", tables["TT"], 3):
        levels[int(level)].append(f"{count} {master}")
    for level in sorted(levels):
        sheet.figure(f"scan_en level {level} from the port", ", ".join(sorted(levels[level])), source("TT", "scan_enable_level"))
    gates = {master: count for master, count in cells.items() if master.startswith("ICG")}
    need(gates, f"{tables['TT']} counts no clock gates")
    sheet.figure("clock gates", ", ".join(f"{count} {master}" for master, count in sorted(gates.items())),
                 source("TT", "cells"))
    sheet.figure("scan_en buffer levels to the deepest cell", str(max(levels)), source("TT", "scan_enable_level"))
    for corner in CORNERS:
        found = {kind: (count, early, late) for kind, count, early, late in
                 session_rows(session[corner], "scan_enable", tables[corner], 4)}
        need({"flop", "gate"} <= set(found), f"{tables[corner]} lacks scan_en arrivals at flops or gates")
        flop, gate = found["flop"], found["gate"]
        sheet.figure(f"scan_en arrival, {corner}, no derates (ps)",
                     f"{flop[0]} flops {float(flop[1]):,.1f}-{float(flop[2]):,.1f}, "
                     f"{gate[0]} gates {float(gate[1]):,.1f}-{float(gate[2]):,.1f}", source(corner, "scan_enable"))

    # power
    sheet.section("Power and what the block assumes")
    standard = sum(report.figure(f"{group}_power_mw") for group in ("sequential", "combinational", "clock"))
    sheet.figure("full load, whole block (mW)", f"{power:.2f}", "report.json figures.power_mw")
    sheet.figure("full load, standard cells (mW)", f"{standard:.2f} (sequential "
                 f"{report.figure('sequential_power_mw'):.2f}, combinational {report.figure('combinational_power_mw'):.2f}, "
                 f"clock {report.figure('clock_power_mw'):.2f})", "report.json figures.{sequential,combinational,clock}_power_mw")
    limits = PROJECT / "signoff/galley_me.limits.toml"
    try:
        allowance = tomllib.loads(read_text(limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"{limits} has no power.macro_mw: {error}")
    need(set(allowance) <= set(cells), f"{limits} names RAMs that the design lacks")
    extra = sum(float(allowance[master]) * cells[master] for master in allowance)
    sheet.figure("full load, RAMs (mW)", f"{report.figure('macro_power_mw'):.2f}, {extra:g} of it the allowance",
                 "report.json figures.macro_power_mw, galley_me.limits.toml power.macro_mw")
    sheet.figure("leakage (mW)", f"{report.figure('leakage_power_mw'):.2f}", "report.json figures.leakage_power_mw")
    sheet.figure("wire on an input net before its first cell, worst (fF)", f"{widest[0]:.1f} ({widest[1]})",
                 source("TT", "report_net"))
    for clock in ("core_clk", "cfg_clk"):
        values = []
        for corner in CORNERS:
            rows = {row[0]: row for row in session_rows(session[corner], "port_slew", tables[corner], 3)}
            need(clock in rows, f"{tables[corner]} has no slew at {clock}")
            values.append(f"{max(float(rows[clock][1]), float(rows[clock][2])):.1f}")
        sheet.figure(f"slew at the {clock} port SS / TT / FF (ps)", " / ".join(values), "sessions: port_slew")
    text = report.item("clocks", "slew/func/TT")
    match = re.match(r"^([\d.]+) ps \(at most ([\d.]+)\)", text)
    need(match, f"report.json checks.clocks item slew/func/TT is not parsed: {text!r}")
    sheet.figure("register clock pin slew, TT (ps)", f"{float(match.group(1)):.1f} against {match.group(2)}",
                 "report.json checks.clocks slew/func/TT")
    return sheet.text()


if __name__ == "__main__":
    try:
        text = main()
    except Failure as failure:
        print(f"integration figures: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)
