// ==== scan_shift_tb.sv: shift mode of the placed nsv netlist ================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int WIDTH = 32;
  localparam realtime PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both clocks in phase at the shift period
  always #(PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Functional inputs are left open, because shift mode must not depend on
  // them. The resets are held inactive.
  nsv dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One stimulus row a cycle, applied at the falling edge, and scan_out
  // recorded one period later, after the rising edge that took the row in
  initial begin
    string            stimulus_name;
    string            capture_name;
    int               stimulus_file;
    int               capture_file;
    int               cycles;
    logic [WIDTH-1:0] row;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("capture=%s", capture_name)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +capture= are required");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    capture_file  = $fopen(capture_name, "w");
    if (stimulus_file == 0 || capture_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_name, capture_name);
    end

    cycles = 0;
    while ($fscanf(stimulus_file, "%b\n", row) == 1) begin
      scan_in = row;
      #(PERIOD);
      $fdisplay(capture_file, "%b", scan_out);
      cycles++;
    end

    $fclose(stimulus_file);
    $fclose(capture_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
