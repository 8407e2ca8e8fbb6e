#!/usr/bin/env bash
# ============================================================================
# nsv_ring.sh : build and run the ring, status and reset bench
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/control/ring
mkdir -p "$work"
python3 tests/unit/nsv_smoke_case.py --out "$work/cases" buck > /dev/null \
    || { echo "RING FAIL: case generation"; exit 1; }

files="rtl/nsv_pkg.sv $(ls rtl/*.sv | grep -v nsv_pkg.sv) tb/macros/*.sv tb/cells/*.sv"
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module nsv_ring_tb --Mdir "$work/obj" $files tests/unit/nsv_ring_tb.sv > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; echo "RING FAIL: build"; exit 1; }

timeout 300 "$work/obj/Vnsv_ring_tb" +case="$work/cases/buck_lanes4.hex" > "$work/run.log" 2>&1
grep -E "ERROR|RING (PASS|FAIL)" "$work/run.log" || echo "RING FAIL no result"
grep -q "RING PASS" "$work/run.log"
