#!/usr/bin/env bash
# ==== run_lane.sh: build and run the lane unit testbench =====================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath}
cases=$build/cases
mkdir -p "$build"

python3 "$root/tests/unit/gen_lane_cases.py" --out "$cases" --random "${RANDOM_CASES:-8}"

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb --Mdir "$build/lane_obj" -o lane_tb \
  "$root/rtl/nsv_pkg.sv" \
  "$root/rtl/nsv_clock_gate.sv" \
  "$root/rtl/nsv_bank_ram.sv" \
  "$root/rtl/nsv_fma.sv" \
  "$root/rtl/nsv_lane.sv" \
  "$root/rtl/nsv_vector.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/macros/fakeregfile_64x64.sv" \
  "$root/tests/unit/lane_tb.sv"

status=0
for file in "$cases"/*.txt; do
  if ! "$build/lane_obj/lane_tb" +case="$file" > "$build/$(basename "$file" .txt).log" 2>&1; then
    status=1
  fi
  grep -E "RESULT|MISMATCH|fatal|Error" "$build/$(basename "$file" .txt).log" || { echo "no result for $file"; status=1; }
done
exit $status
