// =============================================================================
// nsv_reset_tb.sv : four-state reset check of nsv
// =============================================================================

module nsv_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CLK_HALF       = 0.521;
  localparam real RING_HALF      = 5.0;
  localparam real RING_PHASE     = 3.001;
  localparam int  CORE_RESET_MIN = 64;
  localparam int  RING_RESET_MIN = 4;
  localparam int  CORE_GRACE     = 4;
  localparam int  RING_GRACE     = 3;
  localparam int  CYCLE_LIMIT    = 4000;

  // load and step of the check
  localparam int NODES    = 6;
  localparam int BRANCHES = 4;
  localparam int BEATS    = (NODES + 1) / 2 + (BRANCHES + 1) / 2;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // Data inputs stay unknown while their valid is low, so that no unknown
  // can reach a handshake through a beat that was never offered.
  logic        clk             = 1'b0;
  logic        ring_clk        = 1'b0;
  logic        rst_n           = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic [63:0] gate_tdata      = 'x;
  logic        gate_tvalid     = 1'b0;
  wire         gate_tready;
  logic [63:0] source_tdata    = 'x;
  logic        source_tvalid   = 1'b0;
  logic        source_tlast    = 1'bx;
  wire         source_tready;
  wire  [63:0] solution_tdata;
  wire         solution_tvalid;
  wire         solution_tlast;
  wire  [1:0]  solution_tuser;
  logic        solution_tready = 1'b1;
  logic [63:0] load_tdata      = 'x;
  logic        load_tvalid     = 1'b0;
  logic        load_tlast      = 1'bx;
  logic [1:0]  load_tuser      = 'x;
  wire         load_tready;
  logic        ring_in_valid   = 1'b0;
  logic [31:0] ring_in_data    = 'x;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  logic        scan_en         = 1'b0;
  logic [31:0] scan_in         = 'x;
  wire  [31:0] scan_out;

  nsv dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .gate_tdata      (gate_tdata),
    .gate_tvalid     (gate_tvalid),
    .gate_tready     (gate_tready),
    .source_tdata    (source_tdata),
    .source_tvalid   (source_tvalid),
    .source_tlast    (source_tlast),
    .source_tready   (source_tready),
    .solution_tdata  (solution_tdata),
    .solution_tvalid (solution_tvalid),
    .solution_tlast  (solution_tlast),
    .solution_tuser  (solution_tuser),
    .solution_tready (solution_tready),
    .load_tdata      (load_tdata),
    .load_tvalid     (load_tvalid),
    .load_tlast      (load_tlast),
    .load_tuser      (load_tuser),
    .load_tready     (load_tready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks and errors
  // ===========================================================================

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int  errors      = 0;
  int  core_edges  = 0;
  int  ring_edges  = 0;
  bit  check_early = 1'b0;
  bit  core_known  = 1'b0;
  bit  ring_known  = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Unknown values
  // ===========================================================================

  // Outputs are sampled at the falling edges, half a period from any change.
  // The core outputs count from the fifth clk edge of the reset, once both
  // synchronizer stages and the output registers hold the reset, and the
  // ring output from the fourth ring edge.
  always @(posedge clk) begin
    core_edges++;
    if (core_edges > CORE_GRACE) core_known = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > RING_GRACE) ring_known = 1'b1;
  end

  always @(negedge clk) begin
    if (core_known || check_early) begin
      if ($isunknown({gate_tready, source_tready, load_tready}))
        fail($sformatf("tready unknown: gate %b source %b load %b", gate_tready, source_tready, load_tready));
      if ($isunknown({solution_tvalid, solution_tlast, solution_tuser}))
        fail($sformatf("solution sideband unknown: tvalid %b tlast %b tuser %b",
                       solution_tvalid, solution_tlast, solution_tuser));
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown: %b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if ((ring_known || check_early) && $isunknown(ring_out_valid))
      fail($sformatf("ring_out_valid unknown: %b", ring_out_valid));
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic bit near_edge(input real now, input real phase, input real half);
    real offset;
    offset = now - phase;
    offset = offset - half * $floor(offset / half);
    return offset < 0.05 || offset > half - 0.05;
  endfunction

  // Reset edges keep 50 ps from every clock edge, so that the order of the
  // testbench and the synchronizer first stages is never a race.
  task automatic clear_of_edges();
    while (near_edge($realtime, 0.0, CLK_HALF) || near_edge($realtime, RING_PHASE, RING_HALF)) #0.007;
  endtask

  // Both resets are low from time 0 and rise after their minimum lengths.
  // The load header is offered as rst_n rises.
  task automatic resets();
    fork
      begin
        #(2.0 * RING_HALF * RING_RESET_MIN);
        clear_of_edges();
        ring_rst_n = 1'b1;
        $display("NOTE ring_rst_n rises at %0.3f ns, after ring edge %0d", $realtime, ring_edges);
      end
      begin
        #(2.0 * CLK_HALF * CORE_RESET_MIN);
        clear_of_edges();
        load_offer(0);
        rst_n = 1'b1;
        $display("NOTE rst_n rises at %0.3f ns, after clk edge %0d", $realtime, core_edges);
      end
    join
  endtask

  // ===========================================================================
  // Load, step and solution
  // ===========================================================================

  logic [63:0] load_beats [$];
  bit          load_header [$];
  int          load_taken     = 0;
  int          load_accept    = -1;
  int          solution_beats = 0;
  int          gate_taken     = 0;
  int          source_taken   = 0;

  // Configuration, then the node table with no devices and every node tied
  // to ground by conductance.
  function automatic void build_load();
    logic [63:0] config_words [7];
    config_words = '{64'(NODES), 64'(BRANCHES), 64'd0, 64'd0, 64'd0, 64'd0, 64'd0};
    load_beats.push_back({4'd4, 51'd0, 9'd0});
    load_header.push_back(1'b1);
    foreach (config_words[i]) begin
      load_beats.push_back(config_words[i]);
      load_header.push_back(1'b0);
    end
    load_beats.push_back({4'd3, 51'd0, 9'd0});
    load_header.push_back(1'b1);
    for (int address = 0; address < 56; address++) begin
      load_beats.push_back(address < 32 ? 64'd0 : 64'd31);
      load_header.push_back(1'b0);
    end
  endfunction

  function automatic void load_offer(input int index);
    if (index < load_beats.size()) begin
      load_tvalid = 1'b1;
      load_tdata  = load_beats[index];
      load_tuser  = {1'b0, load_header[index]};
      load_tlast  = (index + 1 == load_beats.size()) || load_header[index + 1];
    end else begin
      load_tvalid = 1'b0;
      load_tdata  = 'x;
      load_tlast  = 1'bx;
      load_tuser  = 'x;
    end
  endfunction

  function automatic logic [64:0] source_beat(input int index);
    return {index + 1 == (NODES + 1) / 2, 32'(index), 32'h3f80_0000};
  endfunction

  // Masters move to their next beat just after the edge that took a beat.
  always @(posedge clk) begin
    bit load_move;
    bit gate_move;
    bit source_move;
    load_move   = rst_n && load_tvalid && load_tready === 1'b1;
    gate_move   = rst_n && gate_tvalid && gate_tready === 1'b1;
    source_move = rst_n && source_tvalid && source_tready === 1'b1;
    if (rst_n && solution_tvalid === 1'b1 && solution_tready) begin
      solution_beats++;
      if (solution_tlast !== (solution_beats == BEATS))
        fail($sformatf("solution beat %0d has tlast %b, the step has %0d beats", solution_beats, solution_tlast, BEATS));
    end
    #0.1;
    if (load_move) begin
      if (load_taken == 0) load_accept = core_edges;
      load_taken++;
      load_offer(load_taken);
    end
    if (gate_move) begin
      gate_taken++;
      gate_tvalid = 1'b0;
      gate_tdata  = 'x;
    end
    if (source_move) begin
      source_taken++;
      if (source_taken < (NODES + 1) / 2)
        {source_tlast, source_tdata} = source_beat(source_taken);
      else begin
        source_tvalid = 1'b0;
        source_tdata  = 'x;
        source_tlast  = 1'bx;
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  int rise_edge = 0;

  initial begin
    if ($test$plusargs("check_early")) check_early = 1'b1;
    build_load();
    resets();
    rise_edge = core_edges;

    // the header offered from the first cycle after rst_n rises
    while (load_taken < load_beats.size() && core_edges < CYCLE_LIMIT) @(negedge clk);
    if (load_taken < load_beats.size())
      fail($sformatf("load took %0d of %0d beats", load_taken, load_beats.size()));
    else
      $display("NOTE load header offered at clk edge %0d, accepted at edge %0d", rise_edge + 1, load_accept);

    // one step, whose beat count shows that the configuration took effect
    gate_tdata    = '0;
    gate_tvalid   = 1'b1;
    {source_tlast, source_tdata} = source_beat(0);
    source_tvalid = 1'b1;
    while (solution_beats < BEATS && core_edges < CYCLE_LIMIT) @(negedge clk);
    repeat (40) @(negedge clk);
    if (gate_taken != 1 || source_taken != (NODES + 1) / 2)
      fail($sformatf("step took %0d gate and %0d source beats", gate_taken, source_taken));
    if (solution_beats != BEATS)
      fail($sformatf("step sent %0d solution beats, expected %0d", solution_beats, BEATS));
    else
      $display("NOTE step sent %0d solution beats for NODES %0d and BRANCHES %0d", solution_beats, NODES, BRANCHES);

    if (errors == 0) $display("RESET PASS");
    else begin
      $display("RESET FAIL: %0d errors", errors);
      $fatal(1, "reset check found errors");
    end
    $finish;
  end

endmodule
