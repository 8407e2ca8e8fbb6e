#!/usr/bin/env bash
# ============================================================================
# equivalence_fault.sh : a netlist with swapped gate inputs must fail
# ============================================================================
# Usage: EQUIVALENCE=COMMAND equivalence_fault.sh NETLIST
set -uo pipefail

check=${EQUIVALENCE:?the equivalence check command}
netlist=$1
work=${EQ_DIR:-build/eq}/fault
rm -rf "$work"
mkdir -p "$work"

# Damaged copy
# The gates that drive two bits of one output bus trade their input nets, as
# long as nothing else reads those outputs. A damaged gate before a register
# or a macro pin ended with no answer in ten minutes instead of a difference.
python3 - "$netlist" "$work/swapped.v" <<'PYTHON' || { echo "FAIL swapped: no pair of output gates to damage"; exit 1; }
import re, sys
source, target = sys.argv[1:]
text = open(source).read()

# Single-input gates that drive an output, and the nets that cells read
drivers = {}
read = set()
for cell in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((\s*\..*?)\);", text, re.S | re.M):
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))
    names = [pin for pin, _ in pins]
    if names == ["A", "Y"]:
        drivers[pins[1][1].strip()] = (cell, pins[0][1])
    for pin, nets in pins:
        if pin != "Y":
            read.update(net.strip() for net in nets.strip("{} \n").split(","))

pair = None
for port in re.finditer(r"^\s*output\s+\[(\d+):(\d+)\]\s+(\w+);", text, re.M):
    bits = [f"{port.group(3)}[{bit}]" for bit in range(int(port.group(2)), int(port.group(1)) + 1)]
    free = [bit for bit in bits if bit in drivers and bit not in read]
    for first, second in zip(free, free[1:]):
        if drivers[first][1] != drivers[second][1]:
            pair = (first, second)
            break
    if pair:
        break
if pair is None:
    sys.exit(1)

(first_cell, first_net), (second_cell, second_net) = drivers[pair[0]], drivers[pair[1]]
edits = sorted([(first_cell, second_net), (second_cell, first_net)], key=lambda edit: edit[0].start())
damaged = text
for cell, net in reversed(edits):
    body = re.sub(r"\.A\([^()]*\)", lambda pin: f".A({net})", cell.group(3), count=1)
    damaged = damaged[:cell.start(3)] + body + damaged[cell.end(3):]
open(target, "w").write(damaged)
print(f"swapped the inputs of {first_cell.group(2)} ({pair[0]}) and {second_cell.group(2)} ({pair[1]})")
PYTHON

# Only a difference counts, because a run without an answer proves nothing.
# The synthesis stages are left out, since they no longer lead to a damaged
# netlist and the search then takes nearly the whole budget. Without them the
# difference is found in under two minutes.
EQUIVALENCE_STAGES=0 EQUIVALENCE_BUDGET=240 $check "$work/swapped.v" "$work/check" > "$work/check.log" 2>&1
status=$?
if [ $status -eq 1 ]; then
    echo "ok   swapped: $(grep -m1 '^equivalence: ' "$work/check.log")"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "FAIL swapped: the check ended with status $status"
tail -5 "$work/check.log"
echo "0 passed, 1 failed"
exit 1
