#!/bin/bash
# ============================================================================
# utilization.sh: placed utilization against a limit
# ============================================================================

set -u
usage="usage: scripts/utilization.sh DATABASE.odb LIMIT_PCT"
if [ $# -ne 2 ]; then
    echo "$usage"
    echo "FAIL utilization bad arguments"
    exit 2
fi
out_dir=build/checks/utilization
mkdir -p "$out_dir"
log=$out_dir/$(basename "$1" .odb).log

fail() {
    echo "FAIL utilization $*"
    exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$1" ] || fail "missing database $1"
[[ "$2" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$2' is not a number"

DB_FILE=$1 LIMIT_PCT=$2 timeout 600 openroad -no_init -exit -threads 4 scripts/utilization.tcl > "$log" 2>&1
status=$?
grep -E "^(utilization:|PASS utilization|FAIL utilization)" "$log"
last=$(tail -1 "$log")
case "$last" in
    "PASS utilization"*) [ $status -eq 0 ] || fail "openroad exit $status after a pass ($log)" ;;
    "FAIL utilization"*) exit 1 ;;
    *) fail "openroad stopped (exit $status, $log)" ;;
esac
