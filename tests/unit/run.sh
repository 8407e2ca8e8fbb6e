#!/usr/bin/env bash
# ==== run.sh: FP32 unit testbenches against the reference vectors ===========

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit"
mkdir -p "$build"

python3 "$root/tests/unit/gen_fp_vectors.py" --out "$build" --seed "${SEED:-1}"

passed=0
failed=0

for unit in fma fadd reciprocal; do
  top="tb_nsv_$unit"
  vectors="$build/${unit/reciprocal/recip}.vec"

  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$build/obj_$unit" -o "$top" \
    "$root/rtl/nsv_$unit.sv" "$root/tests/unit/$top.sv" > "$build/verilate_$unit.log" 2>&1 \
    || { echo "$top: build failed, see $build/verilate_$unit.log"; exit 1; }

  if "$build/obj_$unit/$top" +vectors="$vectors" > "$build/$unit.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(tb_nsv|MISMATCH)" "$build/$unit.log" || echo "$top: no summary, see $build/$unit.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
