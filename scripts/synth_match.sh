#!/bin/bash
# ============================================================================
# synth_match.sh: synthesized netlist against the RTL-compared one
# ============================================================================

set -u
fail() {
    echo "FAIL synth_match $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/synth_match.sh NETLIST REFERENCE"
[ -f "$1" ] || fail "missing netlist $1"
[ -f "$2" ] || fail "missing reference $2"
command -v sha256sum > /dev/null || fail "missing tool sha256sum"

expected=$(grep -v '^#' "$2" | awk 'NF {print $1; exit}')
[[ "$expected" =~ ^[0-9a-f]{64}$ ]] || fail "no hash in $2"
actual=$(sha256sum "$1" | awk '{print $1}')
[ "$actual" = "$expected" ] || fail "$1 is $actual, the RTL-compared netlist is $expected"
echo "PASS synth_match $1 equals the netlist of $2"
