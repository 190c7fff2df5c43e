import os
import shlex
import subprocess
import sys

TIMEOUT_S = 3600


def verdict(check, passed, text):
    print(f"{check}: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def cause(log):
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
    return f": {errors[-1]}" if errors else ""


def openroad(script, environment, log, what):
    """Runs an OpenROAD session on script and returns why it failed, or None."""
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + ["-no_splash", "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"{what} ran past {TIMEOUT_S} s, see {log}"
    except OSError as error:
        return f"{what} could not start openroad: {error}"
    if result.returncode != 0:
        return f"{what} failed (exit {result.returncode}{cause(log)}), see {log}"
    return None
