#!/usr/bin/env bash
# ==== reset_xcheck.sh: four-state reset check of nsv, with its own faults ===

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/${RESET_DIR:-build/reset}"
design="${DESIGN_JSON:-design.json}"
simulate="$root/tools/reset_sim.sh"
mkdir -p "$build"
cd "$root"

# ---- File lists ---------------------------------------------------------------

# The second list takes nsv_load.sv from a copy whose tready has lost its
# reset term, which must leave load_tready unknown after the reset.
python3 - "$build" "$design" <<'PYTHON'
import glob, json, os, re, sys

build = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = sorted(glob.glob("tb/macros/*.sv")) + sorted(glob.glob("tb/cells/*.sv")) + ["tests/reset/nsv_reset_tb.sv"]
files = design["files"] + bench
with open(os.path.join(build, "files.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")

load = [name for name in design["files"] if name.endswith("rtl/nsv_load.sv")]
if len(load) != 1:
    sys.exit("reset_xcheck: the design does not name one nsv_load.sv")
load = load[0]
text = open(load).read()
patched, count = re.subn(r"(if \(rst\) begin\n(?:\s+\w+\s+<= 1'b0;\n)*?)\s+tready\s+<= 1'b0;\n", r"\1", text, count=1)
if count != 1:
    sys.exit(f"reset_xcheck: the reset term of tready was not found in {load}")
os.makedirs(os.path.join(build, "patched"), exist_ok=True)
copy = os.path.join(build, "patched", "nsv_load.sv")
open(copy, "w").write(patched)
with open(os.path.join(build, "files_patched.f"), "w") as handle:
    handle.write("\n".join(copy if name == load else name for name in files) + "\n")
PYTHON

passed=0
failed=0

# ---- Check ------------------------------------------------------------------------

if "$simulate" "$build/files.f" "$build/reset.log" \
   && grep -q '^RESET PASS' "$build/reset.log" && grep -q '^NOTE load header' "$build/reset.log"; then
  echo "reset check: passed"
  grep '^NOTE' "$build/reset.log"
  passed=$((passed + 1))
else
  echo "reset check: FAILED, see $build/reset.log"
  if ! grep -E '^(ERROR|RESET)' "$build/reset.log" | head -20 | grep .; then tail -5 "$build/reset.log"; fi
  failed=$((failed + 1))
fi

# ---- Faults the check must find ----------------------------------------------------

# Each run must end in a failure that names an unknown output. Any other end,
# a pass or a simulator that did not run, counts against the check.
expect_unknown() {
  local name=$1 list=$2 log=$3
  shift 3
  if "$simulate" "$list" "$log" "$@"; then
    echo "$name: not caught, see $log"
    failed=$((failed + 1))
  elif grep -q '^ERROR .*unknown' "$log" && grep -q '^RESET FAIL' "$log"; then
    echo "$name: caught, $(grep -m1 '^ERROR' "$log")"
    passed=$((passed + 1))
  else
    echo "$name: the run ended without an unknown output, see $log"
    failed=$((failed + 1))
  fi
}

expect_unknown "sampling before the reset" "$build/files.f" "$build/early.log" +check_early
expect_unknown "tready reset removed" "$build/files_patched.f" "$build/patched.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
