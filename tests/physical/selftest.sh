#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=build/physical_checks/selftest
mkdir -p "$out"
openroad=${OPENROAD:-openroad}
cases=0
caught=0

# expect NAME PREFIX PATTERN ENV... -- COMMAND...
expect() {
    local name=$1 prefix=$2 pattern=$3
    shift 3
    local settings=()
    while [ "$1" != "--" ]; do
        settings+=("$1")
        shift
    done
    shift
    cases=$((cases + 1))
    local status=0
    env "${settings[@]}" "$@" > "$out/$name.log" 2>&1 || status=$?
    local verdict
    verdict=$(grep -E "^$prefix: (PASS|FAIL)" "$out/$name.log" | tail -n 1)
    if [ "$status" -ne 0 ] && [[ "$verdict" == "$prefix: FAIL"* ]] && grep -qE "$pattern" "$out/$name.log"; then
        caught=$((caught + 1))
        echo "selftest $name: failed as expected: $(grep -E -m 1 "$pattern" "$out/$name.log" | cut -c 1-240)"
    else
        echo "selftest $name: NOT CAUGHT (exit $status): ${verdict:-no verdict}, see $out/$name.log"
    fi
}

# the newest database that the flow has written
database=""
build=${FLOW_BUILD:-build/flow}
for stage in final route cts place floorplan; do
    if [ -f "$build/$stage.odb" ]; then
        database=$build/$stage.odb
        break
    fi
done

expect outline_utilization "floorplan check" "^FAIL utilization" FLOORPLAN_DB="$build/place.odb" UTILIZATION_TOLERANCE=0.001 -- \
    $openroad -no_splash -exit scripts/check_floorplan.tcl
expect outline_document "floorplan check" "has no core row" FLOORPLAN_DB="$build/place.odb" FLOORPLAN_DOC=tests/cases/physical/floorplan_without_outline.rst -- \
    $openroad -no_splash -exit scripts/check_floorplan.tcl

expect port_clocks_corrupt "port clocks" "is not a clock arrival" PORT_CLOCK_TABLES=tests/cases/physical/port_clocks -- \
    python3 scripts/check_port_clocks.py
expect port_clocks_skewed "port clocks" "luma_a skew 52.0 ps at slow \(bar 37\)" PORT_CLOCK_TABLES=tests/cases/physical/port_clocks_skewed -- \
    python3 scripts/check_port_clocks.py

env PHYSICAL_DB="$database" SWAPPED_DB="$out/slvt.odb" $openroad -no_splash -exit tests/physical/swap_to_slvt.tcl > "$out/swap.log" 2>&1
expect vt_swapped "vt share" "vt share: FAIL, SLVT" PHYSICAL_DB="$out/slvt.odb" -- \
    $openroad -no_splash -exit scripts/check_vt_share.tcl

expect rc_unrouted "rc table" "too few to measure" PHYSICAL_DB="$build/place.odb" -- \
    $openroad -no_splash -exit scripts/check_rc_table.tcl

expect endpoints_missing "endpoints" "1 missing at sign-off" GLOBAL_SLACKS=tests/cases/physical/endpoints/global.tsv \
    FINAL_SLACKS=tests/cases/physical/endpoints/final.tsv ENDPOINT_COUNT=10 -- python3 scripts/check_endpoints.py
expect endpoints_corrupt "endpoints" "is not a slack and a pin" GLOBAL_SLACKS=tests/cases/physical/endpoints/global.tsv \
    FINAL_SLACKS=tests/cases/physical/endpoints/final_corrupt.tsv ENDPOINT_COUNT=10 -- python3 scripts/check_endpoints.py

expect stages_apart "stage margins" "clock tree 74.3 - 10 = 64.3 ps \(\+54.3\)" STAGE_LOGS=tests/cases/physical/stage_logs \
    SIGNOFF_REPORT=tests/cases/physical/signoff_report.json -- python3 scripts/check_stage_margins.py
expect stages_unparsed "stage margins" "has no setup WNS line" STAGE_LOGS=tests/cases/physical/stage_logs_without_cts \
    SIGNOFF_REPORT=tests/cases/physical/signoff_report.json -- python3 scripts/check_stage_margins.py

echo "physical checks selftest: $([ "$caught" -eq "$cases" ] && echo PASS || echo FAIL), $caught of $cases bad inputs caught (swapped database from $database)"
[ "$caught" -eq "$cases" ]
