#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT SELFTEST FAIL: $*"
  exit 1
}
source scripts/gate_level_lib.sh || fail "cannot read scripts/gate_level_lib.sh"

netlist=build/flow/final.v
chains=build/flow/scan_chains.txt
while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
for file in "$netlist" "$chains" tests/scan/swap_links.py scripts/scan_shift.sh; do
  [[ -f $file ]] || fail "$file not found"
done
inputs=build/gate_level/selftest/scan
rm -rf "$inputs"
mkdir -p "$inputs" || fail "cannot create $inputs"

# scan inputs of two chains of equal length exchanged at position 100
python3 tests/scan/swap_links.py "$netlist" "$chains" 100 "$inputs/swapped.v" || fail "no swapped netlist"
expect scan_shift swapped '^SCAN SHIFT FAIL: 2 of 16 chains wrong' --netlist "$inputs/swapped.v" --chains "$chains"

# the last flip-flop of the last chain left out of the chain list
sed '$d' "$chains" > "$inputs/short_chains.txt"
expect scan_shift short '^SCAN SHIFT FAIL: [0-9]+ flip-flops listed in .*, [0-9]+ in ' --netlist "$netlist" --chains "$inputs/short_chains.txt"

echo "SCAN SHIFT SELFTEST PASS: the check fails on swapped links and on a short chain list"
