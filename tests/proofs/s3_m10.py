#!/usr/bin/env python3
# ==== s3_m10.py: reciprocal clock gate held open, proof =====================
# Command line: python3 tests/proofs/s3_m10.py
#
# The cone is the busy register, the clock gate and the reciprocal unit of
# the top level, cut out of the true and the mutated top-level text. Every
# input (reset, start, divisor, scan enable) is free, from a start of zeros.
# The check ends undecided after about 100 s on this cone, so it is no
# proof yet.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s3_m10"
HEADER = """module reciprocal_cone (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        recip_start,
  input  logic [31:0] recip_divisor,
  output logic [31:0] recip_value,
  output logic        recip_singular,
  output logic        recip_done,
  output logic        recip_busy
);"""
BLOCKS = [("// Clock gate, open from the pivot", ".done     (recip_done)", 1)]

MITER = """
module proof_miter (
  input        rst,
  input        scan_en,
  input        start,
  input [31:0] divisor,
  output       bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire [31:0] gold_value, gate_value;
  wire        gold_singular, gate_singular, gold_done, gate_done, gold_busy, gate_busy;

  gold true_cone (.clk(clk), .rst(rst), .scan_en(scan_en), .recip_start(start), .recip_divisor(divisor),
                  .recip_value(gold_value), .recip_singular(gold_singular), .recip_done(gold_done),
                  .recip_busy(gold_busy));
  gate mutated_cone (.clk(clk), .rst(rst), .scan_en(scan_en), .recip_start(start), .recip_divisor(divisor),
                     .recip_value(gate_value), .recip_singular(gate_singular), .recip_done(gate_done),
                     .recip_busy(gate_busy));

  assign bad = {gold_value, gold_singular, gold_done, gold_busy} != {gate_value, gate_singular, gate_done, gate_busy};
endmodule
"""


def main():
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    cones = [equiv.cut_cone(os.path.join(root, "nsv.sv"), BLOCKS, HEADER, os.path.join(folder, f"cone_{label}.sv"))
             for label, root in (("gold", os.path.join(equiv.ROOT, "rtl")), ("gate", os.path.join(folder, "rtl")))]
    gold = [equiv.CELL_MODEL, "rtl/nsv_clock_gate.sv", "rtl/nsv_reciprocal.sv", cones[0]]
    gate = [equiv.CELL_MODEL, f"{folder}/rtl/nsv_clock_gate.sv", f"{folder}/rtl/nsv_reciprocal.sv", cones[1]]
    return equiv.prove(NAME, gold, gate, "reciprocal_cone", MITER)


if __name__ == "__main__":
    sys.exit(main())
