#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
source scripts/gate_level_lib.sh || fail "cannot read scripts/gate_level_lib.sh"

netlist=build/flow/final.v
chains=build/flow/scan_chains.txt
build=build/gate_level/scan
while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $build == build/gate_level/* ]] || fail "the build folder must lie under build/gate_level"

# tools
for tool in verilator yosys tclsh timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

for file in "$netlist" "$chains" build/kit/kit.tcl tests/scan/scan_shift_tb.sv tests/scan/clock_gate_cells.v \
    rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
echo "note: netlist $netlist, chain list $chains"

# chain list
# one line a flip-flop: chain, position from scan_in and instance name
awk -v lengths="$build/lengths.hex" -v names="$build/chain_names.txt" '
  /^#/ || /^[[:space:]]*$/ {next}
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ {print "unparsed chain list line " NR ": " $0; bad = 1; next}
  $1 > 15 {print "chain " $1 " on line " NR " has no scan port"; bad = 1; next}
  $2 != count[$1] {print "chain " $1 " position " $2 " on line " NR " is out of order"; bad = 1}
  $3 in seen {print $3 " is listed twice"; bad = 1}
  {seen[$3] = 1; count[$1]++; print $1, $2, $3 > names}
  END {
    for (c = 0; c < 16; c++) {
      if (!count[c]) {print "chain " c " is empty"; bad = 1}
      printf "%08x\n", count[c] > lengths
    }
    exit bad
  }' "$chains" > "$build/chain_list.log" || { head -n 5 "$build/chain_list.log"; fail "bad chain list $chains"; }
listed=$(wc -l < "$build/chain_names.txt")

# flip-flops in the netlist
# the chain list gives names without the backslash and closing space of an
# escaped identifier
awk '
  /^[[:space:]]+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / {
    cell = $1; name = $2; sub(/^\\/, "", name)
    if (cell ~ /^(SDF|DFF)/) print name, cell > "/dev/stdout"
    if (cell ~ /^(DHL|DLL)/) print name, cell > "/dev/stderr"
  }' "$netlist" > "$build/netlist_flops.txt" 2> "$build/netlist_latches.txt"
flops=$(wc -l < "$build/netlist_flops.txt")
latches=$(wc -l < "$build/netlist_latches.txt")
(( flops > 0 )) || fail "no flip-flops found in $netlist"
(( latches == 0 )) || fail "$latches latches in $netlist, which no chain holds"
awk '$2 !~ /^SDFH/ {print "no scan flip-flop: " $1 " (" $2 ")"}' "$build/netlist_flops.txt" > "$build/unscanned.txt"
[[ -s $build/unscanned.txt ]] && { head -n 5 "$build/unscanned.txt"; fail "$(wc -l < "$build/unscanned.txt") flip-flops of $netlist have no scan input"; }
awk 'NR == FNR {flop[$1] = 1; next} !($3 in flop) {print $3}' "$build/netlist_flops.txt" "$build/chain_names.txt" \
  > "$build/unknown.txt"
[[ -s $build/unknown.txt ]] && { head -n 5 "$build/unknown.txt"; fail "$(wc -l < "$build/unknown.txt") listed flip-flops are not in $netlist"; }
(( listed == flops )) || fail "$listed flip-flops listed in $chains, $flops in $netlist"
echo "note: $flops flip-flops in the netlist and in the chain list"

# flip-flop outputs by chain position
awk '{printf "  assign flop_qn[%d][%d] = dut.\\%s .QN;\n", $1, $2, $3}' "$build/chain_names.txt" \
  > "$build/chain_flops.svh"

# cell models
# functions from the kit's Liberty at the typical corner, the clock gates from
# the check's own model, and empty modules for the physical cells
liberty_models "$build/cells.v"
model_check "$build" "$netlist" "$build/cells.v"

# build
cpus=$(nproc)
jobs=$(( cpus < 4 ? cpus : 4 ))
start=$SECONDS
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift -I"$build" \
  "$build/cells.v" tests/scan/clock_gate_cells.v rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv \
  "$build/physical_cells.v" "$netlist" tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1
status=$?
(( status == 124 )) && fail "verilator time-out after 3600 s (log in $build/build.log)"
(( status == 0 )) && [[ -x $build/obj/scan_shift ]] || { grep '%Error' "$build/build.log" | head -n 10; fail "verilator exit status $status (log in $build/build.log)"; }
echo "note: built in $(( SECONDS - start )) s"

# run
start=$SECONDS
timeout 1200 "$build/obj/scan_shift" +lengths="$build/lengths.hex" > "$build/run.log" 2>&1
status=$?
(( status == 124 )) && fail "time-out after 1200 s (log in $build/run.log)"
(( status != 0 )) && { tail -n 20 "$build/run.log"; fail "simulation exit status $status"; }
echo "note: shifted in $(( SECONDS - start )) s"

# every line of the run must be one of the bench's own or the simulator's report
number='[0-9]+'
pattern="^(CHAIN $number listed $number measured $number inversion (odd|even) expected (odd|even) fits $number wrong_flops $number"
pattern+="|ERROR .*|END chains $number flops $number cycles $number errors $number"
pattern+="|- [^ ]*scan_shift_tb.sv:$number: Verilog \\\$finish|- S i m u l a t i o n   R e p o r t: .*|- Verilator: .*)$"
unparsed=$(grep -Ev "$pattern" "$build/run.log")
[[ -z $unparsed ]] || { echo "$unparsed" | head -n 10; fail "unparsed lines in $build/run.log"; }
[[ $(grep -c '^END ' "$build/run.log") == 1 ]] || fail "the run never reached its end"
[[ $(grep -c '^CHAIN ' "$build/run.log") == 16 ]] || fail "$(grep -c '^CHAIN ' "$build/run.log") of 16 chains reported"

read -r _ _ reported_chains _ shifted_flops _ cycles _ errors <<< "$(grep '^END ' "$build/run.log")"
grep -E '^CHAIN ' "$build/run.log" | awk '{printf "chain %2d: %4d flops listed, %4d measured, %s\n", $2, $4, $6, $8}'
grep '^ERROR ' "$build/run.log" | head -n 20
(( shifted_flops == flops )) || fail "$shifted_flops flip-flops shifted, $flops in the netlist"
(( errors == 0 )) || fail "$errors of 16 chains wrong after $cycles shift cycles"
echo "SCAN SHIFT PASS: 16 chains, $flops flip-flops, each chain at its listed length and inversion after $cycles shift cycles"
exit 0
