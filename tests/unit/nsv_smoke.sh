#!/usr/bin/env bash
# ============================================================================
# nsv_smoke.sh : build the smoke bench and replay model cases
# ============================================================================
# Usage: tests/unit/nsv_smoke.sh LANES [CASE ...]
# Replays the small model cases named (all by default), then every file of
# tests/cases made for the same lane count, each with and without stalls
# on solution_tready.
set -uo pipefail
cd "$(dirname "$0")/../.."

lanes=${1:-4}
shift || true
work=build/control/smoke_lanes${lanes}
mkdir -p "$work"

# Small cases from the reference model
python3 tests/unit/nsv_smoke_case.py --out "$work/cases" --lanes "$lanes" "$@" > "$work/cases.txt" \
    || { echo "SMOKE FAIL: case generation"; exit 1; }
for case_file in tests/cases/*.hex; do
    [[ -e $case_file ]] || continue
    [[ $(head -c 20 "$case_file" | tail -c 4) == "000$lanes" ]] && echo "$case_file" >> "$work/cases.txt"
done

# Design and bench
files="rtl/nsv_pkg.sv $(ls rtl/*.sv | grep -v nsv_pkg.sv) tb/macros/*.sv tb/cells/*.sv"
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module nsv_smoke_tb -GLANES="$lanes" --Mdir "$work/obj" \
    $files tests/unit/nsv_smoke_tb.sv > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; echo "SMOKE FAIL: build"; exit 1; }

status=0
while read -r case_file; do
    for stall in 0 30; do
        log="$work/$(basename "$case_file" .hex)_stall${stall}.log"
        timeout 300 "$work/obj/Vnsv_smoke_tb" +case="$case_file" +stall="$stall" > "$log" 2>&1
        result=$(grep -E "SMOKE (PASS|FAIL)" "$log" || echo "SMOKE FAIL no result")
        echo "$case_file stall=$stall: $result $(grep FIGURE "$log" | tr '\n' ' ')"
        [[ $result == "SMOKE PASS" ]] || status=1
    done
done < "$work/cases.txt"
exit $status
