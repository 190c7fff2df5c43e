#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FOURSTATE SELFTEST FAIL: $*"
  exit 1
}

original=rtl/bank_cluster.sv
for file in "$original" scripts/fourstate.sh; do
  [[ -f $file ]] || fail "$file not found"
done
inputs=build/fourstate/selftest
rm -rf "$inputs"
mkdir -p "$inputs" || fail "cannot create $inputs"

# in_first left undriven
sed '/^[[:space:]]*assign in_first = write_a_first;$/d' "$original" > "$inputs/bank_cluster.sv" \
  || fail "sed failed on $original"
removed=$(diff "$original" "$inputs/bank_cluster.sv" | grep -c '^<')
added=$(diff "$original" "$inputs/bank_cluster.sv" | grep -c '^>')
(( removed == 1 && added == 0 )) || fail "sed removed $removed and added $added lines of $original, 1 and 0 expected"

scripts/fourstate.sh --build "$inputs/check" "$original=$inputs/bank_cluster.sv" > "$inputs/check.log" 2>&1
status=$?
verdict=$(tail -n 1 "$inputs/check.log")
echo "undriven_in_first: $verdict"
(( status != 0 )) || fail "the check passed with in_first undriven"
[[ $verdict =~ ^FOURSTATE\ FAIL:\ .*(mv_data\ unknown\ in\ [0-9]+\ cycles|[0-9]+\ result\ mismatches) ]] \
  || fail "the check failed with in_first undriven for another reason (log in $inputs/check.log)"

echo "FOURSTATE SELFTEST PASS: the check fails with in_first of bank_cluster undriven"
