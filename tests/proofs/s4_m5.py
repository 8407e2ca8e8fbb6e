#!/usr/bin/env python3
# ==== s4_m5.py: gate port window register, proof ===========================
# Command line: python3 tests/proofs/s4_m5.py
#
# The cone is the gate port and the load port with their arbitration, cut
# out of the true and the mutated top-level text. The load port inputs and
# step_done are free. The gate master keeps the AXI4-Stream rule: once
# gate_tvalid is high it stays high, with gate_tdata held, until the beat
# transfers (Logone-NSV Solver Engine: Interface, section 1). A core reset
# ends an open packet (section 6), so the rule is not assumed across a
# cycle in reset. Every state starts at zero.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s4_m5"
HEADER = """module gate_cone (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] gate_tdata,
  input  logic        gate_tvalid,
  output logic        gate_tready,
  input  logic [63:0] load_tdata,
  input  logic        load_tvalid,
  input  logic        load_tlast,
  input  logic [1:0]  load_tuser,
  output logic        load_tready,
  input  logic        step_done,
  output logic        engine_idle,
  output logic        gate_transfer,
  output logic        gate_valid,
  output logic [63:0] gate_data,
  output logic        load_beat,
  output logic        load_error,
  output logic [2:0]  bank_write,
  output logic [2:0]  index_write,
  output logic        schedule_write,
  output logic        table_write,
  output logic        config_write,
  output logic        conductance_write,
  output logic [8:0]  load_address,
  output logic [63:0] load_data
);

  localparam int LANES = 3;

  logic gate_open;"""
BLOCKS = [("  nsv_stream_in #(", ".out_ready (1'b1)", 1), ("  nsv_load #(", ".write_data        (load_data)", 1)]
SIGNALS = [("gate_tready", 1), ("load_tready", 1), ("engine_idle", 1), ("gate_transfer", 1), ("gate_valid", 1),
           ("gate_data", 64), ("load_beat", 1), ("load_error", 1), ("bank_write", 3), ("index_write", 3),
           ("schedule_write", 1), ("table_write", 1), ("config_write", 1), ("conductance_write", 1),
           ("load_address", 9), ("load_data", 64)]


def miter():
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in SIGNALS)
    outputs = lambda side: ", ".join(f".{name}({side}_{name})" for name, _ in SIGNALS)
    inputs = (".clk(clk), .rst(rst), .scan_en(scan_en), .gate_tdata(gate_tdata), .gate_tvalid(gate_tvalid), "
              ".load_tdata(load_tdata), .load_tvalid(load_tvalid), .load_tlast(load_tlast), "
              ".load_tuser(load_tuser), .step_done(step_done)")
    differ = " | ".join(f"(gold_{name} != gate_{name})" for name, _ in SIGNALS)
    return f"""
module proof_miter (
  input        rst,
  input        scan_en,
  input [63:0] gate_tdata,
  input        gate_tvalid,
  input [63:0] load_tdata,
  input        load_tvalid,
  input        load_tlast,
  input [1:0]  load_tuser,
  input        step_done,
  output       bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold true_cone ({inputs}, {outputs("gold")});
  gate mutated_cone ({inputs}, {outputs("gate")});

  // A clk cycle is a low step and a high step of the global clock. The
  // inputs hold over both, and the rising edge samples them as they are in
  // the low step, where gate_tready shows the value of the cycle.
  reg        pending      = 1'b0;
  reg [63:0] pending_data = 64'd0;
  reg        low_tvalid   = 1'b0;
  reg [63:0] low_tdata    = 64'd0;
  reg        broken       = 1'b0;
  always @($global_clock) begin
    if (!clk) begin
      if (pending && !rst && !(gate_tvalid && gate_tdata == pending_data)) broken <= 1'b1;
      pending      <= gate_tvalid && !gold_gate_tready && !rst;
      pending_data <= gate_tdata;
    end else if (gate_tvalid != low_tvalid || gate_tdata != low_tdata) begin
      broken <= 1'b1;
    end
    low_tvalid <= gate_tvalid;
    low_tdata  <= gate_tdata;
  end

  assign bad = !broken && ({differ});
endmodule
"""


def main():
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    cones = [equiv.cut_cone(os.path.join(root, "nsv.sv"), BLOCKS, HEADER, os.path.join(folder, f"cone_{label}.sv"))
             for label, root in (("gold", os.path.join(equiv.ROOT, "rtl")), ("gate", os.path.join(folder, "rtl")))]
    modules = ["nsv_clock_gate.sv", "nsv_stream_in.sv", "nsv_load.sv"]
    gold = [equiv.CELL_MODEL] + [f"rtl/{module}" for module in modules] + [cones[0]]
    gate = [equiv.CELL_MODEL] + [f"{folder}/rtl/{module}" for module in modules] + [cones[1]]
    return equiv.prove(NAME, gold, gate, "gate_cone", miter())


if __name__ == "__main__":
    sys.exit(main())
