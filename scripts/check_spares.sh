#!/bin/bash
# ============================================================================
# check_spares.sh: spare cells of a database against the plan
# ============================================================================

set -u
usage="usage: scripts/check_spares.sh DATABASE.odb [OUT_DIR]   (CASE_FILE=script.tcl alters the design first)"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "$usage"
    echo "FAIL check_spares no database given"
    exit 2
fi
db_file=$1
out_dir=${2:-build/checks/check_spares}
plan_file=flow/tdmr_det/spares.tcl

fail() {
    echo "FAIL check_spares $*"
    exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$db_file" ] || fail "missing database $db_file"
[ -f "$plan_file" ] || fail "missing plan $plan_file"
case "$out_dir" in
    build/?*) ;;
    *) fail "output folder $out_dir is not under build/" ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

DB_FILE=$db_file PLAN_FILE=$plan_file OUT_DIR=$out_dir CASE_FILE=${CASE_FILE:-} timeout 600 \
    openroad -no_init -exit -threads 2 scripts/check_spares.tcl > "$out_dir/check.log" 2>&1
status=$?
grep -E "^(check_spares:|PASS check_spares|FAIL check_spares)" "$out_dir/check.log"
last=$(grep -E "^(PASS|FAIL) check_spares" "$out_dir/check.log" | tail -1)
case "$last" in
    "PASS check_spares"*) [ $status -eq 0 ] || fail "openroad exit $status after a pass ($out_dir/check.log)" ;;
    "FAIL check_spares"*) exit 1 ;;
    *) fail "openroad stopped (exit $status, $out_dir/check.log)" ;;
esac
