// ============================================================================
// nsv_smoke_tb.sv : replays a model record file through nsv
// ============================================================================

module nsv_smoke_tb #(
  parameter int LANES = 4
);

  localparam int RECORD_LIMIT = 1 << 16;
  localparam int CYCLE_LIMIT  = 200000;

  // Record kinds
  localparam logic [3:0] KIND_INFO     = 4'd0;
  localparam logic [3:0] KIND_LOAD     = 4'd1;
  localparam logic [3:0] KIND_GATE     = 4'd2;
  localparam logic [3:0] KIND_SOURCE   = 4'd3;
  localparam logic [3:0] KIND_EXPECTED = 4'd4;
  localparam logic [3:0] KIND_MARKER   = 4'd5;
  localparam logic [3:0] KIND_END      = 4'd6;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #521 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  logic        rst_n;
  logic        ring_rst_n;
  logic [63:0] gate_tdata;
  logic        gate_tvalid;
  logic        gate_tready;
  logic [63:0] source_tdata;
  logic        source_tvalid;
  logic        source_tlast;
  logic        source_tready;
  logic [63:0] solution_tdata;
  logic        solution_tvalid;
  logic        solution_tlast;
  logic [1:0]  solution_tuser;
  logic        solution_tready;
  logic [63:0] load_tdata;
  logic        load_tvalid;
  logic        load_tlast;
  logic [1:0]  load_tuser;
  logic        load_tready;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  nsv #(
    .LANES (LANES)
  ) dut (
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
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [79:0] records [RECORD_LIMIT];
  logic [66:0] expected [$];
  int          errors;
  int          stall_percent;
  longint      cycle;
  longint      step_start [$];
  longint      quiet_worst;
  longint      event_worst;
  int          steps_done;
  int          step_kind [$];
  int          model_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Beats are presented at a falling edge, and a ready seen high there
  // transfers the beat at the next rising edge.
  task automatic load_beat(input logic [79:0] record);
    @(negedge clk);
    load_tdata  = record[63:0];
    load_tuser  = record[75:74];
    load_tlast  = record[73];
    load_tvalid = 1'b1;
    while (!load_tready) @(negedge clk);
    @(posedge clk);
    #1 load_tvalid = 1'b0;
  endtask

  task automatic gate_beat(input logic [63:0] data);
    @(negedge clk);
    gate_tdata  = data;
    gate_tvalid = 1'b1;
    while (!gate_tready) @(negedge clk);
    @(posedge clk);
    step_start.push_back(cycle);
    #1 gate_tvalid = 1'b0;
  endtask

  task automatic source_beat(input logic [79:0] record);
    @(negedge clk);
    source_tdata  = record[63:0];
    source_tlast  = record[73];
    source_tvalid = 1'b1;
    while (!source_tready) @(negedge clk);
    @(posedge clk);
    #1 source_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Solution check
  // ==========================================================================

  always @(posedge clk) begin
    solution_tready <= ($urandom_range(99) >= stall_percent);
    if (rst_n & solution_tvalid & solution_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected beat %h", solution_tdata);
        errors++;
      end else begin
        logic [66:0] want;
        want = expected.pop_front();
        if ({solution_tuser, solution_tlast, solution_tdata} != want) begin
          if (errors < 20) begin
            $display("ERROR step %0d beat %h user %0d last %b, expected %h user %0d last %b", steps_done,
                     solution_tdata, solution_tuser, solution_tlast, want[63:0], want[66:65], want[64]);
          end
          errors++;
        end
      end
      if (solution_tlast) begin
        longint length;
        int     kind;
        length = cycle - step_start.pop_front();
        kind   = step_kind.pop_front();
        if ($test$plusargs("steps")) begin
          $display("STEP %0d kind %0d cycles %0d model %0d", steps_done, kind, length,
                   model_cycles.pop_front());
        end
        if (kind == 0 && length > quiet_worst) quiet_worst = length;
        if ((kind == 1 || kind == 2) && length > event_worst) event_worst = length;
        steps_done++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int index;

  initial begin
    string path;

    errors        = 0;
    cycle         = 0;
    quiet_worst   = 0;
    event_worst   = 0;
    steps_done    = 0;
    stall_percent = 0;
    void'($value$plusargs("stall=%d", stall_percent));
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case");
    end
    $readmemh(path, records);

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    gate_tvalid   = 1'b0;
    source_tvalid = 1'b0;
    source_tlast  = 1'b0;
    load_tvalid   = 1'b0;
    load_tlast    = 1'b0;
    load_tuser    = 2'd0;
    ring_in_valid = 1'b0;
    ring_in_data  = 32'd0;
    scan_in       = 32'd0;
    gate_tdata    = 64'd0;
    source_tdata  = 64'd0;
    load_tdata    = 64'd0;
    repeat (70) @(posedge clk);
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    index = 1;
    while (records[index][79:76] != KIND_END) begin
      case (records[index][79:76])
        KIND_LOAD:     load_beat(records[index]);
        KIND_GATE:     gate_beat(records[index][63:0]);
        KIND_SOURCE:   source_beat(records[index]);
        KIND_EXPECTED: expected.push_back({records[index][75:73], records[index][63:0]});
        KIND_MARKER:   begin
          step_kind.push_back(int'(records[index][3:0]));
          model_cycles.push_back(int'(records[index][47:32]));
        end
        default: ;
      endcase
      index++;
    end

    while ((expected.size() != 0) && (cycle < CYCLE_LIMIT)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("FIGURE steps %0d", steps_done);
    $display("FIGURE quiet_step_cycles %0d", quiet_worst);
    $display("FIGURE event_step_cycles %0d", event_worst);
    if ((errors == 0) && (expected.size() == 0)) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL errors %0d missing %0d", errors, expected.size());
    end
    $finish;
  end

  // Phase trace
  logic [3:0] last_state;

  always @(posedge clk) begin
    last_state <= dut.u_sequencer.state;
    if ($test$plusargs("phases") && (dut.u_sequencer.state != last_state)) begin
      $display("PHASE %0d state %0d", cycle, dut.u_sequencer.state);
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("SMOKE FAIL watchdog at record %0d (%h), %0d beats missing, %0d steps done",
               index, records[index], expected.size(), steps_done);
      $finish;
    end
  end

endmodule
