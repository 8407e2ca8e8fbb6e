// ============================================================================
// s2_m97_miter.sv : true and faulty ring node on common inputs
// ============================================================================

module ring_miter (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst,
  input logic        ring_rst,
  input logic        ring_in_valid,
  input logic [31:0] ring_in_data,
  input logic [31:0] register_read_data,
  input logic        store_read_valid,
  input logic [63:0] store_read_data
);

  // Two copies
  wire         gold_out_valid, gate_out_valid;
  wire [31:0]  gold_out_data, gate_out_data;
  wire         gold_write, gate_write;
  wire [7:0]   gold_address, gate_address;
  wire [15:0]  gold_write_data, gate_write_data;
  wire         gold_store_request, gate_store_request;
  wire [6:0]   gold_store_address, gate_store_address;
  wire [187:0] gold_state, gate_state;
  wire [15:0]  gold_held_data, gate_held_data;
  wire         gold_held_write, gate_held_write;
  wire         gold_request, gate_request;
  wire         gold_stage1, gate_stage1;
  wire         gold_stage2, gate_stage2;
  wire         gold_waiting, gate_waiting;
  wire [1:0]   gold_access, gate_access;
  wire         gold_command_write, gate_command_write;

  probe_gold u_gold (
    .ring_clk(ring_clk), .ring_rst(ring_rst), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(gold_out_valid), .ring_out_data(gold_out_data), .clk(clk), .rst(rst),
    .register_write(gold_write), .register_address(gold_address), .register_write_data(gold_write_data),
    .register_read_data(register_read_data), .store_read_request(gold_store_request),
    .store_read_address(gold_store_address), .store_read_valid(store_read_valid),
    .store_read_data(store_read_data), .state(gold_state), .held_data(gold_held_data),
    .held_write(gold_held_write), .request(gold_request), .request_stage1(gold_stage1),
    .request_stage2(gold_stage2), .write_waiting(gold_waiting), .access_state(gold_access),
    .command_write(gold_command_write));

  probe_gate u_gate (
    .ring_clk(ring_clk), .ring_rst(ring_rst), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(gate_out_valid), .ring_out_data(gate_out_data), .clk(clk), .rst(rst),
    .register_write(gate_write), .register_address(gate_address), .register_write_data(gate_write_data),
    .register_read_data(register_read_data), .store_read_request(gate_store_request),
    .store_read_address(gate_store_address), .store_read_valid(store_read_valid),
    .store_read_data(store_read_data), .state(gate_state), .held_data(gate_held_data),
    .held_write(gate_held_write), .request(gate_request), .request_stage1(gate_stage1),
    .request_stage2(gate_stage2), .write_waiting(gate_waiting), .access_state(gate_access),
    .command_write(gate_command_write));

  // Clock edges on the solver's time steps. clk_edges counts the clk edges
  // after the last ring_clk edge, up to and including the present step. A
  // clk edge in the step of a ring_clk edge is not counted.
  reg       clk_past;
  reg       ring_clk_past;
  reg [3:0] edges_before;
  wire      clk_rise      = clk & ~clk_past;
  wire      ring_clk_rise = ring_clk & ~ring_clk_past;
  wire [3:0] clk_edges    = ring_clk_rise ? 4'd0
                          : (clk_rise & (edges_before != 4'd15)) ? edges_before + 4'd1 : edges_before;

  // The count holds for the synchronizer once a ring_clk edge has been seen
  reg ring_seen_before;
  wire ring_seen = ring_seen_before | ring_clk_rise;

  always @($global_clock) begin
    clk_past         <= clk;
    ring_clk_past    <= ring_clk;
    edges_before     <= clk_edges;
    ring_seen_before <= ring_seen;
  end

  // At least MIN_EDGES clk edges lie between two ring_clk edges
  localparam MIN_EDGES = `MIN_EDGES;

  always @* begin
    if (ring_clk_rise) begin
      assume (edges_before >= MIN_EDGES);
    end
  end

  // Start: one state in both copies, no clock edge, no write waiting
  always @* begin
    if ($initstate) begin
      assume (gold_state == gate_state);
      assume (gold_held_data == gate_held_data);
      assume (gold_write_data == gate_write_data);
      assume (~clk & ~ring_clk & ~clk_past & ~ring_clk_past);
      assume (~gold_waiting);
      assume (~ring_seen_before);
    end
  end

  // Outputs to the core and the ring
  always @* begin
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_write == gate_write);
    assert (gold_address == gate_address);
    assert (gold_store_request == gate_store_request);
    assert (gold_store_address == gate_store_address);
    if (gold_write) begin
      assert (gold_write_data == gate_write_data);
    end
  end

  // Strengthening, left out to show the output checks alone on a variant
`ifndef OUTPUTS_ONLY
  wire held_differs  = gold_held_data != gate_held_data;
  wire write_differs = gold_write_data != gate_write_data;

  always @* begin
    assert (gold_state == gate_state);
    if (~ring_seen) begin
      assert (~gold_waiting & ~held_differs & ~write_differs);
    end
    if (gold_waiting) begin
      assert (~gold_request);
    end
    if (ring_seen & (clk_edges >= 4'd1)) begin
      assert (gold_stage1 == gold_request);
    end
    if (ring_seen & (clk_edges >= 4'd2)) begin
      assert (gold_stage2 == gold_request);
    end
    if (held_differs & gold_held_write) begin
      assert (~gold_request & ~gold_stage1 & ~gold_stage2);
    end
    if (write_differs) begin
      assert (~((gold_access == 2'd1) & gold_command_write));
    end
  end
`endif

endmodule
