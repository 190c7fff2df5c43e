#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SEQUENCER TEST FAIL: $*"
  exit 1
}

source=rtl/sequencer.sv
build=build/sequencer
while (( $# )); do
  case $1 in
    --rtl)
      (( $# >= 2 )) || fail "--rtl needs a file"
      source=$2
      shift 2
      ;;
    --build)
      (( $# >= 2 )) || fail "--build needs a folder"
      build=$2
      shift 2
      ;;
    *) fail "unknown argument $1" ;;
  esac
done

# tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
[[ -n $major ]] || fail "iverilog gave no version ($version)"
(( major >= 13 )) || fail "$version found, version 13 or later needed"

bench=tests/sequencer/sequencer_r18_tb.sv
for file in "$source" "$bench"; do
  [[ -f $file ]] || fail "$file not found"
done
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/sequencer_r18.vvp" "$build/compile.log" "$build/run.log"

# build
timeout 60 iverilog -g2012 -s sequencer_r18_tb -o "$build/sequencer_r18.vvp" \
  "$source" "$bench" > "$build/compile.log" 2>&1
status=$?
(( status == 124 )) && fail "iverilog time-out after 60 s"
(( status != 0 )) && fail "iverilog exit status $status ($(grep -m 1 -i error "$build/compile.log"), log in $build/compile.log)"
[[ -f $build/sequencer_r18.vvp ]] || fail "iverilog wrote no $build/sequencer_r18.vvp"

# Icarus warns that an always_comb reading a constant part select is woken by
# every bit of the vector, which costs run time but changes no value.
other=$(grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$build/compile.log")
[[ -z $other ]] || fail "unexpected iverilog messages (log in $build/compile.log)"

# run
timeout 60 vvp -n "$build/sequencer_r18.vvp" > "$build/run.log" 2>&1
status=$?
(( status == 124 )) && fail "time-out after 60 s (log in $build/run.log)"
(( status != 0 )) && fail "vvp exit status $status (log in $build/run.log)"

# every line of the run must be one of the bench's own
pattern='^(NOTE [a-z_]+: .*|ERROR [a-z_]+: .* at cycle [0-9]+|CASE [a-z_]+ begin [0-9]+ clear [0-9]+ enable [0-9]+ errors [0-9]+'
pattern+='|BENCH PASS cases [0-9]+|BENCH FAIL errors [0-9]+)$'
unparsed=$(grep -Ev "$pattern" "$build/run.log" | head -n 1)
[[ -z $unparsed ]] || fail "unparsed line \"$unparsed\" in $build/run.log"

verdict=$(grep '^BENCH ' "$build/run.log")
[[ -n $verdict ]] || fail "the bench never reached its end (log in $build/run.log)"
[[ $verdict != *$'\n'* ]] || fail "more than one verdict in $build/run.log"
cases=$(grep -c '^CASE ' "$build/run.log")
failed=$(awk '$1 == "CASE" && $NF != 0 {printf "%s%s %s", sep, $2, $NF; sep = ", "}' "$build/run.log")

if [[ $verdict == "BENCH PASS cases 3" && $cases == 3 && -z $failed ]] && ! grep -q '^ERROR ' "$build/run.log"; then
  echo "SEQUENCER TEST PASS: enable cleared in the frame-begin cycle, one cycle before and one after, 3 cases"
  exit 0
fi

errors=$(sed -n 's/^BENCH FAIL errors \([0-9]*\)$/\1/p' <<< "$verdict")
first=$(grep -m 1 '^ERROR ' "$build/run.log" | sed 's/^ERROR //')
[[ -n $errors && -n $first ]] || fail "$verdict with $cases cases and no error listed (log in $build/run.log)"
fail "$errors errors (${failed:-none in a case}), first $first (log in $build/run.log)"
