#!/bin/bash
# ============================================================================
# scan_shift.sh: shift simulation through every scan chain
# ============================================================================

set -u
usage="usage: scripts/scan_shift.sh DATABASE.odb [OUT_DIR]   (CASE_FILE=script.tcl alters the design first)"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "$usage"
    echo "FAIL scan_shift no database given"
    exit 2
fi
db_file=$1
out_dir=${2:-build/checks/scan_shift}
threads=4

fail() {
    echo "FAIL scan_shift $*"
    exit 1
}

for tool in openroad yosys verilator timeout; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -f "$db_file" ] || fail "missing database $db_file"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
case "$out_dir" in
    build/?*) ;;
    *) fail "output folder $out_dir is not under build/" ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Netlist and traced chains
DB_FILE=$db_file OUT_DIR=$out_dir CASE_FILE=${CASE_FILE:-} timeout 600 \
    openroad -no_init -exit -threads $threads scripts/scan_shift.tcl > "$out_dir/trace.log" 2>&1
status=$?
grep "^scan_shift:" "$out_dir/trace.log"
[ $status -eq 0 ] || fail "chain trace failed (exit $status, $out_dir/trace.log)"
[ "$(wc -l < "$out_dir/chains.txt")" -eq 8 ] || fail "trace gave $(wc -l < "$out_dir/chains.txt") chains, not 8"

# Cell models from Liberty
# Functions come from the kit's typical Liberty of every threshold voltage.
# Yosys leaves out the clock gates (statetable), which are modelled below.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
: > "$out_dir/models.ys"
for vt in RVT LVT SLVT; do
    for lib in $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
               $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
        [ -f "$lib" ] || fail "missing Liberty $lib"
        echo "read_liberty -ignore_miss_func $lib" >> "$out_dir/models.ys"
    done
done
echo "write_verilog -noattr $out_dir/cells.v" >> "$out_dir/models.ys"
timeout 300 yosys -q -s "$out_dir/models.ys" > "$out_dir/models.log" 2>&1 \
    || fail "cell models not written ($out_dir/models.log)"

# Clock gates
# The gate's latch is open while CLK is low, and SE forces it open.
for cell in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$out_dir/netlist.v" | sort -u); do
    cat >> "$out_dir/cells.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Build
# The C++ is compiled without optimization, which halves the build; the
# shift itself takes seconds either way.
macros=$(ls sim/fakeram7_*.sv)
timeout 1800 verilator --binary --timing -j $threads --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --Mdir "$out_dir/obj" -o scan_shift_sim -CFLAGS -O0 \
    scripts/scan_shift_tb.sv "$out_dir/netlist.v" "$out_dir/cells.v" $macros \
    > "$out_dir/build.log" 2>&1 || fail "simulation build failed ($out_dir/build.log)"

# Shift
arguments=""
longest=0
while read -r index clock length inverted; do
    arguments="$arguments +length$index=$length +inverted$index=$inverted"
    [ "$length" -gt "$longest" ] && longest=$length
done < "$out_dir/chains.txt"
shifts=$((longest + 256))
timeout 900 "$out_dir/obj/scan_shift_sim" $arguments +shifts=$shifts > "$out_dir/sim.log" 2>&1
status=$?
grep "^scan_shift:" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulation stopped (exit $status, $out_dir/sim.log)"
grep -q "^scan_shift: simulation done, 0 chains failed" "$out_dir/sim.log" \
    || fail "$(grep -c '^scan_shift: chain .*:' "$out_dir/sim.log") of 8 chains failed the shift"
[ "$(grep -c '^scan_shift: chain [0-7] shifts' "$out_dir/sim.log")" -eq 8 ] || fail "not every chain reported"

summary=$(awk '{printf "%s%d:%d", (NR > 1 ? " " : ""), $1, $3}' "$out_dir/chains.txt")
flops=$(awk '{total += $3} END {print total}' "$out_dir/chains.txt")
echo "PASS scan_shift 8 chains, $flops flops, $shifts shifts, lengths $summary"
