#!/usr/bin/env bash
# ==== wire_breakdown_fault.sh: wire record fails on a short sum ==============

set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One routed net of 50 um against a sign-off figure of 60 um
{
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "COMPONENTS 2 ;"
    echo "- driver INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
    echo "- u_lane0.load INVx1_ASAP7_75t_R + PLACED ( 50000 0 ) N ;"
    echo "END COMPONENTS"
    echo "NETS 1 ;"
    echo "- wire ( driver Y ) ( u_lane0.load A ) + USE SIGNAL"
    echo "  + ROUTED M2 ( 0 0 ) ( 30000 * )"
    echo "  NEW M3 ( 30000 0 ) ( * 20000 ) ;"
    echo "END NETS"
} > "$work/short.def"
echo '{"figures": {"wire_length_um": 60.0}}' > "$work/report.json"

if python3 scripts/wire_breakdown.py --def "$work/short.def" --report "$work/report.json" "$@" > "$work/out.txt" 2>&1; then
    cat "$work/out.txt"
    echo "wire_breakdown_fault: the record passed a sum 10 um short"
    exit 1
fi
grep -q "sum 50.0, difference -10.0" "$work/out.txt" && grep -q "misses the sign-off figure" "$work/out.txt" \
    || { cat "$work/out.txt"; echo "wire_breakdown_fault: the record failed for another reason"; exit 1; }
echo "wire_breakdown_fault: short wire sum rejected as expected"
