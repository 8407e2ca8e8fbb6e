#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a netlist against the RTL
# ============================================================================
# Usage: equivalence.sh NETLIST FOLDER
set -uo pipefail

# Exit 2 stands for every outcome that is neither a proof nor a difference,
# so that a missing input or a tool that did not run never passes.
no_answer() {
    echo "equivalence: no answer, $1"
    exit 2
}

netlist=${1:-}
work=${2:-}
budget=${EQUIVALENCE_BUDGET:-}
use_stages=${EQUIVALENCE_STAGES:-1}
design_json=${DESIGN_JSON:-design.json}
synth_dir=${SYNTH_DIR:-build/synth}
scan_enable=scan_en
scan_output=scan_out
[ -n "$work" ] && [ -n "$budget" ] || no_answer "a netlist, a folder and EQUIVALENCE_BUDGET are needed"

# ============================================================================
# Inputs
# ============================================================================
for command in gatesyn eqcheck python3 tclsh; do
    command -v $command > /dev/null || no_answer "$command is not installed"
done
[ -s "$netlist" ] || no_answer "no netlist $netlist"
if [ "$use_stages" = 1 ] && [ ! -s "$synth_dir/stages/ladder.txt" ]; then
    no_answer "synthesis left no stages in $synth_dir/stages"
fi

design_field() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
value = {"top": [design["top"]], "files": design["files"], "inc": design.get("inc") or [],
         "clocks": [clock["port"] for clock in design["clocks"]]}[sys.argv[2]]
print("\n".join(value))' "$design_json" "$1"
}
top=$(design_field top) || no_answer "cannot read $design_json"
mapfile -t rtl_files < <(design_field files)
mapfile -t include_dirs < <(design_field inc)
mapfile -t clocks < <(design_field clocks)
mapfile -t libraries < <(echo 'source flow/settings.tcl; puts [join $slow_libraries \n]' | tclsh)
threads=$(echo 'source flow/settings.tcl; puts $thread_count' | tclsh)
[ ${#rtl_files[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] && [ ${#libraries[@]} -gt 0 ] \
    || no_answer "the RTL files, clocks or libraries are missing"

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# ============================================================================
# Reference
# ============================================================================
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they leave both designs.
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
include_options=()
for folder in "${include_dirs[@]}"; do
    include_options+=(-I "$folder")
done
gatesyn ref --top "$top" "${library_options[@]}" "${include_options[@]}" --remove-port $scan_output \
    --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl_files[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; no_answer "the reference was not written"; }

# ============================================================================
# Netlist
# ============================================================================
python3 - "$netlist" "$work/in/net.v" $scan_output <<'PYTHON' || no_answer "the netlist has no output $scan_output"
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
header, rest = text.split(");", 1)
names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
if port not in names:
    sys.exit(1)
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names)
rest, count = re.subn(r"^(\s*)output(\s*(\[\d+:\d+\])?\s*" + port + r";)", r"\1wire\2", rest, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(target, "w").write(header + ");" + rest)
PYTHON

# Synthesis stages
hints=
if [ "$use_stages" = 1 ]; then
    cp -al "$synth_dir/stages" "$work/in/stages" 2> /dev/null || cp -r "$synth_dir/stages" "$work/in/stages"
    hints="hints: [in/stages]"
fi

# ============================================================================
# Job
# ============================================================================
list() {
    local IFS=,
    echo "[$*]"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - [in/ref.v, in/ref.v.boxes]
  - [in/net.v, in/ref.v.boxes]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $(list "${libraries[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(list "${clocks[@]}")
control_rule: off
constants: {$scan_enable: 0}
$hints
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# ============================================================================
# Proof
# ============================================================================
# The outer time-out only catches a run that overruns its own budget.
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*\] //'

python3 - "$work/report.json" <<'PYTHON'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
golden = report["designs"][0]["compare_points"]
counted = report.get("counted", {})
print(f"equivalence: {report['verdict']} in {report['resources']['wall_s']:.1f} s, "
      f"{golden['collected']} compare points ({counted.get('outputs_compared', 0)} outputs, "
      f"{counted.get('box_pins_compared', 0)} macro pins), {counted.get('stores', [0])[0]} registers, "
      f"{report['comparison']['differences_found']} differences")
PYTHON

# A status counts only where the report gives the same verdict.
verdict() {
    grep -Eq "\"verdict\": *\"$1\"" "$work/report.json" 2> /dev/null
}
if [ $status -eq 0 ] && verdict EQUIVALENT; then
    echo "equivalence: proved"
    exit 0
elif [ $status -eq 1 ] && verdict NOT-EQUIVALENT; then
    echo "equivalence: different"
    exit 1
fi
tail -20 "$work/eqcheck.out"
no_answer "the checker ended with status $status"
