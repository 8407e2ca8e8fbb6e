#!/usr/bin/env bash
# ==== lane_distance_fault.sh: lane distance check fails on a far bank ====
# Usage: lane_distance_fault.sh DEF
set -uo pipefail

def_file=${1:?DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/lane_distance.py "$def_file" > "$work/clean.log"
status=$?
if [ $status -ne 0 ]; then
    cat "$work/clean.log"; echo "lane_distance_fault: the check does not run on $def_file"; exit 1
fi

# Limit just above the clean copy's worst lane, so only the fault can break it
limit=$(awk '$1 ~ /^[0-9]+$/ && NF == 9 {if ($8 > worst) worst = $8} END {printf "%.1f", worst + 1}' "$work/clean.log")

# Damaged copies
python3 - "$def_file" "$work" "$work/clean.log" <<'PYTHON'
import re
import sys

source, work, clean = sys.argv[1:4]
text = open(source).read()
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lane = next(line.split() for line in open(clean) if line.startswith("0 "))
lane_x, lane_y = float(lane[2]) * units, float(lane[3]) * units

# Bank of lane 0 moved to the die corner farthest from its lane
bank = re.search(r"(- u_lane0[./]u_bank[./]u_macro fakeregfile_64x64 \+ \w+ \( )(\d+) (\d+)( \) \w+)", text)
corner_x = 0 if lane_x > die[2] / 2 else die[2] - 8360
corner_y = 0 if lane_y > die[3] / 2 else die[3] - 28000
open(f"{work}/far_bank.def", "w").write(text[:bank.start(2)] + f"{corner_x} {corner_y}" + text[bank.end(3):])

# Bank of lane 1 gone
gone = re.sub(r"- u_lane1[./]u_bank[./]u_macro fakeregfile_64x64 [^;]*;\n", "", text, count=1)
open(f"{work}/no_bank.def", "w").write(gone)

# Copy cut off inside its components
cut = text.index("END COMPONENTS")
open(f"{work}/cut.def", "w").write(text[:cut - 20000])
PYTHON

passed=0
failed=0
expect() {
    local name=$1 should=$2 def=$3 pattern=$4
    python3 scripts/lane_distance.py "$def" --limit "$limit" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$should" = pass ] && [ $status -eq 0 ]; then
        echo "ok   $name: passes at $limit um"; passed=$((passed + 1))
    elif [ "$should" = fail ] && [ $status -eq 1 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log")"; passed=$((passed + 1))
    else
        echo "FAIL $name: the check gave status $status"; tail -5 "$work/$name.log"; failed=$((failed + 1))
    fi
}

expect clean    pass "$def_file"          ""
expect far_bank fail "$work/far_bank.def" "MISS lane 0"
expect no_bank  fail "$work/no_bank.def"  "FAIL, lane 1 has no bank"
expect cut      fail "$work/cut.def"      "FAIL, .*COMPONENTS"
expect no_def   fail "$work/none.def"     "is missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
