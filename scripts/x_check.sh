#!/bin/bash
# ============================================================================
# x_check.sh: four-state reset simulation of the RTL in Icarus
# ============================================================================

set -u
usage="usage: scripts/x_check.sh [OUT_DIR]"
if [ $# -gt 1 ]; then
    echo "$usage"
    echo "FAIL x_check bad arguments"
    exit 2
fi
out_dir=${1:-build/checks/x_check}

fail() {
    echo "FAIL x_check $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
case "$out_dir" in
    build/?*) ;;
    *) fail "output folder $out_dir is not under build/" ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Sources from design.json, or DESIGN_FILE for a revision, with the SRAM
# and tie cell models
design_file=${DESIGN_FILE:-design.json}
[ -f "$design_file" ] || fail "missing design file $design_file"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design_file") \
    || fail "$design_file not read"
for file in $files; do
    [ -f "$file" ] || fail "missing source $file"
done

# Build
# Icarus prints a 'sorry' for every constant select in an always_comb
# sensitivity list; those are kept out of the summary.
timeout 300 iverilog -g2012 -o "$out_dir/x_check.vvp" -s x_check_tb \
    $files sim/fakeram7_*.sv sim/TIE*_ASAP7_75t_L.sv scripts/x_check_tb.sv > "$out_dir/build.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out_dir/build.log" | grep -E "error|sorry" | sort -u | head -20
[ $status -eq 0 ] || fail "Icarus did not compile the RTL (exit $status, $out_dir/build.log)"

# Simulate
timeout 600 vvp -n "$out_dir/x_check.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep "^x_check:" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulation stopped (exit $status, $out_dir/sim.log)"
summary=$(grep "with an unknown control output" "$out_dir/sim.log") || fail "no summary in $out_dir/sim.log"
read -r det_samples ring_samples unknown <<< \
    "$(echo "$summary" | sed -E 's/^x_check: ([0-9]+) det_clk and ([0-9]+) ring_clk samples from reset on, ([0-9]+) .*/\1 \2 \3/')"
[ "$det_samples" -gt 0 ] && [ "$ring_samples" -gt 0 ] || fail "no samples after reset"
[ "$unknown" -eq 0 ] || fail "$unknown samples with an unknown control output"
echo "PASS x_check 0 unknown control outputs in $det_samples det_clk and $ring_samples ring_clk cycles from the time each reset acts"
