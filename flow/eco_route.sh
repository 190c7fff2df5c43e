#!/bin/sh
# Runs the ECO's detailed routing (flow/eco_route.tcl) until it routes.
# Usage: eco_route.sh BUILD LOGS BACKEND...
# An attempt that stops with DRT-1231 (a pin without an access point) is run
# again with the wires of those pins' nets cleared as well. Three attempts
# keep the other nets' wires; the fourth routes every signal net again.
# A stop of any other kind, or one that names no pin, ends the stage.
set -eu
build=$1
logs=$2
shift 2
pins=$build/eco_route_pins.txt
: > "$pins"
attempt=1
while [ "$attempt" -le 4 ]; do
    log=$logs/eco_route_$attempt.log
    full=0
    if [ "$attempt" -eq 4 ]; then
        full=1
    fi
    echo "eco route: attempt $attempt, full route $full, $(wc -l < "$pins") pins listed"
    if ECO_ROUTE_PINS=$pins ECO_ROUTE_FULL=$full "$@" flow/eco_route.tcl > "$log" 2>&1; then
        cp "$log" "$logs/eco_route.log"
        grep '^eco route' "$log"
        grep 'Total wire length' "$log" | tail -n 1 || true
        exit 0
    fi
    new=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$new" ]; then
        tail -n 30 "$log"
        echo "eco route: attempt $attempt stopped without a DRT-1231 pin" >&2
        exit 1
    fi
    echo "$new" | tee -a "$pins"
    attempt=$((attempt + 1))
done
echo "eco route: no attempt routed" >&2
exit 1
