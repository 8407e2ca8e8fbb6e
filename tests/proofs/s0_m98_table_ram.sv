// ============================================================================
// s0_m98_table_ram.sv : solution store cut for the mutant 98 miter
// ============================================================================

// Stands in for the solution store in both copies of the miter. Its read
// data is one free value shared by both copies, and the miter asserts that
// the two copies drive the store's ports alike in every cycle. Equal port
// sequences into the same RAM from the same contents read the same data,
// so the cut loses no difference at the outputs.
module nsv_table_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  assign read_data = s0_m98_miter.store_data;

endmodule
