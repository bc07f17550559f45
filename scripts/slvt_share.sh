#!/bin/bash
# ============================================================================
# slvt_share.sh: SLVT share of the standard cells in a netlist
# ============================================================================

set -u
usage="usage: scripts/slvt_share.sh NETLIST.v|DATABASE.odb [LIMIT_PCT]   (default 25)"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "$usage"
    echo "FAIL slvt_share bad arguments"
    exit 2
fi
input=$1
limit=${2:-25}
out_dir=build/checks/slvt_share
mkdir -p "$out_dir"

fail() {
    echo "FAIL slvt_share $*"
    exit 1
}

[ -f "$input" ] || fail "missing input $input"

# Netlist of a database
case "$input" in
    *.odb)
        command -v openroad > /dev/null || fail "missing tool openroad"
        netlist=$out_dir/$(basename "$input" .odb).v
        echo "read_db $input; write_verilog $netlist" > "$out_dir/write.tcl"
        timeout 600 openroad -no_init -exit "$out_dir/write.tcl" > "$out_dir/write.log" 2>&1 \
            || fail "netlist not written from $input ($out_dir/write.log)"
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "input $input is neither .v nor .odb"
        ;;
esac

# Count
# Every instance of a kit standard cell counts, by the suffix of its master:
# _SL is SLVT, _L LVT, _R RVT, _SRAM the SRAM threshold. Taps, fill and decap
# have no logic and are left out; macros are left out. Spare cells (LVT)
# are cells of the layout and count.
awk -v limit="$limit" '
    /^[ \t]*module[ \t]/ { modules++ }
    /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/ {
        master = $1
        if (master ~ /^(module|input|output|inout|wire|reg|assign|always|initial)$/) {
            next
        }
        if (master !~ /_ASAP7_75t_[A-Z]+$/) {
            macros++
            next
        }
        if (master ~ /^(TAPCELL|FILLER|DECAP)/) {
            physical++
            next
        }
        vt = master
        sub(/.*_ASAP7_75t_/, "", vt)
        count[vt]++
        cells++
    }
    END {
        if (modules != 1) {
            printf "FAIL slvt_share %d modules in the netlist; a flat netlist is needed\n", modules
            exit 1
        }
        if (cells == 0) {
            print "FAIL slvt_share no standard cells found"
            exit 1
        }
        for (vt in count) {
            printf "slvt_share: %-5s %7d cells  %6.2f%%\n", vt, count[vt], 100.0 * count[vt] / cells
        }
        printf "slvt_share: not counted: %d taps, fill and decap, %d macros\n", physical, macros
        share = 100.0 * count["SL"] / cells
        figure = sprintf("%.2f%% SLVT (%d of %d standard cells, limit %s%%)", share, count["SL"], cells, limit)
        if (share > limit) {
            print "FAIL slvt_share " figure
            exit 1
        }
        print "PASS slvt_share " figure
    }
' "$netlist"
