#!/bin/bash
# ============================================================================
# clock_insertion.sh: det_clk insertion limit, skew and port spread
# ============================================================================

set -u
usage="usage: [CORNER=SS|TT|FF] scripts/clock_insertion.sh DATABASE.odb [CORNER.spef] [LIMIT_PS]   (default SS, 350 ps)"
if [ $# -lt 1 ] || [ $# -gt 3 ]; then
    echo "$usage"
    echo "FAIL clock_insertion bad arguments"
    exit 2
fi
out_dir=build/checks/clock_insertion
mkdir -p "$out_dir"
log=$out_dir/$(basename "$1" .odb)_${CORNER:-SS}.log

fail() {
    echo "FAIL clock_insertion $*"
    exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$1" ] || fail "missing database $1"
[ -z "${2:-}" ] || [ -f "$2" ] || fail "missing SPEF $2"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

DB_FILE=$1 SPEF_FILE=${2:-} LIMIT_PS=${3:-350} timeout 1200 \
    openroad -no_init -exit -threads 4 scripts/clock_insertion.tcl > "$log" 2>&1
status=$?
grep -E "^(clock_insertion:|PASS clock_insertion|FAIL clock_insertion)" "$log"
last=$(tail -1 "$log")
case "$last" in
    "PASS clock_insertion"*) [ $status -eq 0 ] || fail "openroad exit $status after a pass ($log)" ;;
    "FAIL clock_insertion"*) exit 1 ;;
    *) fail "openroad stopped (exit $status, $log)" ;;
esac
