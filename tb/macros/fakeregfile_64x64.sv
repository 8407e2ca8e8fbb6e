// ==== fakeregfile_64x64.sv: simulation model of the 64x64 two-port bank ====

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [64];

  // Registered read
  // Both ports update with nonblocking assignments, so a read of the word
  // written at the same edge returns the old data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ==========================================================================
  // Clock pins against the enables
  // ==========================================================================
  // Each pin must rise at every clk edge before which its enable is high,
  // and at no other time. The model sees no free clk, so the clk edges are
  // taken from the first rise of either pin and the run's period
  // (+period_ns, in whole picoseconds a half period as the testbench rounds
  // it). Errors count from the eighth period, once the power-up reset has
  // cleared the enables of a gate-level run from a random state. Benches
  // that give no period, such as the unit and scan shift benches, skip
  // the check.
  localparam int CHECK_START = 8;

  bit     pin_check  = 1'b0;
  longint period_ps  = 0;
  longint grid_ps    = -1;
  longint high_ps    [2] = '{-1, -1};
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

  function automatic void pin_error(input string pin, input string message);
    pin_errors++;
    if (pin_errors <= 4) $error("%m: %s %s at %0d ps", pin, message, now_ps());
  endfunction

  // a clk edge after since and no later than now
  function automatic bit edge_due(input longint since, input longint now);
    return grid_ps >= 0 && since >= grid_ps && grid_ps + ((since - grid_ps) / period_ps + 1) * period_ps <= now;
  endfunction

  function automatic void pin_rose(input int port, input string pin, input logic enable);
    longint now;
    now = now_ps();
    if (grid_ps < 0 && now > 0) grid_ps = now;
    if (pin_check && now >= CHECK_START * period_ps) begin
      if (enable !== 1'b1) pin_error(pin, "rose with its enable low");
      if ((now - grid_ps) % period_ps != 0) pin_error(pin, "rose off the clk edges");
      else if (high_ps[port] >= 0 && edge_due(high_ps[port], now - 1)) pin_error(pin, "missed a clk edge with its enable high");
    end
    high_ps[port] = (enable === 1'b1) ? now : -1;
  endfunction

  function automatic void enable_changed(input int port, input string pin, input logic enable);
    if (enable === 1'b1) begin
      if (high_ps[port] < 0) high_ps[port] = now_ps();
    end else begin
      if (pin_check && now_ps() >= CHECK_START * period_ps && high_ps[port] >= 0 && edge_due(high_ps[port], now_ps()))
        pin_error(pin, "stayed low at a clk edge with its enable high");
      high_ps[port] = -1;
    end
  endfunction

  always @(posedge rclk) pin_rose(0, "rclk", ren_in);
  always @(posedge wclk) pin_rose(1, "wclk", wen_in);
  always @(ren_in) enable_changed(0, "rclk", ren_in);
  always @(wen_in) enable_changed(1, "wclk", wen_in);

endmodule
