#!/usr/bin/env bash
# ==== check_fanout_fault.sh: the fanout check fails on a bad placement ======

set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One register driving 30 gates, and an SLVT-only cell list
{
    echo "COMPONENTS 32 ;"
    echo "- reg DFFHQNx1_ASAP7_75t_R ;"
    for index in $(seq 1 30); do echo "- gate$index INVx1_ASAP7_75t_SL ;"; done
    echo "END COMPONENTS"
    echo "NETS 1 ;"
    printf -- "- wide ( reg QN )"
    for index in $(seq 1 30); do printf " ( gate%s A )" "$index"; done
    echo " + USE SIGNAL ;"
    echo "END NETS"
} > "$work/bad.def"

if python3 scripts/check_fanout.py --def "$work/bad.def" > "$work/out.txt"; then
    cat "$work/out.txt"
    echo "check_fanout_fault: the check passed a register with 30 loads"
    exit 1
fi
grep -q "drive more than 24" "$work/out.txt" && grep -q "SLVT share" "$work/out.txt" \
    || { cat "$work/out.txt"; echo "check_fanout_fault: the check failed for another reason"; exit 1; }
echo "check_fanout_fault: bad placement rejected as expected"
