#!/bin/sh
# ============================================================================
# check_record_width.sh: elaborate traceback at M = 6 to 9
# ============================================================================
# A record wider than 128 bits must stop elaboration, so the last case sets
# 8-bit merge values at M = 9 (144 bits) and must fail. Verilator reads the
# job entry's block-end flag, set from another field of the same struct, as
# a combinational loop (UNOPTFLAT); synthesis finds none, so that warning
# does not stop the lint.

set -u
out=${RECORD_WIDTH_DIR:-build/record_width}
rm -rf "$out"
mkdir -p "$out"
status=0

elaborate() {
    dir="$out/$1"
    mkdir -p "$dir"
    sed -e "s/localparam int M = [0-9]*;/localparam int M = $2;/" \
        -e "$3" rtl/tdmr_pkg.sv > "$dir/tdmr_pkg.sv"
    verilator --lint-only -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module traceback \
        "$dir/tdmr_pkg.sv" rtl/clk_gate.sv rtl/sram_128x64.sv sim/fakeram7_128x64.sv \
        rtl/traceback.sv > "$dir/lint.log" 2>&1
}

# Legal sizes
for size in 6 7 8 9; do
    if elaborate "m$size" "$size" "s/^//"; then
        echo "record width M=$size: elaborates"
    else
        echo "record width M=$size: FAILED to elaborate (see $out/m$size/lint.log)"
        status=1
    fi
done

# Record of 144 bits
wide="s/(M <= 8) ? 6 : 4;/(M <= 8) ? 6 : 8;/"
if elaborate m9_wide 9 "$wide"; then
    echo "record width M=9 with 8-bit merge values: elaborated, but must be refused"
    status=1
elif cmp -s "$out/m9/tdmr_pkg.sv" "$out/m9_wide/tdmr_pkg.sv"; then
    echo "record width M=9 with 8-bit merge values: the package has no such width rule to change"
    status=1
elif grep -qi "record" "$out/m9_wide/lint.log"; then
    echo "record width M=9 with 8-bit merge values: refused as expected"
else
    echo "record width M=9 with 8-bit merge values: failed for another reason (see $out/m9_wide/lint.log)"
    status=1
fi

exit $status
