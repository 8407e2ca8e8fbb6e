#!/usr/bin/env bash
# ==== scan_shift_fault.sh: the scan shift check fails on damaged inputs =====

# Usage: SCAN_SIM=COMMAND scan_shift_fault.sh NETLIST CHAINS
set -uo pipefail

simulator=${SCAN_SIM:?the simulator command of the scan shift check}
netlist=$1
chains=$2
work=${SCAN_DIR:-build/scan}/fault
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# ---- Damaged netlists --------------------------------------------------------

# cut.v: the middle flop of the middle chain takes its SI from the net that
# feeds the flop before it, so the chain is one flop shorter than its record.
# enable.v: the middle flop of chain 0 has SE tied low. Its links are intact,
# so only the simulation can find this one.
damage=$(python3 - "$netlist" "$chains" "$work" <<'PYTHON'
import re, sys
source, record, work = sys.argv[1:]
members = {}
for line in list(open(record))[1:]:
    chain, clock, position, instance = line.rstrip("\n").split("\t")
    members.setdefault(int(chain), []).append(re.sub(r"\\(.)", r"\1", instance))
text = open(source).read()

def statement(name):
    spelled = re.escape(name) + r"\s" if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name + " ")
    match = re.search(r"^\s*SDF\w+\s+" + spelled + r".*?;", text, re.S | re.M)
    if not match:
        sys.exit(f"no cell {name} in {source}")
    return match

def replace(name, pin, net, target):
    cell = statement(name)
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", cell.group(0))
    start, end = cell.start() + connection.start(1), cell.start() + connection.end(1)
    open(target, "w").write(text[:start] + net + text[end:])

cut = len(members) // 2
length = len(members[cut])
skipped, victim = members[cut][length // 2 - 1], members[cut][length // 2]
replace(victim, "SI", re.search(r"\.SI\(([^()]*)\)", statement(skipped).group(0)).group(1), f"{work}/cut.v")
print(cut, length, victim)

enable = members[0][len(members[0]) // 2]
replace(enable, "SE", "1'b0", f"{work}/enable.v")
print(0, len(members[0]), enable)
PYTHON
) || { echo "FAIL damaged netlists: no flop to damage"; echo "0 passed, 1 failed"; exit 1; }
{ read -r cut_chain cut_length cut_flop; read -r enable_chain enable_length enable_flop; } <<< "$damage"

# Runs the check on a netlist and reads the row of one chain:
# chain, clock, length, inversions, links, seen, result
row_of() {
    local name=$1 chain=$2 record=${3:-$chains}
    python3 scripts/scan_shift.py --netlist "$work/$name.v" --chains "$record" --simulator "$simulator" \
        --build "$work/$name" > "$work/$name.txt" 2>&1
    status=$?
    rm -rf "$work/$name/work" "$work/$name.v"
    row=$(awk -v chain="$chain" '$1 == chain && NF == 7 {print; exit}' "$work/$name.txt")
    read -r _ _ _ _ links seen result <<< "$row"
    grep -q "^[0-9]* passed, 1 failed$" "$work/$name.txt"
}

if row_of cut "$cut_chain" && [ $status -eq 1 ] && [ "$result" = FAIL ] && [ "$links" = broken ] \
   && [ "$seen" = $((cut_length - 1)) ]; then
    echo "ok   cut chain: chain $cut_chain of $cut_length flops shifts in $seen cycles, cut at $cut_flop"
    passed=$((passed + 1))
else
    echo "FAIL cut chain: status $status, row '$row', see $work/cut.txt"
    failed=$((failed + 1))
fi

if row_of enable "$enable_chain" && [ $status -eq 1 ] && [ "$result" = FAIL ] && [ "$links" = ok ]; then
    echo "ok   scan enable low: chain $enable_chain of $enable_length flops fails at $enable_flop, seen $seen"
    passed=$((passed + 1))
else
    echo "FAIL scan enable low: status $status, row '$row', see $work/enable.txt"
    failed=$((failed + 1))
fi

# ---- Damaged records and missing netlist -------------------------------------

# Two neighbouring flops of the last chain trade places in the record. The
# shifted pattern cannot tell them apart, so the link trace must.
python3 - "$chains" "$work/swapped.tsv" <<'PYTHON' > "$work/swapped.info"
import sys
source, target = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
last = lines[-1].split("\t")[0]
rows = [index for index, line in enumerate(lines) if line.split("\t")[0] == last]
first = rows[len(rows) // 2]
head, tail = lines[first].rsplit("\t", 1), lines[first + 1].rsplit("\t", 1)
lines[first], lines[first + 1] = f"{head[0]}\t{tail[1]}", f"{tail[0]}\t{head[1]}"
open(target, "w").writelines(lines)
print(last)
PYTHON
swapped_chain=$(cat "$work/swapped.info")
cp "$netlist" "$work/swapped.v"
if row_of swapped "$swapped_chain" "$work/swapped.tsv" && [ $status -eq 1 ] && [ "$result" = FAIL ] \
   && [ "$links" = broken ]; then
    echo "ok   swapped flops: chain $swapped_chain links broken, seen $seen"
    passed=$((passed + 1))
else
    echo "FAIL swapped flops: status $status, row '$row', see $work/swapped.txt"
    failed=$((failed + 1))
fi

# The third line of the record loses its tabs.
awk 'NR == 3 {gsub("\t", " ")} {print}' "$chains" > "$work/tabs.tsv"
python3 scripts/scan_shift.py --netlist "$netlist" --chains "$work/tabs.tsv" --simulator "$simulator" \
    --build "$work/tabs" > "$work/tabs.txt" 2>&1
if [ $? -eq 1 ] && grep -q "tabs.tsv:3: unparsed line" "$work/tabs.txt"; then
    echo "ok   damaged record: line 3 unparsed"
    passed=$((passed + 1))
else
    echo "FAIL damaged record: not rejected, see $work/tabs.txt"
    failed=$((failed + 1))
fi

python3 scripts/scan_shift.py --netlist "$work/none.v" --chains "$chains" --simulator "$simulator" \
    --build "$work/none" > "$work/none.txt" 2>&1
if [ $? -eq 1 ] && grep -q "missing file" "$work/none.txt"; then
    echo "ok   missing netlist: rejected"
    passed=$((passed + 1))
else
    echo "FAIL missing netlist: not rejected, see $work/none.txt"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
