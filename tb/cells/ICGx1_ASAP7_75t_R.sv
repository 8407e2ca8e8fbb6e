// ==== ICGx1_ASAP7_75t_R.sv: behavioural model of the clock gate cell =======

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Test enable in functional runs
  // scan_en is the test enable of every clock gate and is low in functional
  // mode. Every testbench run that gives the clk period (+period_ns) is
  // functional, so SE must then be low at every clock edge.
  bit functional = 1'b0;

  initial functional = $test$plusargs("period_ns=");

  always @(posedge CLK) begin
    if (functional && SE !== 1'b0) $error("%m: test enable high at a clock edge of a functional run");
  end

endmodule
