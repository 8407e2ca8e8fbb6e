// ============================================================================
// nsv_sequencer.sv : step state machine and schedule issue
// ============================================================================

module nsv_sequencer
  import nsv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Step start and end
  input  logic             gate_valid,
  input  logic             engine_idle,
  output logic             step_done,

  // Injection beats
  input  logic             source_valid,
  input  logic [63:0]      source_data,
  input  logic             source_last,
  output logic             inject_write,
  output logic [3:0]       inject_pair,
  output logic [63:0]      inject_data,
  output logic             inject_fill_zero,
  input  logic [23:0]      arrived,

  // Event unit
  input  logic             event_ready,
  input  logic             event_changed,
  output logic             map_start,
  input  logic             map_done,
  output logic             device_start,
  input  logic             device_done,
  input  logic             device_changed,
  input  logic [119:0]     node_rep,
  input  logic [31:0]      diode_state,

  // Lanes and reciprocal
  output logic                issue_valid,
  output logic [4:0]          issue_class,
  output logic [4:0]          issue_mod,
  output logic [3:0]          issue_aux,
  output logic [10*LANES-1:0] issue_slots,
  output logic             elimination_start,
  input  logic             recip_busy,
  input  logic             recip_done,
  input  logic             recip_singular,

  // Solution stream
  output logic             output_start,
  output logic             output_release,
  output logic             output_last_release,
  output logic             output_overrun,
  output logic             output_singular,
  input  logic             output_done,

  // Final elements of the solve section
  output logic [23:0]      final_w,
  output logic [23:0]      final_xr,
  output logic             final_br,

  // Load port
  input  logic             load_beat,
  input  logic             load_error,
  input  logic             schedule_write,
  input  logic             config_write,
  input  logic [8:0]       load_address,
  input  logic [63:0]      load_data,

  // Register access from the ring
  input  logic             register_write,
  input  logic [7:0]       register_address,
  input  logic [15:0]      register_write_data,
  output logic [31:0]      register_read_data,

  // Configuration
  output logic [4:0]       node_count,
  output logic [5:0]       branch_count,
  output logic [5:0]       device_count
);

  // Register addresses
  localparam logic [7:0] ADDRESS_STATUS        = 8'd16;
  localparam logic [7:0] ADDRESS_STEP_COUNT    = 8'd17;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'd18;
  localparam logic [7:0] ADDRESS_DIODE_STATE   = 8'd19;
  localparam logic [7:0] ADDRESS_CLEAR         = 8'd20;
  localparam logic [7:0] ADDRESS_STEP_LIMIT    = 8'd8;
  localparam logic [7:0] ADDRESS_STEP_CYCLES   = 8'd21;
  localparam logic [7:0] ADDRESS_LATE_COUNT    = 8'd22;
  localparam logic [7:0] ADDRESS_DISTANCES     = 8'd23;

  // 1 us at 960 MHz
  localparam logic [15:0] STEP_LIMIT_RESET = 16'd960;

  // Fetch queue depth, enough for one word a cycle with registered credit
  localparam int QUEUE_DEPTH = 3;

  // The queue keeps the slots of the lanes present, and at least the mark
  // fields of a MARK word
  localparam int SLOT_BITS  = 10 * LANES;
  localparam int QUEUE_BITS = (SLOT_BITS > MARK_BITS) ? SLOT_BITS : MARK_BITS;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [8:0]  elim_start;
  logic [8:0]  elim_end;
  logic [8:0]  solve_start;
  logic [8:0]  solve_end;
  logic [8:0]  event_solve;
  logic        factors_valid;
  logic        singular_mark;
  logic        overrun_sticky;
  logic        load_error_sticky;
  logic        source_short_sticky;
  logic        write_dropped_sticky;
  logic [31:0] step_count;
  logic [31:0] overrun_count;
  logic [15:0] step_limit;
  logic [15:0] step_cycles;
  logic [31:0] late_count;
  logic        late_sticky;
  logic        idle;

  // Configuration writes, from a load packet or the ring
  logic        ring_config;
  logic        ring_config_accepted;
  logic        ring_clear;
  logic        ring_limit;
  logic        limit_write;
  logic        set_write;
  logic [2:0]  set_address;
  logic [8:0]  set_data;

  assign ring_config          = register_write & (register_address <= 8'd7);
  assign ring_config_accepted = ring_config & idle;
  assign ring_clear           = register_write & (register_address == ADDRESS_CLEAR);
  assign ring_limit           = register_write & (register_address == ADDRESS_STEP_LIMIT);
  assign set_write            = (config_write & ~load_address[3]) | ring_config_accepted;
  assign set_address          = config_write ? load_address[2:0] : register_address[2:0];
  assign set_data             = config_write ? load_data[8:0] : register_write_data[8:0];

  // STEP_LIMIT changes no program state, so its write leaves factors_valid
  // and the schedule read-ahead alone
  assign limit_write = (config_write & load_address[3]) | (ring_limit & idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_limit <= STEP_LIMIT_RESET;
    end else if (limit_write) begin
      step_limit <= config_write ? load_data[15:0] : register_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_count   <= 5'd0;
      branch_count <= 6'd0;
      device_count <= 6'd0;
      elim_start   <= 9'd0;
      elim_end     <= 9'd0;
      solve_start  <= 9'd0;
      solve_end    <= 9'd0;
      event_solve  <= 9'd0;
    end else if (set_write) begin
      case (set_address)
        3'd0:    node_count   <= set_data[4:0];
        3'd1:    branch_count <= set_data[5:0];
        3'd2:    device_count <= set_data[5:0];
        3'd3:    elim_start   <= set_data[8:0];
        3'd4:    elim_end     <= set_data[8:0];
        3'd5:    solve_start  <= set_data[8:0];
        3'd6:    solve_end    <= set_data[8:0];
        default: event_solve  <= set_data[8:0];
      endcase
    end
  end

  // Register reads
  always_comb begin
    register_read_data = 32'd0;
    case (register_address)
      8'd0:                  register_read_data = {27'd0, node_count};
      8'd1:                  register_read_data = {26'd0, branch_count};
      8'd2:                  register_read_data = {26'd0, device_count};
      8'd3:                  register_read_data = {23'd0, elim_start};
      8'd4:                  register_read_data = {23'd0, elim_end};
      8'd5:                  register_read_data = {23'd0, solve_start};
      8'd6:                  register_read_data = {23'd0, solve_end};
      8'd7:                  register_read_data = {23'd0, event_solve};
      ADDRESS_STEP_LIMIT:    register_read_data = {16'd0, step_limit};
      ADDRESS_STATUS:        register_read_data = {24'd0, late_sticky, write_dropped_sticky,
                                                   source_short_sticky, load_error_sticky,
                                                   overrun_sticky, singular_mark, factors_valid, idle};
      ADDRESS_STEP_COUNT:    register_read_data = step_count;
      ADDRESS_OVERRUN_COUNT: register_read_data = overrun_count;
      ADDRESS_DIODE_STATE:   register_read_data = diode_state;
      ADDRESS_STEP_CYCLES:   register_read_data = {16'd0, step_cycles};
      ADDRESS_LATE_COUNT:    register_read_data = late_count;
      ADDRESS_DISTANCES:     register_read_data = {12'd0, RECIPROCAL_LATENCY, 4'(LANE_LATENCY), ACCUMULATE_DISTANCE,
                                                   REGISTER_DISTANCE, VECTOR_DISTANCE};
      default:               register_read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Injection beats
  // ==========================================================================

  logic       source_open;
  logic [3:0] source_pair;
  logic [4:0] source_pairs_needed;
  logic       fill_pending;
  logic       source_short;

  assign source_pairs_needed = 5'((6'(node_count) + 6'd1) >> 1);
  assign source_short        = source_valid & source_last
                             & (5'(source_pair) + 5'd1 < source_pairs_needed);

  always_ff @(posedge clk) begin
    if (rst) begin
      source_open      <= 1'b0;
      inject_write     <= 1'b0;
      inject_fill_zero <= 1'b0;
      fill_pending     <= 1'b0;
    end else begin
      inject_write     <= source_valid & (5'(source_pair) < source_pairs_needed);
      inject_fill_zero <= fill_pending;
      fill_pending     <= source_short;
      if (gate_valid) begin
        source_open <= 1'b1;
      end else if (source_valid & source_last) begin
        source_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gate_valid) begin
      source_pair <= 4'd0;
    end else if (source_valid & (source_pair != 4'd15)) begin
      source_pair <= source_pair + 4'd1;
    end
    if (source_valid) begin
      inject_data <= source_data;
      inject_pair <= source_pair;
    end
    if (fill_pending) begin
      inject_pair <= inject_pair + 4'd1;
    end
  end

  // ==========================================================================
  // Schedule fetch
  // ==========================================================================

  // The fetch side runs ahead of the issue side, so the next section is
  // read while the lanes drain the current one, and the solve section is
  // read while the engine waits for a step. A flush empties the queue.
  logic       fetch_flush;
  logic       fetch_begin;
  logic [8:0] fetch_first;
  logic [8:0] fetch_last;

  logic       fetch_active;
  logic [8:0] fetch_address;
  logic [8:0] fetch_end;
  logic       read_issue;
  logic       read_valid;
  logic       read_high;

  logic [1:0] queue_count;
  logic       queue_pop;

  assign read_issue = fetch_active & ~schedule_write
                    & (3'(queue_count) + 3'(read_valid) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= read_issue & ~fetch_flush;
      if (fetch_flush & ~fetch_begin) begin
        fetch_active <= 1'b0;
      end else if (fetch_begin) begin
        fetch_active <= (fetch_first < fetch_last);
      end else if (read_issue & (fetch_address + 9'd1 == fetch_end)) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_begin) begin
      fetch_address <= fetch_first;
      fetch_end     <= fetch_last;
    end else if (read_issue) begin
      fetch_address <= fetch_address + 9'd1;
    end
    read_high <= fetch_address[8];
  end

  // Schedule RAMs, written by the load port while the engine is idle
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [7:0]  schedule_address;

  assign schedule_address = schedule_write ? load_address[7:0] : fetch_address[7:0];

  nsv_schedule_ram u_schedule_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      ((read_issue & ~fetch_address[8]) | (schedule_write & ~load_address[8])),
    .write       (schedule_write),
    .address     (schedule_address),
    .write_data  (load_data),
    .read_data   (low_data)
  );

  nsv_schedule_ram u_schedule_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      ((read_issue & fetch_address[8]) | (schedule_write & load_address[8])),
    .write       (schedule_write),
    .address     (schedule_address),
    .write_data  (load_data),
    .read_data   (high_data)
  );

  // Fetch queue, holding the header and the slots of the lanes present.
  // Entries shift toward entry 0 on a pop, so the decode reads a fixed
  // entry and the pointer mux stays off the injection check.
  logic [13:0]           queue_header [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_slots  [QUEUE_DEPTH];
  logic [63:0]           read_word;
  logic [1:0]            queue_write;

  assign read_word   = read_high ? high_data : low_data;
  assign queue_write = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst | fetch_flush) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(read_valid) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_valid & (queue_write == 2'(entry))) begin
        queue_header[entry] <= read_word[63:50];
        queue_slots[entry]  <= read_word[QUEUE_BITS-1:0];
      end else if (queue_pop & (entry < QUEUE_DEPTH - 1)) begin
        queue_header[entry] <= queue_header[(entry + 1) % QUEUE_DEPTH];
        queue_slots[entry]  <= queue_slots[(entry + 1) % QUEUE_DEPTH];
      end
    end
  end

  // ==========================================================================
  // Decode: injection reads
  // ==========================================================================

  // Node map as an array, for a balanced lookup
  logic [4:0] rep_of [NODE_COUNT];

  for (genvar n = 0; n < NODE_COUNT; n++) begin : g_rep
    assign rep_of[n] = node_rep[5*n +: 5];
  end

  logic [13:0]           head_header;
  logic [QUEUE_BITS-1:0] head_slots;
  logic [4:0]            head_class;
  logic                  head_injection;
  logic [23:0]           head_needed;

  assign head_header = queue_header[0];
  assign head_slots  = queue_slots[0];
  assign head_class  = head_header[13:9];

  // A word that reads INJ waits for every element it reads
  always_comb begin
    head_injection = (head_header[2:0] == REGION_INJ)
                   & (head_class >= CLASS_VLD) & (head_class <= CLASS_VMUL);
    head_needed    = 24'd0;
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] slot_a;
      logic [3:0] slot_b;
      logic [5:0] element;
      slot_a  = head_slots[10*l+4 +: 6];
      slot_b  = head_slots[10*l +: 4];
      element = slot_a;
      if (head_class == CLASS_VLDREP) begin
        element = (slot_a < 6'(NODE_COUNT)) ? {1'b0, rep_of[slot_a[4:0]]} : 6'd31;
      end
      for (int n = 0; n < NODE_COUNT; n++) begin
        if (head_injection & (slot_b < 4'(PARTIAL_COUNT)) & (element == 6'(n))) begin
          head_needed[n] = 1'b1;
        end
      end
    end
  end

  logic                  decode_valid;
  logic [13:0]           decode_header;
  logic [QUEUE_BITS-1:0] decode_slots;
  logic [23:0]           decode_needed;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Words left in the section on the issue side; a word of the next
  // section waits in the decode register until its section begins.
  logic       issue_begin;
  logic [9:0] issue_length;
  logic [9:0] issue_remaining;
  logic [8:0] wait_count;
  logic [3:0] drain_count;
  logic       advance;
  logic       issue_done;

  assign advance   = decode_valid & (issue_remaining != 10'd0) & (wait_count == 9'd0)
                   & ~|(decode_needed & ~arrived);
  assign queue_pop = (queue_count != 2'd0) & (~decode_valid | advance);

  // The next section may issue 11 cycles after the last word, when every
  // result of this one is visible, and never with a reciprocal in flight.
  assign issue_done = (issue_remaining == 10'd0) & (wait_count == 9'd0) & (drain_count <= 4'd2)
                    & ~recip_busy;

  always_ff @(posedge clk) begin
    if (rst | fetch_flush) begin
      decode_valid <= 1'b0;
    end else if (queue_pop) begin
      decode_valid <= 1'b1;
    end else if (advance) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      decode_header <= head_header;
      decode_slots  <= head_slots;
      decode_needed <= head_needed;
    end
  end

  // NOP wait and lane drain
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid     <= 1'b0;
      issue_remaining <= 10'd0;
      wait_count      <= 9'd0;
      drain_count     <= 4'd0;
    end else begin
      issue_valid <= advance;
      if (issue_begin) begin
        issue_remaining <= issue_length;
      end else if (advance) begin
        issue_remaining <= issue_remaining - 10'd1;
      end
      if (advance & ((decode_header[13:9] == CLASS_NOP) | (decode_header[13:9] == CLASS_MARK))) begin
        wait_count <= {decode_header[3:0], decode_header[8:4]};
      end else if (wait_count != 9'd0) begin
        wait_count <= wait_count - 9'd1;
      end
      if (advance) begin
        drain_count <= 4'(LANE_LATENCY);
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_class <= decode_header[13:9];
      issue_mod   <= decode_header[8:4];
      issue_aux   <= decode_header[3:0];
      issue_slots <= decode_slots[SLOT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Step state machine
  // ==========================================================================

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_CHECK_WAIT,
    STEP_MAP,
    STEP_ELIMINATE,
    STEP_SOLVE,
    STEP_DEVICES,
    STEP_OUTPUT,
    STEP_FINISH
  } step_state_t;

  step_state_t state;
  step_state_t state_next;
  logic        resolve;
  logic        overrun_mark;
  logic        solve_fetched;
  logic        prefetched;
  logic        schedule_changed;
  logic        section_singular;
  logic        singular_event;
  logic        elimination_end;

  // Section lengths
  logic [9:0] elim_length;
  logic [9:0] solve_length;
  logic [9:0] event_solve_length;
  logic [8:0] event_first;

  assign elim_length  = (elim_end > elim_start) ? 10'(elim_end - elim_start) : 10'd0;
  assign solve_length = (solve_end > solve_start) ? 10'(solve_end - solve_start) : 10'd0;
  assign event_solve_length = (solve_end > event_first) ? 10'(solve_end - event_first) : 10'd0;

  // An EVENT_SOLVE outside [SOLVE_START, SOLVE_END] runs the whole solve
  // section after an elimination. The register is taken one cycle late,
  // which no step can see, since it reads it only after a map update.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_first <= 9'd0;
    end else if ((event_solve < solve_start) | (event_solve > solve_end)) begin
      event_first <= solve_start;
    end else begin
      event_first <= event_solve;
    end
  end

  assign idle            = engine_idle & (state == STEP_IDLE);
  assign singular_event  = recip_done & recip_singular & (state == STEP_ELIMINATE);
  assign elimination_end = (state == STEP_ELIMINATE) & issue_done;

  // Next state, with the fetch and issue starts it makes
  logic decide;
  logic update;
  logic map_start_next;
  logic step_done_next;

  // The solve section begins once its first word may issue, whether or not
  // that word then waits for an injection. The device pass and the output
  // start with it.
  logic solve_first;
  logic section_begin;
  logic solve_ended;
  logic ended_seen;
  logic pass_decided;
  logic decided;
  logic second_pass;

  assign section_begin = solve_first & ((issue_remaining == 10'd0) | decode_valid);
  assign decided       = device_done | pass_decided;

  // The check is taken from registers one cycle after the gate beat, which
  // keeps the gate bit selection of every device off the issue path.
  logic ready_seen;
  logic changed_seen;

  always_ff @(posedge clk) begin
    ready_seen   <= event_ready;
    changed_seen <= event_changed;
  end

  assign decide = (state == STEP_CHECK_WAIT) & ready_seen;
  assign update = changed_seen | ~factors_valid;

  // A load or a configuration write may change what was read ahead
  assign schedule_changed = load_beat | schedule_write | config_write | ring_config_accepted;

  always_comb begin
    state_next        = state;
    fetch_flush       = schedule_changed;
    fetch_begin       = 1'b0;
    fetch_first       = solve_start;
    fetch_last        = solve_end;
    issue_begin       = 1'b0;
    issue_length      = solve_length;
    map_start_next    = 1'b0;
    step_done_next    = 1'b0;

    // The device table copy must be complete before the check
    if (decide) begin
      if (update) begin
        fetch_flush    = 1'b1;
        fetch_begin    = 1'b1;
        fetch_first    = elim_start;
        fetch_last     = elim_end;
        map_start_next = 1'b1;
        state_next     = STEP_MAP;
      end else begin
        fetch_flush = ~prefetched;
        fetch_begin = ~prefetched;
        issue_begin = 1'b1;
        state_next  = STEP_SOLVE;
      end
    end else begin
      case (state)
        STEP_IDLE: begin
          fetch_begin = ~prefetched & ~schedule_changed;
          if (gate_valid) begin
            state_next = STEP_CHECK_WAIT;
          end
        end

        STEP_MAP: begin
          if (map_done) begin
            issue_begin  = 1'b1;
            issue_length = elim_length;
            state_next   = STEP_ELIMINATE;
          end
        end

        // After an elimination the solve starts at EVENT_SOLVE, since the
        // elimination section may hold the forward substitution
        STEP_ELIMINATE: begin
          fetch_begin = ~solve_fetched & ~fetch_active;
          fetch_first = event_first;
          if (issue_done) begin
            issue_begin  = 1'b1;
            issue_length = event_solve_length;
            state_next   = STEP_SOLVE;
          end
        end

        STEP_SOLVE: begin
          if (issue_done & ~solve_first) begin
            state_next = STEP_DEVICES;
          end
        end

        // One re-solve after a diode change, an overrun after a second. The
        // pass may have decided before the section ended.
        STEP_DEVICES: begin
          if (decided) begin
            if (device_changed & ~resolve) begin
              fetch_begin    = 1'b1;
              fetch_first    = elim_start;
              fetch_last     = elim_end;
              map_start_next = 1'b1;
              state_next     = STEP_MAP;
            end else begin
              state_next = STEP_OUTPUT;
            end
          end
        end

        STEP_OUTPUT: begin
          if (output_done) begin
            state_next = STEP_FINISH;
          end
        end

        // The step ends once its source packet has ended as well
        STEP_FINISH: begin
          if (~source_open) begin
            step_done_next = 1'b1;
            state_next     = STEP_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // The lanes clear their restored bits on the pulse, in the cycle before the
  // first word of the elimination section can reach the issue register.
  always_ff @(posedge clk) begin
    if (rst) begin
      elimination_start <= 1'b0;
    end else begin
      elimination_start <= issue_begin & (state == STEP_MAP);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STEP_IDLE;
      map_start     <= 1'b0;
      step_done     <= 1'b0;
      resolve       <= 1'b0;
      overrun_mark  <= 1'b0;
      solve_fetched <= 1'b0;
      prefetched    <= 1'b0;
    end else begin
      state        <= state_next;
      map_start    <= map_start_next;
      step_done    <= step_done_next;
      if ((state == STEP_IDLE) & gate_valid) begin
        resolve      <= 1'b0;
        overrun_mark <= 1'b0;
      end
      if (map_start_next) begin
        solve_fetched <= 1'b0;
      end else if ((state == STEP_ELIMINATE) & fetch_begin) begin
        solve_fetched <= 1'b1;
      end
      if (decide | schedule_changed) begin
        prefetched <= 1'b0;
      end else if ((state == STEP_IDLE) & fetch_begin) begin
        prefetched <= 1'b1;
      end
      if ((state == STEP_DEVICES) & decided & device_changed) begin
        resolve      <= 1'b1;
        overrun_mark <= resolve;
      end
    end
  end

  // ==========================================================================
  // Pass and output control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_first  <= 1'b0;
      solve_ended  <= 1'b0;
      ended_seen   <= 1'b0;
      pass_decided <= 1'b0;
      second_pass  <= 1'b0;
    end else begin
      ended_seen <= solve_ended & ~section_begin;
      if (issue_begin & (state_next == STEP_SOLVE)) begin
        solve_first <= 1'b1;
      end else if (section_begin) begin
        solve_first <= 1'b0;
      end
      // An empty section ends in the cycle in which it begins
      if ((state == STEP_SOLVE) & section_begin & issue_done) begin
        solve_ended <= 1'b1;
      end else if (section_begin | map_start_next) begin
        solve_ended <= 1'b0;
      end else if ((state == STEP_SOLVE) & issue_done & ~solve_first) begin
        solve_ended <= 1'b1;
      end
      if (section_begin) begin
        pass_decided <= 1'b0;
        second_pass  <= resolve;
      end else if (device_done) begin
        pass_decided <= 1'b1;
      end
      if ((state == STEP_IDLE) & gate_valid) begin
        second_pass <= 1'b0;
      end
    end
  end

  assign device_start = section_begin;
  assign output_start = section_begin;

  // Beats go out once the last solve of the step is known, the tlast beat
  // once its pass has decided and the section has ended
  assign output_release      = second_pass | (decided & ~device_changed & ~resolve);
  assign output_last_release = decided & solve_ended;
  assign output_overrun      = resolve & device_changed;
  assign output_singular     = singular_mark;

  // Final flags, cleared as the solve section begins. A MARK sets its own
  // flags in the cycle after its issue, and every flag is set two cycles
  // after the section ends, once the last lane write is in the vector.
  logic                 mark_valid;
  logic [MARK_BITS-1:0] mark_fields;

  if (SLOT_BITS >= MARK_BITS) begin : g_mark_in_slots
    assign mark_fields = issue_slots[MARK_BITS-1:0];
  end else begin : g_mark_upper
    logic [MARK_BITS-1:SLOT_BITS] mark_upper;

    always_ff @(posedge clk) begin
      if (advance) begin
        mark_upper <= decode_slots[MARK_BITS-1:SLOT_BITS];
      end
    end

    assign mark_fields = {mark_upper, issue_slots};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      final_w    <= '0;
      final_xr   <= '0;
      final_br   <= 1'b0;
    end else begin
      mark_valid <= advance & (decode_header[13:9] == CLASS_MARK);
      if (section_begin) begin
        final_w  <= '0;
        final_xr <= '0;
        final_br <= 1'b0;
      end else if (ended_seen) begin
        final_w  <= '1;
        final_xr <= '1;
        final_br <= 1'b1;
      end else if (mark_valid) begin
        final_w  <= final_w | mark_fields[23:0];
        final_xr <= final_xr | mark_fields[MARK_XR +: 24];
        final_br <= final_br | mark_fields[MARK_BR];
      end
    end
  end

  // ==========================================================================
  // Step length
  // ==========================================================================

  // The timer starts in the cycle after the gate beat and step_done_next
  // comes 2 cycles after the step end F, so the timer then holds F minus
  // the cycle of the gate beat. It is set before it counts, so it needs no
  // reset.
  logic [15:0] step_timer;
  logic        step_late;

  assign step_late = step_timer > step_limit;

  always_ff @(posedge clk) begin
    if ((state == STEP_IDLE) & gate_valid) begin
      step_timer <= 16'd0;
    end else if ((state != STEP_IDLE) & (step_timer != 16'hffff)) begin
      step_timer <= step_timer + 16'd1;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      factors_valid        <= 1'b0;
      singular_mark        <= 1'b0;
      section_singular     <= 1'b0;
      overrun_sticky       <= 1'b0;
      load_error_sticky    <= 1'b0;
      source_short_sticky  <= 1'b0;
      write_dropped_sticky <= 1'b0;
      step_count           <= 32'd0;
      overrun_count        <= 32'd0;
      step_cycles          <= 16'd0;
      late_count           <= 32'd0;
      late_sticky          <= 1'b0;
    end else begin
      // Elimination outcome
      if ((state == STEP_MAP) & map_done) begin
        section_singular <= 1'b0;
      end
      if (elimination_end & ~section_singular) begin
        factors_valid <= 1'b1;
        singular_mark <= 1'b0;
      end
      if (singular_event) begin
        section_singular <= 1'b1;
        singular_mark    <= 1'b1;
      end
      if (singular_event | load_beat | ring_config_accepted) begin
        factors_valid <= 1'b0;
      end

      // Step counts
      if (output_done) begin
        step_count <= step_count + 32'd1;
        if (overrun_mark) begin
          overrun_count <= overrun_count + 32'd1;
        end
      end
      if (step_done_next) begin
        step_cycles <= step_timer;
        if (step_late) begin
          late_count <= late_count + 32'd1;
        end
      end

      // Sticky bits, set winning over a clear in the same cycle
      if (ring_clear) begin
        overrun_sticky       <= overrun_sticky & ~register_write_data[3];
        load_error_sticky    <= load_error_sticky & ~register_write_data[4];
        source_short_sticky  <= source_short_sticky & ~register_write_data[5];
        write_dropped_sticky <= write_dropped_sticky & ~register_write_data[6];
        late_sticky          <= late_sticky & ~register_write_data[7];
      end
      if ((state == STEP_DEVICES) & decided & device_changed & resolve) begin
        overrun_sticky <= 1'b1;
      end
      if (load_error) begin
        load_error_sticky <= 1'b1;
      end
      if (source_short) begin
        source_short_sticky <= 1'b1;
      end
      if ((ring_config | ring_limit) & ~idle) begin
        write_dropped_sticky <= 1'b1;
      end
      if (step_done_next & step_late) begin
        late_sticky <= 1'b1;
      end
    end
  end

endmodule
