// ============================================================================
// nsv.sv : nodal solver engine, top level
// ============================================================================

module nsv
  import nsv_pkg::*;
#(
  parameter  int LANES       = 3,
  localparam int SCAN_CHAINS = 32
) (
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Gate states in
  input  logic [63:0]            gate_tdata,
  input  logic                   gate_tvalid,
  output logic                   gate_tready,

  // Source injections in
  input  logic [63:0]            source_tdata,
  input  logic                   source_tvalid,
  input  logic                   source_tlast,
  output logic                   source_tready,

  // Solution out
  output logic [63:0]            solution_tdata,
  output logic                   solution_tvalid,
  output logic                   solution_tlast,
  output logic [1:0]             solution_tuser,
  input  logic                   solution_tready,

  // Load port
  input  logic [63:0]            load_tdata,
  input  logic                   load_tvalid,
  input  logic                   load_tlast,
  input  logic [1:0]             load_tuser,
  output logic                   load_tready,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic rst;
  logic ring_rst;

  nsv_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  nsv_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  assign rst      = ~core_reset_n;
  assign ring_rst = ~ring_reset_n;

  // ==========================================================================
  // Nets between the units
  // ==========================================================================

  // Gate and source beats
  logic        gate_open;
  logic        gate_transfer;
  logic        gate_valid;
  logic [63:0] gate_data;
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;

  // Injection copy
  logic        inject_write;
  logic [3:0]  inject_pair;
  logic [63:0] inject_data;
  logic        inject_fill_zero;
  logic [23:0] arrived;

  // Load port
  logic             engine_idle;
  logic             step_done;
  logic             load_beat;
  logic             load_error;
  logic [LANES-1:0] bank_write;
  logic [LANES-1:0] index_write;
  logic             schedule_write;
  logic             table_write;
  logic             config_write;
  logic             conductance_write;
  logic [8:0]       load_address;
  logic [63:0]      load_data;

  // Configuration
  logic [4:0] node_count;
  logic [5:0] branch_count;
  logic [5:0] device_count;

  // Event unit
  logic         event_ready;
  logic         event_changed;
  logic         map_start;
  logic         map_done;
  logic         device_start;
  logic         device_done;
  logic         device_changed;
  logic         currents_done;
  logic [119:0] node_rep;
  logic [23:0]  node_merged;
  logic [23:0]  node_cleared;
  logic [31:0]  diode_state;
  logic [2:0]   event_read_region;
  logic [4:0]   event_read_index;
  logic [31:0]  event_read_data;
  logic         event_write;
  logic [4:0]   event_write_index;
  logic [31:0]  event_write_data;
  logic [2:0]   event_second_region;
  logic [4:0]   event_second_index;
  logic [31:0]  event_second_data;
  logic         event_zero;
  logic [31:0]  event_zero_mask;

  // Issue
  logic        issue_valid;
  logic [4:0]  issue_class;
  logic [4:0]  issue_mod;
  logic [3:0]  issue_aux;
  logic [10*LANES-1:0] issue_slots;
  logic                elimination_start;

  // Lanes, flattened with lane l at [l*width +: width]
  logic [LANES-1:0]    pivot_valid;
  logic [32*LANES-1:0] pivot_value;
  logic [3*LANES-1:0]  vector_read_region;
  logic [5*LANES-1:0]  vector_read_index;
  logic [32*LANES-1:0] vector_read_data;
  logic [5*LANES-1:0]  exchange_read_index;
  logic [32*LANES-1:0] exchange_read_data;
  logic [LANES-1:0]    vector_write_enable;
  logic [3*LANES-1:0]  vector_write_region;
  logic [5*LANES-1:0]  vector_write_index;
  logic [32*LANES-1:0] vector_write_data;
  logic [LANES-1:0]    forward_valid;
  logic [3*LANES-1:0]  forward_region;
  logic [5*LANES-1:0]  forward_index;

  // Reciprocal
  logic [31:0] recip_value;
  logic        recip_singular;
  logic        recip_done;
  logic        recip_busy;

  // Solution stream
  logic        output_start;
  logic        output_release;
  logic        output_last_release;
  logic        output_overrun;
  logic        output_singular;
  logic        output_done;
  logic [23:0] final_w;
  logic [23:0] final_xr;
  logic        final_br;
  logic [2:0]  output_read_region;
  logic [3:0]  output_read_pair;
  logic [63:0] output_read_data;

  // Register access from the ring
  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [31:0] register_read_data;
  logic        store_read_request;
  logic [6:0]  store_read_address;
  logic        store_read_valid;
  logic [63:0] store_read_data;

  // ==========================================================================
  // Stream inputs and load port
  // ==========================================================================

  nsv_stream_in #(
    .PACKET (1'b0)
  ) u_gate_in (
    .clk       (clk),
    .rst       (rst),
    .tdata     (gate_tdata),
    .tvalid    (gate_tvalid),
    .tlast     (1'b1),
    .tready    (gate_tready),
    .open      (gate_open),
    .transfer  (gate_transfer),
    .out_valid (gate_valid),
    .out_data  (gate_data),
    .out_last  (),
    .out_ready (1'b1)
  );

  // The source window opens in the cycle after the gate beat
  nsv_stream_in #(
    .PACKET (1'b1)
  ) u_source_in (
    .clk       (clk),
    .rst       (rst),
    .tdata     (source_tdata),
    .tvalid    (source_tvalid),
    .tlast     (source_tlast),
    .tready    (source_tready),
    .open      (gate_transfer),
    .transfer  (),
    .out_valid (source_valid),
    .out_data  (source_data),
    .out_last  (source_last),
    .out_ready (1'b1)
  );

  nsv_load #(
    .LANES (LANES)
  ) u_load (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .tdata             (load_tdata),
    .tvalid            (load_tvalid),
    .tlast             (load_tlast),
    .header            (load_tuser[0]),
    .tready            (load_tready),
    .gate_tvalid       (gate_tvalid),
    .gate_transfer     (gate_transfer),
    .gate_open         (gate_open),
    .step_done         (step_done),
    .engine_idle       (engine_idle),
    .beat              (load_beat),
    .error             (load_error),
    .bank_write        (bank_write),
    .index_write       (index_write),
    .schedule_write    (schedule_write),
    .table_write       (table_write),
    .config_write      (config_write),
    .conductance_write (conductance_write),
    .write_address     (load_address),
    .write_data        (load_data)
  );

  // ==========================================================================
  // Step control
  // ==========================================================================

  nsv_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .gate_valid          (gate_valid),
    .engine_idle         (engine_idle),
    .step_done           (step_done),
    .source_valid        (source_valid),
    .source_data         (source_data),
    .source_last         (source_last),
    .inject_write        (inject_write),
    .inject_pair         (inject_pair),
    .inject_data         (inject_data),
    .inject_fill_zero    (inject_fill_zero),
    .arrived             (arrived),
    .event_ready         (event_ready),
    .event_changed       (event_changed),
    .map_start           (map_start),
    .map_done            (map_done),
    .device_start        (device_start),
    .device_done         (device_done),
    .device_changed      (device_changed),
    .node_rep            (node_rep),
    .diode_state         (diode_state),
    .issue_valid         (issue_valid),
    .issue_class         (issue_class),
    .issue_mod           (issue_mod),
    .issue_aux           (issue_aux),
    .issue_slots         (issue_slots),
    .elimination_start   (elimination_start),
    .recip_busy          (recip_busy),
    .recip_done          (recip_done),
    .recip_singular      (recip_singular),
    .output_start        (output_start),
    .output_release      (output_release),
    .output_last_release (output_last_release),
    .output_overrun      (output_overrun),
    .output_singular     (output_singular),
    .output_done         (output_done),
    .final_w             (final_w),
    .final_xr            (final_xr),
    .final_br            (final_br),
    .load_beat           (load_beat),
    .load_error          (load_error),
    .schedule_write      (schedule_write),
    .config_write        (config_write),
    .load_address        (load_address),
    .load_data           (load_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .node_count          (node_count),
    .branch_count        (branch_count),
    .device_count        (device_count)
  );

  nsv_event u_event (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .table_write    (table_write),
    .table_address  (load_address[6:0]),
    .table_data     (load_data),
    .device_count   (device_count),
    .gate_bits      (gate_data),
    .ready          (event_ready),
    .changed        (event_changed),
    .map_start      (map_start),
    .map_done       (map_done),
    .device_start   (device_start),
    .device_done    (device_done),
    .device_changed (device_changed),
    .currents_done  (currents_done),
    .final_w        (final_w),
    .final_xr       (final_xr),
    .node_rep       (node_rep),
    .node_merged    (node_merged),
    .node_cleared   (node_cleared),
    .read_region    (event_read_region),
    .read_index     (event_read_index),
    .read_data      (event_read_data),
    .write_enable   (event_write),
    .write_index    (event_write_index),
    .write_data     (event_write_data),
    .cathode_region (event_second_region),
    .cathode_index  (event_second_index),
    .cathode_data   (event_second_data),
    .zero_enable    (event_zero),
    .zero_mask      (event_zero_mask),
    .diode_state    (diode_state)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  nsv_lane #(
    .INDEX (0),
    .LANES (LANES)
  ) u_lane0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_class         (issue_class),
    .issue_mod           (issue_mod),
    .issue_aux           (issue_aux),
    .issue_a             (issue_slots[9:4]),
    .issue_b             (issue_slots[3:0]),
    .elimination_start   (elimination_start),
    .node_rep            (node_rep),
    .node_merged         (node_merged),
    .node_cleared        (node_cleared),
    .recip_value         (recip_value),
    .vector_read_region  (vector_read_region[2:0]),
    .vector_read_index   (vector_read_index[4:0]),
    .vector_read_data    (vector_read_data[31:0]),
    .exchange_read_index (exchange_read_index[4:0]),
    .exchange_read_data  (exchange_read_data[31:0]),
    .vector_write_enable (vector_write_enable[0]),
    .vector_write_region (vector_write_region[2:0]),
    .vector_write_index  (vector_write_index[4:0]),
    .vector_write_data   (vector_write_data[31:0]),
    .forward_valid       (forward_valid[0]),
    .forward_region      (forward_region[2:0]),
    .forward_index       (forward_index[4:0]),
    .lane_forward_valid  (forward_valid),
    .lane_forward_region (forward_region),
    .lane_forward_index  (forward_index),
    .lane_forward_data   (vector_write_data),
    .pivot_valid         (pivot_valid[0]),
    .pivot_value         (pivot_value[31:0]),
    .load_bank_write     (bank_write[0]),
    .load_index_write    (index_write[0]),
    .load_address        (load_address[5:0]),
    .load_data           (load_data),
    .busy                ()
  );

  nsv_lane #(
    .INDEX (1),
    .LANES (LANES)
  ) u_lane1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_class         (issue_class),
    .issue_mod           (issue_mod),
    .issue_aux           (issue_aux),
    .issue_a             (issue_slots[19:14]),
    .issue_b             (issue_slots[13:10]),
    .elimination_start   (elimination_start),
    .node_rep            (node_rep),
    .node_merged         (node_merged),
    .node_cleared        (node_cleared),
    .recip_value         (recip_value),
    .vector_read_region  (vector_read_region[5:3]),
    .vector_read_index   (vector_read_index[9:5]),
    .vector_read_data    (vector_read_data[63:32]),
    .exchange_read_index (exchange_read_index[9:5]),
    .exchange_read_data  (exchange_read_data[63:32]),
    .vector_write_enable (vector_write_enable[1]),
    .vector_write_region (vector_write_region[5:3]),
    .vector_write_index  (vector_write_index[9:5]),
    .vector_write_data   (vector_write_data[63:32]),
    .forward_valid       (forward_valid[1]),
    .forward_region      (forward_region[5:3]),
    .forward_index       (forward_index[9:5]),
    .lane_forward_valid  (forward_valid),
    .lane_forward_region (forward_region),
    .lane_forward_index  (forward_index),
    .lane_forward_data   (vector_write_data),
    .pivot_valid         (pivot_valid[1]),
    .pivot_value         (pivot_value[63:32]),
    .load_bank_write     (bank_write[1]),
    .load_index_write    (index_write[1]),
    .load_address        (load_address[5:0]),
    .load_data           (load_data),
    .busy                ()
  );

  nsv_lane #(
    .INDEX (2),
    .LANES (LANES)
  ) u_lane2 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_class         (issue_class),
    .issue_mod           (issue_mod),
    .issue_aux           (issue_aux),
    .issue_a             (issue_slots[29:24]),
    .issue_b             (issue_slots[23:20]),
    .elimination_start   (elimination_start),
    .node_rep            (node_rep),
    .node_merged         (node_merged),
    .node_cleared        (node_cleared),
    .recip_value         (recip_value),
    .vector_read_region  (vector_read_region[8:6]),
    .vector_read_index   (vector_read_index[14:10]),
    .vector_read_data    (vector_read_data[95:64]),
    .exchange_read_index (exchange_read_index[14:10]),
    .exchange_read_data  (exchange_read_data[95:64]),
    .vector_write_enable (vector_write_enable[2]),
    .vector_write_region (vector_write_region[8:6]),
    .vector_write_index  (vector_write_index[14:10]),
    .vector_write_data   (vector_write_data[95:64]),
    .forward_valid       (forward_valid[2]),
    .forward_region      (forward_region[8:6]),
    .forward_index       (forward_index[14:10]),
    .lane_forward_valid  (forward_valid),
    .lane_forward_region (forward_region),
    .lane_forward_index  (forward_index),
    .lane_forward_data   (vector_write_data),
    .pivot_valid         (pivot_valid[2]),
    .pivot_value         (pivot_value[95:64]),
    .load_bank_write     (bank_write[2]),
    .load_index_write    (index_write[2]),
    .load_address        (load_address[5:0]),
    .load_data           (load_data),
    .busy                ()
  );

  if (LANES > 3) begin : g_lane3
    nsv_lane #(
      .INDEX (3),
      .LANES (LANES)
    ) u_lane3 (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .issue_valid         (issue_valid),
      .issue_class         (issue_class),
      .issue_mod           (issue_mod),
      .issue_aux           (issue_aux),
      .issue_a             (issue_slots[39:34]),
      .issue_b             (issue_slots[33:30]),
      .elimination_start   (elimination_start),
      .node_rep            (node_rep),
      .node_merged         (node_merged),
      .node_cleared        (node_cleared),
      .recip_value         (recip_value),
      .vector_read_region  (vector_read_region[11:9]),
      .vector_read_index   (vector_read_index[19:15]),
      .vector_read_data    (vector_read_data[127:96]),
      .exchange_read_index (exchange_read_index[19:15]),
      .exchange_read_data  (exchange_read_data[127:96]),
      .vector_write_enable (vector_write_enable[3]),
      .vector_write_region (vector_write_region[11:9]),
      .vector_write_index  (vector_write_index[19:15]),
      .vector_write_data   (vector_write_data[127:96]),
      .forward_valid       (forward_valid[3]),
      .forward_region      (forward_region[11:9]),
      .forward_index       (forward_index[19:15]),
      .lane_forward_valid  (forward_valid),
      .lane_forward_region (forward_region),
      .lane_forward_index  (forward_index),
      .lane_forward_data   (vector_write_data),
      .pivot_valid         (pivot_valid[3]),
      .pivot_value         (pivot_value[127:96]),
      .load_bank_write     (bank_write[3]),
      .load_index_write    (index_write[3]),
      .load_address        (load_address[5:0]),
      .load_data           (load_data),
      .busy                ()
    );
  end

  if (LANES > 4) begin : g_lane4
    nsv_lane #(
      .INDEX (4),
      .LANES (LANES)
    ) u_lane4 (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .issue_valid         (issue_valid),
      .issue_class         (issue_class),
      .issue_mod           (issue_mod),
      .issue_aux           (issue_aux),
      .issue_a             (issue_slots[49:44]),
      .issue_b             (issue_slots[43:40]),
      .elimination_start   (elimination_start),
      .node_rep            (node_rep),
      .node_merged         (node_merged),
      .node_cleared        (node_cleared),
      .recip_value         (recip_value),
      .vector_read_region  (vector_read_region[14:12]),
      .vector_read_index   (vector_read_index[24:20]),
      .vector_read_data    (vector_read_data[159:128]),
      .exchange_read_index (exchange_read_index[24:20]),
      .exchange_read_data  (exchange_read_data[159:128]),
      .vector_write_enable (vector_write_enable[4]),
      .vector_write_region (vector_write_region[14:12]),
      .vector_write_index  (vector_write_index[24:20]),
      .vector_write_data   (vector_write_data[159:128]),
      .forward_valid       (forward_valid[4]),
      .forward_region      (forward_region[14:12]),
      .forward_index       (forward_index[24:20]),
      .lane_forward_valid  (forward_valid),
      .lane_forward_region (forward_region),
      .lane_forward_index  (forward_index),
      .lane_forward_data   (vector_write_data),
      .pivot_valid         (pivot_valid[4]),
      .pivot_value         (pivot_value[159:128]),
      .load_bank_write     (bank_write[4]),
      .load_index_write    (index_write[4]),
      .load_address        (load_address[5:0]),
      .load_data           (load_data),
      .busy                ()
    );
  end

  // ==========================================================================
  // Pivot reciprocal
  // ==========================================================================

  // Each lane drives +0 on its pivot value unless its slot is the pivot
  logic        recip_start;
  logic [31:0] recip_divisor;

  always_comb begin
    recip_divisor = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      recip_divisor = recip_divisor | pivot_value[32*l +: 32];
    end
  end

  assign recip_start = |pivot_valid;

  // Clock gate, open from the pivot to the cycle after done
  logic recip_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_busy <= 1'b0;
    end else if (recip_start) begin
      recip_busy <= 1'b1;
    end else if (recip_done) begin
      recip_busy <= 1'b0;
    end
  end

  nsv_clock_gate u_reciprocal_clock_gate (
    .clk         (clk),
    .enable      (rst | recip_start | recip_busy),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  nsv_reciprocal u_reciprocal (
    .clk      (recip_clk),
    .rst      (rst),
    .start    (recip_start),
    .divisor  (recip_divisor),
    .result   (recip_value),
    .singular (recip_singular),
    .done     (recip_done)
  );

  // ==========================================================================
  // Working vector
  // ==========================================================================

  nsv_vector #(
    .LANES (LANES)
  ) u_vector (
    .clk                 (clk),
    .rst                 (rst),
    .vector_read_region  (vector_read_region),
    .vector_read_index   (vector_read_index),
    .vector_read_data    (vector_read_data),
    .exchange_read_index (exchange_read_index),
    .exchange_read_data  (exchange_read_data),
    .vector_write_enable (vector_write_enable),
    .vector_write_region (vector_write_region),
    .vector_write_index  (vector_write_index),
    .vector_write_data   (vector_write_data),
    .inject_write        (inject_write),
    .inject_pair         (inject_pair),
    .inject_data         (inject_data),
    .inject_fill_zero    (inject_fill_zero),
    .arrival_clear       (gate_valid),
    .arrived             (arrived),
    .event_read_region   (event_read_region),
    .event_read_index    (event_read_index),
    .event_read_data     (event_read_data),
    .event_write         (event_write),
    .event_write_index   (event_write_index),
    .event_write_data    (event_write_data),
    .event_second_region (event_second_region),
    .event_second_index  (event_second_index),
    .event_second_data   (event_second_data),
    .event_zero          (event_zero),
    .event_zero_mask     (event_zero_mask),
    .output_read_region  (output_read_region),
    .output_read_pair    (output_read_pair),
    .output_read_data    (output_read_data),
    .bg_write            (conductance_write),
    .bg_index            (load_address[4:0]),
    .bg_data             (load_data[31:0])
  );

  // ==========================================================================
  // Solution stream
  // ==========================================================================

  nsv_stream_out u_solution_out (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tdata              (solution_tdata),
    .tvalid             (solution_tvalid),
    .tlast              (solution_tlast),
    .tuser              (solution_tuser),
    .tready             (solution_tready),
    .start              (output_start),
    .beats_release      (output_release),
    .last_release       (output_last_release),
    .node_count         (node_count),
    .branch_count       (branch_count),
    .overrun            (output_overrun),
    .singular           (output_singular),
    .done               (output_done),
    .final_w            (final_w),
    .final_br           (final_br),
    .currents_done      (currents_done),
    .read_region        (output_read_region),
    .read_pair          (output_read_pair),
    .read_data          (output_read_data),
    .store_read_request (store_read_request),
    .store_read_address (store_read_address),
    .store_read_valid   (store_read_valid),
    .store_read_data    (store_read_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  nsv_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .clk                 (clk),
    .rst                 (rst),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .store_read_request  (store_read_request),
    .store_read_address  (store_read_address),
    .store_read_valid    (store_read_valid),
    .store_read_data     (store_read_data)
  );

endmodule
