#!/bin/bash
# ============================================================================
# cmd_lost_mutants.sh: hand mutants of cmd_lost against the bench
# ============================================================================

set -u
usage="usage: [DESIGN_FILE=FILE] scripts/cmd_lost_mutants.sh MUTANT_DIR [OUT_DIR]"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "$usage"
    echo "FAIL cmd_lost_mutants bad arguments"
    exit 2
fi
mutant_dir=$1
out_dir=${2:-build/checks/cmd_lost_mutants}
threads=4
runs="ring cmd_lost"

fail() {
    echo "FAIL cmd_lost_mutants $*"
    exit 1
}

for tool in verilator patch python3 timeout make; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
case "$out_dir" in
    build/?*) ;;
    *) fail "output folder $out_dir is not under build/" ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

mutants=$(ls "$mutant_dir"/*.patch 2> /dev/null)
[ -n "$mutants" ] || fail "no mutant patches in $mutant_dir"

# Sources
# The design file sits in the folder whose rtl/ and sim/ it names.
design_file=${DESIGN_FILE:-design.json}
[ -f "$design_file" ] || fail "missing design file $design_file"
copy_dir=$(dirname "$design_file")
if [ "$copy_dir" = . ]; then
    rtl_prefix=rtl/
else
    rtl_prefix=$copy_dir/rtl/
fi
mapfile -t design < <(python3 - "$design_file" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print("yes" if "+test=ring" in bench["plusargs"] else "no")
EOF
)
[ ${#design[@]} -eq 5 ] || fail "$design_file not read"
rtl_files=${design[0]}
bench_files=${design[1]}
bench_top=${design[2]}
period=${design[3]}

# The cases count in sign-off only through the ring run of its list.
[ "${design[4]}" = yes ] || fail "$design_file lists no run +test=ring"
for file in $rtl_files $bench_files; do
    [ -f "$file" ] || fail "missing source $file"
done
case " $rtl_files " in
    *" ${rtl_prefix}ring_node.sv "*) ;;
    *) fail "$design_file names no ${rtl_prefix}ring_node.sv" ;;
esac
models=$(ls "$copy_dir"/sim/fakeram7_*.sv "$copy_dir"/sim/TIE*_ASAP7_75t_L.sv 2> /dev/null)
[ -n "$models" ] || fail "no SRAM or tie cell models in $copy_dir/sim"

# Build and runs
# The flags are those of the sign-off bench build. The C++ is compiled
# without optimization, which halves the build and costs a few seconds of
# simulation.
build_bench() {
    local dir=$1 rtl=$2
    timeout 600 verilator --binary --timing --timescale 1ns/1ps -j $threads --top-module "$bench_top" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --Mdir "$dir/obj" -o bench -CFLAGS -O0 \
        $models $rtl $bench_files > "$dir/build.log" 2>&1
}

# A run passes on a last bench line BENCH PASS and is caught on BENCH FAIL,
# both after a normal exit. A crash or time-out is neither.
run_bench() {
    local dir=$1 test=$2 log=$1/$2.log status
    timeout 120 "$dir/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "timeout"
    elif [ $status -ne 0 ] || grep -q "^%Error" "$log"; then
        echo "stopped"
    elif grep -q "^BENCH FAIL $test" "$log"; then
        echo "fail"
    elif [ "$(grep "^BENCH" "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "pass"
    else
        echo "stopped"
    fi
}

start=$SECONDS

# Unmutated copy
reference=$out_dir/unmutated
mkdir -p "$reference"
build_bench "$reference" "$rtl_files" || fail "unmutated copy did not build ($reference/build.log)"
for test in $runs; do
    result=$(run_bench "$reference" $test)
    [ "$result" = pass ] || fail "unmutated copy: run $test gave $result ($reference/$test.log)"
done
echo "cmd_lost_mutants: unmutated copy passes runs ring and cmd_lost"

# Mutants
total=0
caught=0
problems=()
for mutant in $mutants; do
    label=$(basename "$mutant" .patch)
    dir=$out_dir/$label
    total=$((total + 1))
    mkdir -p "$dir"
    cp -r "$copy_dir/rtl" "$dir/rtl"
    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dir" < "$mutant" > "$dir/patch.log" 2>&1; then
        problems+=("$label patch does not apply ($dir/patch.log)")
        continue
    fi
    if diff -rq "$copy_dir/rtl" "$dir/rtl" > /dev/null; then
        problems+=("$label patch changes no RTL")
        continue
    fi
    if ! build_bench "$dir" "${rtl_files//"$rtl_prefix"/$dir/rtl/}"; then
        problems+=("$label did not build ($dir/build.log)")
        continue
    fi

    failed=()
    stopped=()
    for test in $runs; do
        result=$(run_bench "$dir" $test)
        case "$result" in
            fail) failed+=("$test") ;;
            pass) ;;
            *) stopped+=("$test $result") ;;
        esac
    done
    if [ ${#stopped[@]} -gt 0 ]; then
        problems+=("$label run ${stopped[*]}, logs in $dir")
    elif [ ${#failed[@]} -eq 0 ]; then
        echo "cmd_lost_mutants: $label SURVIVED runs ring and cmd_lost"
        problems+=("$label SURVIVED")
    else
        caught=$((caught + 1))
        first=$(grep -m1 "^BENCH FAIL ${failed[0]}" "$dir/${failed[0]}.log" | sed -E 's/^.* det cycle [0-9]+: //; s/ +$//')
        by=${failed[0]}
        for test in "${failed[@]:1}"; do
            by="$by and $test"
        done
        echo "cmd_lost_mutants: $label caught by $by ($first)"
    fi
done

# Verdict
elapsed=$((SECONDS - start))
if [ ${#problems[@]} -gt 0 ]; then
    for problem in "${problems[@]}"; do
        echo "FAIL cmd_lost_mutants $problem"
    done
    fail "$caught of $total mutants caught in $elapsed s"
fi
echo "PASS cmd_lost_mutants $caught of $total mutants caught in $elapsed s"
