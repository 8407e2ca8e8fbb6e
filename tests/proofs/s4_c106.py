#!/usr/bin/env python3
# ==== s4_c106.py: second_pass set on the gate beat, proof ==================
# Command line: python3 tests/proofs/s4_c106.py [--held-release]
#
# second_pass feeds only output_release, and output_release only the beat
# release of the solution stream. The cone is the step state machine and
# the pass and output control of the sequencer, cut out of the true and the
# mutated sequencer text, with the beat fetch and output logic of the
# solution stream cut out of its module text. Every other signal that the
# cut reads is a free input: the configuration and section registers,
# factors_valid, the fetch and issue status, the event unit, the
# reciprocal, the load port, the source port, the lanes' final flags, the
# vector data and the ring's store reads. The compared outputs are the
# solution stream pins, done, the vector read port and the inputs of the
# solution store RAM, which are all that the mutated second_pass can reach.
# There is no assumption. Every state starts at zero, the state of a core
# reset.
#
# --held-release is the check that the proof is not vacuous: the mutated
# cone then also keeps second_pass set through the first pass of the step,
# where the beats are fetched, and the proof must fail.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s4_c106"
INPUTS = [("rst", 1), ("scan_en", 1), ("gate_valid", 1), ("engine_idle", 1), ("event_ready", 1), ("event_changed", 1),
          ("map_done", 1), ("device_done", 1), ("device_changed", 1), ("recip_done", 1), ("recip_singular", 1),
          ("recip_busy", 1), ("load_beat", 1), ("schedule_write", 1), ("config_write", 1),
          ("ring_config_accepted", 1), ("factors_valid", 1), ("singular_mark", 1), ("fetch_active", 1),
          ("issue_done", 1), ("issue_remaining", 10), ("decode_valid", 1), ("source_open", 1), ("elim_start", 9),
          ("elim_end", 9), ("solve_start", 9), ("solve_end", 9), ("event_solve", 9), ("tready", 1),
          ("node_count", 5), ("branch_count", 6), ("final_w", 24), ("final_br", 1), ("currents_done", 1),
          ("read_data", 64), ("store_read_request", 1), ("store_read_address", 7)]
SIGNALS = [("tdata_out", 64), ("tvalid_out", 1), ("tlast_out", 1), ("tuser_out", 2), ("done_out", 1),
           ("read_region_out", 3), ("read_pair_out", 4), ("store_read_valid_out", 1), ("store_write_out", 1),
           ("store_read_issue_out", 1), ("store_address_out", 7)]
LOCAL = """  logic        map_start;
  logic        step_done;
  logic        output_start;
  logic        output_release;
  logic        output_last_release;
  logic        output_overrun;
  logic        output_singular;
  logic        output_done;
  logic        fetch_flush;
  logic        fetch_begin;
  logic [8:0]  fetch_first;
  logic [8:0]  fetch_last;
  logic        issue_begin;
  logic [9:0]  issue_length;
  logic        device_start;

  logic [63:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic [1:0]  tuser;
  logic        start;
  logic        beats_release;
  logic        last_release;
  logic        overrun;
  logic        singular;
  logic        done;
  logic [2:0]  read_region;
  logic [3:0]  read_pair;
  logic        store_read_valid;"""
FOOTER = """  assign start         = output_start;
  assign beats_release = output_release;
  assign last_release  = output_last_release;
  assign overrun       = output_overrun;
  assign singular      = output_singular;
  assign output_done   = done;

  assign tdata_out            = tdata;
  assign tvalid_out           = tvalid;
  assign tlast_out            = tlast;
  assign tuser_out            = tuser;
  assign done_out             = done;
  assign read_region_out      = read_region;
  assign read_pair_out        = read_pair;
  assign store_read_valid_out = store_read_valid;
  assign store_write_out      = store_write;
  assign store_read_issue_out = store_read_issue;
  assign store_address_out    = {step_parity, store_beat};
"""
BLOCKS = [("nsv_sequencer.sv", "  // Step state machine", "  assign decided       = device_done | pass_decided;", 0, 0),
          ("nsv_sequencer.sv", "  logic ready_seen;", "  assign schedule_changed = load_beat", 0, 0),
          ("nsv_sequencer.sv", "    state_next        = state;", "        default: begin", 4, 1),
          ("nsv_sequencer.sv", "      state         <= STEP_IDLE;", "        overrun_mark <= resolve;", 4, 2),
          ("nsv_sequencer.sv", "      solve_first  <= 1'b0;", "  assign output_singular     = singular_mark;", 0, 2),
          ("nsv_stream_out.sv", "  // Beat fetch", "      store_read_valid <= store_read_issue;", 2, 1)]


def header():
    ports = ",\n".join([f"  input  logic [{width - 1}:0] {name}" for name, width in INPUTS]
                       + [f"  output logic [{width - 1}:0] {name}" for name, width in SIGNALS])
    return f"module pass_cone\n  import nsv_pkg::*;\n(\n  input  logic clk,\n{ports}\n);\n\n{LOCAL}"


def cut(folder, target, held):
    equiv.cut_blocks(folder, BLOCKS, header(), target, FOOTER)
    if held:
        text = open(target).read()
        old = "        second_pass  <= resolve;"
        assert old in text
        open(target, "w").write(text.replace(old, "        second_pass  <= resolve | second_pass;"))
    return target


def miter():
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in INPUTS)
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in SIGNALS)
    inputs = ".clk(clk), " + ", ".join(f".{name}({name})" for name, _ in INPUTS)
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
    held = "--held-release" in sys.argv[1:]
    name = NAME + ("_held" if held else "")
    folder = equiv.mutated_copy(name, f"tests/faults/bench/{NAME}.patch")
    gold_cone = cut(os.path.join(equiv.ROOT, "rtl"), os.path.join(folder, "cone_gold.sv"), False)
    gate_cone = cut(os.path.join(folder, "rtl"), os.path.join(folder, "cone_gate.sv"), held)
    gold = ["rtl/nsv_pkg.sv", gold_cone]
    gate = [f"{folder}/rtl/nsv_pkg.sv", gate_cone]
    return equiv.prove(name, gold, gate, "pass_cone", miter(), seconds=600)


if __name__ == "__main__":
    sys.exit(main())
