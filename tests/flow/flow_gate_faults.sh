#!/usr/bin/env bash
# ============================================================================
# flow_gate_faults.sh : layout stages must stop on each gate fault
# ============================================================================
# Usage: LAYOUT_TOOL=COMMAND flow_gate_faults.sh
set -uo pipefail

tool=${LAYOUT_TOOL:?the layout tool command}
flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/gate_faults
rm -rf "$work"
mkdir -p "$work"

# Constraints that match nothing, and an output without a delay
cp flow/constraints/nsv_func.sdc "$work/unmatched.sdc"
cat >> "$work/unmatched.sdc" <<'SDC'
set_false_path -hold -to [get_pins {u_nowhere.stage1*/D}]
SDC
grep -v 'solution_out$' flow/constraints/nsv_func.sdc > "$work/unconstrained.sdc"

passed=0
failed=0
expect() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the stage passed"; failed=$((failed + 1))
    elif grep -q "$pattern" "$work/$name.log"; then
        echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log" | cut -c1-160)"; passed=$((passed + 1))
    else
        echo "FAIL $name: the stage stopped for another reason"; tail -5 "$work/$name.log"; failed=$((failed + 1))
    fi
}

expect unmatched "FLOW ERROR: the constraints left" \
    env FLOW_DIR="$work/unmatched" FLOW_SDC="$work/unmatched.sdc" $tool -exit flow/scripts/floorplan.tcl
expect unconstrained "FLOW ERROR: floorplan: the constraints leave paths untimed" \
    env FLOW_DIR="$work/unconstrained" FLOW_SDC="$work/unconstrained.sdc" $tool -exit flow/scripts/floorplan.tcl

mkdir -p "$work/macro" "$work/supply"
cp "$flow_dir/6_pdn.odb" "$work/macro/"
cp "$flow_dir/6_pdn.odb" "$work/supply/"
env FLOW_DIR="$work/macro" $tool -exit tests/flow/damage_macro.tcl > "$work/damage_macro.log" 2>&1
env FLOW_DIR="$work/supply" $tool -exit tests/flow/damage_supply.tcl > "$work/damage_supply.log" 2>&1
expect macro "FLOW ERROR: global_place: macro .* off the site grid" \
    env FLOW_DIR="$work/macro" $tool -exit flow/scripts/global_place.tcl
expect supply "FLOW ERROR: global_place: .*supply" \
    env FLOW_DIR="$work/supply" $tool -exit flow/scripts/global_place.tcl

# A chain broken before the clock tree stage orders the chains again
mkdir -p "$work/chain"
cp "$flow_dir/10_detail_place.odb" "$work/chain/"
env FLOW_DIR="$work/chain" $tool -exit tests/flow/damage_chain.tcl > "$work/damage_chain.log" 2>&1
expect chain "FLOW ERROR: scan_order: the scan input of .* is fed by no flop" \
    env FLOW_DIR="$work/chain" $tool -exit flow/scripts/cts.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
