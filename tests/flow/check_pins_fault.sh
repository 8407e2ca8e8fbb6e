#!/usr/bin/env bash
# ==== check_pins_fault.sh: the pin table check fails on a moved pin =========
# Usage: check_pins_fault.sh DEF TABLE

set -uo pipefail
def_file=${1:?DEF}
table=${2:?pin table}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# gate_tdata[0] one track (96 nm) up the west edge
python3 - "$def_file" "$work/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"- gate_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.S)
if not pin:
    sys.exit("check_pins_fault: gate_tdata[0] not found")
moved = text[:pin.start(2)] + str(int(pin.group(2)) + 96) + text[pin.end(2):]
open(sys.argv[2], "w").write(moved)
PYTHON
test -s "$work/moved.def" || exit 1

if python3 scripts/pin_table.py check --def "$work/moved.def" --table "$table" > "$work/out.txt"; then
    cat "$work/out.txt"
    echo "check_pins_fault: the check passed a moved pin"
    exit 1
fi
grep -q "gate_tdata\[0\]" "$work/out.txt" \
    || { cat "$work/out.txt"; echo "check_pins_fault: the check failed for another reason"; exit 1; }
echo "check_pins_fault: moved pin rejected as expected"
