import math
import os
from pathlib import Path

import check_session

OUT = Path("build/physical_checks/endpoints")
COUNT = int(os.environ.get("ENDPOINT_COUNT", "1000"))
WINDOW_PS = float(os.environ.get("ENDPOINT_WINDOW_PS", "40"))
SHARE = float(os.environ.get("ENDPOINT_SHARE", "0.95"))


def verdict(passed, text):
    check_session.verdict("endpoints", passed, text)


def run_session(stage, output):
    environment = dict(os.environ, ENDPOINT_STAGE=stage, ENDPOINT_OUTPUT=str(output))
    log = OUT / f"{stage}.log"
    output.unlink(missing_ok=True)
    problem = check_session.openroad("scripts/endpoint_slacks.tcl", environment, log, f"the {stage} session")
    if problem or not output.exists():
        verdict(False, problem or f"the {stage} session wrote no {output}, see {log}")


def read_slacks(path):
    slacks = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        verdict(False, f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 2 or not fields[1] or not math.isfinite(float(fields[0])):
                raise ValueError
            slacks.append((float(fields[0]), fields[1]))
        except ValueError:
            verdict(False, f"{path}:{number} is not a slack and a pin: {line[:80]!r}")
    if not slacks:
        verdict(False, f"{path} lists no endpoint")
    return slacks


OUT.mkdir(parents=True, exist_ok=True)
sources = {}
for stage, variable in (("global", "GLOBAL_SLACKS"), ("final", "FINAL_SLACKS")):
    if variable in os.environ:
        sources[stage] = Path(os.environ[variable])
    else:
        sources[stage] = OUT / f"{stage}.tsv"
        run_session(stage, sources[stage])

routed = sorted(read_slacks(sources["global"]))
signed = {}
for slack, pin in read_slacks(sources["final"]):
    if pin in signed:
        verdict(False, f"{sources['final']} lists {pin} twice")
    signed[pin] = slack
if len(routed) < COUNT:
    verdict(False, f"global route has only {len(routed)} endpoints, fewer than {COUNT}")

# compare the worst endpoints of global route with their signed-off slack
worst = routed[:COUNT]
within = 0
missing = 0
differences = []
with open(OUT / "compare.tsv", "w") as handle:
    handle.write("pin\tglobal_ps\tfinal_ps\tdifference_ps\n")
    for slack, pin in worst:
        if pin not in signed:
            missing += 1
            handle.write(f"{pin}\t{slack:.1f}\t-\t-\n")
            continue
        difference = signed[pin] - slack
        differences.append(difference)
        if abs(difference) <= WINDOW_PS:
            within += 1
        handle.write(f"{pin}\t{slack:.1f}\t{signed[pin]:.1f}\t{difference:+.1f}\n")

share = within / COUNT
ordered = sorted(abs(value) for value in differences)
median = ordered[len(ordered) // 2] if ordered else float("nan")
bias = sum(differences) / len(differences) if differences else float("nan")
text = (f"{within} of {COUNT} worst endpoints ({100 * share:.1f}%) within {WINDOW_PS:g} ps of signed-off slack, "
        f"bar {100 * SHARE:g}%; {missing} missing at sign-off, median |difference| {median:.1f} ps, "
        f"mean signed-off less global {bias:+.1f} ps, WNS {routed[0][0]:.1f} ps at global route and "
        f"{min(signed.values()):.1f} ps signed off ({sources['global']}, {sources['final']})")
verdict(share >= SHARE, text)
