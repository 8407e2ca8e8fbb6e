#!/usr/bin/env bash
# ==== power_breakdown_fault.sh: power record fails on a damaged table =======

set -uo pipefail
signoff_dir=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Lane 0's bank with no internal power, so the macro sum misses the figure
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "u_lane0.u_bank.u_macro" { $3 = "0.0" } { print }' \
    "$signoff_dir/power/instances.tsv" > "$work/instances.tsv"
if python3 scripts/power_breakdown.py --instances "$work/instances.tsv" --activity "$signoff_dir/activity/activity.tcl" \
        --report "$signoff_dir/report.json" "$@" > "$work/out.txt" 2>&1; then
    echo "power_breakdown_fault: the record passed a bank with no internal power"
    exit 1
fi
grep -q "sums miss the sign-off figures: macro_power_mw" "$work/out.txt" \
    || { tail -5 "$work/out.txt"; echo "power_breakdown_fault: the record failed for another reason"; exit 1; }

# Activity cut short inside a line
head -c 1000 "$signoff_dir/activity/activity.tcl" > "$work/activity.tcl"
if python3 scripts/power_breakdown.py --instances "$signoff_dir/power/instances.tsv" --activity "$work/activity.tcl" \
        --report "$signoff_dir/report.json" "$@" > "$work/out.txt" 2>&1; then
    echo "power_breakdown_fault: the record passed a cut activity file"
    exit 1
fi
grep -q "unparsed activity line" "$work/out.txt" \
    || { tail -5 "$work/out.txt"; echo "power_breakdown_fault: the cut activity failed for another reason"; exit 1; }
echo "power_breakdown_fault: damaged power table and activity rejected as expected"
