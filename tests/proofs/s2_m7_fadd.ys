# ============================================================================
# s2_m7_fadd.ys : mutant 7 of the seed-2 draw against the true adder
# ============================================================================
# bash tests/proofs/run_proof.sh tests/faults/bench/s2_m7.patch tests/proofs/s2_m7_fadd.ys
#
# The mutant changes the leading-zero count of a sum whose bits 26 to 1 are
# zero. The count is used only without a carry out and for a sum other than
# zero, which leaves a sum of exactly 1 in the guard place. That sum needs a
# cancellation down to the last guard bit, which the aligned operands never
# give. The adder is proved with enable tied high, as the event unit
# instantiates it, so each register holds a function of the operands of
# the last four cycles. Only the ports are matched, and equiv_simple proves
# the result equal over the whole pipeline from the operand pins. The
# register values before the first four cycles are not compared.

read_slang gold/rtl/nsv_fadd.sv --top nsv_fadd
rename nsv_fadd fadd_gold
read_slang gate/rtl/nsv_fadd.sv --top nsv_fadd
rename nsv_fadd fadd_gate

read_verilog -sv <<EOT
module gold (input logic clk, input logic [31:0] operand_a, input logic [31:0] operand_b,
             output logic [31:0] result);
  fadd_gold u_fadd (.clk(clk), .enable(1'b1), .operand_a(operand_a), .operand_b(operand_b), .result(result));
endmodule
module gate (input logic clk, input logic [31:0] operand_a, input logic [31:0] operand_b,
             output logic [31:0] result);
  fadd_gate u_fadd (.clk(clk), .enable(1'b1), .operand_a(operand_a), .operand_b(operand_b), .result(result));
endmodule
EOT

setattr -mod -unset top fadd_gold fadd_gate
hierarchy -check
proc
flatten
opt_clean
rename -hide gold/w:* gold/x:* %d
rename -hide gate/w:* gate/x:* %d
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_status -assert
