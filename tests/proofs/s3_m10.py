#!/usr/bin/env python3
# ==== s3_m10.py: reciprocal clock gate held open, proof =====================
# Command line: python3 tests/proofs/s3_m10.py [--spacing CYCLES]
#
# The cone is the busy register, the clock gate and the reciprocal unit of
# the top level, cut out of the true and the mutated top-level text. The
# reset, the divisor and the scan enable are free. A PIVOT issues at least
# 8 cycles (R + 1) after the previous PIVOT (Logone-NSV Solver Engine:
# Programming Model, section 5). The pivot flag of a lane is a register of
# its issue stage, every word passes the lane pipeline without a stall and
# a word carries at most one PIVOT, so two starts are at least 8 cycles
# apart too. A core reset resets the unit in both cones, so the spacing is
# not assumed across a cycle in reset. Every state starts at zero.
#
# The proof has two parts, both checked by the property directed
# reachability of ABC (pdr).
#
# 1. Invariant of the true cone: the unit is active or done only while the
#    busy register is set. Busy is set by the start that makes the unit
#    active and cleared by done, which comes in the cycle after the unit
#    leaves its last cycle. A start in the packing cycle would make the unit
#    active again in the cycle where done clears busy, so the invariant
#    needs the start spacing.
# 2. Hold step of the unit alone: in a cycle with the reset and start low
#    and the unit neither active nor done, an edge of its clock leaves every
#    register of the unit unchanged.
#
# The true gate is closed exactly in the cycles with the reset, start and
# busy low, where by part 1 the unit is neither active nor done. By part 2
# the edge that the mutated cone gives the unit in such a cycle changes no
# register, so both cones hold the same state in every cycle, and their
# outputs are equal.
#
# --spacing 7 allows a start 7 cycles after the previous one. Part 1 must
# then fail.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_invariants as equiv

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


def invariant_miter(spacing):
    return f"""
module proof_miter (
  input        rst,
  input        scan_en,
  input        start,
  input [31:0] divisor,
  output       bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire gold_done, gold_busy, gold_active;

  gold true_cone (.clk(clk), .rst(rst), .scan_en(scan_en), .recip_start(start), .recip_divisor(divisor),
                  .recip_value(), .recip_singular(), .recip_done(gold_done), .recip_busy(gold_busy),
                  .\\u_reciprocal.active (gold_active));

  // A clk cycle is a low step and a high step of the global clock. The
  // inputs hold over both, and the rising edge samples them as they are in
  // the low step. since counts the cycles in which a start is not allowed.
  reg        low_rst     = 1'b0;
  reg        low_scan_en = 1'b0;
  reg        low_start   = 1'b0;
  reg [31:0] low_divisor = 32'd0;
  reg [3:0]  since       = 4'd0;
  reg        broken      = 1'b0;
  always @($global_clock) begin
    if (!clk) begin
      if (start && !rst && since != 4'd0) broken <= 1'b1;
      if (rst) since <= 4'd0;
      else if (start) since <= 4'd{spacing - 1};
      else if (since != 4'd0) since <= since - 4'd1;
    end else if ({{rst, scan_en, start, divisor}} != {{low_rst, low_scan_en, low_start, low_divisor}}) begin
      broken <= 1'b1;
    end
    low_rst     <= rst;
    low_scan_en <= scan_en;
    low_start   <= start;
    low_divisor <= divisor;
  end

  assign bad = !broken && (gold_active || gold_done) && !gold_busy;
endmodule
"""


# The registers of the reciprocal unit and their widths
UNIT_REGISTERS = [("active", 1), ("cycle", 3), ("done", 1), ("divisor_held", 32), ("partial_sum", 27),
                  ("partial_carry", 25), ("pending_digit", 3), ("quotient", 30), ("quotient_minus", 30),
                  ("rounded_fraction", 23), ("exponent_step", 1), ("result", 32), ("singular", 1)]


# Every register of the unit holds across an edge of its clock in a cycle
# where the reset and start are low and the unit is neither active nor
# done. shadow keeps the registers of the last low step, and held that the
# cycle met the condition.
def hold_miter():
    internal = [(name, width) for name, width in UNIT_REGISTERS if name not in ("done", "result", "singular")]
    wires = "\n".join(f"  wire [{width - 1}:0] unit_{name};" for name, width in UNIT_REGISTERS)
    ports = ", ".join(f".\\{name} (unit_{name})" for name, _ in internal)
    state = ", ".join(f"unit_{name}" for name, _ in UNIT_REGISTERS)
    total = sum(width for _, width in UNIT_REGISTERS)
    return f"""
module proof_miter (
  input        rst,
  input        start,
  input [31:0] divisor,
  output       bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold unit (.clk(clk), .rst(rst), .start(start), .divisor(divisor), .result(unit_result),
             .singular(unit_singular), .done(unit_done), {ports});

  wire [{total - 1}:0] state = {{{state}}};

  reg                  low_rst     = 1'b0;
  reg                  low_start   = 1'b0;
  reg [31:0]           low_divisor = 32'd0;
  reg [{total - 1}:0] shadow      = {total}'d0;
  reg                  held        = 1'b0;
  reg                  broken      = 1'b0;
  always @($global_clock) begin
    if (!clk) begin
      shadow <= state;
      held   <= !rst && !start && !unit_active && !unit_done;
    end else if ({{rst, start, divisor}} != {{low_rst, low_start, low_divisor}}) begin
      broken <= 1'b1;
    end
    low_rst     <= rst;
    low_start   <= start;
    low_divisor <= divisor;
  end

  assign bad = !broken && !clk && held && (state != shadow);
endmodule
"""


def main():
    spacing = 8
    if len(sys.argv) == 3 and sys.argv[1] == "--spacing":
        spacing = int(sys.argv[2])
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    cones = [equiv.cut_cone(os.path.join(root, "nsv.sv"), BLOCKS, HEADER, os.path.join(folder, f"cone_{label}.sv"))
             for label, root in (("gold", os.path.join(equiv.ROOT, "rtl")), ("gate", os.path.join(folder, "rtl")))]
    gold = [equiv.CELL_MODEL, "rtl/nsv_clock_gate.sv", "rtl/nsv_reciprocal.sv", cones[0]]
    gate = [equiv.CELL_MODEL, f"{folder}/rtl/nsv_clock_gate.sv", f"{folder}/rtl/nsv_reciprocal.sv", cones[1]]
    invariant = equiv.prove(f"{NAME}_invariant", gold, gold, "reciprocal_cone", invariant_miter(spacing),
                            seconds=600, engine="pdr", expose=["u_reciprocal.active"])
    internal = [name for name, _ in UNIT_REGISTERS if name not in ("done", "result", "singular")]
    hold = equiv.prove(f"{NAME}_hold", ["rtl/nsv_reciprocal.sv"], ["rtl/nsv_reciprocal.sv"], "nsv_reciprocal",
                       hold_miter(), seconds=600, engine="pdr", expose=internal)
    return invariant | hold


if __name__ == "__main__":
    sys.exit(main())
