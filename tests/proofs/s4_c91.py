#!/usr/bin/env python3
# ==== s4_c91.py: fetch flush of a step without map update, proof ===========
# Command line: python3 tests/proofs/s4_c91.py [--free-config-write]
#
# The mutant differs only when a step is decided without a map update while
# the solve section was not read ahead. The cone is the step state machine,
# the pass and output control and the status register block of the
# sequencer, cut out of the true and the mutated sequencer text, with the
# load port as the top level connects it. Every other signal that the cut
# reads is a free input: the configuration and section registers, the gate
# port, the event unit, the reciprocal, the fetch and issue status, the
# source port, the ring and the solution stream. The compared outputs are
# the fetch and issue controls and the step outputs that the state machine
# gives the rest of the engine. There is no assumption. Every state starts
# at zero, the state of a core reset.
#
# --free-config-write is the check that the proof is not vacuous: the
# sequencer then takes config_write as a free input instead of from the
# load port, and the proof must fail.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s4_c91"
INPUTS = [("rst", 1), ("scan_en", 1), ("load_tdata", 64), ("load_tvalid", 1), ("load_tlast", 1), ("load_tuser", 2),
          ("gate_tvalid", 1), ("gate_transfer", 1), ("gate_valid", 1), ("event_ready", 1), ("event_changed", 1),
          ("map_done", 1), ("device_done", 1), ("device_changed", 1), ("recip_done", 1), ("recip_singular", 1),
          ("recip_busy", 1), ("ring_config_accepted", 1), ("ring_config", 1), ("ring_limit", 1), ("ring_clear", 1),
          ("register_write_data", 16), ("fetch_active", 1), ("issue_done", 1), ("issue_remaining", 10),
          ("decode_valid", 1), ("source_open", 1), ("source_short", 1), ("output_done", 1), ("step_timer", 16),
          ("step_late", 1), ("elim_start_free", 9), ("elim_end_free", 9), ("solve_start_free", 9),
          ("solve_end_free", 9), ("event_solve_free", 9)]
SIGNALS = [("fetch_flush", 1), ("fetch_begin", 1), ("fetch_first", 9), ("fetch_last", 9), ("issue_begin", 1),
           ("issue_length", 10), ("map_start", 1), ("step_done", 1), ("output_release", 1)]
LOCAL = """  localparam int LANES = 3;

  logic             output_start;
  logic             output_last_release;
  logic             output_overrun;
  logic             output_singular;
  logic             device_start;
  logic             gate_open;
  logic             engine_idle;
  logic             load_tready;
  logic             load_beat;
  logic             load_error;
  logic [LANES-1:0] bank_write;
  logic [LANES-1:0] index_write;
  logic             schedule_write;
  logic             table_write;
  logic             conductance_write;
  logic [8:0]       load_address;
  logic [63:0]      load_data;"""
FOOTER = """  assign elim_start  = elim_start_free;
  assign elim_end    = elim_end_free;
  assign solve_start = solve_start_free;
  assign solve_end   = solve_end_free;
  assign event_solve = event_solve_free;
"""
BLOCKS = [("nsv_sequencer.sv", "  logic [8:0]  elim_start;", "  logic        idle;", 0, 0),
          ("nsv_sequencer.sv", "  // Step state machine", "  assign decided       = device_done | pass_decided;", 0, 0),
          ("nsv_sequencer.sv", "  logic ready_seen;", "  assign schedule_changed = load_beat", 0, 0),
          ("nsv_sequencer.sv", "    state_next        = state;", "        default: begin", 4, 1),
          ("nsv_sequencer.sv", "      state         <= STEP_IDLE;", "        overrun_mark <= resolve;", 4, 2),
          ("nsv_sequencer.sv", "      solve_first  <= 1'b0;", "  assign output_singular     = singular_mark;", 0, 2),
          ("nsv_sequencer.sv", "      factors_valid        <= 1'b0;", "      if (step_done_next & step_late) begin", 4, 2),
          ("nsv.sv", "  nsv_load #(", ".write_data        (load_data)", 1, 0)]


def header(free_config):
    inputs = INPUTS + ([("config_write", 1)] if free_config else [])
    ports = ",\n".join([f"  input  logic [{width - 1}:0] {name}" for name, width in inputs]
                       + [f"  output logic [{width - 1}:0] {name}" for name, width in SIGNALS])
    local = LOCAL + ("\n  logic             load_config_write;" if free_config else "\n  logic             config_write;")
    return f"module fetch_cone\n  import nsv_pkg::*;\n(\n  input  logic clk,\n{ports}\n);\n\n{local}"


def cut(folder, target, free_config):
    equiv.cut_blocks(folder, BLOCKS, header(free_config), target, FOOTER)
    if free_config:
        text = open(target).read()
        old = "    .config_write      (config_write),"
        assert old in text
        open(target, "w").write(text.replace(old, "    .config_write      (load_config_write),"))
    return target


def miter(free_config):
    inputs_list = INPUTS + ([("config_write", 1)] if free_config else [])
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in inputs_list)
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in SIGNALS)
    inputs = ".clk(clk), " + ", ".join(f".{name}({name})" for name, _ in inputs_list)
    outputs = lambda side: ", ".join(f".{name}({side}_{name})" for name, _ in SIGNALS)
    differ = " | ".join(f"(gold_{name} != gate_{name})" for name, _ in SIGNALS)
    return f"""
module proof_miter (
{ports}
  output bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold true_cone ({inputs}, {outputs("gold")});
  gate mutated_cone ({inputs}, {outputs("gate")});

  assign bad = {differ};
endmodule
"""


def main():
    free_config = "--free-config-write" in sys.argv[1:]
    name = NAME + ("_free" if free_config else "")
    folder = equiv.mutated_copy(name, f"tests/faults/bench/{NAME}.patch")
    gold_cone = cut(os.path.join(equiv.ROOT, "rtl"), os.path.join(folder, "cone_gold.sv"), free_config)
    gate_cone = cut(os.path.join(folder, "rtl"), os.path.join(folder, "cone_gate.sv"), free_config)
    cell = equiv.table_ram_models(folder)[0]
    modules = ["nsv_pkg.sv", "nsv_clock_gate.sv", "nsv_load.sv"]
    gold = [cell] + [f"rtl/{module}" for module in modules] + [gold_cone]
    gate = [cell] + [f"{folder}/rtl/{module}" for module in modules] + [gate_cone]
    return equiv.prove(name, gold, gate, "fetch_cone", miter(free_config), seconds=600,
                       memory_map="memory_map -formal")


if __name__ == "__main__":
    sys.exit(main())
