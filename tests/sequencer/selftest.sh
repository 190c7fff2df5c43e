#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SEQUENCER TEST SELFTEST FAIL: $*"
  exit 1
}

original=rtl/sequencer.sv
for file in "$original" scripts/sequencer_test.sh; do
  [[ -f $file ]] || fail "$file not found"
done
inputs=build/sequencer/selftest
rm -rf "$inputs"
mkdir -p "$inputs" || fail "cannot create $inputs"

# name, lines that sed must change, case that must fail, sed script
expect() {
  local name=$1 lines=$2 failing=$3 script=$4 changed verdict status
  sed "$script" "$original" > "$inputs/$name.sv" || fail "sed failed on $name"
  changed=$(diff "$original" "$inputs/$name.sv" | grep -c '^>')
  (( changed == lines )) || fail "$name changed $changed lines of $original, $lines expected"
  scripts/sequencer_test.sh --rtl "$inputs/$name.sv" --build "$inputs/$name" > "$inputs/$name.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$inputs/$name.log")
  echo "$name: $verdict"
  (( status != 0 )) || fail "the test passed on $name"
  [[ $verdict =~ ^SEQUENCER\ TEST\ FAIL:\ [0-9]+\ errors\ \(.*$failing\ [0-9]+ ]] \
    || fail "the test failed on $name for another reason than $failing"
}

# a frame begins without the enable, and the clear waits for it
expect running_without_enable 2 early_clear '
  s/assign begin_frame = frame_aligning & enable & all_marked;/assign begin_frame = frame_aligning \& all_marked;/
  s/^    if (!enable) begin$/    if (!enable \&\& !begin_frame) begin/'

# a clear is not acted on while the three marks are present
expect clear_ignored_at_marks 1 begin_clear '
  s/^    if (!enable) begin$/    if (!enable \&\& !all_marked) begin/'

echo "SEQUENCER TEST SELFTEST PASS: the test fails on a frame begun without the enable and on a clear ignored at the marks"
