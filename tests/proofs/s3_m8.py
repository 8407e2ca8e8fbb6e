#!/usr/bin/env python3
# ==== s3_m8.py: load port clock gate held open, proof =======================
# Command line: python3 tests/proofs/s3_m8.py
#
# The cone is the load port module at the top level's lane count, true and
# mutated. Every input is free, from a start of zeros, so the proof needs
# neither the stream rules nor the arbitration around the port.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s3_m8"
SIGNALS = [("tready", 1), ("gate_open", 1), ("engine_idle", 1), ("beat", 1), ("error", 1), ("bank_write", 3),
           ("index_write", 3), ("schedule_write", 1), ("table_write", 1), ("config_write", 1),
           ("conductance_write", 1), ("write_address", 9), ("write_data", 64)]


def miter():
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in SIGNALS)
    outputs = lambda side: ", ".join(f".{name}({side}_{name})" for name, _ in SIGNALS)
    inputs = (".clk(clk), .rst(rst), .scan_en(scan_en), .tdata(tdata), .tvalid(tvalid), .tlast(tlast), "
              ".header(header), .gate_tvalid(gate_tvalid), .gate_transfer(gate_transfer), .step_done(step_done)")
    gold = " | ".join(f"(gold_{name} != gate_{name})" for name, _ in SIGNALS)
    return f"""
module proof_miter (
  input        rst,
  input        scan_en,
  input [63:0] tdata,
  input        tvalid,
  input        tlast,
  input        header,
  input        gate_tvalid,
  input        gate_transfer,
  input        step_done,
  output       bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold true_cone ({inputs}, {outputs("gold")});
  gate mutated_cone ({inputs}, {outputs("gate")});

  assign bad = {gold};
endmodule
"""


HEADER = """module load_cone (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        header,
  output logic        tready,
  input  logic        gate_tvalid,
  input  logic        gate_transfer,
  output logic        gate_open,
  input  logic        step_done,
  output logic        engine_idle,
  output logic        beat,
  output logic        error,
  output logic [2:0]  bank_write,
  output logic [2:0]  index_write,
  output logic        schedule_write,
  output logic        table_write,
  output logic        config_write,
  output logic        conductance_write,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  nsv_load #(.LANES(3)) u_load (.*);"""


def main():
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    wrapper = os.path.join(folder, "load_cone.sv")
    with open(wrapper, "w") as handle:
        handle.write(HEADER + "\n\nendmodule\n")
    gold = [equiv.CELL_MODEL, "rtl/nsv_clock_gate.sv", "rtl/nsv_load.sv", wrapper]
    gate = [equiv.CELL_MODEL, f"{folder}/rtl/nsv_clock_gate.sv", f"{folder}/rtl/nsv_load.sv", wrapper]
    return equiv.prove(NAME, gold, gate, "load_cone", miter())


if __name__ == "__main__":
    sys.exit(main())
