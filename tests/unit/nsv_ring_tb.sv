// ============================================================================
// nsv_ring_tb.sv : register ring, status and reset checks on nsv
// ============================================================================

module nsv_ring_tb;

  localparam int RECORD_LIMIT = 1 << 16;

  // Record kinds
  localparam logic [3:0] KIND_LOAD     = 4'd1;
  localparam logic [3:0] KIND_GATE     = 4'd2;
  localparam logic [3:0] KIND_SOURCE   = 4'd3;
  localparam logic [3:0] KIND_MARKER   = 4'd5;

  // Ring kinds and answers
  localparam logic [3:0] ENUMERATE = 4'd1;
  localparam logic [3:0] READ      = 4'd2;
  localparam logic [3:0] WRITE     = 4'd3;
  localparam logic [3:0] NONE      = 4'd0;
  localparam logic [3:0] DONE      = 4'd1;
  localparam logic [3:0] ACCEPTED  = 4'd2;
  localparam logic [3:0] PENDING   = 4'd3;
  localparam logic [3:0] BUSY      = 4'd4;
  localparam logic [3:0] IN_RESET  = 4'd5;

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
  logic [31:0] scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("ERROR %s: %h, expected %h", what, seen, want);
      errors++;
    end
  endtask

  // ==========================================================================
  // Stream drivers, presenting at a falling edge
  // ==========================================================================

  task automatic load_beat(input logic [63:0] data, input logic header, input logic last);
    @(negedge clk);
    load_tdata  = data;
    load_tuser  = {1'b0, header};
    load_tlast  = last;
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
    #1 gate_tvalid = 1'b0;
  endtask

  task automatic source_beat(input logic [63:0] data, input logic last);
    @(negedge clk);
    source_tdata  = data;
    source_tlast  = last;
    source_tvalid = 1'b1;
    while (!source_tready) @(negedge clk);
    @(posedge clk);
    #1 source_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Ring access: header, then data, each answered one ring cycle later
  // ==========================================================================

  task automatic ring_access(input logic [3:0] kind, input logic [5:0] node, input logic [7:0] register,
                             input logic [31:0] data, output logic [31:0] header_out,
                             output logic [31:0] data_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {kind, node, register, 4'd0, 10'd0};
    @(negedge ring_clk);
    if (!ring_out_valid) begin
      $display("ERROR header flit not passed on");
      errors++;
    end
    header_out   = ring_out_data;
    ring_in_data = data;
    @(negedge ring_clk);
    data_out      = ring_out_data;
    ring_in_valid = 1'b0;
  endtask

  // Read with one retry after the handshake window
  task automatic ring_read(input logic [5:0] node, input logic [7:0] register, output logic [31:0] value);
    logic [31:0] header;
    logic [31:0] data;
    ring_access(READ, node, register, 32'hdead_beef, header, data);
    check($sformatf("read %0d first answer", register), 32'(header[13:10]), 32'(PENDING));
    repeat (12) @(posedge ring_clk);
    ring_access(READ, node, register, 32'hdead_beef, header, data);
    check($sformatf("read %0d second answer", register), 32'(header[13:10]), 32'(DONE));
    value = data;
  endtask

  task automatic ring_write(input logic [5:0] node, input logic [7:0] register, input logic [31:0] value,
                            input logic [3:0] answer);
    logic [31:0] header;
    logic [31:0] data;
    ring_access(WRITE, node, register, value, header, data);
    check($sformatf("write %0d answer", register), 32'(header[13:10]), 32'(answer));
    check("write data passed on", data, value);
    repeat (12) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [79:0] records [RECORD_LIMIT];
  logic [63:0] beats [$];

  // Beats as sent, which the solution store must hold
  always @(posedge clk) begin
    if (rst_n & solution_tvalid & solution_tready) begin
      beats.push_back(solution_tdata);
    end
  end
  logic [31:0] header;
  logic [31:0] data;
  logic [31:0] value;

  initial begin
    string path;
    int    index;

    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case");
    end
    $readmemh(path, records);

    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    gate_tvalid     = 1'b0;
    source_tvalid   = 1'b0;
    source_tlast    = 1'b0;
    load_tvalid     = 1'b0;
    load_tlast      = 1'b0;
    load_tuser      = 2'd0;
    ring_in_valid   = 1'b0;
    ring_in_data    = 32'd0;
    gate_tdata      = 64'd0;
    source_tdata    = 64'd0;
    load_tdata      = 64'd0;
    solution_tready = 1'b1;
    repeat (70) @(posedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Enumeration takes the node field and passes it on increased
    ring_access(ENUMERATE, 6'd5, 8'd0, 32'h1234_5678, header, data);
    check("enumerate node out", 32'(header[27:22]), 32'd6);
    check("enumerate data", data, 32'h1234_5678);
    ring_access(ENUMERATE, 6'd9, 8'd0, 32'h0, header, data);
    check("second enumerate counts", 32'(header[27:22]), 32'd10);
    ring_access(READ, 6'd9, 8'd16, 32'h0, header, data);
    check("address kept after a second enumerate", 32'(header[13:10]), 32'(NONE));

    // Other nodes and kinds pass unanswered
    ring_access(READ, 6'd7, 8'd16, 32'h5555_aaaa, header, data);
    check("other node status", 32'(header[13:10]), 32'(NONE));
    check("other node data", data, 32'h5555_aaaa);

    // Status after reset: idle only
    ring_read(6'd5, 8'd16, value);
    check("status after reset", value, 32'h1);

    // Configuration write and read back, then a busy window
    ring_write(6'd5, 8'd2, 32'd7, ACCEPTED);
    ring_access(READ, 6'd5, 8'd2, 32'h0, header, data);
    check("read after write", 32'(header[13:10]), 32'(PENDING));
    ring_access(READ, 6'd5, 8'd2, 32'h0, header, data);
    check("read inside the window", 32'(header[13:10]), 32'(BUSY));
    repeat (12) @(posedge ring_clk);
    ring_access(READ, 6'd5, 8'd2, 32'h0, header, data);
    check("read back answer", 32'(header[13:10]), 32'(DONE));
    check("read back value", data, 32'd7);

    // Load the case and run its first step with the solution held back
    index = 1;
    while (records[index][79:76] == KIND_LOAD) begin
      load_beat(records[index][63:0], records[index][74], records[index][73]);
      index++;
    end
    while (records[index][79:76] == KIND_MARKER) index++;
    beats.delete();
    solution_tready = 1'b0;
    gate_beat(records[index][63:0]);
    index++;
    while (records[index][79:76] == KIND_SOURCE) begin
      source_beat(records[index][63:0], records[index][73]);
      index++;
    end

    // A configuration write in the step is refused
    ring_write(6'd5, 8'd0, 32'd23, ACCEPTED);
    ring_read(6'd5, 8'd16, value);
    check("status in the step", value & 32'h41, 32'h40);
    ring_read(6'd5, 8'd0, value);
    check("nodes unchanged", value, 32'(records[2][4:0]));

    // Let the step finish and read the solution store
    solution_tready = 1'b1;
    repeat (100) @(posedge clk);
    ring_read(6'd5, 8'd17, value);
    check("step count", value, 32'd1);
    ring_write(6'd5, 8'd24, 32'd0, ACCEPTED);
    ring_read(6'd5, 8'd25, value);
    if (beats.size() == 0) begin
      $display("ERROR no solution beat sent");
      errors++;
      beats.push_back(64'd0);
    end
    check("solution low", value, beats[0][31:0]);
    ring_read(6'd5, 8'd26, value);
    check("solution high", value, beats[0][63:32]);

    // Clear the sticky bits
    ring_write(6'd5, 8'd20, 32'h78, ACCEPTED);
    ring_read(6'd5, 8'd16, value);
    check("status after clear", value & 32'h79, 32'h1);

    // A load error is sticky
    load_beat({4'd9, 60'd0}, 1'b1, 1'b0);
    load_beat(64'd1, 1'b0, 1'b1);
    ring_read(6'd5, 8'd16, value);
    check("load error", value & 32'h13, 32'h11);

    // Core reset: answered at once with IN_RESET
    rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_access(READ, 6'd5, 8'd16, 32'h0, header, data);
    check("in reset", 32'(header[13:10]), 32'(IN_RESET));
    if (load_tready | gate_tready | source_tready | solution_tvalid) begin
      $display("ERROR a port is active in reset");
      errors++;
    end
    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_read(6'd5, 8'd17, value);
    check("step count after reset", value, 32'd0);

    // Ring reset alone: the node forgets its address
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    if (ring_out_valid) begin
      $display("ERROR ring output valid in reset");
      errors++;
    end
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_access(READ, 6'd5, 8'd16, 32'h0, header, data);
    check("unaddressed after ring reset", 32'(header[13:10]), 32'(NONE));
    ring_access(ENUMERATE, 6'd2, 8'd0, 32'h0, header, data);
    ring_read(6'd2, 8'd16, value);
    check("status after ring reset", value & 32'h1, 32'h1);

    if (errors == 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("RING FAIL watchdog");
    $finish;
  end

endmodule
