#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER SELFTEST FAIL: $*"
  exit 1
}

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

# expect NAME PATTERN ARGUMENTS: the check must fail with a verdict that
# matches the pattern
expect() {
  local name=$1 pattern=$2
  shift 2
  scripts/idle_power.sh --build "build/gate_level/power_$name" "$@" > "$inputs/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$inputs/$name.log")
  echo "$name: $verdict"
  (( status != 0 )) || fail "the check passed on the $name input"
  [[ $verdict =~ $pattern ]] || fail "the check failed on the $name input for another reason"
}

# full-load activity given as idle
expect busy_idle '^IDLE POWER FAIL: idle standard-cell power .* of full load' \
  --idle-saif "$good/workload.saif" --workload-saif "$good/workload.saif" "$@"

# full load with the clock stopped, every toggle count set to zero
python3 scripts/idle_power_saif.py stopped "$good/workload.saif" "$inputs/stopped.saif" > /dev/null \
  || fail "no stopped activity file"
expect stopped '^IDLE POWER FAIL: idle standard-cell power .* of full load' \
  --idle-saif "$good/idle.saif" --workload-saif "$inputs/stopped.saif" "$@"

echo "IDLE POWER SELFTEST PASS: the check fails on busy idle activity and on a stopped clock"
