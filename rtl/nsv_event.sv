// ============================================================================
// nsv_event.sv : event check, node map, device currents and diodes
// ============================================================================

module nsv_event
  import nsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Node table writes from the load port
  input  logic          table_write,
  input  logic [6:0]    table_address,
  input  logic [63:0]   table_data,
  input  logic [5:0]    device_count,

  // Gate bits of the step, held by the gate port
  input  logic [63:0]   gate_bits,

  // Step control
  output logic          ready,
  output logic          changed,
  input  logic          map_start,
  output logic          map_done,
  input  logic          device_start,
  output logic          device_done,
  output logic          device_changed,
  output logic          currents_done,

  // Final elements of the solve section
  input  logic [23:0]   final_w,
  input  logic [23:0]   final_xr,

  // Node map
  output logic [119:0]  node_rep,
  output logic [23:0]   node_merged,
  output logic [23:0]   node_cleared,

  // Vector port
  output logic [2:0]    read_region,
  output logic [4:0]    read_index,
  input  logic [31:0]   read_data,
  output logic          write_enable,
  output logic [4:0]    write_index,
  output logic [31:0]   write_data,
  output logic [2:0]    cathode_region,
  output logic [4:0]    cathode_index,
  input  logic [31:0]   cathode_data,
  output logic          zero_enable,
  output logic [31:0]   zero_mask,

  output logic [31:0]   diode_state
);

  localparam int          DEVICES     = 32;
  localparam int          INDEXES     = 32;
  localparam logic [4:0]  GROUND      = 5'd31;
  localparam int          PEEL_LENGTH = NODE_COUNT;
  localparam logic [31:0] QUIET_NAN   = 32'h7fc00000;

  // Adder latency, from the cycle the operands are presented to the cycle
  // the sum is on its output
  localparam int ADD_LATENCY = 4;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic event_clk;
  logic active;

  nsv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | table_write | map_start | device_start | active),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ==========================================================================
  // Device table copy
  // ==========================================================================

  logic        stale;
  logic        copy_active;
  logic        copy_issue;
  logic [5:0]  copy_address;
  logic        copy_read_valid;
  logic [5:0]  copy_read_address;
  logic [63:0] table_read_data;
  logic [31:0] island_seen;
  logic        table_changed;

  assign copy_issue = copy_active & ~table_write;
  assign ready      = ~stale & ~copy_active & ~copy_read_valid;

  nsv_table_ram u_node_table (
    .clk         (event_clk),
    .test_enable (scan_en),
    .enable      (table_write | copy_issue),
    .write       (table_write),
    .address     (table_write ? table_address : {1'b0, copy_address}),
    .write_data  (table_data),
    .read_data   (table_read_data)
  );

  // A write during the copy starts it again once the writes stop
  always_ff @(posedge event_clk) begin
    if (rst) begin
      stale           <= 1'b1;
      copy_active     <= 1'b0;
      copy_read_valid <= 1'b0;
    end else begin
      copy_read_valid <= copy_issue;
      if (table_write) begin
        stale       <= 1'b1;
        copy_active <= 1'b0;
      end else if (stale) begin
        stale        <= 1'b0;
        copy_active  <= 1'b1;
        copy_address <= 6'd0;
      end else if (copy_active) begin
        copy_address <= copy_address + 6'd1;
        if (copy_address == 6'(DEVICES + NODE_COUNT - 1)) begin
          copy_active <= 1'b0;
        end
      end
    end
    copy_read_address <= copy_address;
  end

  // Device words and node islands
  logic [26:0] device_word     [DEVICES];
  logic [4:0]  island          [NODE_COUNT];
  logic        first_of_island [NODE_COUNT];
  logic [4:0]  copy_node;

  // Node words follow the 32 device words
  assign copy_node = copy_read_address[4:0];

  always_ff @(posedge event_clk) begin
    if (stale) begin
      island_seen <= 32'd0;
    end
    if (copy_read_valid) begin
      if (copy_read_address < 6'(DEVICES)) begin
        device_word[copy_read_address[4:0]] <= table_read_data[26:0];
      end else begin
        island[copy_node]                 <= table_read_data[4:0];
        first_of_island[copy_node]        <= ~island_seen[table_read_data[4:0]];
        island_seen[table_read_data[4:0]] <= 1'b1;
      end
    end
  end

  // Device fields
  logic [4:0] node_a        [DEVICES];
  logic [4:0] node_b        [DEVICES];
  logic       a_ground      [DEVICES];
  logic       b_ground      [DEVICES];
  logic [5:0] gate_index    [DEVICES];
  logic       gate_enable   [DEVICES];
  logic       diode         [DEVICES];
  logic       anode_b       [DEVICES];
  logic [4:0] output_slot   [DEVICES];
  logic       output_enable [DEVICES];

  // An endpoint beyond the last node is taken as ground
  for (genvar k = 0; k < DEVICES; k++) begin : g_device
    assign node_a[k]        = device_word[k][4:0];
    assign a_ground[k]      = device_word[k][5] | (device_word[k][4:0] >= 5'(NODE_COUNT));
    assign node_b[k]        = device_word[k][10:6];
    assign b_ground[k]      = device_word[k][11] | (device_word[k][10:6] >= 5'(NODE_COUNT));
    assign gate_index[k]    = device_word[k][17:12];
    assign gate_enable[k]   = device_word[k][18];
    assign diode[k]         = device_word[k][19];
    assign anode_b[k]       = device_word[k][20];
    assign output_slot[k]   = device_word[k][25:21];
    assign output_enable[k] = device_word[k][26];
  end

  // One read port on the device words, shared by the peeling search and
  // the device pass, which never run together
  logic [4:0] device_select;
  logic [4:0] selected_a;
  logic [4:0] selected_b;
  logic       selected_a_ground;
  logic       selected_b_ground;
  logic       selected_diode;
  logic       selected_anode_b;
  logic [4:0] selected_slot;
  logic       selected_output;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      table_changed <= 1'b1;
    end else if (table_write) begin
      table_changed <= 1'b1;
    end else if (map_start) begin
      table_changed <= 1'b0;
    end
  end

  // ==========================================================================
  // Closed vector and event check
  // ==========================================================================

  logic [DEVICES-1:0] diode_on;
  logic [DEVICES-1:0] closed_next;
  logic [DEVICES-1:0] factored_closed;

  always_comb begin
    for (int k = 0; k < DEVICES; k++) begin
      closed_next[k] = (6'(k) < device_count)
                     & ((gate_enable[k] & gate_bits[gate_index[k]]) | (diode[k] & diode_on[k]));
    end
  end

  assign changed = (closed_next != factored_closed) | table_changed;

  // ==========================================================================
  // Map update, two devices a cycle
  // ==========================================================================

  // Stage F reads a group of devices, stage L looks up their endpoints with
  // a bypass from stage U and joins them in device order, and stage U
  // relabels every node of each losing set.
  localparam int MAP_WIDTH = 2;
  localparam int MAP_SHIFT = $clog2(MAP_WIDTH);

  logic [4:0]         rep    [NODE_COUNT];
  logic [4:0]         label  [NODE_COUNT];
  logic               lowest [NODE_COUNT];
  logic [4:0]         degree [NODE_COUNT];
  logic [DEVICES-1:0] tree;

  // Views over every 5-bit node index, ground beyond the last node, so that
  // no lookup reads past the end of an array
  logic [4:0] rep_view   [INDEXES];
  logic [4:0] label_view [INDEXES];

  for (genvar n = 0; n < INDEXES; n++) begin : g_node_view
    if (n < NODE_COUNT) begin : g_node
      assign rep_view[n]   = rep[n];
      assign label_view[n] = label[n];
    end else begin : g_ground
      assign rep_view[n]   = GROUND;
      assign label_view[n] = GROUND;
    end
  end

  logic       map_busy;
  logic       map_active;
  logic [5:0] map_index;
  logic       map_final;

  // Stage F
  logic [MAP_WIDTH-1:0]   f_valid;
  logic [4-MAP_SHIFT:0]   f_group;
  logic [MAP_WIDTH-1:0]   f_closed;
  logic [MAP_WIDTH-1:0]   f_a_ground;
  logic [MAP_WIDTH-1:0]   f_b_ground;
  logic [4:0]             f_a [MAP_WIDTH];
  logic [4:0]             f_b [MAP_WIDTH];

  // Once the map is final the devices pass stages F and L once more, with no
  // join, to find the open diodes whose ends both read +0
  logic sweep_active;
  logic f_sweep;
  logic sweep_busy;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      map_active   <= 1'b0;
      sweep_active <= 1'b0;
      f_valid      <= '0;
      f_sweep      <= 1'b0;
    end else begin
      f_valid <= '0;
      f_sweep <= 1'b0;
      if (map_start) begin
        map_active   <= 1'b1;
        sweep_active <= 1'b0;
        map_index    <= 6'd0;
      end else if (map_active) begin
        if (map_index < device_count) begin
          for (int j = 0; j < MAP_WIDTH; j++) begin
            f_valid[j] <= (map_index + 6'(j)) < device_count;
          end
          map_index <= map_index + 6'(MAP_WIDTH);
        end else begin
          map_active <= 1'b0;
        end
      end else if (map_final) begin
        sweep_active <= 1'b1;
        map_index    <= 6'd0;
      end else if (sweep_active) begin
        if (map_index < device_count) begin
          f_sweep   <= 1'b1;
          map_index <= map_index + 6'(MAP_WIDTH);
        end else begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  assign sweep_busy = sweep_active | f_sweep;

  logic [DEVICES-1:0] ends_at_ground;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      ends_at_ground <= '0;
    end else if (f_sweep) begin
      for (int j = 0; j < MAP_WIDTH; j++) begin
        ends_at_ground[{f_group, MAP_SHIFT'(j)}] <= (f_a_ground[j] | (rep_view[f_a[j]] == GROUND))
                                                  & (f_b_ground[j] | (rep_view[f_b[j]] == GROUND));
      end
    end
  end

  always_ff @(posedge event_clk) begin
    f_group <= map_index[4:MAP_SHIFT];
    for (int j = 0; j < MAP_WIDTH; j++) begin
      f_closed[j]   <= factored_closed[{map_index[4:MAP_SHIFT], MAP_SHIFT'(j)}];
      f_a[j]        <= node_a[{map_index[4:MAP_SHIFT], MAP_SHIFT'(j)}];
      f_b[j]        <= node_b[{map_index[4:MAP_SHIFT], MAP_SHIFT'(j)}];
      f_a_ground[j] <= a_ground[{map_index[4:MAP_SHIFT], MAP_SHIFT'(j)}];
      f_b_ground[j] <= b_ground[{map_index[4:MAP_SHIFT], MAP_SHIFT'(j)}];
    end
  end

  // Stage L, into the stage U registers
  logic [MAP_WIDTH-1:0] u_valid;
  logic [4-MAP_SHIFT:0] u_group;
  logic [MAP_WIDTH-1:0] u_a_ground;
  logic [MAP_WIDTH-1:0] u_b_ground;
  logic [4:0]           u_a            [MAP_WIDTH];
  logic [4:0]           u_b            [MAP_WIDTH];
  logic [MAP_WIDTH-1:0] u_rep_join;
  logic [4:0]           u_rep_winner   [MAP_WIDTH];
  logic [4:0]           u_rep_loser    [MAP_WIDTH];
  logic [MAP_WIDTH-1:0] u_label_join;
  logic [4:0]           u_label_winner [MAP_WIDTH];
  logic [4:0]           u_label_loser  [MAP_WIDTH];

  function automatic logic [4:0] bypass(input logic [4:0] value, input logic joined,
                                        input logic [4:0] loser, input logic [4:0] winner);
    return (joined & (value == loser)) ? winner : value;
  endfunction

  function automatic logic [4:0] winner_of(input logic [4:0] x, input logic [4:0] y);
    return ((x == GROUND) | (y == GROUND)) ? GROUND : ((x < y) ? x : y);
  endfunction

  // The losers of stage U's joins are all different, so each is taken
  // straight to the winner that it has after the later joins of its group.
  // This keeps the bypass to one compare a join on the lookup path.
  logic [4:0] u_rep_final   [MAP_WIDTH];
  logic [4:0] u_label_final [MAP_WIDTH];

  always_comb begin
    for (int i = 0; i < MAP_WIDTH; i++) begin
      u_rep_final[i]   = u_rep_winner[i];
      u_label_final[i] = u_label_winner[i];
      for (int later = i + 1; later < MAP_WIDTH; later++) begin
        u_rep_final[i]   = bypass(u_rep_final[i], u_rep_join[later], u_rep_loser[later], u_rep_winner[later]);
        u_label_final[i] = bypass(u_label_final[i], u_label_join[later], u_label_loser[later], u_label_winner[later]);
      end
    end
  end

  logic [MAP_WIDTH-1:0] rep_join;
  logic [MAP_WIDTH-1:0] label_join;
  logic [4:0]           rep_winner   [MAP_WIDTH];
  logic [4:0]           rep_loser    [MAP_WIDTH];
  logic [4:0]           label_winner [MAP_WIDTH];
  logic [4:0]           label_loser  [MAP_WIDTH];

  always_comb begin
    for (int j = 0; j < MAP_WIDTH; j++) begin
      logic [4:0] rep_x;
      logic [4:0] rep_y;
      logic [4:0] label_x;
      logic [4:0] label_y;

      rep_x   = rep_view[f_a[j]];
      rep_y   = rep_view[f_b[j]];
      label_x = label_view[f_a[j]];
      label_y = label_view[f_b[j]];
      for (int i = 0; i < MAP_WIDTH; i++) begin
        if (u_rep_join[i] & (rep_view[f_a[j]] == u_rep_loser[i])) begin
          rep_x = u_rep_final[i];
        end
        if (u_rep_join[i] & (rep_view[f_b[j]] == u_rep_loser[i])) begin
          rep_y = u_rep_final[i];
        end
        if (u_label_join[i] & (label_view[f_a[j]] == u_label_loser[i])) begin
          label_x = u_label_final[i];
        end
        if (u_label_join[i] & (label_view[f_b[j]] == u_label_loser[i])) begin
          label_y = u_label_final[i];
        end
      end

      // Earlier devices of the same group
      for (int i = 0; i < j; i++) begin
        rep_x   = bypass(rep_x, rep_join[i], rep_loser[i], rep_winner[i]);
        rep_y   = bypass(rep_y, rep_join[i], rep_loser[i], rep_winner[i]);
        label_x = bypass(label_x, label_join[i], label_loser[i], label_winner[i]);
        label_y = bypass(label_y, label_join[i], label_loser[i], label_winner[i]);
      end

      if (f_a_ground[j]) begin
        rep_x   = GROUND;
        label_x = GROUND;
      end
      if (f_b_ground[j]) begin
        rep_y   = GROUND;
        label_y = GROUND;
      end

      rep_join[j]     = f_valid[j] & f_closed[j] & (rep_x != rep_y);
      rep_winner[j]   = winner_of(rep_x, rep_y);
      rep_loser[j]    = (rep_winner[j] == rep_x) ? rep_y : rep_x;
      label_join[j]   = f_valid[j] & f_closed[j] & (label_x != label_y);
      label_winner[j] = winner_of(label_x, label_y);
      label_loser[j]  = (label_winner[j] == label_x) ? label_y : label_x;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      u_valid      <= '0;
      u_rep_join   <= '0;
      u_label_join <= '0;
    end else begin
      u_valid      <= f_valid;
      u_rep_join   <= rep_join;
      u_label_join <= label_join;
    end
  end

  always_ff @(posedge event_clk) begin
    u_group    <= f_group;
    u_a_ground <= f_a_ground;
    u_b_ground <= f_b_ground;
    for (int j = 0; j < MAP_WIDTH; j++) begin
      u_a[j]            <= f_a[j];
      u_b[j]            <= f_b[j];
      u_rep_winner[j]   <= rep_winner[j];
      u_rep_loser[j]    <= rep_loser[j];
      u_label_winner[j] <= label_winner[j];
      u_label_loser[j]  <= label_loser[j];
    end
  end

  // Stage U: the joins of the group in order. The union of two label sets
  // keeps only its lowest node as the candidate for a floating identity row.
  logic [4:0] rep_next    [NODE_COUNT];
  logic [4:0] label_next  [NODE_COUNT];
  logic       lowest_next [NODE_COUNT];
  logic [2:0] degree_add  [NODE_COUNT];

  always_comb begin
    for (int n = 0; n < NODE_COUNT; n++) begin
      rep_next[n]    = rep[n];
      label_next[n]  = label[n];
      lowest_next[n] = lowest[n];
      degree_add[n]  = 3'd0;
    end
    for (int j = 0; j < MAP_WIDTH; j++) begin
      logic seen;
      logic in_union;
      seen = 1'b0;
      for (int n = 0; n < NODE_COUNT; n++) begin
        rep_next[n] = bypass(rep_next[n], u_rep_join[j], u_rep_loser[j], u_rep_winner[j]);
        in_union    = u_label_join[j] & ((label_next[n] == u_label_loser[j]) | (label_next[n] == u_label_winner[j]));
        if (in_union) begin
          lowest_next[n] = ~seen;
        end
        seen          = seen | in_union;
        label_next[n] = bypass(label_next[n], u_label_join[j], u_label_loser[j], u_label_winner[j]);
        if (u_rep_join[j] & ((~u_a_ground[j] & (u_a[j] == 5'(n))) | (~u_b_ground[j] & (u_b[j] == 5'(n))))) begin
          degree_add[n] = degree_add[n] + 3'd1;
        end
      end
    end
  end

  // Map finish, once the last group has left stage U
  assign map_final = map_busy & ~map_active & ~(|f_valid) & ~(|u_valid);

  always_ff @(posedge event_clk) begin
    if (rst) begin
      map_busy <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_done <= map_final;
      if (map_start) begin
        map_busy <= 1'b1;
      end else if (map_final) begin
        map_busy <= 1'b0;
      end
    end
  end

  // Node map arrays
  logic       peel_remove;
  logic [4:0] peel_node;
  logic [4:0] peel_other;
  logic       peel_other_ground;

  always_ff @(posedge event_clk) begin
    if (map_start) begin
      factored_closed <= closed_next;
      tree            <= '0;
      for (int n = 0; n < NODE_COUNT; n++) begin
        rep[n]    <= 5'(n);
        label[n]  <= island[n];
        lowest[n] <= first_of_island[n];
        degree[n] <= 5'd0;
      end
    end else begin
      for (int j = 0; j < MAP_WIDTH; j++) begin
        if (u_valid[j]) begin
          tree[{u_group, MAP_SHIFT'(j)}] <= u_rep_join[j];
        end
      end
      for (int n = 0; n < NODE_COUNT; n++) begin
        rep[n]    <= rep_next[n];
        label[n]  <= label_next[n];
        lowest[n] <= lowest_next[n];
        if (|u_rep_join) begin
          degree[n] <= degree[n] + 5'(degree_add[n]);
        end
        if (peel_remove & ((peel_node == 5'(n)) | (~peel_other_ground & (peel_other == 5'(n))))) begin
          degree[n] <= degree[n] - 5'd1;
        end
      end
    end
  end

  // Map outputs
  always_ff @(posedge event_clk) begin
    if (map_final) begin
      for (int n = 0; n < NODE_COUNT; n++) begin
        node_merged[n]  <= (rep[n] != 5'(n));
        node_cleared[n] <= (rep[n] != 5'(n)) | (lowest[n] & (label[n] != GROUND));
      end
    end
  end

  for (genvar n = 0; n < NODE_COUNT; n++) begin : g_rep
    assign node_rep[5*n +: 5] = rep[n];
  end

  // ==========================================================================
  // Peeling order
  // ==========================================================================

  typedef enum logic [2:0] {
    PEEL_IDLE,
    PEEL_NODE,
    PEEL_MATCH,
    PEEL_DEVICE,
    PEEL_REMOVE
  } peel_state_t;

  peel_state_t        peel_state;
  logic [DEVICES-1:0] tree_left;
  logic [DEVICES-1:0] match_a;
  logic [DEVICES-1:0] match_b;
  logic [4:0]         peel_device;
  logic               peel_n_is_b;
  logic [4:0]         peel_count;
  logic [4:0]         peel_list_device [PEEL_LENGTH];
  logic               peel_list_n_is_b [PEEL_LENGTH];
  logic [4:0]         peel_device_view [INDEXES];
  logic               peel_n_is_b_view [INDEXES];

  for (genvar e = 0; e < INDEXES; e++) begin : g_peel_view
    if (e < PEEL_LENGTH) begin : g_entry
      assign peel_device_view[e] = peel_list_device[e];
      assign peel_n_is_b_view[e] = peel_list_n_is_b[e];
    end else begin : g_none
      assign peel_device_view[e] = 5'd0;
      assign peel_n_is_b_view[e] = 1'b0;
    end
  end

  // Lowest merged node with one tree device left
  logic [NODE_COUNT-1:0] leaf;
  logic                  leaf_found;
  logic [4:0]            leaf_node;

  always_comb begin
    for (int n = 0; n < NODE_COUNT; n++) begin
      leaf[n] = node_merged[n] & (degree[n] == 5'd1);
    end
    leaf_found = |leaf;
    leaf_node  = 5'd0;
    for (int n = NODE_COUNT - 1; n >= 0; n--) begin
      if (leaf[n]) begin
        leaf_node = 5'(n);
      end
    end
  end

  // Lowest remaining tree device at that node
  logic       device_found;
  logic [4:0] device_lowest;

  always_comb begin
    device_found  = |(match_a | match_b);
    device_lowest = 5'd0;
    for (int k = DEVICES - 1; k >= 0; k--) begin
      if (match_a[k] | match_b[k]) begin
        device_lowest = 5'(k);
      end
    end
  end

  assign peel_remove = (peel_state == PEEL_REMOVE);

  always_ff @(posedge event_clk) begin
    if (rst | map_start) begin
      peel_state <= PEEL_IDLE;
      peel_count <= 5'd0;
    end else begin
      case (peel_state)
        PEEL_IDLE: begin
          if (map_final) begin
            peel_state <= PEEL_NODE;
          end
        end

        PEEL_NODE: begin
          peel_node  <= leaf_node;
          peel_state <= leaf_found ? PEEL_MATCH : PEEL_IDLE;
        end

        PEEL_MATCH: begin
          for (int k = 0; k < DEVICES; k++) begin
            match_a[k] <= tree_left[k] & ~a_ground[k] & (node_a[k] == peel_node);
            match_b[k] <= tree_left[k] & ~b_ground[k] & (node_b[k] == peel_node);
          end
          peel_state <= PEEL_DEVICE;
        end

        PEEL_DEVICE: begin
          peel_device       <= device_lowest;
          peel_n_is_b       <= ~match_a[device_lowest];
          peel_other        <= match_a[device_lowest] ? selected_b : selected_a;
          peel_other_ground <= match_a[device_lowest] ? selected_b_ground : selected_a_ground;
          peel_state        <= device_found ? PEEL_REMOVE : PEEL_IDLE;
        end

        default: begin
          peel_list_device[peel_count] <= peel_device;
          peel_list_n_is_b[peel_count] <= peel_n_is_b;
          peel_count                   <= peel_count + 5'd1;
          peel_state                   <= PEEL_NODE;
        end
      endcase
    end
  end

  always_ff @(posedge event_clk) begin
    if (map_final) begin
      tree_left <= tree;
    end else if (peel_remove) begin
      tree_left[peel_device] <= 1'b0;
    end
  end

  // ==========================================================================
  // Device currents and diode test
  // ==========================================================================

  typedef enum logic [2:0] {
    DEVICE_IDLE,
    DEVICE_WAIT,
    DEVICE_PEEL,
    DEVICE_SCAN,
    DEVICE_DRAIN
  } device_state_t;

  // Vector reads of the pass, each with its use in the next stage
  typedef enum logic [1:0] {
    READ_NODE,
    READ_OTHER,
    READ_DIODE
  } read_kind_t;

  device_state_t device_state;

  logic [31:0]           q_value [NODE_COUNT];
  logic [NODE_COUNT-1:0] q_loaded;
  logic [NODE_COUNT-1:0] q_pending;
  logic [31:0]           q_value_view [INDEXES];
  logic [INDEXES-1:0]    q_loaded_view;
  logic [INDEXES-1:0]    q_pending_view;

  assign q_loaded_view  = {{(INDEXES - NODE_COUNT){1'b0}}, q_loaded};
  assign q_pending_view = {{(INDEXES - NODE_COUNT){1'b0}}, q_pending};

  for (genvar n = 0; n < INDEXES; n++) begin : g_sum_view
    if (n < NODE_COUNT) begin : g_node
      assign q_value_view[n] = q_value[n];
    end else begin : g_ground
      assign q_value_view[n] = FLOAT_POSITIVE_ZERO;
    end
  end
  logic [4:0]            entry;
  logic [DEVICES-1:0]    work_left;

  // Open diodes to test, and the +0 outputs of every device outside the tree
  logic [DEVICES-1:0] work_next;
  logic [31:0]        zero_next;

  always_comb begin
    zero_next = '0;
    for (int k = 0; k < DEVICES; k++) begin
      work_next[k] = (6'(k) < device_count) & diode[k] & ~factored_closed[k] & ~ends_at_ground[k];
      if ((6'(k) < device_count) & output_enable[k] & ~(factored_closed[k] & tree[k])) begin
        zero_next[output_slot[k]] = 1'b1;
      end
    end
  end

  logic [4:0] work_lowest;

  always_comb begin
    work_lowest = 5'd0;
    for (int k = DEVICES - 1; k >= 0; k--) begin
      if (work_left[k]) begin
        work_lowest = 5'(k);
      end
    end
  end

  // Read stage: its registers address the vector port
  logic       request_valid;
  read_kind_t request_kind;
  logic [2:0] request_region;
  logic [4:0] request_index;
  logic [4:0] request_device;
  logic       request_n_is_b;
  logic       request_output;
  logic [4:0] request_slot;
  logic       request_diode;
  logic       request_anode_b;
  logic [2:0] request_cathode_region;
  logic [4:0] request_cathode_index;

  // Second read of the same device, next in line
  logic       second_pending;
  read_kind_t second_kind;
  logic [2:0] second_region;
  logic [4:0] second_index;

  // Adder and its tags, the last one at the adder output
  logic        add_launch;
  logic        add_to_q;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;

  logic        tag_valid [ADD_LATENCY];
  logic        tag_to_q  [ADD_LATENCY];
  logic [4:0]  tag_index [ADD_LATENCY];
  logic        tags_busy;
  logic        tests_busy;
  logic        sum_ready;

  assign sum_ready = tag_valid[ADD_LATENCY-1];

  // Diode test of a peeled device
  logic        test_valid;
  logic [4:0]  test_device;
  logic        test_anode_b;

  // Use stage, with the value read
  logic        reply_valid;
  read_kind_t  reply_kind;
  logic [4:0]  reply_index;
  logic [4:0]  reply_device;
  logic        reply_n_is_b;
  logic        reply_output;
  logic [4:0]  reply_slot;
  logic        reply_diode;
  logic        reply_anode_b;
  logic [31:0] reply_read;
  logic [31:0] reply_cathode;
  logic [31:0] node_value;

  assign read_region = request_valid ? request_region : REGION_NONE;
  assign read_index  = request_index;

  assign cathode_region = (request_valid & (request_kind == READ_DIODE)) ? request_cathode_region : REGION_NONE;
  assign cathode_index  = request_cathode_index;

  // A node sum still in the adder holds the use stage. It is loaded by
  // the time the hold ends, so the value read before is not needed then.
  logic        use_node;
  logic        use_sum;
  logic        use_done;
  logic        read_advance;
  logic        generate_peel;
  logic        generate_scan;
  logic        generate_read;
  logic        pipe_empty;
  logic [31:0] use_value;

  assign use_node      = reply_valid & ((reply_kind == READ_NODE) | (reply_kind == READ_OTHER));
  assign use_sum       = sum_ready & tag_to_q[ADD_LATENCY-1] & (tag_index[ADD_LATENCY-1] == reply_index);
  assign use_done      = reply_valid & ~(use_node & q_pending_view[reply_index] & ~use_sum);
  assign read_advance  = request_valid & request_final & (~reply_valid | use_done);
  assign generate_read = ~request_valid | read_advance;
  assign generate_peel = (device_state == DEVICE_PEEL) & generate_read
                       & (second_pending | (entry != peel_count));
  assign generate_scan = (device_state == DEVICE_SCAN) & generate_read & (work_left != '0);
  assign pipe_empty    = ~request_valid & ~reply_valid & ~second_pending;
  assign use_value     = use_sum ? add_result
                       : q_loaded_view[reply_index] ? q_value_view[reply_index] : reply_read;

  // Diode decision: a non-zero, non-NaN t sets the state to its sign
  function automatic logic decides(input logic [30:0] magnitude);
    return (magnitude[30:23] != 8'd0) & ~((magnitude[30:23] == 8'hff) & (magnitude[22:0] != 23'd0));
  endfunction

  // Adder operands

  assign add_to_q   = (reply_kind == READ_OTHER);
  assign add_launch = use_done & ((reply_kind == READ_OTHER) | (reply_kind == READ_DIODE));
  assign add_a      = add_to_q ? use_value : reply_read;
  assign add_b      = add_to_q ? node_value : {~reply_cathode[31], reply_cathode[30:0]};

  nsv_fadd u_fadd (
    .clk       (event_clk),
    .enable    (1'b1),
    .operand_a (add_a),
    .operand_b (add_b),
    .result    (add_result)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      for (int stage = 0; stage < ADD_LATENCY; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= add_launch;
      for (int stage = 1; stage < ADD_LATENCY; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
    tag_to_q[0]  <= add_to_q;
    tag_index[0] <= add_to_q ? reply_index : reply_device;
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      tag_to_q[stage]  <= tag_to_q[stage-1];
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  always_comb begin
    tags_busy  = 1'b0;
    tests_busy = 1'b0;
    for (int stage = 0; stage < ADD_LATENCY; stage++) begin
      tags_busy  = tags_busy | tag_valid[stage];
      tests_busy = tests_busy | (tag_valid[stage] & ~tag_to_q[stage]);
    end
  end

  // Current of the peeled device from a to b; a negated NaN stays the quiet NaN
  logic        use_nan;
  logic [31:0] device_current;

  assign use_nan = (use_value[30:23] == 8'hff) & (use_value[22:0] != 23'd0);

  always_comb begin
    device_current = use_value;
    if (~reply_n_is_b) begin
      device_current = use_nan ? QUIET_NAN : {~use_value[31], use_value[30:0]};
    end
  end

  // Pass control
  logic pass_begin;

  assign pass_begin = ((device_state == DEVICE_IDLE) | (device_state == DEVICE_WAIT))
                    & (device_start | (device_state == DEVICE_WAIT)) & (peel_state == PEEL_IDLE) & ~sweep_busy;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      device_state <= DEVICE_IDLE;
      device_done  <= 1'b0;
    end else begin
      device_done <= 1'b0;
      case (device_state)
        // The peeling order and the sweep of the last map update must be
        // complete
        DEVICE_IDLE,
        DEVICE_WAIT: begin
          if (pass_begin) begin
            device_state <= DEVICE_SCAN;
          end else if (device_start) begin
            device_state <= DEVICE_WAIT;
          end
        end

        // Open diodes first, so their tests leave the adder while the
        // peeled devices are processed
        DEVICE_SCAN: begin
          if ((work_left == '0) & ~second_pending & generate_read) begin
            device_state <= DEVICE_PEEL;
          end
        end

        DEVICE_PEEL: begin
          if ((entry == peel_count) & pipe_empty) begin
            device_state <= DEVICE_DRAIN;
          end
        end

        // Sums still in the adder have no reader left
        default: begin
          if (~tests_busy & ~test_valid) begin
            device_done  <= 1'b1;
            device_state <= DEVICE_IDLE;
          end
        end
      endcase
    end
  end

  // Pass result, taken with the last diode state written. The register view
  // of the diode states changes only here, so a ring read never sees a
  // pass half done.
  logic drain_end;

  assign drain_end = (device_state == DEVICE_DRAIN) & ~tests_busy & ~test_valid;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      device_changed <= 1'b0;
      diode_state    <= '0;
    end else if (drain_end) begin
      device_changed <= (closed_next != factored_closed);
      diode_state    <= diode_on;
    end
  end

  // Branch currents are all in BR two cycles after the zero writes, or once
  // the last peel read has been used
  logic pass_started;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      pass_started  <= 1'b0;
      currents_done <= 1'b0;
    end else begin
      pass_started <= pass_begin;
      if (device_start) begin
        currents_done <= 1'b0;
      end else if ((pass_started & (peel_count == 5'd0))
                 | ((device_state == DEVICE_PEEL) & (entry == peel_count) & pipe_empty)) begin
        currents_done <= 1'b1;
      end
    end
  end

  // A read waits in the read stage until what it reads is final: both ends
  // of an open diode, XR[n] of a peel entry, and XR[m] while m is merged.
  // The element of a representative m is not used, so it needs no flag.
  logic [INDEXES-1:0] final_w_view;
  logic [INDEXES-1:0] final_xr_view;
  logic [INDEXES-1:0] merged_view;
  logic               request_final;

  assign final_w_view  = {{(INDEXES - NODE_COUNT){1'b1}}, final_w};
  assign final_xr_view = {{(INDEXES - NODE_COUNT){1'b1}}, final_xr};
  assign merged_view   = {{(INDEXES - NODE_COUNT){1'b0}}, node_merged};

  always_comb begin
    case (request_kind)
      READ_DIODE: request_final = ((request_region == REGION_NONE) | final_w_view[request_index])
                                & ((request_cathode_region == REGION_NONE) | final_w_view[request_cathode_index]);
      READ_NODE:  request_final = final_xr_view[request_index];
      default:    request_final = ~merged_view[request_index] | final_xr_view[request_index];
    endcase
  end

  // Read stage and the second read
  // An open diode reads each end at its representative, which holds the same
  // voltage once the solve has copied it, so it need not wait for the copy.
  // An end merged into ground reads +0.
  logic       anode_ground;
  logic       cathode_ground;
  logic [4:0] anode_rep;
  logic [4:0] cathode_rep;

  assign anode_rep      = rep_view[selected_anode_b ? selected_b : selected_a];
  assign cathode_rep    = rep_view[selected_anode_b ? selected_a : selected_b];
  assign anode_ground   = (selected_anode_b ? selected_b_ground : selected_a_ground) | (anode_rep == GROUND);
  assign cathode_ground = (selected_anode_b ? selected_a_ground : selected_b_ground) | (cathode_rep == GROUND);

  always_ff @(posedge event_clk) begin
    if (rst) begin
      request_valid  <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      if (generate_peel | generate_scan) begin
        if (second_pending) begin
          request_valid  <= 1'b1;
          second_pending <= 1'b0;
        end else if (generate_peel) begin
          request_valid  <= 1'b1;
          second_pending <= peel_n_is_b_view[entry] ? ~selected_a_ground : ~selected_b_ground;
        end else begin
          request_valid <= 1'b1;
        end
      end else if (read_advance) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge event_clk) begin
    if ((device_state == DEVICE_IDLE) | (device_state == DEVICE_WAIT)) begin
      entry     <= 5'd0;
      work_left <= work_next;
    end
    if ((generate_peel | generate_scan) & second_pending) begin
      request_kind   <= second_kind;
      request_region <= second_region;
      request_index  <= second_index;
    end else if (generate_peel) begin
      entry           <= entry + 5'd1;
      request_kind    <= READ_NODE;
      request_region  <= REGION_XR;
      request_index   <= peel_n_is_b_view[entry] ? selected_b : selected_a;
      request_device  <= peel_device_view[entry];
      request_n_is_b  <= peel_n_is_b_view[entry];
      request_output  <= selected_output;
      request_slot    <= selected_slot;
      request_diode   <= selected_diode;
      request_anode_b <= selected_anode_b;
      second_kind     <= READ_OTHER;
      second_region   <= REGION_XR;
      second_index    <= peel_n_is_b_view[entry] ? selected_a : selected_b;
    end else if (generate_scan) begin
      work_left[work_lowest] <= 1'b0;
      request_kind           <= READ_DIODE;
      request_region         <= anode_ground ? REGION_NONE : REGION_W;
      request_index          <= anode_rep;
      request_device         <= work_lowest;
      request_cathode_region <= cathode_ground ? REGION_NONE : REGION_W;
      request_cathode_index  <= cathode_rep;
    end
  end

  // Use stage
  always_ff @(posedge event_clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else if (read_advance) begin
      reply_valid <= 1'b1;
    end else if (use_done) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge event_clk) begin
    if (read_advance) begin
      reply_kind    <= request_kind;
      reply_index   <= request_index;
      reply_device  <= request_device;
      reply_n_is_b  <= request_n_is_b;
      reply_output  <= request_output;
      reply_slot    <= request_slot;
      reply_diode   <= request_diode;
      reply_anode_b <= request_anode_b;
      reply_read    <= read_data;
      reply_cathode <= cathode_data;
    end
    if (use_done & (reply_kind == READ_NODE)) begin
      node_value <= use_value;
    end
  end

  // Branch buffer writes: +0 into every slot of a device outside the tree
  // at once as the pass begins, then the currents of the peeled devices
  logic current_write;

  assign current_write = use_done & (reply_kind == READ_NODE);

  always_ff @(posedge event_clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      zero_enable  <= 1'b0;
    end else begin
      write_enable <= current_write & reply_output;
      zero_enable  <= pass_begin;
    end
    if (pass_begin) begin
      zero_mask <= zero_next;
    end
    if (current_write) begin
      write_index <= reply_slot;
      write_data  <= device_current;
    end
  end

  // Node sums, read from XR on first use
  always_ff @(posedge event_clk) begin
    if (device_state == DEVICE_IDLE) begin
      q_loaded  <= '0;
      q_pending <= '0;
    end else begin
      if (sum_ready & tag_to_q[ADD_LATENCY-1]) begin
        q_value[tag_index[ADD_LATENCY-1]]   <= add_result;
        q_loaded[tag_index[ADD_LATENCY-1]]  <= 1'b1;
        q_pending[tag_index[ADD_LATENCY-1]] <= 1'b0;
      end

      // A sum taken at the adder output may start the next one at once
      if (add_launch & add_to_q) begin
        q_pending[reply_index] <= 1'b1;
      end
    end
  end

  // Diode test of a peeled device, one cycle later on its registered current
  always_ff @(posedge event_clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= current_write & reply_diode;
    end
    if (current_write) begin
      test_device  <= reply_device;
      test_anode_b <= reply_anode_b;
    end
  end

  // Diode states
  always_ff @(posedge event_clk) begin
    if (rst) begin
      diode_on <= '0;
    end else begin
      if (test_valid & decides(write_data[30:0])) begin
        diode_on[test_device] <= ~(write_data[31] ^ test_anode_b);
      end
      if (sum_ready & ~tag_to_q[ADD_LATENCY-1] & decides(add_result[30:0])) begin
        diode_on[tag_index[ADD_LATENCY-1]] <= ~add_result[31];
      end
    end
  end


  // ==========================================================================
  // Device word read port
  // ==========================================================================

  always_comb begin
    device_select = work_lowest;
    if (peel_state == PEEL_DEVICE) begin
      device_select = device_lowest;
    end else if (device_state == DEVICE_PEEL) begin
      device_select = peel_device_view[entry];
    end
  end

  assign selected_a        = node_a[device_select];
  assign selected_b        = node_b[device_select];
  assign selected_a_ground = a_ground[device_select];
  assign selected_b_ground = b_ground[device_select];
  assign selected_diode    = diode[device_select];
  assign selected_anode_b  = anode_b[device_select];
  assign selected_slot     = output_slot[device_select];
  assign selected_output   = output_enable[device_select];

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign active = stale | copy_active | copy_read_valid | map_busy | map_done | sweep_busy
                | (peel_state != PEEL_IDLE) | (device_state != DEVICE_IDLE) | device_done
                | write_enable | zero_enable | test_valid | tags_busy;

endmodule
