#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER SELFTEST FAIL: $*"
  exit 1
}
source scripts/gate_level_lib.sh || fail "cannot read scripts/gate_level_lib.sh"

# the activity of the last good run is reused, and other arguments go to the
# check itself
good=build/gate_level/power
if [[ ${1:-} == --from ]]; then
  good=$2
  shift 2
fi
for file in "$good/idle.saif" "$good/workload.saif" scripts/idle_power.sh scripts/idle_power_saif.py; do
  [[ -f $file ]] || fail "$file not found, run make idle-power first"
done
inputs=build/gate_level/selftest/power
rm -rf "$inputs"
mkdir -p "$inputs" || fail "cannot create $inputs"

# full-load activity given as idle
expect idle_power busy_idle '^IDLE POWER FAIL: idle standard-cell power .* of full load' \
  --idle-saif "$good/workload.saif" --workload-saif "$good/workload.saif" "$@"

# full load with the clock stopped, every toggle count set to zero
python3 scripts/idle_power_saif.py stopped "$good/workload.saif" "$inputs/stopped.saif" > /dev/null \
  || fail "no stopped activity file"
expect idle_power stopped '^IDLE POWER FAIL: idle standard-cell power .* of full load' \
  --idle-saif "$good/idle.saif" --workload-saif "$inputs/stopped.saif" "$@"

echo "IDLE POWER SELFTEST PASS: the check fails on busy idle activity and on a stopped clock"
