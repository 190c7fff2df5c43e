import json
import os
import re
from pathlib import Path

import check_session

OUT = Path("build/physical_checks/stage_margins")
BUILD = Path(os.environ.get("FLOW_BUILD", "build/flow"))
LOGS = Path(os.environ.get("STAGE_LOGS", BUILD / "logs"))
REPORT = Path(os.environ.get("SIGNOFF_REPORT", "build/signoff/full/report.json"))
FINAL = [BUILD / "final.odb", BUILD / "final.spef"]
WINDOW_PS = float(os.environ.get("STAGE_WINDOW_PS", "25"))

# stage, log, script, the log lines that carry its setup WNS (the last one counts)
STAGES = [
    ("placement", "place.log", "flow/place.tcl", r"^place: setup WNS (\S+) ps"),
    ("clock tree", "cts.log", "flow/cts.tcl", r"^cts: setup WNS (\S+) ps at slow"),
    ("global route", "route.log", "flow/route.tcl", r"^route_(?:global|repaired|repaired_again): setup WNS (\S+) ps at slow"),
]


def verdict(passed, text):
    check_session.verdict("stage margins", passed, text)


def stage_slack(log, pattern):
    try:
        lines = (LOGS / log).read_text(errors="replace").splitlines()
    except OSError as error:
        verdict(False, f"cannot read {LOGS / log}: {error}")
    found = [re.match(pattern, line) for line in lines]
    found = [match for match in found if match]
    if not found:
        verdict(False, f"{LOGS / log} has no setup WNS line")
    try:
        return float(found[-1].group(1))
    except ValueError:
        verdict(False, f"{LOGS / log}: cannot read {found[-1].group(0)!r}")


def margin(script):
    text = Path(script).read_text()
    values = re.findall(r"^\s*set setup_margin (\S+)\s*$", text, re.M)
    if "repair_timing -setup" not in text:
        if values:
            verdict(False, f"{script} sets a setup margin but repairs no setup")
        return 0.0
    if len(values) != 1 or "-setup_margin $setup_margin" not in text:
        verdict(False, f"{script} repairs setup without one plain setup_margin")
    return float(values[0])


def signed_off():
    # a report older than the final views judged an earlier database
    newest = max([path.stat().st_mtime for path in FINAL if path.exists()] + [0])
    named = "SIGNOFF_REPORT" in os.environ
    if named or (REPORT.exists() and REPORT.stat().st_mtime >= newest):
        try:
            report = json.loads(REPORT.read_text())
            figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            verdict(False, f"cannot read the figures of {REPORT}: {error}")
        keys = sorted(key for key in figures if re.fullmatch(r"setup_slack_func_\w+_ns", key))
        if not keys:
            verdict(False, f"{REPORT} has no setup_slack_func_CORNER_ns figure")
        key = min(keys, key=lambda name: figures[name])
        return 1000 * float(figures[key]), f"sign-off's {key} in {REPORT}"

    # own STA of the final database until sign-off has judged it
    missing = [str(path) for path in FINAL if not path.exists()]
    if missing:
        return None, f"no sign-off report on the final views and no {', '.join(missing)}"
    source = f"own STA of {BUILD}/final.odb with final.spef at the slow corner (no sign-off report yet)"
    OUT.mkdir(parents=True, exist_ok=True)
    output = OUT / "final.tsv"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, ENDPOINT_STAGE="final", ENDPOINT_OUTPUT=str(output))
    log = OUT / "final.log"
    problem = check_session.openroad("scripts/endpoint_slacks.tcl", environment, log, "own STA of the final database")
    match = re.search(r"^endpoints: final WNS (\S+) ps", log.read_text(), re.M) if log.exists() else None
    if problem or not match:
        verdict(False, problem or f"own STA of the final database gave no WNS, see {log}")
    return float(match.group(1)), source


stages = [(name, stage_slack(log, pattern), margin(script)) for name, log, script, pattern in STAGES]
reference, source = signed_off()
if reference is None:
    rows = [f"{name} {slack:.1f} - {reserve:g} = {slack - reserve:.1f} ps" for name, slack, reserve in stages]
    verdict(False, f"{source}; {'; '.join(rows)}")
rows = []
passed = True
for name, slack, reserve in stages:
    difference = slack - reserve - reference
    passed &= abs(difference) <= WINDOW_PS
    rows.append(f"{name} {slack:.1f} - {reserve:g} = {slack - reserve:.1f} ps ({difference:+.1f})")
verdict(passed, f"{'; '.join(rows)}; signed-off WNS {reference:.1f} ps from {source}; bar {WINDOW_PS:g} ps")
