#!/usr/bin/env bash
# ==== timing_classes_fault.sh: setup class record fails on damaged tables ===

set -uo pipefail

# Tables of one record session, by the options of the record script
declare -A table
while [ $# -gt 0 ]; do
    table[${1#--}]=$2
    shift 2
done
for name in summary endpoints paths cells; do
    test -s "${table[$name]:-}" || { echo "timing_classes_fault: no --$name table"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0
expect() {
    local name=$1 should=$2 pattern=$3
    shift 3
    python3 scripts/timing_classes.py "$@" --out "$work/$name.rst" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$should" = pass ] && [ $status -eq 0 ]; then
        echo "ok   $name: passes"; passed=$((passed + 1))
    elif [ "$should" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log" | cut -c1-150)"; passed=$((passed + 1))
    else
        echo "FAIL $name: the record gave status $status"; tail -3 "$work/$name.log"; failed=$((failed + 1))
    fi
}

# A path line that the parser does not know, after the first pin of a path
awk '!done && /^ *-?[0-9]+\.[0-9]+ +-?[0-9]+\.[0-9]+ [\^v] / { print; print "  12.00  34.00   unknown arc description"; done = 1; next } { print }' \
    "${table[paths]}" > "$work/unparsed.rpt"

# Endpoint list and report emptied while the summary still has failing paths
head -1 "${table[endpoints]}" > "$work/endpoints.tsv"
grep '^\[' "${table[paths]}" > "$work/empty.rpt"

# Cells table without the registers where the lane forward class starts
python3 - "${table[cells]}" "$work/unmatched.tsv" <<'PYTHON'
import re, sys
sys.path.insert(0, "scripts")
from timing_classes import FORWARD_START, register_name
rows = open(sys.argv[1]).read().splitlines(keepends=True)
kept = [row for row in rows if not re.fullmatch(FORWARD_START, register_name(row.split("\t", 1)[0]))]
if len(kept) == len(rows):
    sys.exit("timing_classes_fault: no register of the lane forward class in the cells table")
open(sys.argv[2], "w").writelines(kept)
PYTHON

clean=(--summary "${table[summary]}" --endpoints "${table[endpoints]}" --paths "${table[paths]}" --cells "${table[cells]}")
expect clean     pass ""                     "${clean[@]}"
expect unparsed  fail "unparsed line"        --summary "${table[summary]}" --endpoints "${table[endpoints]}" \
                                             --paths "$work/unparsed.rpt" --cells "${table[cells]}"
expect no_paths  fail "endpoints below its threshold" --summary "${table[summary]}" --endpoints "$work/endpoints.tsv" \
                                             --paths "$work/empty.rpt" --cells "${table[cells]}"
expect no_report fail "No such file"         --summary "${table[summary]}" --endpoints "${table[endpoints]}" \
                                             --paths "$work/none.rpt" --cells "${table[cells]}"

expect unmatched fail "no placed register matches" --summary "${table[summary]}" --endpoints "${table[endpoints]}" \
                                             --paths "${table[paths]}" --cells "$work/unmatched.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
