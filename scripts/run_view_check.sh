#!/bin/bash
# ============================================================================
# run_view_check.sh: one view check with its log and verdict
# ============================================================================

set -u
usage="usage: [EXPECT_FAIL=TEXT] scripts/run_view_check.sh NAME LOG COMMAND..."
if [ $# -lt 3 ]; then
    echo "$usage"
    echo "FAIL views bad arguments"
    exit 2
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

fail() {
    echo "FAIL $name $*"
    exit 1
}

command -v "$1" > /dev/null || fail "missing tool $1"
timeout 1800 "$@" > "$log" 2>&1
status=$?
# A bad input can fail on many items, so only the first few are shown.
if [ -n "${EXPECT_FAIL:-}" ]; then
    grep -E "^($name:|PASS $name|FAIL $name)" "$log" | head -12
else
    grep -E "^($name:|PASS $name|FAIL $name)" "$log"
fi
verdict=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -1)

# Bad input
# The check must stop with a failure that names the broken item, so that a
# crash or an unrelated failure does not count as a rejection.
if [ -n "${EXPECT_FAIL:-}" ]; then
    case "$verdict" in
        "PASS $name"*) fail "passed a bad input ($log)" ;;
        "FAIL $name"*)
            grep -E "^FAIL $name" "$log" | grep -qF -- "$EXPECT_FAIL" \
                || fail "rejected the bad input, but not for '$EXPECT_FAIL' ($log)"
            echo "$name: bad input rejected, $(grep -cE "^FAIL $name" "$log") failures" ;;
        *) fail "stopped on the bad input (exit $status, $log)" ;;
    esac
    exit 0
fi

case "$verdict" in
    "PASS $name"*) [ $status -eq 0 ] || fail "exit $status after a pass ($log)" ;;
    "FAIL $name"*) exit 1 ;;
    *) fail "stopped (exit $status, $log)" ;;
esac
