#!/bin/bash
# ============================================================================
# clock_slew.sh: clock network slew in every mode and corner
# ============================================================================

set -u
usage="usage: [MODES=...] [CORNERS=...] [LIMIT_PS=N] [CASE_FILE=F] scripts/clock_slew.sh DATABASE.odb [SPEF_DIR]   (default build/signoff/tdmr_det/parasitics)"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "$usage"
    echo "FAIL clock_slew bad arguments"
    exit 2
fi
database=$1
spef_dir=${2:-build/signoff/tdmr_det/parasitics}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
out_dir=build/checks/clock_slew
mkdir -p "$out_dir"

fail() {
    echo "FAIL clock_slew $*"
    exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$database" ] || fail "missing database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# One session per mode and corner
failed=0
sessions=0
worst=none
for mode in $modes; do
    for corner in $corners; do
        sessions=$((sessions + 1))
        spef=$spef_dir/$corner.spef
        if [ ! -f "$spef" ]; then
            echo "FAIL clock_slew $mode $corner missing SPEF $spef"
            failed=$((failed + 1))
            continue
        fi
        log=$out_dir/$(basename "$database" .odb)_${mode}_$corner${CASE_FILE:+_$(basename "$CASE_FILE" .tcl)}.log
        DB_FILE=$database SPEF_FILE=$spef MODE=$mode CORNER=$corner timeout 1200 \
            openroad -no_init -exit -threads 2 scripts/clock_slew.tcl > "$log" 2>&1
        status=$?
        grep -E "^(clock_slew:|PASS clock_slew|FAIL clock_slew)" "$log"
        slew=$(tail -1 "$log" | sed -nE 's/^(PASS|FAIL) clock_slew .* pins, worst ([0-9.]+) ps.*/\2/p')
        if [ -n "$slew" ] && { [ "$worst" = none ] || awk "BEGIN { exit !($slew > ${worst%% *}) }"; }; then
            worst="$slew ps ($mode $corner)"
        fi
        case "$(tail -1 "$log")" in
            "PASS clock_slew"*)
                if [ $status -ne 0 ]; then
                    echo "FAIL clock_slew $mode $corner openroad exit $status after a pass ($log)"
                    failed=$((failed + 1))
                fi ;;
            "FAIL clock_slew"*) failed=$((failed + 1)) ;;
            *)
                echo "FAIL clock_slew $mode $corner openroad stopped (exit $status, $log)"
                failed=$((failed + 1)) ;;
        esac
    done
done

[ $sessions -gt 0 ] || fail "no mode or corner given"
[ $failed -eq 0 ] || fail "$failed of $sessions mode and corner sessions failed, worst slew $worst"
echo "PASS clock_slew $sessions mode and corner sessions, worst slew $worst"
