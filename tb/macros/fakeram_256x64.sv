// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 single-port RAM
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [256];

  // Registered read, old data on a write
  // A write replaces the word. The output holds while ce_in is low, which
  // the design never relies on.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // ==========================================================================
  // Clock pin against the enable
  // ==========================================================================
  // The pin must rise at every clk edge before which ce_in is high, and at
  // no other time. The model sees no free clk, so the clk edges are taken
  // from the first rise of the pin and the run's period (+period_ns, in
  // whole picoseconds a half period as the testbench rounds it). Errors
  // count from the eighth period, once the power-up reset has cleared the
  // enables of a gate-level run from a random state. Benches that give no
  // period, such as the unit and scan shift benches, skip the check.
  localparam int CHECK_START = 8;

  bit     pin_check  = 1'b0;
  longint period_ps  = 0;
  longint grid_ps    = -1;
  longint high_ps    = -1;
  int     pin_errors = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      pin_check = 1'b1;
      period_ps = 2 * longint'($floor(period * 500.0 + 0.5));
    end
  end

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic void pin_error(input string message);
    pin_errors++;
    if (pin_errors <= 4) $error("%m: clock pin %s at %0d ps", message, now_ps());
  endfunction

  // a clk edge after since and no later than now
  function automatic bit edge_due(input longint since, input longint now);
    return grid_ps >= 0 && since >= grid_ps && grid_ps + ((since - grid_ps) / period_ps + 1) * period_ps <= now;
  endfunction

  always @(posedge clk) begin
    longint now;
    now = now_ps();
    if (grid_ps < 0 && now > 0) grid_ps = now;
    if (pin_check && now >= CHECK_START * period_ps) begin
      if (ce_in !== 1'b1) pin_error("rose with ce_in low");
      if ((now - grid_ps) % period_ps != 0) pin_error("rose off the clk edges");
      else if (high_ps >= 0 && edge_due(high_ps, now - 1)) pin_error("missed a clk edge with ce_in high");
    end
    high_ps = (ce_in === 1'b1) ? now : -1;
  end

  always @(ce_in) begin
    if (ce_in === 1'b1) begin
      if (high_ps < 0) high_ps = now_ps();
    end else begin
      if (pin_check && now_ps() >= CHECK_START * period_ps && high_ps >= 0 && edge_due(high_ps, now_ps()))
        pin_error("stayed low at a clk edge with ce_in high");
      high_ps = -1;
    end
  end

endmodule
