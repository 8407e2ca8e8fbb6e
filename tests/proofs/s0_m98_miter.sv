// ============================================================================
// s0_m98_miter.sv : solution stream master against its mutant 98
// ============================================================================

// Run from the repository root:
//   sby -f --sequential --prefix build/proofs/s0_m98 tests/proofs/s0_m98.sby
// BRANCH_LIMIT=63 lifts the branch count limit, NO_HELPERS drops the
// induction helpers.

`ifndef BRANCH_LIMIT
  `define BRANCH_LIMIT 32
`endif

module s0_m98_miter
  import nsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tready,
  input  logic        start,
  input  logic        beats_release,
  input  logic        last_release,
  input  logic [4:0]  node_count,
  input  logic [5:0]  branch_count,
  input  logic        overrun,
  input  logic        singular,
  input  logic [23:0] final_w,
  input  logic        final_br,
  input  logic        currents_done,
  input  logic [63:0] read_data,
  input  logic        store_read_request,
  input  logic [6:0]  store_read_address,
  input  logic [63:0] store_data
);

  localparam int NODE_LIMIT          = 24;
  localparam int BRANCH_LIMIT        = `BRANCH_LIMIT;
  localparam int VOLTAGE_BEAT_LIMIT  = (NODE_LIMIT + 1) / 2;
  localparam int CURRENT_BEAT_LIMIT  = (BRANCH_LIMIT + 1) / 2;

  // Fetch state encoding of the stream master
  localparam logic [1:0] FETCH_IDLE    = 2'd0;
  localparam logic [1:0] FETCH_VOLTAGE = 2'd1;
  localparam logic [1:0] FETCH_CURRENT = 2'd2;

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic [63:0] tdata              [2];
  logic        tvalid             [2];
  logic        tlast              [2];
  logic [1:0]  tuser              [2];
  logic        done               [2];
  logic [2:0]  read_region        [2];
  logic [3:0]  read_pair          [2];
  logic        store_read_valid   [2];
  logic [63:0] store_read_data    [2];

  nsv_stream_out original (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tdata              (tdata[0]),
    .tvalid             (tvalid[0]),
    .tlast              (tlast[0]),
    .tuser              (tuser[0]),
    .tready             (tready),
    .start              (start),
    .beats_release      (beats_release),
    .last_release       (last_release),
    .node_count         (node_count),
    .branch_count       (branch_count),
    .overrun            (overrun),
    .singular           (singular),
    .done               (done[0]),
    .final_w            (final_w),
    .final_br           (final_br),
    .currents_done      (currents_done),
    .read_region        (read_region[0]),
    .read_pair          (read_pair[0]),
    .read_data          (read_data),
    .store_read_request (store_read_request),
    .store_read_address (store_read_address),
    .store_read_valid   (store_read_valid[0]),
    .store_read_data    (store_read_data[0])
  );

  nsv_stream_out_m98 mutant (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tdata              (tdata[1]),
    .tvalid             (tvalid[1]),
    .tlast              (tlast[1]),
    .tuser              (tuser[1]),
    .tready             (tready),
    .start              (start),
    .beats_release      (beats_release),
    .last_release       (last_release),
    .node_count         (node_count),
    .branch_count       (branch_count),
    .overrun            (overrun),
    .singular           (singular),
    .done               (done[1]),
    .final_w            (final_w),
    .final_br           (final_br),
    .currents_done      (currents_done),
    .read_region        (read_region[1]),
    .read_pair          (read_pair[1]),
    .read_data          (read_data),
    .store_read_request (store_read_request),
    .store_read_address (store_read_address),
    .store_read_valid   (store_read_valid[1]),
    .store_read_data    (store_read_data[1])
  );

  // ==========================================================================
  // Register state of both copies
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic state_equal;
  logic pair_equal;

  assign state_equal = (original.fetch_state   == mutant.fetch_state)
                     & (original.voltage_beats == mutant.voltage_beats)
                     & (original.current_beats == mutant.current_beats)
                     & (original.voltage_odd   == mutant.voltage_odd)
                     & (original.current_odd   == mutant.current_odd)
                     & (original.next_valid    == mutant.next_valid)
                     & (original.next_data     == mutant.next_data)
                     & (original.next_last     == mutant.next_last)
                     & (original.next_user     == mutant.next_user)
                     & (original.tvalid        == mutant.tvalid)
                     & (original.tdata         == mutant.tdata)
                     & (original.tlast         == mutant.tlast)
                     & (original.tuser         == mutant.tuser)
                     & (original.done          == mutant.done)
                     & (original.step_singular == mutant.step_singular)
                     & (original.store_write   == mutant.store_write)
                     & (original.store_beat    == mutant.store_beat)
                     & (original.step_parity   == mutant.step_parity)
                     & (original.store_read_valid == mutant.store_read_valid);

  assign pair_equal = (original.fetch_pair == mutant.fetch_pair);

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // Same power-up state in both copies, and a core reset in the first
  // cycle (Logone-NSV Solver Engine: Interface, section 6). Registers
  // without a reset start from one unknown value shared by both copies.
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (state_equal);
      assume (pair_equal);
    end
  end

  // Step sizes taken at start. The sequencer holds NODES in 5 bits and
  // BRANCHES in 6 bits and writes them without a range check, so the
  // limits are the ones the specification sets for software
  // (Logone-NSV Solver Engine: Interface, section 4: N 0 to 24, B 0 to 32).
  always_comb begin
    if (start) begin
      assume (node_count <= 5'(NODE_LIMIT));
      assume (7'(branch_count) <= 7'(BRANCH_LIMIT));
    end
  end

  // ==========================================================================
  // Outputs and store ports equal in every cycle
  // ==========================================================================

  always_comb begin
    assert (tdata[0]            == tdata[1]);
    assert (tvalid[0]           == tvalid[1]);
    assert (tlast[0]            == tlast[1]);
    assert (tuser[0]            == tuser[1]);
    assert (done[0]             == done[1]);
    assert (read_region[0]      == read_region[1]);
    assert (read_pair[0]        == read_pair[1]);
    assert (store_read_valid[0] == store_read_valid[1]);
    assert (store_read_data[0]  == store_read_data[1]);
  end

  always_comb begin
    assert (original.u_solution_store.enable     == mutant.u_solution_store.enable);
    assert (original.u_solution_store.write      == mutant.u_solution_store.write);
    assert (original.u_solution_store.address    == mutant.u_solution_store.address);
    assert (original.u_solution_store.write_data == mutant.u_solution_store.write_data);
  end

  // ==========================================================================
  // Induction helpers
  // ==========================================================================

`ifndef NO_HELPERS
  // Only bit 4 of the pair counter may differ, and only while no beat is
  // fetched from a region. While fetching, the counter stays below the
  // region's beat count, which the step sizes bound.
  always_comb begin
    if (started) begin
      assert (state_equal);
      assert (original.fetch_pair[3:0] == mutant.fetch_pair[3:0]);
      case (2'(original.fetch_state))
        FETCH_VOLTAGE: begin
          assert (pair_equal);
          assert (original.fetch_pair < original.voltage_beats);
        end
        FETCH_CURRENT: begin
          assert (pair_equal);
          assert (6'(original.fetch_pair) < original.current_beats);
        end
        default: begin
        end
      endcase
      if (2'(original.fetch_state) != FETCH_IDLE) begin
        assert (original.voltage_beats <= 5'(VOLTAGE_BEAT_LIMIT));
        assert (original.current_beats <= 6'(CURRENT_BEAT_LIMIT));
      end
    end
  end
`endif

  // ==========================================================================
  // Reach of the last pair of each region
  // ==========================================================================

  always_comb begin
    cover (started & ~rst & original.fetch_take
           & (2'(original.fetch_state) == FETCH_VOLTAGE)
           & (original.voltage_beats == 5'(VOLTAGE_BEAT_LIMIT))
           & (original.fetch_pair == 5'(VOLTAGE_BEAT_LIMIT - 1)));
    cover (started & ~rst & original.fetch_take
           & (2'(original.fetch_state) == FETCH_CURRENT)
           & (original.current_beats == 6'(CURRENT_BEAT_LIMIT))
           & (original.fetch_pair == 5'(CURRENT_BEAT_LIMIT - 1)));
  end

endmodule
