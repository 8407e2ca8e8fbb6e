#!/usr/bin/env python3
# ==== s3_c111.py: event unit clock held open, proof attempt ================
# Command line: python3 tests/proofs/s3_c111.py
#
# The cone is the whole event unit, true and mutated, with every input
# free and every state at zero at the start. Every output of the unit is
# compared. The check is the property directed reachability of ABC (pdr)
# within 1200 s. Several registers of the unit load on every edge of its
# clock (the map pipeline, the adder tags, the copy read address) or load
# while the device state is idle (entry, work_left, q_loaded, q_pending),
# so the two cones differ in those registers while the true clock is
# stopped, and the proof must find that they are not read before they are
# loaded again. An undecided end is no proof.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_invariants as equiv

NAME = "s3_c111"
INPUTS = [("rst", 1), ("scan_en", 1), ("table_write", 1), ("table_address", 7), ("table_data", 64),
          ("device_count", 6), ("gate_bits", 64), ("map_start", 1), ("device_start", 1), ("final_w", 24),
          ("final_xr", 24), ("read_data", 32), ("cathode_data", 32)]
OUTPUTS = [("ready", 1), ("changed", 1), ("map_done", 1), ("device_done", 1), ("device_changed", 1),
           ("currents_done", 1), ("node_rep", 120), ("node_merged", 24), ("node_cleared", 24), ("read_region", 3),
           ("read_index", 5), ("write_enable", 1), ("write_index", 5), ("write_data", 32), ("cathode_region", 3),
           ("cathode_index", 5), ("zero_enable", 1), ("zero_mask", 32), ("diode_state", 32)]


def miter():
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in INPUTS)
    inputs = ", ".join(f".{name}({name})" for name, _ in INPUTS)
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in OUTPUTS)
    outputs = lambda side: ", ".join(f".{name}({side}_{name})" for name, _ in OUTPUTS)
    differ = " | ".join(f"(gold_{name} != gate_{name})" for name, _ in OUTPUTS)
    return f"""
module proof_miter (
{ports}
  output bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold true_unit (.clk(clk), {inputs}, {outputs("gold")});
  gate mutated_unit (.clk(clk), {inputs}, {outputs("gate")});

  assign bad = {differ};
endmodule
"""


def main():
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    modules = ["nsv_pkg.sv", "nsv_clock_gate.sv", "nsv_table_ram.sv", "nsv_fadd.sv", "nsv_event.sv"]
    models = [equiv.CELL_MODEL, equiv.TABLE_RAM_MODEL]
    gold = models + [f"rtl/{module}" for module in modules]
    gate = models + [f"{folder}/rtl/{module}" for module in modules]
    return equiv.prove(NAME, gold, gate, "nsv_event", miter(), seconds=1200, engine="pdr")


if __name__ == "__main__":
    sys.exit(main())
