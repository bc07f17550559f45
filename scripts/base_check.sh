#!/bin/bash
# ============================================================================
# base_check.sh: final layout against the released base fingerprint
# ============================================================================

set -u
usage="usage: scripts/base_check.sh DATABASE.odb REFERENCE.txt [OUT_DIR]   (CASE_FILE=script.tcl alters the design first, KEEP_ITEMS=1 keeps the sorted items)"
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "$usage"
    echo "FAIL base_check bad arguments"
    exit 2
fi
db_file=$1
reference=$2
out_dir=${3:-build/checks/base}

fail() {
    echo "FAIL base_check $*"
    exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$db_file" ] || fail "missing database $db_file"
[ -f "$reference" ] || fail "missing reference $reference"
case "$out_dir" in
    build/?*) ;;
    *) fail "output folder $out_dir is not under build/" ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Fingerprint
items_dir=""
if [ "${KEEP_ITEMS:-0}" = 1 ]; then
    items_dir=$out_dir/items
fi
DB_FILE=$db_file OUT_FILE=$out_dir/fingerprint.txt ITEMS_DIR=$items_dir CASE_FILE=${CASE_FILE:-} timeout 900 \
    openroad -no_init -exit -threads 1 scripts/base_fingerprint.tcl > "$out_dir/fingerprint.log" 2>&1
status=$?
grep -E "^base_fingerprint: (case|[0-9]+ sections)" "$out_dir/fingerprint.log"
[ $status -eq 0 ] || fail "openroad stopped (exit $status, $out_dir/fingerprint.log)"
[ -f "$out_dir/fingerprint.txt" ] || fail "no fingerprint written ($out_dir/fingerprint.log)"

# Comparison by section
# Every line outside comments must hold a section name, an item count and
# a SHA-256, so that a damaged file fails instead of comparing short.
awk -v reference="$reference" -v candidate="$out_dir/fingerprint.txt" '
function parse(file, names, counts, hashes,    line, field, number, total) {
    total = 0
    number = 0
    while ((getline line < file) > 0) {
        number++
        if (line ~ /^#/ || line ~ /^[ \t]*$/) {
            continue
        }
        if (split(line, field, " ") != 3 || field[1] !~ /^[A-Za-z0-9_]+$/ || field[2] !~ /^[0-9]+$/ \
            || length(field[3]) != 64 || field[3] ~ /[^0-9a-f]/ || field[1] in counts) {
            printf "FAIL base_check unparsed line %d of %s: %s\n", number, file, line
            broken = 1
            continue
        }
        names[++total] = field[1]
        counts[field[1]] = field[2]
        hashes[field[1]] = field[3]
    }
    close(file)
    return total
}
BEGIN {
    reference_total = parse(reference, reference_names, reference_counts, reference_hashes)
    candidate_total = parse(candidate, candidate_names, candidate_counts, candidate_hashes)
    if (broken) {
        exit 1
    }
    split("cells fill pins outline", required, " ")
    for (i = 1; i <= 4; i++) {
        if (!(required[i] in reference_counts)) {
            printf "FAIL base_check reference %s lacks the %s section\n", reference, required[i]
            exit 1
        }
    }

    differ = ""
    for (i = 1; i <= reference_total; i++) {
        name = reference_names[i]
        if (!(name in candidate_counts)) {
            printf "base_check: %-8s missing             reference %9d items\n", name, reference_counts[name]
            differ = differ " " name
        } else if (candidate_counts[name] == reference_counts[name] && candidate_hashes[name] == reference_hashes[name]) {
            printf "base_check: %-8s match   %9d items, reference %9d items\n", name, candidate_counts[name], reference_counts[name]
        } else {
            printf "base_check: %-8s differ  %9d items, reference %9d items\n", name, candidate_counts[name], reference_counts[name]
            differ = differ " " name
        }
    }
    for (i = 1; i <= candidate_total; i++) {
        name = candidate_names[i]
        if (!(name in reference_counts)) {
            printf "base_check: %-8s differ  %9d items, not in the reference\n", name, candidate_counts[name]
            differ = differ " " name
        }
    }

    if (differ != "") {
        printf "FAIL base_check sections differ from %s:%s\n", reference, differ
        exit 1
    }
    printf "PASS base_check %d sections match %s\n", reference_total, reference
}'
