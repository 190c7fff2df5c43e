#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}
source scripts/gate_level_lib.sh || fail "cannot read scripts/gate_level_lib.sh"

netlist=build/flow/final.v
spef=build/flow/final.spef
build=build/gate_level/power
declare -A saif=([idle]="" [workload]="")
while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --idle-saif) saif[idle]=$2; shift 2 ;;
    --workload-saif) saif[workload]=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $build == build/gate_level/* ]] || fail "the build folder must lie under build/gate_level"
limit=15
scope=power_top/bench/dut

# tools
for tool in verilator yosys tclsh openroad python3 timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

for file in "$netlist" build/kit/kit.tcl design.json scripts/idle_power.tcl scripts/idle_power_saif.py \
    tests/power/power_top.sv tests/scan/clock_gate_cells.v constraints/galley_me_func.sdc \
    rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv; do
  [[ -f $file ]] || fail "$file not found"
done
[[ $spef == none || -f $spef ]] || fail "$spef not found"
for run in idle workload; do
  [[ -z ${saif[$run]} || -f ${saif[$run]} ]] || fail "${saif[$run]} not found"
done
rm -rf "$build"
mkdir -p "$build/reports" || fail "cannot create $build"
echo "note: netlist $netlist, parasitics $spef"

# gate-level bench
if [[ -z ${saif[idle]} || -z ${saif[workload]} ]]; then
  mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
  (( ${#bench[@]} )) || fail "design.json names no bench files"

  # cell models
  liberty_models "$build/liberty_cells.v"

  # only the pins of a cell are annotated, so its internal signals are left
  # out of the dump. Tracing them made the workload dump nine times slower.
  awk '
    /^module / {inside = 1; off = 0; delete port}
    inside && /^  (input|output|inout) / {name = $NF; sub(/;$/, "", name); port[name] = 1}
    inside && !off && /^  (wire|reg) / {
      name = $NF; sub(/;$/, "", name)
      if (!(name in port)) {print "  /*verilator tracing_off*/"; off = 1}
    }
    /^endmodule/ {if (off) print "  /*verilator tracing_on*/"; inside = 0}
    {print}' "$build/liberty_cells.v" > "$build/cells.v"
  model_check "$build" "$netlist" "$build/cells.v"

  cpus=$(nproc)
  jobs=$(( cpus < 4 ? cpus : 4 ))
  start=$SECONDS
  timeout 3600 verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module power_top --Mdir "$build/obj" -o power_sim \
    "$build/cells.v" tests/scan/clock_gate_cells.v rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv \
    "$build/physical_cells.v" "$netlist" "${bench[@]}" tests/power/power_top.sv > "$build/build.log" 2>&1
  status=$?
  (( status == 124 )) && fail "verilator time-out after 3600 s (log in $build/build.log)"
  (( status == 0 )) && [[ -x $build/obj/power_sim ]] || { grep '%Error' "$build/build.log" | head -n 10; fail "verilator exit status $status (log in $build/build.log)"; }
  echo "note: bench built in $(( SECONDS - start )) s"
fi

# activity in each measured window
# the whole run must pass and gives the window. Two more runs end at the
# window's edges with a dump each, and their difference is the window.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
for run in idle workload; do
  if [[ -n ${saif[$run]} ]]; then
    cp "${saif[$run]}" "$build/$run.saif" || fail "cannot copy ${saif[$run]}"
    echo "note: $run activity taken from ${saif[$run]}"
    continue
  fi
  plusargs=(+test=$run +case=$run +period_ns=$period)
  start=$SECONDS
  timeout 1800 "$build/obj/power_sim" "${plusargs[@]}" > "$build/$run.log" 2>&1
  status=$?
  (( status == 124 )) && fail "$run: time-out after 1800 s (log in $build/$run.log)"
  (( status != 0 )) && fail "$run: simulation exit status $status (log in $build/$run.log)"
  last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
  [[ $last == "BENCH PASS" ]] || { grep '^ERROR' "$build/$run.log" | head -n 5; fail "$run on the netlist ends with '$last'"; }
  from=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$build/$run.log")
  to=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$build/$run.log")
  [[ $from =~ ^[0-9]+$ && $to =~ ^[0-9]+$ ]] || fail "$run: no window in $build/$run.log"
  (( from > 0 && to > from )) || fail "$run: empty window from $from to $to ns"
  echo "note: $run passes on the netlist in $(( SECONDS - start )) s, window $from to $to ns"

  start=$SECONDS
  declare -A dump
  for edge in start end; do
    stop=$([[ $edge == start ]] && echo "$from" || echo "$to")
    timeout 3600 "$build/obj/power_sim" "${plusargs[@]}" +saif="$build/$run.$edge.saif" +stop_ns="$stop" \
      > "$build/$run.$edge.log" 2>&1 &
    dump[$edge]=$!
  done
  for edge in start end; do
    if ! wait "${dump[$edge]}"; then
      kill "${dump[@]}" 2> /dev/null
      fail "$run: the dump run to the window $edge failed (log in $build/$run.$edge.log)"
    fi
  done
  for edge in start end; do
    grep -q '^ERROR' "$build/$run.$edge.log" && fail "$run: errors in $build/$run.$edge.log"
    grep -q '^DUMP END ' "$build/$run.$edge.log" || fail "$run: $build/$run.$edge.log ends before its stop time"
  done
  python3 scripts/idle_power_saif.py window "$build/$run.start.saif" "$build/$run.end.saif" "$build/$run.saif" \
    > "$build/$run.window.log" 2>&1 || { cat "$build/$run.window.log"; fail "$run: no activity window"; }
  rm -f "$build/$run.start.saif" "$build/$run.end.saif"
  length=$(sed -n 's/^saif: [0-9]* nets over \([0-9]*\) ps$/\1/p' "$build/$run.window.log")
  [[ $length == $(( (to - from) * 1000 )) ]] || fail "$run: the activity covers ${length:-no} ps, not the window"
  echo "note: $run dumped in $(( SECONDS - start )) s, $(cat "$build/$run.window.log")"
done

# power at the typical corner
for run in idle workload; do
  start=$SECONDS
  POWER_RUN=$run POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SAIF=$build/$run.saif POWER_SCOPE=$scope \
    POWER_REPORTS=$build/reports timeout 1800 openroad -no_splash -exit scripts/idle_power.tcl \
    > "$build/$run.power.log" 2>&1
  status=$?
  (( status == 124 )) && fail "$run: openroad time-out after 1800 s (log in $build/$run.power.log)"
  (( status != 0 )) && { grep -i 'error' "$build/$run.power.log" | head -n 5; fail "$run: openroad exit status $status (log in $build/$run.power.log)"; }
  grep -q "^power: $run total " "$build/$run.power.log" || fail "$run: no power figures in $build/$run.power.log"
  if [[ $spef != none ]] && grep -i 'warning' "$build/$run.power.log" | grep -qF "$(basename "$spef")"; then
    fail "$run: warnings on $spef (log in $build/$run.power.log)"
  fi
  echo "note: $run power read in $(( SECONDS - start )) s"
done

# standard cells are the sequential, combinational and clock groups
awk -v limit="$limit" '
  $1 == "power:" && $3 == "annotated" {annotated[$2] = $4; pins[$2] = $6}
  $1 == "power:" && $4 == "internal" {power[$2, $3] = $11}
  END {
    for (r = 1; r <= 2; r++) {
      run = r == 1 ? "idle" : "workload"
      if (!(run in pins) || !((run, "total") in power)) {print "missing figures for " run; exit 1}
      cells[run] = power[run, "sequential"] + power[run, "combinational"] + power[run, "clock"]
      printf "%-8s standard cells %8.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %d of %d pins annotated\n",
        run, 1e3 * cells[run], 1e3 * power[run, "sequential"], 1e3 * power[run, "combinational"],
        1e3 * power[run, "clock"], 1e3 * power[run, "macro"], annotated[run], pins[run]
      if (annotated[run] < 0.95 * pins[run]) {print "only " annotated[run] " of " pins[run] " pins annotated in " run; bad = 1}
    }
    if (cells["workload"] <= 0) {print "no full-load power"; exit 1}
    ratio = 100 * cells["idle"] / cells["workload"]
    printf "RATIO %.2f %.3f %.3f\n", ratio, 1e3 * cells["idle"], 1e3 * cells["workload"]
    exit bad
  }' "$build/idle.power.log" "$build/workload.power.log" > "$build/summary.txt"
status=$?
grep -v '^RATIO' "$build/summary.txt"
(( status == 0 )) || fail "power figures incomplete (logs in $build)"
read -r _ ratio idle_mw workload_mw <<< "$(grep '^RATIO' "$build/summary.txt")"
[[ -n $ratio ]] || fail "no ratio computed"
verdict="idle standard-cell power $idle_mw mW is $ratio% of full load $workload_mw mW (limit $limit%)"
[[ $spef == none ]] && verdict+=", without parasitics"
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN {exit !(ratio <= limit)}'; then
  echo "IDLE POWER PASS: $verdict"
  exit 0
fi
fail "$verdict"
