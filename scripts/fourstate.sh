#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

build=build/fourstate
frame_case=edges
replacements=()
while (( $# )); do
  case $1 in
    --build)
      (( $# >= 2 )) || fail "--build needs a folder"
      build=$2
      shift 2
      ;;
    *)
      replacements+=("$1")
      shift
      ;;
  esac
done

# tools
for tool in iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
[[ -n $major ]] || fail "iverilog gave no version ($version)"
(( major >= 13 )) || fail "$version found, version 13 or later needed"

rm -rf "$build/reset" "$build/frame"
mkdir -p "$build/rtl" "$build/reset" "$build/frame" || fail "cannot create $build"

# sources, with RTL_FILE=REPLACEMENT arguments applied
[[ -f rtl/files.f ]] || fail "rtl/files.f not found"
mapfile -t sources < <(grep -v '^[[:space:]]*$' rtl/files.f)
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  substitute=${replacement#*=}
  [[ $replacement == *=* && -f $substitute ]] || fail "bad replacement $replacement"
  found=0
  for i in "${!sources[@]}"; do
    if [[ ${sources[$i]} == "$original" ]]; then
      sources[$i]=$substitute
      found=1
    fi
  done
  (( found )) || fail "$original is not in rtl/files.f"
  echo "note: $original replaced by $substitute"
done

# Icarus 13 has no $past, so the recursion-bound assertion block of
# candidate_generator is cut from a copy. The cut is refused unless the block
# holds no assignment, so the simulated behaviour is that of the RTL.
for i in "${!sources[@]}"; do
  [[ ${sources[$i]} == */candidate_generator.sv ]] || continue
  original=${sources[$i]}
  block=$(awk '/verilator lint_off TICKCOUNT/ {cut = 1} cut {print FNR ": " $0} /verilator lint_on TICKCOUNT/ {cut = 0}' "$original")
  [[ $(grep -c 'lint_off TICKCOUNT' <<< "$block") == 1 ]] || fail "assertion block of $original not found"
  grep -q '\$past' <<< "$block" || fail "assertion block of $original holds no \$past"
  if grep -q '<=' <<< "$block" || sed 's/[=!>]=//g' <<< "$block" | grep -q '='; then
    fail "assertion block of $original holds an assignment"
  fi
  awk '/verilator lint_off TICKCOUNT/ {cut = 1} !cut {print} /verilator lint_on TICKCOUNT/ {cut = 0}' \
    "$original" > "$build/rtl/candidate_generator.sv"
  sources[$i]=$build/rtl/candidate_generator.sv
  echo "note: $original lines $(head -n 1 <<< "$block" | cut -d: -f1)-$(tail -n 1 <<< "$block" | cut -d: -f1) left out (\$past)"
done
grep -n '\$past' "${sources[@]}" && fail "\$past remains in the sources"

for file in "${sources[@]}" rtl/models/*.sv tests/fourstate/icg_model.v; do
  [[ -f $file ]] || fail "$file not found"
done
for suffix in params tvec expect; do
  [[ -f tests/cases/$frame_case.$suffix.hex ]] || fail "tests/cases/$frame_case.$suffix.hex not found"
done

# build one bench from the shared sources: name, top module, bench files
build_bench() {
  local name=$1 top=$2 file status sensitivity other
  shift 2
  for file in "$@"; do
    [[ -f $file ]] || fail "$file not found"
  done

  timeout 60 iverilog -g2012 -gsupported-assertions -s "$top" -o "$build/$name/bench.vvp" \
    "${sources[@]}" rtl/models/*.sv tests/fourstate/icg_model.v "$@" > "$build/$name/compile.log" 2>&1
  status=$?
  (( status == 124 )) && fail "iverilog time-out after 60 s on the $name bench"
  if (( status != 0 )) || [[ ! -f $build/$name/bench.vvp ]]; then
    tail -n 20 "$build/$name/compile.log"
    fail "iverilog exit status $status on the $name bench"
  fi

  # Icarus warns that an always_comb reading a constant part select is woken
  # by every bit of the vector, which costs run time but changes no value.
  sensitivity=$(grep -c 'sorry: constant selects in always_\* processes are not fully supported' "$build/$name/compile.log")
  other=$(grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$build/$name/compile.log")
  if [[ -n $other ]]; then
    echo "$other" | head -n 20
    fail "unexpected iverilog messages (log in $build/$name/compile.log)"
  fi
  echo "note: $name bench built with $version, $sensitivity sensitivity notices"
}

# run one bench under a time limit: name, seconds, plusargs
run_bench() {
  local name=$1 limit=$2 status
  shift 2
  timeout "$limit" vvp -n "$build/$name/bench.vvp" "$@" > "$build/$name/run.log" 2>&1
  status=$?
  (( status == 124 )) && fail "time-out after $limit s on the $name bench (log in $build/$name/run.log)"
  if (( status != 0 )); then
    tail -n 20 "$build/$name/run.log"
    fail "vvp exit status $status on the $name bench"
  fi
}

# every line of a run must be one of its bench's own
check_lines() {
  local name=$1 pattern=$2 unparsed
  unparsed=$(grep -Ev "$pattern" "$build/$name/run.log")
  if [[ -n $unparsed ]]; then
    echo "$unparsed" | head -n 20
    fail "unparsed lines in $build/$name/run.log"
  fi
  [[ $(grep -c '^END ' "$build/$name/run.log") == 1 ]] || fail "the $name bench never reached its end"
}

# spans in which a watched output was unknown
list_unknowns() {
  local name=$1 finish=$2
  awk -v bench="$name" -v finish="$finish" '
    $1 == "UNKNOWN" {start[$2] = $6; order[++count] = $2 "@" $6}
    $1 == "KNOWN" && ($2 in start) {span[$2 "@" start[$2]] = $6 " ns"; delete start[$2]}
    END {
      for (i = 1; i <= count; i++) {
        split(order[i], part, "@")
        stop = (order[i] in span) ? span[order[i]] : "the end (" finish " ns)"
        printf "unknown: %s bench %s from %s ns to %s\n", bench, part[1], part[2], stop
      }
    }' "$build/$name/run.log"
}

build_bench reset fourstate_tb tests/fourstate/output_watch.sv tests/fourstate/fourstate_tb.sv
build_bench frame fourstate_frame_tb tb/luma_source.sv tb/tvec_source.sv tb/result_sink.sv \
  tb/cfg_master.sv tests/fourstate/output_watch.sv tests/fourstate/frame_tb.sv
grep -n 'assert property' "${sources[@]}" | cut -d: -f1,2 | sed 's/^/note: concurrent assertion left out at /'

number='[0-9]+(\.[0-9]+)?'
shared="^(PHASE [a-z_]+ at $number ns|(UNKNOWN|KNOWN) [a-z_]+ = [0-9a-fA-FxXzZ]+ at $number ns|ERROR .* at $number ns"

# reset bench
run_bench reset 30
check_lines reset "$shared|END unknown_events [0-9]+ errors [0-9]+ gated_edges [0-9]+ at $number ns)$"
read -r _ _ reset_unknowns _ reset_errors _ gated _ reset_finish _ < <(grep '^END ' "$build/reset/run.log")
reset_lines=$(grep -c '^\(UNKNOWN\|ERROR\) ' "$build/reset/run.log")
grep '^PHASE ' "$build/reset/run.log" | sed 's/^/reset: /'

# frame bench
frame_pattern="$shared|ERROR: .*|frame mark at $number ns after [0-9]+ of [0-9]+ results of frame [0-9]+"
frame_pattern+="|  the beat is the result of abandoned frame [0-9]+ row [0-9]+ column [0-9]+, after the next frame mark"
frame_pattern+="|CASE [a-z0-9_]+ width [0-9]+ height [0-9]+ frames [0-9]+ luma_beats [0-9]+ tvec_beats [0-9]+ results [0-9]+"
frame_pattern+="|END results [0-9]+ of [0-9]+ mismatches [0-9]+ extra_beats [0-9]+ mark_errors [0-9]+ unknown_data [0-9]+"
frame_pattern+=" register_errors [0-9]+ unknown_events [0-9]+ errors [0-9]+ at $number ns)$"
run_bench frame 20 "+case=$frame_case"
check_lines frame "$frame_pattern"
read -r _ _ received _ expected _ mismatches _ extra _ marks _ unknown_data _ register_errors _ \
  frame_unknowns _ frame_errors _ frame_finish _ < <(grep '^END ' "$build/frame/run.log")
frame_lines=$(grep -c '^\(UNKNOWN\|ERROR\)' "$build/frame/run.log")
grep '^PHASE ' "$build/frame/run.log" | sed 's/^/frame: /'

case_line=$(grep '^CASE ' "$build/frame/run.log")
if [[ $(grep -c '^CASE ' "$build/frame/run.log") != 1 ]]; then
  grep '^ERROR' "$build/frame/run.log" | head -n 20
  fail "the frame bench named no case"
fi
read -r _ case_name _ width _ height _ _ _ luma_beats _ tvec_beats _ _ <<< "$case_line"
[[ $case_name == "$frame_case" ]] || fail "the frame bench ran case $case_name, $frame_case expected"

frame_clean=0
if (( received == expected && expected > 0 && mismatches + extra + marks + unknown_data + register_errors == 0 &&
      frame_unknowns + frame_errors + frame_lines == 0 )); then
  frame_clean=1
fi

if (( reset_unknowns + reset_errors + reset_lines == 0 && frame_clean )); then
  echo "FOURSTATE PASS: all seven outputs known from the third edge of their reset to $reset_finish ns" \
    "with $gated gated clock edges, and on case $frame_case (${width}x$height blocks, $luma_beats beats" \
    "on each luma input, $tvec_beats temporal-vector beats) all seven known to $frame_finish ns and" \
    "$received of $expected result beats known and as expected"
  exit 0
fi

# failure
grep '^ERROR ' "$build/reset/run.log" | sed 's/^/reset: /'
list_unknowns reset "$reset_finish"
grep '^ERROR' "$build/frame/run.log" | head -n 30 | sed 's/^/frame: /'
list_unknowns frame "$frame_finish"
(( reset_unknowns + frame_unknowns > $(cat "$build"/{reset,frame}/run.log | grep -c '^UNKNOWN ') )) \
  && echo "note: only the first changes to an unknown value are listed"

findings=()
(( reset_unknowns )) && findings+=("$reset_unknowns changes to an unknown value in the reset bench")
(( reset_errors )) && findings+=("$reset_errors errors in the reset bench")
(( unknown_data )) && findings+=("mv_data unknown in $unknown_data cycles with mv_valid high")
(( mismatches )) && findings+=("$mismatches result mismatches")
(( received != expected )) && findings+=("$received of $expected results")
(( extra )) && findings+=("$extra extra result beats")
(( marks )) && findings+=("$marks frame mark errors")
(( register_errors )) && findings+=("$register_errors register port errors")
(( frame_unknowns )) && findings+=("$frame_unknowns changes to an unknown value in the frame bench")
(( frame_errors )) && findings+=("$frame_errors errors in the frame bench")
(( ${#findings[@]} )) || findings+=("error lines without a count in the END lines")
summary=$(printf '%s, ' "${findings[@]}")
echo "FOURSTATE FAIL: ${summary%, } (case $frame_case)"
exit 1
