import os
from collections import defaultdict
from pathlib import Path

import check_session

OUT = Path("build/physical_checks/port_clocks")
CORNERS = ["slow", "fast"]
SCALE = float(os.environ.get("PORT_CLOCK_BAR_SCALE", "1"))

# periods, setup uncertainties and output budgets in ps
CLOCKS = {"core_clk": (1250, 37), "cfg_clk": (10000, 300)}
INTERFACES = {
    "luma_a": ("core_clk", 500),
    "luma_b": ("core_clk", 500),
    "tvec": ("core_clk", 560),
    "mv": ("core_clk", 625),
    "cfg": ("cfg_clk", 4500),
}


def verdict(passed, text):
    check_session.verdict("port clocks", passed, text)


def measure(corner, output):
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_OUTPUT=str(output))
    log = OUT / f"{corner}.log"
    output.unlink(missing_ok=True)
    problem = check_session.openroad("scripts/port_clocks.tcl", environment, log, f"the {corner} session")
    if problem or not output.exists():
        verdict(False, problem or f"the {corner} session wrote no {output}, see {log}")


def read_table(path):
    latencies = defaultdict(dict)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        verdict(False, f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            clock, group, role, pin = fields[:4]
            early, late = float(fields[4]), float(fields[5])
            if not (0 <= early <= late < 1e5):
                raise ValueError
        except ValueError:
            verdict(False, f"{path}:{number} is not a clock arrival: {line[:80]!r}")
        latencies[(clock, group, role)][pin] = late
    return latencies


OUT.mkdir(parents=True, exist_ok=True)
tables = Path(os.environ["PORT_CLOCK_TABLES"]) if "PORT_CLOCK_TABLES" in os.environ else None
rows = []
findings = []
worst = {}
for corner in CORNERS:
    path = (tables or OUT) / f"{corner}.tsv"
    if tables is None:
        measure(corner, path)
    latencies = read_table(path)

    for group, (clock, budget) in INTERFACES.items():
        period, uncertainty = CLOCKS[clock]
        capture = latencies.get((clock, group, "capture"), {})
        launch = list(latencies.get((clock, group, "launch"), {}).values())
        if not capture or not launch:
            verdict(False, f"{path} has no {'capture' if not capture else 'launch'} registers for {group}")
        port = list({**capture, **latencies[(clock, group, "launch")]}.values())
        skew = max(port) - min(port)
        insertion = max(launch)
        skew_bar = SCALE * uncertainty
        insertion_bar = SCALE * (period - budget - uncertainty)
        rows.append((corner, clock, group, len(port), min(port), sum(port) / len(port), max(port), skew, skew_bar,
                     insertion, insertion_bar))
        if skew > skew_bar:
            findings.append(f"{group} skew {skew:.1f} ps at {corner} (bar {skew_bar:g})")
        if insertion > insertion_bar:
            findings.append(f"{group} insertion {insertion:.1f} ps at {corner} (bar {insertion_bar:g})")
        for name, value, bar in (("skew", skew, skew_bar), ("insertion", insertion, insertion_bar)):
            if name not in worst or value - bar > worst[name][0]:
                worst[name] = (value - bar, f"{group} {value:.1f} ps at {corner} (bar {bar:g})")

    for clock in CLOCKS:
        ports = list({pin: value for (name, group, role), values in latencies.items()
                      if name == clock and group != "all" for pin, value in values.items()}.values())
        every = list(latencies.get((clock, "all", "register"), {}).values())
        if not every:
            verdict(False, f"{path} has no registers of {clock}")
        for group, values in (("ports", ports), ("all", every)):
            rows.append((corner, clock, group, len(values), min(values), sum(values) / len(values), max(values),
                         max(values) - min(values), None, None, None))

with open(OUT / "summary.tsv", "w") as handle:
    handle.write("corner\tclock\tgroup\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tskew_bar_ps\t"
                 "launch_insertion_ps\tinsertion_bar_ps\n")
    for row in rows:
        handle.write("\t".join("-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)
                               for value in row) + "\n")
for corner, clock, group, count, low, mean, high, skew, skew_bar, insertion, insertion_bar in rows:
    bars = "" if skew_bar is None else f", bar {skew_bar:g}; launch insertion {insertion:.1f}, bar {insertion_bar:g}"
    print(f"{corner:5} {clock:8} {group:7} {count:6} registers, latency {low:.1f} to {high:.1f} ps "
          f"(mean {mean:.1f}), skew {skew:.1f}{bars}")

overall = {(row[0], row[1]): row for row in rows if row[2] == "all"}
summary = (f"worst skew {worst['skew'][1]}, worst launch insertion {worst['insertion'][1]}; "
           f"all core_clk registers {overall[('slow', 'core_clk')][4]:.0f} to {overall[('slow', 'core_clk')][6]:.0f} ps "
           f"at slow; {'tables in ' + str(tables) if tables else os.environ.get('FLOW_BUILD', 'build/flow') + '/final.odb with final.spef'}")
if findings:
    verdict(False, f"{len(findings)} over the bars ({'; '.join(findings[:4])}); {summary}")
verdict(True, summary)
