#!/usr/bin/env bash
# ============================================================================
# nsv_lint.sh : lint of the control units and the top at 3 to 5 lanes
# ============================================================================
# Fails on any warning in the files listed below.
set -uo pipefail
cd "$(dirname "$0")/../.."

own="nsv.sv nsv_event.sv nsv_sequencer.sv nsv_stream_in.sv nsv_stream_out.sv nsv_load.sv"
own="$own nsv_ring.sv nsv_sync.sv nsv_table_ram.sv nsv_schedule_ram.sv"
files="rtl/nsv_pkg.sv $(ls rtl/*.sv | grep -v nsv_pkg.sv) tb/macros/*.sv tb/cells/*.sv"
log=build/control/lint.log
mkdir -p build/control
: > "$log"

command -v verilator > /dev/null || { echo "lint FAIL: no verilator"; exit 1; }

status=0
for lanes in 3 4 5; do
    verilator --lint-only -Wall -GLANES="$lanes" tests/unit/nsv_lint.vlt $files \
        --top-module nsv >> "$log" 2>&1
done
for file in $own; do
    if grep -E "^%(Warning|Error)[^:]*: rtl/$file:" "$log"; then
        status=1
    fi
done
if grep -q "^%Error" "$log" && ! grep -q "Exiting due to .* warning" "$log"; then
    grep "^%Error" "$log"
    status=1
fi
[[ $status == 0 ]] && echo "lint clean: $own" || echo "lint FAIL"
exit $status
