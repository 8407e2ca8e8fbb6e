// =============================================================================
// nsv_tb.sv : self-checking top-level testbench of nsv
// =============================================================================

module nsv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int     RECORD_LIMIT     = 65536;
  localparam int     STEP_LIMIT       = 4096;
  localparam int     HANDSHAKE_CYCLES = 12;
  localparam int     CORE_RESET_MIN   = 64;
  localparam int     RING_RESET_MIN   = 4;
  localparam int     CORE_GRACE       = 4;
  localparam int     RING_GRACE       = 3;
  localparam int     RING_NODES       = 8;
  localparam int     BURST_PACKETS    = 16;
  localparam int     TABLE_GAP        = 60;
  localparam int     GATE_LEAD        = 2;
  localparam int     ERROR_PRINTS     = 40;
  localparam int     ERROR_STOP       = 400;
  localparam longint CYCLE_CAP        = 4000000;
  localparam int     CONFIG_REGISTERS = 9;
  localparam int     LIMIT_RESET      = 960;
  localparam int     BUDGET_LEVELS    = 8;
  localparam int     LENGTH_MAX       = 65535;
  localparam int     SATURATING_HOLD  = LENGTH_MAX + 64;

  // lane timing of release 1.6, as DISTANCES gives it; release 1.5 case
  // files were built for a vector distance of 9
  localparam int     VECTOR_DISTANCE     = 7;
  localparam int     REGISTER_DISTANCE   = 9;
  localparam int     ACCUMULATE_DISTANCE = 6;
  localparam int     LANE_LATENCY        = 11;
  localparam int     RECIPROCAL_LATENCY  = 7;
  localparam logic [31:0] DISTANCES_VALUE = {12'd0, 4'(RECIPROCAL_LATENCY), 4'(LANE_LATENCY),
                                             4'(ACCUMULATE_DISTANCE), 4'(REGISTER_DISTANCE),
                                             4'(VECTOR_DISTANCE)};

  // record kinds
  localparam logic [3:0] RECORD_IGNORED = 4'd0;
  localparam logic [3:0] RECORD_LOAD    = 4'd1;
  localparam logic [3:0] RECORD_GATE    = 4'd2;
  localparam logic [3:0] RECORD_SOURCE  = 4'd3;
  localparam logic [3:0] RECORD_EXPECT  = 4'd4;
  localparam logic [3:0] RECORD_MARKER  = 4'd5;
  localparam logic [3:0] RECORD_END     = 4'd6;

  // ring packet kinds and answers
  localparam logic [3:0] RING_ENUMERATE = 4'd1;
  localparam logic [3:0] RING_READ      = 4'd2;
  localparam logic [3:0] RING_WRITE     = 4'd3;

  localparam logic [3:0] ANSWER_NONE     = 4'd0;
  localparam logic [3:0] ANSWER_DONE     = 4'd1;
  localparam logic [3:0] ANSWER_ACCEPTED = 4'd2;
  localparam logic [3:0] ANSWER_PENDING  = 4'd3;
  localparam logic [3:0] ANSWER_BUSY     = 4'd4;
  localparam logic [3:0] ANSWER_IN_RESET = 4'd5;

  // register addresses
  localparam logic [7:0] REGISTER_NODES         = 8'd0;
  localparam logic [7:0] REGISTER_BRANCHES      = 8'd1;
  localparam logic [7:0] REGISTER_DEVICES       = 8'd2;
  localparam logic [7:0] REGISTER_STEP_LIMIT    = 8'd8;
  localparam logic [7:0] REGISTER_STATUS        = 8'd16;
  localparam logic [7:0] REGISTER_STEP_COUNT    = 8'd17;
  localparam logic [7:0] REGISTER_OVERRUN_COUNT = 8'd18;
  localparam logic [7:0] REGISTER_DIODE_STATE   = 8'd19;
  localparam logic [7:0] REGISTER_CLEAR         = 8'd20;
  localparam logic [7:0] REGISTER_STEP_CYCLES   = 8'd21;
  localparam logic [7:0] REGISTER_LATE_COUNT    = 8'd22;
  localparam logic [7:0] REGISTER_DISTANCES     = 8'd23;
  localparam logic [7:0] REGISTER_SOLUTION_ADDR = 8'd24;
  localparam logic [7:0] REGISTER_SOLUTION_LOW  = 8'd25;
  localparam logic [7:0] REGISTER_SOLUTION_HIGH = 8'd26;

  // load modes
  localparam int LOAD_PLAIN    = 0;
  localparam int LOAD_EARLY    = 1;
  localparam int LOAD_TOGETHER = 2;
  localparam int LOAD_QUEUED   = 3;

  // random streams
  localparam int RANDOM_GATE     = 0;
  localparam int RANDOM_SOURCE   = 1;
  localparam int RANDOM_LOAD     = 2;
  localparam int RANDOM_SOLUTION = 3;
  localparam int RANDOM_TEST     = 4;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk             = 1'b0;
  logic        ring_clk        = 1'b0;
  logic        rst_n           = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic [63:0] gate_tdata      = '0;
  logic        gate_tvalid     = 1'b0;
  wire         gate_tready;
  logic [63:0] source_tdata    = '0;
  logic        source_tvalid   = 1'b0;
  logic        source_tlast    = 1'b0;
  wire         source_tready;
  wire  [63:0] solution_tdata;
  wire         solution_tvalid;
  wire         solution_tlast;
  wire  [1:0]  solution_tuser;
  logic        solution_tready = 1'b0;
  logic [63:0] load_tdata      = '0;
  logic        load_tvalid     = 1'b0;
  logic        load_tlast      = 1'b0;
  logic [1:0]  load_tuser      = '0;
  wire         load_tready;
  logic        ring_in_valid   = 1'b0;
  logic [31:0] ring_in_data    = '0;
  wire         dut_ring_in_valid;
  wire  [31:0] dut_ring_in_data;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  logic        scan_en         = 1'b0;
  logic [31:0] scan_in         = '0;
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
    .ring_in_valid   (dut_ring_in_valid),
    .ring_in_data    (dut_ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Ring of eight nodes
  // ===========================================================================

  // The reset_ring run places dut at dut_position among seven behavioural
  // nodes. Every other run, and reset_ring outside that part, has dut alone.
  bit          long_ring     = 1'b0;
  int          dut_position  = 0;
  int          ring_hops     = 1;
  logic        others_rst_n  = 1'b0;
  wire         link_valid    [RING_NODES + 1];
  wire  [31:0] link_data     [RING_NODES + 1];
  wire         model_valid   [RING_NODES - 1];
  wire  [31:0] model_data    [RING_NODES - 1];
  wire         model_clash   [RING_NODES - 1];
  wire         ring_back_valid;
  wire  [31:0] ring_back_data;

  assign link_valid[0]     = long_ring & ring_in_valid;
  assign link_data[0]      = ring_in_data;
  assign dut_ring_in_valid = long_ring ? link_valid[dut_position] : ring_in_valid;
  assign dut_ring_in_data  = long_ring ? link_data[dut_position] : ring_in_data;
  assign ring_back_valid   = long_ring ? link_valid[RING_NODES] : ring_out_valid;
  assign ring_back_data    = long_ring ? link_data[RING_NODES] : ring_out_data;

  for (genvar node = 0; node < RING_NODES - 1; node++) begin : other_node
    ring_node_model #(.IDENTITY(node)) model (
      .ring_clk   (ring_clk),
      .ring_rst_n (others_rst_n),
      .in_valid   (link_valid[node < dut_position ? node : node + 1]),
      .in_data    (link_data[node < dut_position ? node : node + 1]),
      .out_valid  (model_valid[node]),
      .out_data   (model_data[node]),
      .clash      (model_clash[node])
    );
  end

  for (genvar position = 0; position < RING_NODES; position++) begin : ring_position
    localparam int BEFORE = position;
    localparam int AFTER  = (position > 0) ? position - 1 : 0;
    assign link_valid[position + 1] = (position == dut_position) ? long_ring & ring_out_valid
                                    : model_valid[position < dut_position ? BEFORE : AFTER];
    assign link_data[position + 1]  = (position == dut_position) ? ring_out_data
                                    : model_data[position < dut_position ? BEFORE : AFTER];
  end

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name     = "workload";
  string       case_folder   = "tests/cases";
  string       case_override = "";
  int unsigned seed          = 0;
  real         clk_period    = 1.0416;
  real         clk_half      = 0.521;
  real         ring_period   = 10.0;
  real         ring_phase    = 3.001;

  // stream profile
  int gate_gap_limit    = 6;
  int load_gap_limit    = 2;
  int source_gap_limit  = 4;
  int ready_low_percent = 30;
  int stall_share       = 4;
  bit stall_events      = 1'b0;
  bit long_holds        = 1'b0;
  bit alternate_loads   = 1'b0;
  bit case_directed     = 1'b0;
  bit case_unstalled    = 1'b0;

  logic [31:0] random_state [5];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw(input int stream, input int range);
    random_state[stream] = xorshift(random_state[stream]);
    if (range <= 1) return 0;
    return int'(random_state[stream] % 32'(range));
  endfunction

  function automatic int unsigned name_seed(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < name.len(); i++) hash = (hash ^ 32'(name[i])) * 32'd16777619;
    return hash;
  endfunction

  task automatic read_settings();
    real period;
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("cases=%s", text)) case_folder = text;
    else if (test_name == "compatible") case_folder = "tests/cases/release15";
    if ($value$plusargs("case=%s", text)) case_override = text;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name) % 100000;
    for (int i = 0; i < 5; i++) random_state[i] = xorshift(32'(seed) * 32'd2654435761 + 32'(i) * 32'd40503 + 32'd1);

    // A ring phase in odd picoseconds keeps ring edges off the clk edges,
    // which fall on whole multiples of an even half period.
    clk_half   = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    ring_phase = 1.001 + 0.002 * real'(draw(RANDOM_TEST, 4000));

    case (test_name)
      "backpressure": begin
        gate_gap_limit    = 12;
        load_gap_limit    = 8;
        source_gap_limit  = 12;
        ready_low_percent = 70;
        stall_share       = 1;
        stall_events      = 1'b1;
        long_holds        = 1'b1;
      end
      "load": alternate_loads = 1'b1;
      default: ;
    endcase
    $display("RUN test=%s seed=%0d clk_period=%0.4f ns ring_phase=%0.3f ns", test_name, seed, 2.0 * clk_half, ring_phase);
  endtask

  // ===========================================================================
  // Errors and watchdog
  // ===========================================================================

  int     error_count   = 0;
  longint cycle         = 0;
  longint budget        = 30000;
  int     silence       = 0;
  int     silence_limit = 6000;
  string  activity      = "starting";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINTS) $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
  endfunction

  function automatic void spend(input longint cycles);
    budget = budget + cycles;
    if (budget > CYCLE_CAP) budget = CYCLE_CAP;
  endfunction

  // ===========================================================================
  // Beat queues and step state
  // ===========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
    logic [15:0] gap;
    logic [15:0] step;
    logic [15:0] beat;
  } beat_t;

  beat_t  gate_queue   [$];
  beat_t  source_queue [$];
  beat_t  load_queue   [$];
  beat_t  expect_queue [$];

  longint step_gate_cycle [STEP_LIMIT];
  bit     step_stall      [STEP_LIMIT];
  bit     step_disturbed  [STEP_LIMIT];
  bit     step_excluded   [STEP_LIMIT];
  bit     step_directed   [STEP_LIMIT];
  bit     step_done       [STEP_LIMIT];

  bit     replay_abort       = 1'b0;
  bit     ready_hold         = 1'b0;
  bit     force_event_next   = 1'b0;
  int     force_source_gap   = 0;
  int     load_beats_taken   = 0;
  int     source_beats_taken = 0;

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [79:0] records           [RECORD_LIMIT];
  int          load_index        [RECORD_LIMIT];
  int          source_index      [RECORD_LIMIT];
  int          expect_index      [RECORD_LIMIT];
  int          step_marker       [STEP_LIMIT];
  int          step_gate         [STEP_LIMIT];
  int          step_source_begin [STEP_LIMIT];
  int          step_source_end   [STEP_LIMIT];
  int          step_expect_begin [STEP_LIMIT];
  int          step_expect_end   [STEP_LIMIT];
  int          step_load_begin   [STEP_LIMIT + 1];
  int          step_load_end     [STEP_LIMIT + 1];
  string       case_name         = "";
  int          case_depth        = 0;
  int          step_total        = 0;
  int          case_errors       = 0;
  int          case_longest      = 0;

  function automatic int step_kind(input int step);
    return int'(records[step_marker[step]][1:0]);
  endfunction

  function automatic int step_model_cycles(input int step);
    return int'(records[step_marker[step]][47:32]);
  endfunction

  function automatic int step_latency(input int step);
    return int'(records[step_marker[step]][55:48]);
  endfunction

  function automatic int step_table_gap(input int step);
    return int'(records[step_marker[step]][31:16]);
  endfunction

  function automatic bit step_model_late(input int step);
    return records[step_marker[step]][56];
  endfunction

  function automatic void case_fault(input int index, input string message);
    fail($sformatf("case %s record %0d: %s", case_name, index, message));
  endfunction

  task automatic read_case(input string name);
    string path;
    int    handle;
    int    loads;
    int    sources;
    int    expects;
    int    phase;
    bit    ended;

    path = {case_folder, "/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(path, records);

    // The step budgets hold for programs of at most eight elimination levels
    case_depth = (records[0][79:76] == RECORD_IGNORED) ? int'(records[0][39:32]) : 0;
    if (case_depth > BUDGET_LEVELS)
      $display("RESULT case %s is %0d elimination levels deep, so its steps are compared but not counted",
               name, case_depth);

    // split into load groups and steps (phase 1 marker, 2 gate, 3 source, 4 solution)
    case_name       = name;
    step_total      = 0;
    loads           = 0;
    sources         = 0;
    expects         = 0;
    phase           = 0;
    ended           = 1'b0;
    step_load_begin[0] = 0;
    for (int i = 0; i < RECORD_LIMIT && !ended; i++) begin
      logic [3:0] kind;
      kind = records[i][79:76];
      case (kind)
        RECORD_IGNORED: ;
        RECORD_LOAD: begin
          if (phase != 0 && phase != 4) case_fault(i, "load record inside a step");
          load_index[loads] = i;
          loads++;
        end
        RECORD_MARKER: begin
          if (phase != 0 && phase != 4) case_fault(i, "step marker inside a step");
          if (step_total == STEP_LIMIT) begin
            case_fault(i, "too many steps");
            finish_run();
          end
          step_load_end[step_total]     = loads;
          step_marker[step_total]       = i;
          step_gate[step_total]         = -1;
          step_source_begin[step_total] = sources;
          step_source_end[step_total]   = sources;
          step_expect_begin[step_total] = expects;
          step_expect_end[step_total]   = expects;
          step_total++;
          step_load_begin[step_total]   = loads;
          phase = 1;
        end
        RECORD_GATE: begin
          if (phase != 1) case_fault(i, "gate record out of place");
          step_gate[step_total - 1] = i;
          phase = 2;
        end
        RECORD_SOURCE: begin
          if (phase != 2 && phase != 3) case_fault(i, "source record out of place");
          source_index[sources] = i;
          sources++;
          step_source_end[step_total - 1] = sources;
          phase = 3;
        end
        RECORD_EXPECT: begin
          if (phase != 3 && phase != 4) case_fault(i, "solution record out of place");
          expect_index[expects] = i;
          expects++;
          step_expect_end[step_total - 1] = expects;
          phase = 4;
        end
        RECORD_END: ended = 1'b1;
        default: case_fault(i, $sformatf("unknown record kind %0d", kind));
      endcase
    end
    step_load_end[step_total] = loads;
    if (!ended) case_fault(RECORD_LIMIT, "no end record");
    if (phase != 4) case_fault(RECORD_LIMIT, "last step incomplete");

    // step state and packet ends
    case_longest  = 0;
    case_directed = 1'b0;
    for (int i = 0; i < sources; i++)
      if (records[source_index[i]][72:64] != '0) case_directed = 1'b1;
    for (int s = 0; s < step_total; s++) begin
      step_gate_cycle[s] = -1;
      step_done[s]       = 1'b0;
      for (int i = step_source_begin[s]; i < step_source_end[s]; i++)
        if (records[source_index[i]][73] != (i == step_source_end[s] - 1))
          case_fault(source_index[i], "source tlast misplaced");
      for (int i = step_expect_begin[s]; i < step_expect_end[s]; i++)
        if (records[expect_index[i]][73] != (i == step_expect_end[s] - 1))
          case_fault(expect_index[i], "solution tlast misplaced");
      if (step_model_cycles(s) > case_longest) case_longest = step_model_cycles(s);
    end
    silence_limit = 6000 + 4 * case_longest;
    if (error_count != 0) finish_run();
    $display("CASE %s: %0d steps, %0d load beats, %0d solution beats", name, step_total, loads, expects);
  endtask

  // ===========================================================================
  // Engine register model
  // ===========================================================================

  logic [31:0] model_config [CONFIG_REGISTERS];
  logic [63:0] model_store  [128];
  bit          model_factors_valid;
  bit          model_singular;
  bit          model_overrun;
  bit          model_load_error;
  bit          model_source_short;
  bit          model_write_dropped;
  int          model_step_count;
  int          model_overrun_count;
  logic [6:0]  model_solution_address;
  logic [31:0] model_step_cycles  = '0;
  logic [31:0] model_late_count   = '0;
  bit          model_late         = 1'b0;
  bit          limit_directed     = 1'b0;

  function automatic logic [31:0] config_mask(input int address);
    case (address)
      0:       return 32'h1f;
      1, 2:    return 32'h3f;
      8:       return 32'hffff;
      default: return 32'h1ff;
    endcase
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < CONFIG_REGISTERS; i++) model_config[i] = '0;
    model_config[8]        = 32'(LIMIT_RESET);
    model_step_cycles      = '0;
    model_late_count       = '0;
    model_late             = 1'b0;
    limit_directed         = 1'b0;
    model_factors_valid    = 1'b0;
    model_singular         = 1'b0;
    model_overrun          = 1'b0;
    model_load_error       = 1'b0;
    model_source_short     = 1'b0;
    model_write_dropped    = 1'b0;
    model_step_count       = 0;
    model_overrun_count    = 0;
    model_solution_address = '0;
  endfunction

  function automatic logic [31:0] model_status(input bit idle);
    return {24'b0, model_late, model_write_dropped, model_source_short, model_load_error, model_overrun,
            model_singular, model_factors_valid, idle};
  endfunction

  // ===========================================================================
  // Ring agent state
  // ===========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic        header;
    logic        exempt;
    longint      not_before;
    logic [7:0]  slot;
  } flit_t;

  flit_t       ring_queue [$];
  int          ring_results     = 0;
  longint      ring_cycle       = 0;
  longint      probe_header     = -10;
  longint      probe_label      = -1;
  longint      reference_phase  = -1;
  int          ring_low_edges   = 0;
  int          ring_high_edges  = 0;
  bit          presented_exempt = 1'b0;
  int          presented_slot   = -1;
  bit          ring_addressed   = 1'b0;
  logic [5:0]  ring_address     = '0;
  longint      ring_next_free   = 0;
  int          ring_held        = -1;
  logic [31:0] burst_flit  [2 * BURST_PACKETS];
  logic [31:0] burst_back  [2 * BURST_PACKETS];
  logic        burst_seen  [2 * BURST_PACKETS];
  longint      burst_cycle [BURST_PACKETS];
  longint      burst_at    [BURST_PACKETS] = '{default: 0};

  // flits presented in the last RING_NODES ring cycles, newest first
  logic        sent_valid  [RING_NODES] = '{default: 1'b0};
  bit          sent_exempt [RING_NODES] = '{default: 1'b0};
  int          sent_slot   [RING_NODES] = '{default: -1};

  // ===========================================================================
  // Figures
  // ===========================================================================

  int    steps_checked     = 0;
  int    beats_checked     = 0;
  int    quiet_longest     = 0;
  int    quiet_model       = 0;
  int    quiet_counted     = 0;
  string quiet_where       = "none";
  int    event_longest     = 0;
  int    event_model       = 0;
  int    event_counted     = 0;
  int    deep_steps        = 0;
  string event_where       = "none";
  int    latency_figure    = 0;
  int    steps_compared    = 0;
  int    table_gap_steps   = 0;
  bit    latency_ran       = 1'b0;
  int    together_loads    = 0;
  int    directed_counted  = 0;
  int    directed_longest  = 0;
  string directed_where    = "none";
  int    late_steps        = 0;
  int    length_reads      = 0;

  // ===========================================================================
  // Port accounting
  // ===========================================================================

  int         core_low_edges  = 0;
  int         core_high_edges = 0;
  bit         step_open       = 1'b0;
  bit         source_open     = 1'b0;
  bit         load_open       = 1'b0;
  int         open_step       = 0;
  int         gate_idle       = 0;
  int         source_idle     = 0;
  int         load_idle       = 0;
  logic [3:0] load_target     = '0;
  logic [8:0] load_start      = '0;
  int         load_offset     = 0;
  bit         load_fault      = 1'b0;
  int         hold_left       = 0;
  int         hold_step       = -1;
  longint     table_beat_cycle = -1000000;
  longint     step_end_cycle   = -1000000;
  bit         step_end_waits   = 1'b0;
  longint     load_last_cycle  = -1000000;
  longint     idle_cycle       = -1000000;
  int         idle_request     = 0;

  // sideband of the step in flight
  int         sideband_beats    = 0;
  logic       sideband_singular = 1'b0;
  int         stream_overruns   = 0;

  // directed offers at a step end
  int         release_step     = -1;
  longint     release_cycle    = -1;
  int         hold_last_step   = -1;
  longint     load_first_cycle = -1;

  // the last beat of stall_step is held until the step has run stall_length
  // cycles, and that of timed_step until it is taken at timed_release
  int         stall_step       = -1;
  longint     stall_length     = 0;
  int         timed_step       = -1;
  longint     timed_release    = 0;
  longint     gate_not_before  = 0;

  function automatic void check_ports_quiet(input string when);
    if ((gate_tready !== 1'b0) || (source_tready !== 1'b0) || (load_tready !== 1'b0) || (solution_tvalid !== 1'b0))
      fail($sformatf("a port is ready or valid %s (gate_tready %b source_tready %b load_tready %b solution_tvalid %b)",
                     when, gate_tready, source_tready, load_tready, solution_tvalid));
  endfunction

  function automatic void check_known();
    if ($isunknown({gate_tready, source_tready, load_tready, solution_tvalid}))
      fail("a stream handshake output is unknown");
    else if (solution_tvalid && $isunknown({solution_tdata, solution_tuser, solution_tlast}))
      fail("solution beat holds unknown bits");
  endfunction

  function automatic void end_step(input int step);
    int         cycles;
    int         kind;
    logic [1:0] user;
    int         beats;
    int         base;

    cycles = int'(cycle - step_gate_cycle[step]);
    kind   = step_kind(step);
    step_done[step] = 1'b1;
    steps_checked++;
    if (step == release_step) release_cycle = cycle;

    // The model gives the count of a step played with its case file's gaps
    if (step_directed[step] && !step_excluded[step]) begin
      directed_counted++;
      if (cycles > directed_longest) begin
        directed_longest = cycles;
        directed_where   = $sformatf("%s step %0d", case_name, step);
      end
      if (cycles != step_model_cycles(step))
        fail($sformatf("case %s step %0d with source gaps took %0d cycles, the model %0d",
                       case_name, step, cycles, step_model_cycles(step)));
    end

    // Steps in which the testbench held back a source beat or the solution
    // ready are left out, so the figures measure the engine alone. A step
    // that follows a node table load closer than the host's minimum gap is
    // compared but not counted.
    if (!step_disturbed[step] && !step_excluded[step]) begin
      steps_compared++;
      if (cycles != step_model_cycles(step))
        fail($sformatf("case %s step %0d took %0d cycles, the model %0d",
                       case_name, step, cycles, step_model_cycles(step)));
      if (step_table_gap(step) != 0) begin
        table_gap_steps++;
        $display("RESULT %s step %0d, gate beat %0d cycles after the last node table beat: %0d cycles (model %0d)",
                 case_name, step, step_table_gap(step), cycles, step_model_cycles(step));
      end else if (case_depth > BUDGET_LEVELS) begin
        deep_steps++;
      end else if (kind == 0) begin
        quiet_counted++;
        if (cycles > quiet_longest) begin
          quiet_longest = cycles;
          quiet_model   = step_model_cycles(step);
          quiet_where   = $sformatf("%s step %0d", case_name, step);
        end
      end else if (kind == 1 || kind == 2) begin
        event_counted++;
        if (cycles > event_longest) begin
          event_longest = cycles;
          event_model   = step_model_cycles(step);
          event_where   = $sformatf("%s step %0d", case_name, step);
        end
      end
    end

    // register model
    user  = records[expect_index[step_expect_end[step] - 1]][75:74];
    beats = step_expect_end[step] - step_expect_begin[step];
    base  = 64 * (model_step_count % 2);
    model_singular      = user[0];
    model_factors_valid = !user[0];
    if (user[1]) begin
      model_overrun = 1'b1;
      model_overrun_count++;
    end
    if (step_source_end[step] - step_source_begin[step] < (int'(model_config[0]) + 1) / 2)
      model_source_short = 1'b1;
    for (int j = 0; j < beats && j < 64; j++)
      model_store[base + j] = records[expect_index[step_expect_begin[step] + j]][63:0];
    model_step_count++;
  endfunction

  // The register model takes the length of a step at its end F. A step that
  // is compared with the model takes the model's count, any other the length
  // measured here. While STEP_LIMIT is the case file's own, the model's late
  // mark of a compared step must agree.
  function automatic void take_step_length(input int step, input longint measured);
    longint length;
    bit     compared;
    bit     late;
    compared = !step_disturbed[step] && !step_excluded[step];
    length   = compared ? longint'(step_model_cycles(step)) : measured;
    if (length > LENGTH_MAX) length = LENGTH_MAX;
    late = length > longint'(model_config[8]);
    model_step_cycles = 32'(length);
    if (late) begin
      model_late_count++;
      model_late = 1'b1;
      late_steps++;
    end
    if (compared && !limit_directed && late != step_model_late(step))
      fail($sformatf("case %s step %0d of %0d cycles: the model marks it %s at STEP_LIMIT %0d", case_name, step,
                     length, step_model_late(step) ? "late" : "on time", model_config[8]));
  endfunction

  // load_error is set by the beat at the point of the fault, and by no beat
  // of the packet after it.
  function automatic void take_load_beat();
    int address;
    int limit;
    bit faulted;
    model_factors_valid = 1'b0;
    load_beats_taken++;
    faulted = load_open && load_fault;
    if (!load_open) begin
      load_target = load_tdata[63:60];
      load_start  = load_tdata[8:0];
      load_offset = 0;
      load_fault  = (load_target > 4'd5) || (load_target <= 4'd1 && load_tdata[59:56] >= 4'd3) || !load_tuser[0];
    end else begin
      address = int'(load_start) + load_offset;
      case (load_target)
        4'd0, 4'd1: limit = 63;
        4'd2:       limit = 511;
        4'd3:       limit = 127;
        4'd4:       limit = CONFIG_REGISTERS - 1;
        default:    limit = 31;
      endcase
      if (load_tuser[0] || address > limit) load_fault = 1'b1;
      if (!load_fault && load_target == 4'd4) model_config[address] = load_tdata[31:0] & config_mask(address);
      load_offset++;
    end
    if (load_fault && !faulted) model_load_error = 1'b1;
    else if (!load_fault && load_open && load_target == 4'd3) table_beat_cycle = cycle;
  endfunction

  // The overrun mark stands only on the tlast beat, and the singular mark is
  // the same on every beat of a step. Both are checked on the beats as taken,
  // whatever the case file expects.
  function automatic void check_sideband();
    if (solution_tuser[1] === 1'b1 && solution_tlast !== 1'b1)
      fail($sformatf("case %s step %0d beat %0d: overrun mark on a beat without tlast",
                     case_name, open_step, sideband_beats));
    if (sideband_beats == 0) sideband_singular = solution_tuser[0];
    else if (solution_tuser[0] !== sideband_singular)
      fail($sformatf("case %s step %0d beat %0d: singular mark %b, beat 0 of the step had %b",
                     case_name, open_step, sideband_beats, solution_tuser[0], sideband_singular));
    if (solution_tlast && solution_tuser[1] === 1'b1) stream_overruns++;
    sideband_beats = solution_tlast ? 0 : sideband_beats + 1;
  endfunction

  function automatic void check_solution_beat();
    beat_t expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("case %s: solution beat %h user %b last %b with no beat expected",
                     case_name, solution_tdata, solution_tuser, solution_tlast));
      return;
    end
    expected = expect_queue.pop_front();
    beats_checked++;
    if ({solution_tdata, solution_tuser, solution_tlast} !== {expected.data, expected.user, expected.last}) begin
      case_errors++;
      fail($sformatf("case %s step %0d beat %0d: expected data %h user %b last %b, got data %h user %b last %b",
                     case_name, expected.step, expected.beat, expected.data, expected.user, expected.last,
                     solution_tdata, solution_tuser, solution_tlast));
    end
    if (expected.last) end_step(int'(expected.step));
  endfunction

  // The gate beat waits for the host's gap after a node table beat. A step
  // whose marker gives a shorter gap gets its gate beat exactly that many
  // cycles after the last node table beat.
  function automatic bit gate_may_start(input int step);
    int gap;
    gap = step_table_gap(step);
    if (gap == 0) gap = TABLE_GAP;
    return cycle - table_beat_cycle >= longint'(gap - GATE_LEAD);
  endfunction

  function automatic void check_table_gap(input int step);
    longint gap;
    gap = cycle - table_beat_cycle;
    if (step_table_gap(step) != 0 && gap != longint'(step_table_gap(step)))
      fail($sformatf("case %s step %0d: gate beat taken %0d cycles after the last node table beat, the case gives %0d",
                     case_name, step, gap, step_table_gap(step)));
    if (step_table_gap(step) == 0 && gap < longint'(TABLE_GAP))
      fail($sformatf("case %s step %0d: gate beat taken %0d cycles after the last node table beat",
                     case_name, step, gap));
  endfunction

  function automatic bit timed_hold();
    return expect_queue.size() != 0 && expect_queue[0].last && int'(expect_queue[0].step) == timed_step &&
           cycle + 1 < timed_release;
  endfunction

  function automatic bit long_stall();
    return expect_queue.size() != 0 && expect_queue[0].last && int'(expect_queue[0].step) == stall_step &&
           step_gate_cycle[stall_step] >= 0 && cycle - step_gate_cycle[stall_step] < stall_length;
  endfunction

  // A directed part holds the gate and load masters until release_step has
  // ended, so that they offer their beats in the first cycle after it.
  function automatic bit held_for_step_end();
    return release_step >= 0 && !step_done[release_step];
  endfunction

  always @(posedge clk) begin
    bit    gate_taken;
    bit    source_taken;
    bit    load_taken;
    bit    solution_taken;
    bit    was_step;
    bit    was_source;
    bit    was_load;
    beat_t beat;

    cycle <= cycle + 1;
    gate_taken     = gate_tvalid && (gate_tready === 1'b1);
    source_taken   = source_tvalid && (source_tready === 1'b1);
    load_taken     = load_tvalid && (load_tready === 1'b1);
    solution_taken = (solution_tvalid === 1'b1) && solution_tready;

    if (!rst_n) begin

      // core reset: the masters restart, nothing may be accepted
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges > CORE_GRACE) check_ports_quiet("in reset");
      step_open   = 1'b0;
      source_open = 1'b0;
      load_open   = 1'b0;
      gate_idle   = 0;
      source_idle = 0;
      load_idle   = 0;
      hold_left   = 0;
      sideband_beats  = 0;
      stream_overruns = 0;
      step_end_cycle  = -1000000;
      step_end_waits  = 1'b0;
      load_last_cycle = -1000000;
      idle_cycle      = -1000000;
      idle_request    = 0;
      table_beat_cycle = cycle;
      gate_tvalid   <= 1'b0;
      source_tvalid <= 1'b0;
      load_tvalid   <= 1'b0;
      silence = 0;

    end else begin

      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges <= 2) check_ports_quiet("while the reset is synchronized");
      check_known();
      was_step   = step_open;
      was_source = source_open;
      was_load   = load_open;

      // ordering rules
      if (gate_taken && load_taken) fail("gate beat and load beat transferred in the same cycle");
      if (gate_taken && was_step) fail($sformatf("gate beat accepted while step %0d is in flight", open_step));
      if (gate_taken && was_load) fail("gate beat accepted inside an open load packet");
      if (gate_taken && load_queue.size() != 0) fail("gate beat accepted ahead of an offered load");
      if (load_taken && was_step) fail($sformatf("load beat accepted while step %0d is in flight", open_step));

      // grants after a step end F, which is idle from F + 4, and after a load
      // packet, idle from the cycle after its last beat
      if ((gate_taken || (load_taken && !was_load)) && (step_end_waits || cycle < step_end_cycle + 5))
        fail($sformatf("%s beat accepted %0d cycles after the end of step %0d, 5 at the earliest",
                       gate_taken ? "gate" : "load", cycle - step_end_cycle, open_step));
      if (gate_taken && cycle < load_last_cycle + 2)
        fail($sformatf("gate beat accepted %0d cycles after the last beat of a load packet, 2 at the earliest",
                       cycle - load_last_cycle));
      if (cycle == idle_cycle + 1 && idle_request == 2 && !load_taken)
        fail("load beat offered in the first idle cycle not accepted in the next");
      if (cycle == idle_cycle + 1 && idle_request == 1 && !gate_taken)
        fail("gate beat offered in the first idle cycle not accepted in the next");
      if (cycle == idle_cycle) idle_request = load_tvalid ? 2 : (gate_tvalid ? 1 : 0);
      if (source_taken && !was_source) fail("source beat accepted outside a source packet");
      if (solution_taken && !was_step) fail("solution beat sent outside a step");

      // beats withheld by the testbench inside a step
      if (was_step && ((was_source && source_tready === 1'b1 && !source_tvalid) ||
                       (solution_tvalid === 1'b1 && !solution_tready)))
        step_disturbed[open_step] = 1'b1;

      // source
      if (source_taken) begin
        if (source_queue.size() != 0) void'(source_queue.pop_front());
        source_beats_taken++;
        source_idle = 0;
        if (source_tlast) source_open = 1'b0;
        if (source_tlast && step_end_waits) begin
          step_end_waits = 1'b0;
          step_end_cycle = cycle;
          idle_cycle     = cycle + 4;
          take_step_length(open_step, cycle - step_gate_cycle[open_step]);
        end
      end

      // solution
      if (solution_taken) begin
        check_sideband();
        check_solution_beat();
        // the step ends with the later of its tlast beat and source_tlast
        if (solution_tlast) begin
          step_open      = 1'b0;
          step_end_waits = source_open;
          if (!source_open) begin
            step_end_cycle = cycle;
            idle_cycle     = cycle + 4;
            take_step_length(open_step, cycle - step_gate_cycle[open_step]);
          end
        end
      end

      // load
      if (load_taken) begin
        if (load_queue.size() != 0) void'(load_queue.pop_front());
        if (load_tlast) begin
          load_last_cycle = cycle;
          idle_cycle      = cycle + 1;
        end
        if (!was_load) load_first_cycle = cycle;
        take_load_beat();
        load_open = !load_tlast;
        load_idle = 0;
      end

      // gate
      if (gate_taken) begin
        if (gate_queue.size() != 0) begin
          beat = gate_queue.pop_front();
          open_step = int'(beat.step);
          step_gate_cycle[open_step] = cycle;
          check_table_gap(open_step);
        end
        step_open          = 1'b1;
        source_open        = 1'b1;
        source_beats_taken = 0;
        gate_idle          = 0;
      end

      // gate master
      if (!(gate_tvalid && !gate_taken)) begin
        if (gate_queue.size() != 0 && gate_idle >= int'(gate_queue[0].gap) && gate_may_start(int'(gate_queue[0].step)) &&
            !held_for_step_end() && cycle + 1 >= gate_not_before) begin
          gate_tvalid <= 1'b1;
          gate_tdata  <= gate_queue[0].data;
        end else begin
          gate_tvalid <= 1'b0;
          if (gate_queue.size() != 0) gate_idle++;
        end
      end

      // source master
      if (!(source_tvalid && !source_taken)) begin
        if (source_queue.size() != 0 && source_idle >= int'(source_queue[0].gap)) begin
          source_tvalid <= 1'b1;
          source_tdata  <= source_queue[0].data;
          source_tlast  <= source_queue[0].last;
        end else begin
          source_tvalid <= 1'b0;
          if (source_queue.size() != 0) source_idle++;
        end
      end

      // load master
      if (!(load_tvalid && !load_taken)) begin
        if (load_queue.size() != 0 && load_idle >= int'(load_queue[0].gap) && !held_for_step_end()) begin
          load_tvalid <= 1'b1;
          load_tdata  <= load_queue[0].data;
          load_tuser  <= load_queue[0].user;
          load_tlast  <= load_queue[0].last;
        end else begin
          load_tvalid <= 1'b0;
          if (load_queue.size() != 0) load_idle++;
        end
      end

      // progress
      if (gate_taken || source_taken || load_taken || solution_taken || ready_hold || long_stall() || timed_hold() ||
          cycle + 1 < gate_not_before ||
          (gate_queue.size() == 0 && source_queue.size() == 0 && load_queue.size() == 0 &&
           expect_queue.size() == 0 && !step_open))
        silence = 0;
      else
        silence++;

    end

    // solution slave
    if (ready_hold || (expect_queue.size() != 0 && expect_queue[0].last && int'(expect_queue[0].step) == hold_last_step) ||
        long_stall() || timed_hold())
      solution_tready <= 1'b0;
    else if (expect_queue.size() != 0 && !step_stall[int'(expect_queue[0].step)])
      solution_tready <= 1'b1;
    else if (hold_left > 0) begin
      hold_left--;
      solution_tready <= 1'b0;
    end else if (long_holds && expect_queue.size() != 0 && expect_queue[0].last &&
                 hold_step != int'(expect_queue[0].step) && draw(RANDOM_SOLUTION, 3) == 0) begin
      hold_step = int'(expect_queue[0].step);
      hold_left = 20 + draw(RANDOM_SOLUTION, 41);
      solution_tready <= 1'b0;
    end else
      solution_tready <= draw(RANDOM_SOLUTION, 100) >= ready_low_percent;
  end

  // AXI4-Stream rules
  assert property (@(posedge clk) disable iff (!rst_n)
                   solution_tvalid && !solution_tready |=> solution_tvalid)
    else fail("solution_tvalid dropped before the beat was accepted");
  assert property (@(posedge clk) disable iff (!rst_n)
                   solution_tvalid && !solution_tready |=> $stable({solution_tdata, solution_tuser, solution_tlast}))
    else fail("solution beat changed while stalled");
  assert property (@(posedge clk) disable iff (!rst_n)
                   gate_tvalid && !gate_tready |=> gate_tvalid && $stable(gate_tdata))
    else fail("gate master broke the stream rules");
  assert property (@(posedge clk) disable iff (!rst_n)
                   source_tvalid && !source_tready |=> source_tvalid && $stable({source_tdata, source_tlast}))
    else fail("source master broke the stream rules");
  assert property (@(posedge clk) disable iff (!rst_n)
                   load_tvalid && !load_tready |=> load_tvalid && $stable({load_tdata, load_tuser, load_tlast}))
    else fail("load master broke the stream rules");

  // watchdog
  always @(posedge clk) begin
    if (cycle > budget || silence > silence_limit) begin
      fail($sformatf("watchdog: %s after %0d cycles (limit %0d, %0d cycles without a transfer)",
                     activity, cycle, budget, silence));
      finish_run();
    end
    if (error_count >= ERROR_STOP) finish_run();
  end

  // ===========================================================================
  // Replay
  // ===========================================================================

  task automatic wait_cycles(input int count);
    spend(longint'(count));
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_load_done();
    activity = "waiting for the load port";
    while (!replay_abort && (load_queue.size() != 0 || load_open)) @(negedge clk);
  endtask

  task automatic wait_inputs(input int step);
    activity = $sformatf("waiting for the inputs of %s step %0d", case_name, step);
    while (!replay_abort && (gate_queue.size() != 0 || source_queue.size() != 0)) @(negedge clk);
  endtask

  task automatic wait_drained();
    activity = $sformatf("waiting for the solution of %s", case_name);
    while (!replay_abort && (gate_queue.size() != 0 || source_queue.size() != 0 || load_queue.size() != 0 ||
                             expect_queue.size() != 0 || step_open || load_open))
      @(negedge clk);
  endtask

  task automatic queue_load(input int first, input int last, input bit tight);
    beat_t beat;
    for (int i = first; i < last; i++) begin
      logic [79:0] record;
      record    = records[load_index[i]];
      beat.data = record[63:0];
      beat.user = record[75:74];
      beat.last = record[73];
      beat.gap  = (tight && (i == first || record[74])) ? '0 : 16'(draw(RANDOM_LOAD, load_gap_limit + 1));
      beat.step = '0;
      beat.beat = 16'(i - first);
      load_queue.push_back(beat);
    end
    spend(longint'(16 * last - 16 * first + 500));
  endtask

  task automatic queue_step(input int step, input bit gate_now);
    beat_t beat;
    bit    stall;
    int    sources;

    if (replay_abort) return;
    stall = (stall_share == 1) ? (stall_events || step_kind(step) == 0)
                               : (step_kind(step) == 0 && draw(RANDOM_TEST, stall_share) == 0);
    if (case_directed || case_unstalled) stall = 1'b0;
    step_stall[step]      = stall;
    step_directed[step]   = case_directed;
    step_disturbed[step]  = 1'b0;
    step_excluded[step]   = force_event_next;
    step_done[step]       = 1'b0;
    step_gate_cycle[step] = -1;
    force_event_next      = 1'b0;

    beat.data = records[step_gate[step]][63:0];
    beat.user = '0;
    beat.last = 1'b1;
    beat.gap  = (gate_now || step_table_gap(step) != 0) ? '0 : 16'(draw(RANDOM_GATE, gate_gap_limit + 1));
    beat.step = 16'(step);
    beat.beat = '0;
    gate_queue.push_back(beat);

    // source beats, with a gap of at least two cycles inside a stalled packet
    sources = step_source_end[step] - step_source_begin[step];
    for (int i = 0; i < sources; i++) begin
      logic [79:0] record;
      record    = records[source_index[step_source_begin[step] + i]];
      beat.data = record[63:0];
      beat.user = record[75:74];
      beat.last = record[73];
      beat.gap  = stall ? 16'(draw(RANDOM_SOURCE, source_gap_limit + 1)) : 16'(record[72:64]);
      if (stall && i == 1 && beat.gap < 2) beat.gap = 16'd2;
      if (i == 1 && force_source_gap > 0) beat.gap = 16'(force_source_gap);
      beat.beat = 16'(i);
      source_queue.push_back(beat);
    end
    force_source_gap = 0;
    pad_source(step, sources);

    for (int i = step_expect_begin[step]; i < step_expect_end[step]; i++) begin
      logic [79:0] record;
      record    = records[expect_index[i]];
      beat.data = record[63:0];
      beat.user = record[75:74];
      beat.last = record[73];
      beat.gap  = '0;
      beat.beat = 16'(i - step_expect_begin[step]);
      expect_queue.push_back(beat);
    end
    spend(4 * step_model_cycles(step) + 2000);
  endtask

  int mid_loads = 0;

  function automatic int mid_load_mode();
    if (!alternate_loads) return LOAD_EARLY;
    mid_loads++;
    return (mid_loads % 2 == 1) ? LOAD_TOGETHER : LOAD_EARLY;
  endfunction

  // A gate beat offered with a load is taken right after it, so a load
  // whose node table beats end near its end is offered before the gate beat.
  function automatic int beats_after_table(input int first, input int last);
    logic [3:0] target;
    int         after;
    target = '0;
    after  = RECORD_LIMIT;
    for (int i = first; i < last; i++) begin
      logic [79:0] record;
      record = records[load_index[i]];
      after++;
      if (record[74]) target = record[63:60];
      else if (target == 4'd3) after = 0;
    end
    return after;
  endfunction

  // Replays steps [first, last) of the case read last. The loads before a
  // step are offered as the mode says. The gate beat of the next step is
  // offered as soon as the inputs of the previous one are taken.
  task automatic replay_now(input int first, input int last, input int first_mode);
    for (int step = first; step < last && !replay_abort; step++) begin
      int mode;
      bit loads;
      loads = step_load_end[step] > step_load_begin[step];
      mode  = (step == first) ? first_mode : (loads ? mid_load_mode() : LOAD_EARLY);
      if (mode == LOAD_TOGETHER && beats_after_table(step_load_begin[step], step_load_end[step]) < TABLE_GAP)
        mode = LOAD_EARLY;
      if (loads || mode == LOAD_QUEUED) begin
        case (mode)
          LOAD_TOGETHER: begin
            wait_drained();
            wait_cycles(2);
            if (replay_abort) break;
            together_loads++;
            queue_load(step_load_begin[step], step_load_end[step], 1'b1);
            queue_step(step, 1'b1);
          end
          LOAD_EARLY: begin
            queue_load(step_load_begin[step], step_load_end[step], 1'b0);
            wait_load_done();
            queue_step(step, 1'b0);
          end
          LOAD_QUEUED: begin
            wait_load_done();
            queue_step(step, 1'b0);
          end
          default: begin
            wait_drained();
            if (replay_abort) break;
            queue_load(step_load_begin[step], step_load_end[step], 1'b0);
            wait_load_done();
            queue_step(step, 1'b0);
          end
        endcase
      end else
        queue_step(step, 1'b0);
      wait_inputs(step);
    end
    wait_drained();
    if (!replay_abort && last == step_total && step_load_end[step_total] > step_load_begin[step_total]) begin
      queue_load(step_load_begin[step_total], step_load_end[step_total], 1'b0);
      wait_load_done();
    end
  endtask

  // Replays run in one worker process, so their code is built once.
  bit replay_busy  = 1'b0;
  int replay_first = 0;
  int replay_last  = 0;
  int replay_mode  = 0;

  task automatic replay(input int first, input int last, input int first_mode);
    replay_first = first;
    replay_last  = last;
    replay_mode  = first_mode;
    replay_busy  = 1'b1;
    while (replay_busy) @(negedge clk);
  endtask

  initial begin
    forever begin
      while (!replay_busy) @(negedge clk);
      replay_now(replay_first, replay_last, replay_mode);
      replay_busy = 1'b0;
    end
  end

  task automatic run_case(input string name, input int first_mode);
    read_case(name);
    case_errors = 0;
    replay(0, step_total, first_mode);
    finish_case();
  endtask

  function automatic void finish_case();
    int latency;
    bit complete;
    latency  = 0;
    complete = 1'b1;
    for (int s = 0; s < step_total; s++) begin
      if (step_latency(s) > latency) latency = step_latency(s);
      if (!step_done[s]) complete = 1'b0;
    end
    if (latency > 0 && complete && case_errors == 0) begin
      latency_ran = 1'b1;
      if (latency > latency_figure) latency_figure = latency;
    end
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic bit near_edge(input real now, input real phase, input real half);
    real offset;
    offset = now - phase;
    offset = offset - half * $floor(offset / half);
    return offset < 0.01 || offset > half - 0.01;
  endfunction

  function automatic bit near_clock_edge(input real now);
    return near_edge(now, 0.0, clk_half) || near_edge(now, ring_phase, ring_period / 2.0);
  endfunction

  // Reset edges are placed at least 10 ps from every clock edge, so that no
  // sampling order between the testbench and the synchronizers is assumed.
  task automatic clear_of_edges();
    while (near_clock_edge($realtime)) #0.003;
  endtask

  task automatic random_phase();
    #(0.001 * real'(draw(RANDOM_TEST, 10000)));
    clear_of_edges();
  endtask

  function automatic void flush_streams();
    gate_queue.delete();
    source_queue.delete();
    load_queue.delete();
    expect_queue.delete();
    replay_abort       = 1'b1;
    ready_hold         = 1'b0;
    force_source_gap   = 0;
    force_event_next   = 1'b0;
    load_beats_taken   = 0;
    source_beats_taken = 0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    flush_streams();
    model_reset();
    ring_held = -2;
    spend(2000);
  endtask

  // With reload set the load of the case is offered in the first clk cycle
  // after rst_n rises.
  task automatic core_reset_release(input bit reload);
    clear_of_edges();
    replay_abort = 1'b0;
    if (reload) queue_load(step_load_begin[0], step_load_end[0], 1'b1);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_now(input int cycles, input bit reload);
    clear_of_edges();
    core_reset_assert();
    #(real'(cycles) * 2.0 * clk_half);
    core_reset_release(reload);
    spend(longint'(cycles));
  endtask

  task automatic core_reset(input int cycles, input bit reload);
    random_phase();
    core_reset_now(cycles, reload);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n     = 1'b0;
    ring_addressed = 1'b0;
    ring_held      = -1;
  endtask

  task automatic ring_reset_release();
    clear_of_edges();
    ring_rst_n   = 1'b1;
    others_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    model_reset();
    #(8.0 * ring_period + ring_phase + 0.5);
    ring_reset_release();
    #(100.0 * 2.0 * clk_half);
    core_reset_release(1'b0);
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Ring agent
  // ===========================================================================

  // Ring driver and monitor. Flits go out in queue order, a header no
  // earlier than its not_before cycle, and the flit that comes back
  // ring_hops ring cycles after each is kept in its slot.
  always @(posedge ring_clk) begin
    flit_t flit;
    int    oldest;

    oldest = ring_hops - 1;
    if (sent_slot[oldest] >= 0) begin
      burst_back[sent_slot[oldest]] = ring_back_data;
      burst_seen[sent_slot[oldest]] = ring_back_valid;
      ring_results++;
    end

    // reset and pass-through; a ring of eight is checked at the host once
    // every flit in it has passed dut out of reset
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_low_edges++;
      if (ring_low_edges > RING_GRACE && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_high_edges > (long_ring ? ring_hops + RING_GRACE : 1) && (!long_ring || others_rst_n) &&
          !sent_exempt[oldest] && ring_back_valid !== sent_valid[oldest]) begin
        if (sent_valid[oldest]) fail($sformatf("ring flit missing %0d ring cycles after its input", ring_hops));
        else fail($sformatf("ring flit appeared with no input %0d ring cycles before", ring_hops));
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring flit holds unknown bits");
    end
    for (int i = 0; i < RING_NODES - 1; i++)
      if (model_clash[i] === 1'b1) fail($sformatf("ring node model %0d answered a packet that another node answered", i));
    for (int i = RING_NODES - 1; i > 0; i--) begin
      sent_valid[i]  = sent_valid[i - 1];
      sent_exempt[i] = sent_exempt[i - 1];
      sent_slot[i]   = sent_slot[i - 1];
    end
    sent_valid[0]    = ring_in_valid;
    sent_exempt[0]   = presented_exempt;
    sent_slot[0]     = presented_slot;
    presented_exempt = 1'b0;
    presented_slot   = -1;

    // next flit; the host of a ring of eight keeps sending while dut alone
    // is in reset
    if ((ring_rst_n || (long_ring && others_rst_n)) && ring_queue.size() != 0 &&
        (!ring_queue[0].header || ring_cycle + 1 >= ring_queue[0].not_before)) begin
      flit = ring_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data  <= flit.data;
      presented_slot   = int'(flit.slot);
      presented_exempt = flit.exempt;
      if (flit.header) burst_cycle[flit.slot / 2] = ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
    if (ring_cycle == probe_header + 1) probe_label = cycle;
    ring_cycle++;
  end

  function automatic logic [31:0] ring_header(input logic [3:0] kind, input logic [5:0] node,
                                              input logic [7:0] register);
    return {kind, node, register, 4'd0, 10'd0};
  endfunction

  function automatic string answer_name(input logic [3:0] answer);
    case (answer)
      ANSWER_NONE:     return "NONE";
      ANSWER_DONE:     return "DONE";
      ANSWER_ACCEPTED: return "ACCEPTED";
      ANSWER_PENDING:  return "PENDING";
      ANSWER_BUSY:     return "BUSY";
      ANSWER_IN_RESET: return "IN_RESET";
      default:         return $sformatf("code %0d", answer);
    endcase
  endfunction

  // Sends the packets in burst_flit back to back, the first header sampled
  // no earlier than ring_next_free, and waits for what comes back.
  task automatic ring_burst_now(input int packets);
    flit_t flit;
    ring_results = 0;
    for (int i = 0; i < 2 * packets; i++) begin
      flit.data       = burst_flit[i];
      flit.header     = (i % 2 == 0);
      flit.exempt     = 1'b0;
      flit.not_before = (i == 0) ? ring_next_free : ((i % 2 == 0) ? burst_at[i / 2] : 0);
      flit.slot       = 8'(i);
      burst_seen[i]   = 1'b0;
      ring_queue.push_back(flit);
    end
    activity = "waiting for ring packets";
    while (ring_results < 2 * packets) @(negedge ring_clk);
    spend(longint'(2 * packets + 4 + ring_hops) * 10);
  endtask

  // Checks packet p of the last burst for the fields that the node never
  // changes, and returns its answer.
  function automatic logic [3:0] burst_answer(input int packet, input string what);
    logic [31:0] sent;
    logic [31:0] back;
    sent = burst_flit[2 * packet];
    back = burst_back[2 * packet];
    if (burst_seen[2 * packet] !== 1'b1 || burst_seen[2 * packet + 1] !== 1'b1) begin
      fail($sformatf("%s: ring packet %h %h did not come back whole", what, sent, burst_flit[2 * packet + 1]));
      return 4'hf;
    end
    if (back[31:28] !== sent[31:28] || back[21:14] !== sent[21:14] || back[9:0] !== sent[9:0])
      fail($sformatf("%s: ring header %h came back as %h", what, sent, back));
    if (sent[31:28] != RING_ENUMERATE && back[27:22] !== sent[27:22])
      fail($sformatf("%s: ring header %h came back as %h", what, sent, back));
    return back[13:10];
  endfunction

  function automatic void expect_unchanged(input int packet, input string what);
    if (burst_seen[2 * packet] === 1'b1 && burst_seen[2 * packet + 1] === 1'b1 &&
        (burst_back[2 * packet] !== burst_flit[2 * packet] || burst_back[2 * packet + 1] !== burst_flit[2 * packet + 1]))
      fail($sformatf("%s: ring packet %h %h came back as %h %h", what, burst_flit[2 * packet],
                     burst_flit[2 * packet + 1], burst_back[2 * packet], burst_back[2 * packet + 1]));
  endfunction

  function automatic void expect_answer(input logic [3:0] answer, input logic [3:0] expected, input string what);
    if (answer !== expected)
      fail($sformatf("%s: ring answer %s, expected %s", what, answer_name(answer), answer_name(expected)));
  endfunction

  task automatic ring_single_now(input logic [3:0] kind, input logic [5:0] node, input logic [7:0] register,
                             input logic [31:0] data, input string what, output logic [3:0] answer);
    burst_flit[0] = ring_header(kind, node, register);
    burst_flit[1] = data;
    ring_burst_now(1);
    answer = burst_answer(0, what);
  endtask

  task automatic ring_enumerate_now(input logic [5:0] node);
    logic [3:0] answer;
    ring_single_now(RING_ENUMERATE, node, 8'd0, 32'(draw(RANDOM_TEST, 1 << 30)), "enumerate", answer);
    if (burst_back[0][27:22] !== node + 6'(ring_hops))
      fail($sformatf("enumerate from %0d: node field came back as %0d, expected %0d", node, burst_back[0][27:22],
                     node + 6'(ring_hops)));
    expect_answer(answer, ANSWER_NONE, "enumerate");
    if (!ring_addressed) begin
      ring_addressed = 1'b1;
      ring_address   = node + 6'(long_ring ? dut_position : 0);
    end
    expect_unchanged_data(0, "enumerate");
  endtask

  function automatic void expect_unchanged_data(input int packet, input string what);
    if (burst_seen[2 * packet + 1] === 1'b1 && burst_back[2 * packet + 1] !== burst_flit[2 * packet + 1])
      fail($sformatf("%s: ring data flit %h came back as %h", what, burst_flit[2 * packet + 1], burst_back[2 * packet + 1]));
  endfunction

  // Full read: PENDING, then DONE with the value one handshake later.
  task automatic ring_read_now(input logic [7:0] register, output logic [31:0] value);
    logic [3:0] answer;
    string      what;
    what = $sformatf("read of register %0d", register);
    value = 'x;
    ring_single_now(RING_READ, ring_address, register, 32'(draw(RANDOM_TEST, 1 << 30)), what, answer);
    if (answer === ANSWER_DONE && (ring_held == int'(register) || ring_held == -2)) begin
      value     = burst_back[1];
      ring_held = -1;
      return;
    end
    expect_answer(answer, ANSWER_PENDING, what);
    expect_unchanged_data(0, what);
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_held = int'(register);
    ring_single_now(RING_READ, ring_address, register, 32'(draw(RANDOM_TEST, 1 << 30)), what, answer);
    expect_answer(answer, ANSWER_DONE, what);
    value = burst_back[1];
    ring_held = -1;
  endtask

  task automatic ring_check_now(input logic [7:0] register, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    ring_read_now(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h (mask %h)", what, register, value, expected, mask));
  endtask

  // Edge times in ps from the clock processes. Ring edge k, the one at which
  // ring_cycle reads k, comes half a ring period after the ring phase plus k
  // periods. The clk edge at which the clk process reads cycle j comes at
  // (2j + 1) half periods. Ring edges never meet clk edges.
  function automatic longint ring_edge_ps(input longint number);
    return longint'(ring_phase * 1000.0) + (2 * number + 1) * longint'(ring_period * 500.0);
  endfunction

  function automatic longint clk_label_after(input longint time_ps);
    return (time_ps - longint'(clk_half * 1000.0)) / longint'(clk_half * 2000.0) + 1;
  endfunction

  function automatic longint clk_phase(input longint time_ps);
    return (time_ps - longint'(clk_half * 1000.0)) % longint'(clk_half * 2000.0);
  endfunction

  // First header cycle from earliest whose data flit the node samples at the
  // reference phase against clk, so that every timed access crosses into the
  // core in the same number of clk cycles
  function automatic longint aligned_header(input longint earliest);
    if (reference_phase < 0) reference_phase = clk_phase(ring_edge_ps(earliest + 1));
    for (longint header = earliest; header < earliest + 4000; header++)
      if (clk_phase(ring_edge_ps(header + 1)) == reference_phase) return header;
    fail("no ring cycle at the reference phase within 4000 ring cycles");
    return earliest;
  endfunction

  task automatic ring_write_now(input logic [7:0] register, input logic [31:0] value, input string what);
    logic [3:0] answer;
    ring_single_now(RING_WRITE, ring_address, register, value, what, answer);
    expect_answer(answer, ANSWER_ACCEPTED, what);
    expect_unchanged_data(0, what);
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
  endtask

  // Ring accesses run in one worker process, so their code is built once.
  localparam int OP_BURST     = 1;
  localparam int OP_SINGLE    = 2;
  localparam int OP_READ      = 3;
  localparam int OP_CHECK     = 4;
  localparam int OP_WRITE     = 5;
  localparam int OP_ENUMERATE = 6;

  int          ring_op          = 0;
  logic [3:0]  ring_op_kind     = '0;
  logic [5:0]  ring_op_node     = '0;
  logic [7:0]  ring_op_register = '0;
  logic [31:0] ring_op_value    = '0;
  logic [31:0] ring_op_mask     = '0;
  string       ring_op_what     = "";
  logic [31:0] ring_op_result   = '0;
  logic [3:0]  ring_op_answer   = '0;

  task automatic ring_do(input int op);
    ring_op = op;
    while (ring_op != 0) @(negedge ring_clk);
  endtask

  task automatic ring_burst(input int packets);
    ring_op_value = 32'(packets);
    ring_do(OP_BURST);
  endtask

  task automatic ring_single(input logic [3:0] kind, input logic [5:0] node, input logic [7:0] register,
                             input logic [31:0] data, input string what, output logic [3:0] answer);
    ring_op_kind     = kind;
    ring_op_node     = node;
    ring_op_register = register;
    ring_op_value    = data;
    ring_op_what     = what;
    ring_do(OP_SINGLE);
    answer = ring_op_answer;
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    ring_op_register = register;
    ring_do(OP_READ);
    value = ring_op_result;
  endtask

  task automatic ring_check(input logic [7:0] register, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    ring_op_register = register;
    ring_op_value    = expected;
    ring_op_mask     = mask;
    ring_op_what     = what;
    ring_do(OP_CHECK);
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value, input string what);
    ring_op_register = register;
    ring_op_value    = value;
    ring_op_what     = what;
    ring_do(OP_WRITE);
  endtask

  task automatic ring_enumerate(input logic [5:0] node);
    ring_op_node = node;
    ring_do(OP_ENUMERATE);
  endtask

  // A ring write whose header the node samples at ring edge header. The clk
  // label of the data flit's sample is checked against the clk process.
  task automatic ring_write_at(input longint header, input logic [7:0] register, input logic [31:0] value,
                               input string what);
    spend(10 * (header - ring_cycle) + 200);
    probe_header   = header;
    ring_next_free = header;
    ring_write(register, value, what);
    if (burst_cycle[0] != header)
      fail($sformatf("%s: testbench sent the header in ring cycle %0d, not %0d", what, burst_cycle[0], header));
    if (probe_label != clk_label_after(ring_edge_ps(header + 1)))
      fail($sformatf("%s: testbench labels the data flit's clk cycle %0d, the clk process %0d", what,
                     clk_label_after(ring_edge_ps(header + 1)), probe_label));
  endtask

  initial begin
    forever begin
      while (ring_op == 0) @(negedge ring_clk);
      case (ring_op)
        OP_BURST:     ring_burst_now(int'(ring_op_value));
        OP_SINGLE:    ring_single_now(ring_op_kind, ring_op_node, ring_op_register, ring_op_value, ring_op_what, ring_op_answer);
        OP_READ:      ring_read_now(ring_op_register, ring_op_result);
        OP_CHECK:     ring_check_now(ring_op_register, ring_op_value, ring_op_mask, ring_op_what);
        OP_WRITE:     ring_write_now(ring_op_register, ring_op_value, ring_op_what);
        OP_ENUMERATE: ring_enumerate_now(ring_op_node);
        default:      fail($sformatf("unknown ring operation %0d", ring_op));
      endcase
      ring_op = 0;
    end
  end

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    spend(longint'(cycles) * 10);
  endtask

  task automatic check_length_registers(input string where);
    ring_check(REGISTER_STEP_CYCLES, model_step_cycles, '1, {"STEP_CYCLES ", where});
    ring_check(REGISTER_LATE_COUNT, model_late_count, '1, {"LATE_COUNT ", where});
    length_reads += 2;
  endtask

  task automatic check_step_limit(input string where);
    ring_check(REGISTER_STEP_LIMIT, model_config[8], '1, {"STEP_LIMIT ", where});
    length_reads++;
  endtask

  // Only while the engine is idle, so the write takes effect
  task automatic write_step_limit(input logic [31:0] value, input string what);
    ring_write(REGISTER_STEP_LIMIT, value, what);
    model_config[8] = value & config_mask(8);
    limit_directed  = 1'b1;
  endtask

  task automatic clear_late(input string where);
    ring_write(REGISTER_CLEAR, 32'h80, {"CLEAR of the late bit ", where});
    model_late = 1'b0;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status after CLEAR of the late bit ", where});
  endtask

  // DISTANCES is read-only and kept through both resets
  task automatic check_distances(input string where);
    ring_check(REGISTER_DISTANCES, DISTANCES_VALUE, '1, {"DISTANCES ", where});
  endtask

  // A write to DISTANCES changes nothing and, unlike a configuration write
  // during a step, leaves write_dropped as it was.
  task automatic write_distances_idle();
    ring_write(REGISTER_DISTANCES, ~DISTANCES_VALUE, "write to DISTANCES while idle");
    check_distances("after a write while idle");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a write to DISTANCES while idle");
  endtask

  // The last beat of step is held while DISTANCES is written, so that the
  // write reaches the core with the engine not idle.
  task automatic write_distances_in_step(input int step);
    logic [31:0] value;
    if (step_load_end[step] > step_load_begin[step]) begin
      queue_load(step_load_begin[step], step_load_end[step], 1'b0);
      wait_load_done();
    end
    ready_hold = 1'b1;
    queue_step(step, 1'b0);
    activity = "waiting for the gate beat of the step held for a write to DISTANCES";
    while (step_gate_cycle[step] < 0 && !replay_abort) @(negedge clk);
    ring_write(REGISTER_DISTANCES, ~DISTANCES_VALUE, "write to DISTANCES during a step");
    ring_read(REGISTER_STATUS, value);
    if (value[0] !== 1'b0 || value[6] !== model_write_dropped)
      fail($sformatf("status during a step after a write to DISTANCES reads %h, expected idle 0 and write_dropped %b",
                     value, model_write_dropped));
    check_distances("after a write during a step");
    if (!step_open || solution_tvalid !== 1'b1)
      fail($sformatf("case %s step %0d ended before the write to DISTANCES was read back", case_name, step));
    ready_hold = 1'b0;
    wait_inputs(step);
    wait_drained();
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a step with a write to DISTANCES");
  endtask

  // Registers that every run reads at its end.
  task automatic ring_closing_check();
    if (!ring_addressed) ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status at the end of the run");
    ring_check(REGISTER_STEP_COUNT, 32'(model_step_count), '1, "STEP_COUNT at the end of the run");
    ring_check(REGISTER_OVERRUN_COUNT, 32'(model_overrun_count), '1, "OVERRUN_COUNT at the end of the run");
    check_step_limit("at the end of the run");
    check_length_registers("at the end of the run");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  function automatic string default_cases(input string name);
    case (name)
      "workload":     return "workload";
      "rectifier":    return "rectifier buck event_solve peel_pair elim_marks empty_solve solve_end diode_state";
      "folds":        return "folds wide islands wide_closed islands_order listed24 ground_ends floating_chain";
      "overrun":      return "overrun overrun24_b0 overrun24_b32";
      "patterns":     return "hub sep7 sep8 sep8_table sep7_devices sep8_devices conducting sep8_open sweep pivot_end";
      "backpressure": return "rectifier workload_gaps sep7_gaps sep8_gaps sep7 sep8 port_edges";
      "load":         return "load";
      "arith":        return "arith latency specials peel_specials pivot_specials classes restore_elim ignored_writes elim_branches vector_forward ignored_forward product_bits injection_waits";
      "reset_core":   return "buck fill rectifier folds wide sep8";
      "compatible":   return "";
      default:        return "buck";
    endcase
  endfunction

  string case_list [$];

  function automatic void split_cases(input string text);
    string word;
    case_list.delete();
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == ",") begin
        if (word.len() != 0) case_list.push_back(word);
        word = "";
      end else
        word = {word, text.substr(i, i)};
    end
  endfunction

  // Every case starts from a core reset, because a load leaves the diode
  // states of the previous case in place.
  task automatic test_cases();
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      run_case(case_list[i], LOAD_PLAIN);
    end
    ring_closing_check();
  endtask

  // The patterns run reads the step length registers after the first step
  // of every case, and after every step that is not quiet in conducting and
  // sep8_open, at the reset STEP_LIMIT of 960. A late bit that reads set is
  // cleared, so that every late step must set it again.
  function automatic bit length_pause(input int step);
    if (step == 0) return 1'b1;
    return (case_name == "conducting" || case_name == "sep8_open") && step_kind(step) != 0;
  endfunction

  task automatic length_part(input string name);
    int first;
    read_case(name);
    case_errors = 0;
    first = 0;
    for (int step = 0; step < step_total; step++) begin
      string where;
      if (!length_pause(step)) continue;
      where = $sformatf("after %s step %0d", case_name, step);
      replay(first, step + 1, first == 0 ? LOAD_PLAIN : LOAD_EARLY);
      check_length_registers(where);
      ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status ", where});
      if (model_late) clear_late(where);
      first = step + 1;
    end
    replay(first, step_total, LOAD_EARLY);
    finish_case();
    check_length_registers({"at the end of ", case_name});
  endtask

  // ===========================================================================
  // Port edges
  // ===========================================================================

  // port_edges is replayed one step at a time, with STATUS and the step
  // length registers read after every step. The only source beat of step 1
  // follows 300 idle cycles, long after its solution beat, and the step must
  // last until that beat. Every short source packet must set source_short,
  // which is cleared again after the read.
  task automatic port_edges_part(input string name);
    read_case(name);
    case_errors = 0;
    for (int step = 0; step < step_total; step++) begin
      string where;
      where = $sformatf("after %s step %0d", case_name, step);
      replay(step, step + 1, step == 0 ? LOAD_PLAIN : LOAD_EARLY);
      check_length_registers(where);
      ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status ", where});
      if (model_source_short) begin
        ring_write(REGISTER_CLEAR, 32'h20, {"CLEAR of source_short ", where});
        model_source_short = 1'b0;
      end
    end
    finish_case();
  endtask

  task automatic test_patterns();
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      length_part(case_list[i]);
    end
    long_source_part("buck");
    ring_closing_check();
  endtask

  // The last beat of the step is held until the step has run past 65,535
  // cycles, where STEP_CYCLES stays. The step is late unless STEP_LIMIT is
  // 65,535.
  task automatic saturating_step(input int step, input logic [15:0] limit);
    string where;
    where = $sformatf("after %s step %0d held past 65,535 cycles at STEP_LIMIT %0d", case_name, step, limit);
    write_step_limit(32'(limit), "STEP_LIMIT before a saturating step");
    stall_step   = step;
    stall_length = longint'(SATURATING_HOLD);
    spend(longint'(SATURATING_HOLD));
    replay(step, step + 1, LOAD_EARLY);
    stall_step = -1;
    if (model_step_cycles != 32'(LENGTH_MAX)) fail($sformatf("%s: testbench model has %0d cycles", where, model_step_cycles));
    check_length_registers(where);
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status ", where});
  endtask

  // Step 2 of the first case is held past 65,535 cycles at a STEP_LIMIT of
  // 65,535, and the other cases run at the reset limit.
  // ===========================================================================
  // Long source packets
  // ===========================================================================

  // A source packet may run past its ceil(N/2) beats, up to source_tlast.
  // The extra beats carry random data that the engine must ignore, and the
  // packet sets no source_short. From beat 16 on the beat counter of the
  // port stays at its last value, so packets of 16 beats and more are sent.
  int source_pad_to = 0;

  function automatic void pad_source(input int step, input int sources);
    beat_t beat;
    if (source_pad_to <= sources || source_queue.size() == 0) begin
      source_pad_to = 0;
      return;
    end
    source_queue[source_queue.size() - 1].last = 1'b0;
    beat = source_queue[source_queue.size() - 1];
    for (int i = sources; i < source_pad_to; i++) begin
      beat.data = {32'(draw(RANDOM_SOURCE, 32'h7fffffff)), 32'(draw(RANDOM_SOURCE, 32'h7fffffff))};
      beat.last = (i == source_pad_to - 1);
      beat.gap  = '0;
      beat.beat = 16'(i);
      source_queue.push_back(beat);
    end
    source_pad_to = 0;
  endfunction

  // Every step of the first steps of the case gets a packet of 16 to 23
  // beats. STATUS is read after the first step and after the last.
  localparam int LONG_SOURCE_STEPS = 12;

  task automatic long_source_part(input string name);
    int last;
    core_reset(CORE_RESET_MIN + 36, 1'b0);
    read_case(name);
    case_errors = 0;
    last = (step_total < LONG_SOURCE_STEPS) ? step_total : LONG_SOURCE_STEPS;
    for (int step = 0; step < last; step++) begin
      source_pad_to = 16 + ((step == 0) ? 0 : draw(RANDOM_TEST, 8));
      replay(step, step + 1, step == 0 ? LOAD_PLAIN : LOAD_EARLY);
      if (step == 0 || step == last - 1)
        ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff,
                   $sformatf("status after %s step %0d with a source packet past its last injection", name, step));
    end
  endtask

  task automatic test_backpressure();
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      if (i == 0) begin
        read_case(case_list[i]);
        case_errors = 0;
        replay(0, 2, LOAD_PLAIN);
        saturating_step(2, 16'(LENGTH_MAX));
        replay(3, step_total, LOAD_EARLY);
        finish_case();
      end else if (case_list[i] == "port_edges")
        port_edges_part(case_list[i]);
      else
        run_case(case_list[i], LOAD_PLAIN);
    end
    ring_closing_check();
  endtask

  // Cases whose every step is compared with the model in beats and cycles
  task automatic unstalled_part(input string name);
    read_case(name);
    case_errors = 0;
    case_unstalled = 1'b1;
    replay(0, step_total, LOAD_PLAIN);
    case_unstalled = 1'b0;
    finish_case();
    for (int step = 0; step < step_total; step++)
      if (step_disturbed[step] || step_excluded[step] || !step_done[step])
        fail($sformatf("case %s step %0d was not compared with the model", case_name, step));
  endtask

  // In peel_pair the entry (k0, 1, 3) adds into Q[3] before (k1, 3, ground)
  // reads it, with XR[1] and XR[3] of opposite signs. Diode k1 (device 1)
  // conducts from the re-solve of step 0 on.
  task automatic peel_pair_part(input string name);
    unstalled_part(name);
    if (!ring_addressed) ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    ring_check(REGISTER_DIODE_STATE, 32'h2, '1, {"DIODE_STATE at the end of ", case_name});
  endtask

  // ===========================================================================
  // DIODE_STATE during a device pass
  // ===========================================================================

  localparam logic [31:0] DIODES_BLOCKING  = 32'h0000_0000;
  localparam logic [31:0] DIODES_CONDUCTING = 32'h0000_ffff;
  localparam int          DIODE_COARSE     = 16;
  localparam int          DIODE_FINE       = 32;

  // The one step of diode_state follows a core reset and a reload, with a
  // read of DIODE_STATE whose header is sampled at the clk edge offset
  // cycles after the gate beat. Every diode blocks before the step, and its
  // first pass turns all 16 on.
  task automatic diode_state_read(input int offset, output bit changed);
    longint      header;
    longint      gate;
    logic [31:0] value;
    string       what;
    what = $sformatf("read of DIODE_STATE whose header is sampled %0d clk cycles after the gate beat of %s", offset, case_name);
    core_reset(CORE_RESET_MIN + 36, 1'b0);
    queue_load(step_load_begin[0], step_load_end[0], 1'b1);
    wait_load_done();
    header = later(ring_cycle + 4, ring_next_free);
    while (read_label(header) - longint'(offset) < cycle + 8) header++;
    gate = read_label(header) - longint'(offset);
    gate_not_before = gate - 1;
    queue_step(0, 1'b1);
    ring_read_at(header, REGISTER_DIODE_STATE, what, value);
    wait_inputs(0);
    wait_drained();
    gate_not_before = 0;
    if (step_gate_cycle[0] != gate)
      fail($sformatf("%s: gate beat taken in cycle %0d, not %0d", what, step_gate_cycle[0], gate));
    if (!step_done[0] || step_disturbed[0] || step_excluded[0])
      fail($sformatf("%s: the step was not compared with the model", what));
    if (value !== DIODES_BLOCKING && value !== DIODES_CONDUCTING)
      fail($sformatf("%s: reads %h, expected %h (before the step) or %h (after a pass)", what, value,
                     DIODES_BLOCKING, DIODES_CONDUCTING));
    changed = (value !== DIODES_BLOCKING);
  endtask

  // Reads every DIODE_COARSE cycles up to the first read that finds the
  // states changed, then in each of the DIODE_FINE cycles before that read
  // and the 3 after it. The diode tests of the first pass, which change one
  // state a cycle, lie in that span. DIODE_STATE must read the states before
  // the step or those of a pass, never a pass half done.
  task automatic diode_state_part(input string name);
    int change;
    int earliest;
    bit changed;
    read_case(name);
    case_errors = 0;
    case_unstalled = 1'b1;
    if (!ring_addressed) ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    change = -1;
    for (int offset = 0; offset <= step_model_cycles(0) && change < 0 && !replay_abort; offset += DIODE_COARSE) begin
      diode_state_read(offset, changed);
      if (changed) change = offset;
    end
    if (change < 0) fail($sformatf("DIODE_STATE of %s reads no change up to the end of the step", case_name));
    earliest = change;
    for (int offset = change - DIODE_FINE; change >= 0 && offset <= change + 3 && !replay_abort; offset++) begin
      if (offset < 0 || (offset <= change && offset % DIODE_COARSE == 0)) continue;
      diode_state_read(offset, changed);
      if (changed && offset < earliest) earliest = offset;
      if (offset > change && !changed)
        fail($sformatf("DIODE_STATE of %s reads the states before the step %0d cycles after a read that found them changed",
                       case_name, offset - change));
    end
    if (change >= 0)
      $display("NOTE DIODE_STATE of %s reads changed from a header %0d clk cycles after the gate beat", case_name,
               earliest);
    case_unstalled = 1'b0;
    ring_check(REGISTER_DIODE_STATE, DIODES_CONDUCTING, '1, {"DIODE_STATE at the end of ", case_name});
  endtask

  task automatic test_rectifier();
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      case (case_list[i])
        "peel_pair":               peel_pair_part(case_list[i]);
        "empty_solve", "solve_end": unstalled_part(case_list[i]);
        "diode_state":             diode_state_part(case_list[i]);
        default:                   run_case(case_list[i], LOAD_PLAIN);
      endcase
    end
    ring_closing_check();
  endtask

  // The sticky overrun bit and OVERRUN_COUNT are read after every overrun
  // step, and the bit is cleared before the next steps.
  task automatic overrun_sticky_part(input string name);
    int first;
    read_case(name);
    case_errors = 0;
    first = 0;
    for (int step = 0; step < step_total; step++) begin
      string where;
      if (step_kind(step) != 3) continue;
      where = $sformatf("after %s step %0d", case_name, step);
      timed_read_replay(first, step + 1, first == 0 ? LOAD_PLAIN : LOAD_EARLY);
      ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status ", where});
      ring_check(REGISTER_OVERRUN_COUNT, 32'(model_overrun_count), '1, {"OVERRUN_COUNT ", where});
      ring_write(REGISTER_CLEAR, 32'h08, "CLEAR of the overrun bit");
      model_overrun = 1'b0;
      ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status after CLEAR ", where});
      first = step + 1;
    end
    if (first == 0) fail($sformatf("case %s has no overrun step", case_name));
    replay(first, step_total, first == 0 ? LOAD_PLAIN : LOAD_EARLY);
    finish_case();
  endtask

  task automatic check_overrun_count(input string where);
    if (stream_overruns != model_overrun_count)
      fail($sformatf("%s: %0d overrun marks on the stream, the case file gives %0d", where, stream_overruns,
                     model_overrun_count));
    ring_check(REGISTER_OVERRUN_COUNT, 32'(stream_overruns), '1, {"OVERRUN_COUNT against the stream ", where});
  endtask

  // Step s is an overrun step, played with solution_tready high. The gate
  // beat of step s + 1, and with with_load a configuration packet that
  // rewrites EVENT_SOLVE, are offered in the first cycle after step s ends,
  // and the port checks hold them to the earliest cycles that the
  // arbitration allows.
  task automatic offer_at_step_end(input int step, input bit with_load);
    string where;
    beat_t beat;
    where = $sformatf("after overrun step %0d of %s", step, case_name);
    release_cycle = -1;
    queue_step(step, 1'b0);
    wait_inputs(step);
    release_step = step;
    if (with_load) begin
      beat = '0;
      beat.data = {4'd4, 51'd0, 9'd7};
      beat.user = 2'b01;
      load_queue.push_back(beat);
      beat.data = 64'(model_config[7]);
      beat.user = 2'b00;
      beat.last = 1'b1;
      load_queue.push_back(beat);
      spend(500);
    end
    queue_step(step + 1, 1'b1);
    wait_inputs(step + 1);
    wait_drained();
    release_step = -1;
    if (replay_abort) return;

    if (step_disturbed[step] || step_excluded[step] || step_disturbed[step + 1])
      fail($sformatf("%s: a step was not compared with the model", where));
    if (with_load) begin
      $display("NOTE %s: load packet taken from %0d cycles after the step end, gate beat %0d cycles after the packet",
               where, load_first_cycle - release_cycle, step_gate_cycle[step + 1] - load_last_cycle);
      if (load_first_cycle != release_cycle + 5 || step_gate_cycle[step + 1] != load_last_cycle + 2)
        fail($sformatf("%s: load packet offered from the step end not taken from 5 cycles after it, or the gate beat not 2 cycles after the packet",
                       where));
    end else begin
      $display("NOTE %s: gate beat taken %0d cycles after the step end", where, step_gate_cycle[step + 1] - release_cycle);
      if (step_gate_cycle[step + 1] != release_cycle + 5)
        fail($sformatf("%s: gate beat offered from the step end not taken 5 cycles after it", where));
    end
    check_overrun_count(where);
  endtask

  // The tlast beat of overrun step s is held. Until it is taken the step has
  // not ended, so STATUS reads not idle and both counts keep their values,
  // while the sticky overrun bit, cleared before the step, is already set.
  // With STEP_LIMIT at 1 the step will be late, but the late bit, cleared
  // before it, and the step length registers keep the figures of the step
  // before.
  task automatic hold_step_end(input int step);
    string where;
    where = $sformatf("with the last beat of overrun step %0d of %s held", step, case_name);
    write_step_limit(32'd1, "STEP_LIMIT before a held step");
    ring_write(REGISTER_CLEAR, 32'h88, "CLEAR of the overrun and late bits");
    model_overrun = 1'b0;
    model_late    = 1'b0;
    hold_last_step = step;
    fork
      replay(step, step + 1, LOAD_EARLY);
      begin
        activity = $sformatf("waiting for the last beat of %s step %0d", case_name, step);
        while (!(solution_tvalid === 1'b1 && solution_tlast === 1'b1 && step_open && open_step == step) &&
               !replay_abort)
          @(negedge clk);
        ring_check(REGISTER_STATUS, 32'h08, 32'h89, {"STATUS ", where});
        ring_check(REGISTER_STEP_COUNT, 32'(model_step_count), '1, {"STEP_COUNT ", where});
        ring_check(REGISTER_OVERRUN_COUNT, 32'(stream_overruns), '1, {"OVERRUN_COUNT ", where});
        check_length_registers(where);
        if (!step_open || solution_tvalid !== 1'b1) fail($sformatf("%s: the step ended", where));
        hold_last_step = -1;
      end
    join
    check_overrun_count($sformatf("after overrun step %0d of %s", step, case_name));
    if (!model_late) fail($sformatf("testbench model did not take step %0d of %s as late", step, case_name));
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, $sformatf("status after the held step %0d of %s", step, case_name));
    check_length_registers($sformatf("after the held step %0d of %s", step, case_name));
    write_step_limit(32'(LIMIT_RESET), "STEP_LIMIT after a held step");
  endtask

  // After an overrun step the next event check must read the diode states
  // of the second pass. The first three overrun steps that have a step after
  // them get, in turn, the gate beat alone at the step end, a load packet and
  // the gate beat at the step end, and a held tlast beat.
  task automatic step_end_part(input string name);
    int overruns [$];
    int first;
    read_case(name);
    case_errors = 0;
    for (int step = 1; step + 1 < step_total; step++)
      if (step_kind(step) == 3 && step_load_end[step] == step_load_begin[step] &&
          step_load_end[step + 1] == step_load_begin[step + 1] && (overruns.size() == 0 || step > overruns[$] + 1))
        overruns.push_back(step);
    if (overruns.size() < 3) begin
      fail($sformatf("case %s has %0d overrun steps with a step after them, 3 are needed", case_name, overruns.size()));
      return;
    end
    first = 0;
    for (int part = 0; part < 3; part++) begin
      replay(first, overruns[part], first == 0 ? LOAD_PLAIN : LOAD_EARLY);
      if (part < 2) begin
        offer_at_step_end(overruns[part], part == 1);
        first = overruns[part] + 2;
      end else begin
        hold_step_end(overruns[part]);
        first = overruns[part] + 1;
      end
    end
    timed_read_replay(first, step_total, LOAD_EARLY);
    finish_case();
    check_overrun_count({"at the end of ", case_name});
  endtask

  // The first case gets the sticky bit checks, every later one the step end
  // checks.
  task automatic test_overrun();
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      if (i == 0) overrun_sticky_part(case_list[i]);
      else step_end_part(case_list[i]);
    end
    overrun_clear_part(case_list[0]);
    if (case_list.size() > 1) overrun_term_part(case_list[1]);
    ring_closing_check();
  endtask

  // ===========================================================================
  // Register isolation and the gate grant at a core reset
  // ===========================================================================

  // Source port against the gate port, seen only at the pins. source_tready
  // may be high only from the cycle after an accepted gate beat up to the
  // source_tlast beat, and a gate grant that a core reset withdraws before
  // its beat starts no step. The flag falls once the reset has acted.
  bit source_allowed = 1'b0;
  bit reset_acted    = 1'b0;
  bit grant_in_reset = 1'b0;

  always @(posedge clk) begin
    if (reset_acted && (rst_n || core_low_edges < CORE_GRACE) && source_tready === 1'b1 && !source_allowed)
      fail("source_tready high with no gate beat accepted since the last source_tlast");
    if (!rst_n && gate_tready === 1'b1) grant_in_reset = 1'b1;
    if (gate_tvalid && gate_tready === 1'b1) source_allowed = 1'b1;
    else if (source_tvalid && source_tready === 1'b1 && source_tlast) source_allowed = 1'b0;
    if (!rst_n && core_low_edges >= CORE_GRACE) begin
      source_allowed = 1'b0;
      reset_acted    = 1'b1;
    end
  end

  // A configuration write while idle changes its own register alone. Each
  // of addresses 0 to 7 is written with a new value in turn, every
  // configuration register is read after each write, and the old values are
  // then written back. The writes clear factors_valid.
  task automatic config_write_alone_part();
    logic [31:0] saved [CONFIG_REGISTERS];
    for (int address = 0; address < CONFIG_REGISTERS; address++) saved[address] = model_config[address];
    for (int address = 0; address < CONFIG_REGISTERS - 1; address++) begin
      logic [31:0] value;
      value = (model_config[address] ^ (32'h0a5 >> (address % 3))) & config_mask(address);
      ring_write(8'(address), value, $sformatf("write of configuration register %0d alone", address));
      model_config[address] = value;
      model_factors_valid   = 1'b0;
      for (int other = 0; other < CONFIG_REGISTERS; other++)
        ring_check(8'(other), model_config[other], '1,
                   $sformatf("register %0d after a write of register %0d alone", other, address));
    end
    for (int address = 0; address < CONFIG_REGISTERS - 1; address++) begin
      ring_write(8'(address), saved[address], "configuration restored");
      model_config[address] = saved[address];
    end
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after the writes of one register each");
  endtask

  // Core reset that falls in the clk cycle in which the gate beat of step is
  // first offered, so that the grant comes while the reset is synchronized.
  // The gate master drops its beat with the reset, so no gate beat
  // transfers and the source port stays closed. The case is then loaded
  // again from the first cycle after the reset.
  task automatic reset_at_gate_grant(input int step);
    step_gate_cycle[step] = -1;
    grant_in_reset        = 1'b0;
    fork
      replay(step, step + 1, LOAD_EARLY);
      begin
        activity = "waiting for the gate beat of a reset at its grant";
        @(negedge clk);
        while (gate_tvalid !== 1'b1) @(negedge clk);
        if (step_gate_cycle[step] >= 0)
          fail($sformatf("step %0d of %s started before the reset at its grant", step, case_name));
        core_reset_now(CORE_RESET_MIN, 1'b1);
      end
    join
    if (!grant_in_reset) fail("gate_tready did not rise while the core reset was synchronized");
    if (step_gate_cycle[step] >= 0) fail($sformatf("gate beat of step %0d accepted across a core reset", step));
    ring_after_core_reset("access after a core reset at a gate grant");
    ring_check(REGISTER_STEP_COUNT, 32'd0, '1, "STEP_COUNT after a core reset at a gate grant");
  endtask

  // Loads between steps, alone and together with a gate beat, and a faulty
  // packet whose only effect is load_error.
  task automatic test_load();
    int          split;
    beat_t       beat;
    logic [15:0] limit;
    int          counts [$];
    read_case(case_list[0]);
    case_errors = 0;
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    split = (step_total > 4) ? step_total / 2 : step_total;
    replay(0, split, LOAD_TOGETHER);

    // target 9 is not a memory, so the packet is taken without effect
    wait_drained();
    beat = '0;
    beat.data = {4'd9, 51'd0, 9'd0};
    beat.user = 2'b01;
    load_queue.push_back(beat);
    for (int i = 0; i < 3; i++) begin
      beat.data = 64'(draw(RANDOM_LOAD, 1 << 30));
      beat.user = 2'b00;
      beat.last = (i == 2);
      beat.gap  = 16'(draw(RANDOM_LOAD, 3));
      load_queue.push_back(beat);
    end
    wait_load_done();
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a faulty load packet");
    if (!model_load_error) fail("testbench model missed the faulty packet");
    ring_write(REGISTER_CLEAR, 32'h10, "CLEAR of load_error");
    model_load_error = 1'b0;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after CLEAR");

    // data past the last configuration register, STEP_LIMIT, with
    // load_error cleared while the packet is held open after the fault
    limit = 16'(1000 + draw(RANDOM_LOAD, 60000));
    beat.data = {4'd4, 51'd0, 9'd7};
    beat.user = 2'b01;
    beat.last = 1'b0;
    beat.gap  = '0;
    load_queue.push_back(beat);
    beat.user = 2'b00;
    beat.data = 64'(model_config[7]);
    load_queue.push_back(beat);
    beat.data = {32'(draw(RANDOM_LOAD, 1 << 30)), 16'(draw(RANDOM_LOAD, 1 << 16)), limit};
    load_queue.push_back(beat);
    beat.data = 64'(draw(RANDOM_LOAD, 1 << 30));
    load_queue.push_back(beat);
    limit_directed = 1'b1;
    activity = "waiting for the faulty data beat";
    while (load_queue.size() != 0) @(negedge clk);
    if (!load_open) fail("faulty configuration packet closed early");
    // idle is not specified inside a load packet
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hfe, "status after a data beat past the last address");
    if (!model_load_error) fail("testbench model missed the data beat past the last address");
    if (model_config[8] != 32'(limit)) fail("testbench model missed the STEP_LIMIT beat");

    // a granted load packet refuses a ring write of STEP_LIMIT
    ring_write(REGISTER_STEP_LIMIT, 32'(limit ^ 16'h1), "STEP_LIMIT write inside a load packet");
    model_write_dropped = 1'b1;
    check_step_limit("after a ring write inside a load packet");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hfe, "status after a ring write inside a load packet");
    ring_write(REGISTER_CLEAR, 32'h50, "CLEAR of load_error and write_dropped inside a faulty packet");
    model_load_error    = 1'b0;
    model_write_dropped = 1'b0;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hfe, "status after CLEAR inside a faulty packet");
    for (int i = 0; i < 3; i++) begin
      beat.data = 64'(draw(RANDOM_LOAD, 1 << 30));
      beat.user = (i == 1) ? 2'b01 : 2'b00;
      beat.last = (i == 2);
      beat.gap  = 16'(draw(RANDOM_LOAD, 3));
      load_queue.push_back(beat);
    end
    wait_load_done();
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status at the end of a faulty packet");
    ring_check(8'd7, model_config[7], '1, "EVENT_SOLVE after a faulty packet");
    check_step_limit("after a faulty packet");

    // STEP_LIMIT alone from bits 15:0 of the beat, at the median count of
    // the steps left, so that some of them are late and some take it exactly
    for (int s = split; s < step_total; s++) counts.push_back(step_model_cycles(s));
    counts.sort();
    limit = 16'(counts[counts.size() / 2]);
    beat.data = {4'd4, 51'd0, 9'd8};
    beat.user = 2'b01;
    beat.last = 1'b0;
    load_queue.push_back(beat);
    beat.data = {32'(draw(RANDOM_LOAD, 1 << 30)), 16'(draw(RANDOM_LOAD, 1 << 16)), limit};
    beat.user = 2'b00;
    beat.last = 1'b1;
    load_queue.push_back(beat);
    wait_load_done();
    check_step_limit("after a load packet");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a load packet of STEP_LIMIT");
    force_event_next = 1'b1;

    replay(split, step_total, mid_load_mode());
    finish_case();
    $display("NOTE %0d loads offered together with a gate beat", together_loads);
    ring_closing_check();
  endtask

  // The gate beat of step is seen in the clk cycle offset cycles after the
  // data flit of a STEP_LIMIT write is sampled, all at the reference phase.
  // The write takes effect when it reaches the core no later than that
  // cycle, and is otherwise refused with write_dropped, never both.
  int write_trials = 0;

  task automatic write_against_gate(input int step, input int offset, output bit took);
    longint      header;
    longint      seen;
    logic [31:0] value;
    logic [31:0] limit;
    logic [31:0] status;
    string       what;
    what   = $sformatf("STEP_LIMIT write with the gate request %0d clk cycles after its data flit", offset);
    value  = 32'(20000 + 100 * write_trials + offset);
    header = aligned_header(ring_cycle + 4);
    seen   = clk_label_after(ring_edge_ps(header + 1)) + longint'(offset);
    write_trials++;
    gate_not_before = seen;
    queue_step(step, 1'b1);
    ring_write_at(header, REGISTER_STEP_LIMIT, value, what);
    wait_inputs(step);
    wait_drained();
    gate_not_before = 0;
    if (step_gate_cycle[step] != seen + 1)
      fail($sformatf("%s: gate request seen in cycle %0d while idle, beat taken in %0d", what, seen,
                     step_gate_cycle[step]));
    ring_read(REGISTER_STEP_LIMIT, limit);
    ring_read(REGISTER_STATUS, status);
    length_reads++;
    took = (limit == value);
    if (!took && limit != model_config[8])
      fail($sformatf("%s: STEP_LIMIT reads %0d, expected %0d or %0d", what, limit, value, model_config[8]));
    if (took == status[6])
      fail($sformatf("%s: STEP_LIMIT %s, and write_dropped reads %b", what, took ? "written" : "kept", status[6]));
    if (took) model_config[8] = value;
    else begin
      ring_write(REGISTER_CLEAR, 32'h40, "CLEAR of write_dropped");
      model_write_dropped = 1'b0;
    end
  endtask

  // A late step, its last beat held until it is taken delay + shift clk
  // cycles after the data flit of a CLEAR of the late bit is sampled, delay
  // being the crossing found by write_against_gate. The CLEAR reaches the
  // core in cycle F - shift of the step end F. The late bit is set in F + 2,
  // so it stands after a CLEAR in F + 2 or earlier and falls with one in F + 3.
  task automatic clear_against_set(input int step, input int delay, input int shift, input bit set_wins);
    longint header;
    longint earliest;
    string  where;
    if (shift > 0) where = $sformatf("with a CLEAR of the late bit %0d clk cycles before the step end", shift);
    else if (shift == 0) where = "with a CLEAR of the late bit in the cycle of the step end";
    else where = $sformatf("with a CLEAR of the late bit %0d clk cycles after the step end", -shift);
    clear_late({"before a step ", where});
    timed_step    = step;
    timed_release = CYCLE_CAP;
    queue_step(step, 1'b0);
    activity = $sformatf("waiting for the gate beat of %s step %0d", case_name, step);
    while (step_gate_cycle[step] < 0) @(negedge clk);
    earliest = step_gate_cycle[step] + longint'(step_model_cycles(step)) + 40;
    header   = aligned_header(ring_cycle + 4);
    while (clk_label_after(ring_edge_ps(header + 1)) + longint'(delay + shift) < earliest)
      header = aligned_header(header + 1);
    timed_release = clk_label_after(ring_edge_ps(header + 1)) + longint'(delay + shift);
    ring_write_at(header, REGISTER_CLEAR, 32'h80, where);
    wait_inputs(step);
    wait_drained();
    timed_step = -1;
    if (step_end_cycle != timed_release)
      fail($sformatf("step %0d %s ended in cycle %0d, not in %0d", step, where, step_end_cycle, timed_release));
    if (!model_late) fail($sformatf("testbench model did not take step %0d %s as late", step, where));
    model_late = set_wins;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status after a step ", where});
    check_length_registers({"after a step ", where});
  endtask

  // The crossing of a ring write into the core is the first gate request
  // offset at which a STEP_LIMIT write takes effect. The two-stage
  // synchronizer rules out 1 cycle. A CLEAR of the late bit then reaches the
  // core one cycle before the step end F, in F, in F + 2, where the set wins,
  // in F + 3, when the bit can be read as set, and in F + 1. This assumes that
  // CLEAR and STEP_LIMIT writes cross in the same number of cycles.
  task automatic clear_timing_part(inout int step);
    int written;
    bit took;
    written = 0;
    for (int offset = 1; offset <= 32 && written == 0; offset++) begin
      write_against_gate(step++, offset, took);
      if (took) written = offset;
    end
    if (written <= 1) begin
      fail($sformatf("a STEP_LIMIT write against a gate request took effect at offset %0d, expected 2 to 32", written));
      return;
    end
    $display("NOTE a ring write takes effect with a gate request seen %0d clk cycles after its data flit is sampled",
             written);
    write_step_limit(32'd1, "STEP_LIMIT below every step");
    clear_against_set(step++, written, 1, 1'b1);
    clear_against_set(step++, written, 0, 1'b1);
    clear_against_set(step++, written, -1, 1'b1);
    clear_against_set(step++, written, -2, 1'b1);
    clear_against_set(step++, written, -3, 1'b0);
    for (int after = 3; after <= 4; after++) limit_against_end(step++, written, after);
  endtask

  // ===========================================================================
  // Timed ring reads
  // ===========================================================================

  // A ring read hands its register to the core a fixed number of clk cycles
  // after the node samples its header at the reference phase. That crossing
  // is found in the overrun run from the late bit, which reads as set from
  // F + 3, by reads placed 3 cycles after a held step end for a crossing of
  // 2, 3 and more cycles. The first read that finds the bit clear is one
  // past the crossing.
  int read_crossing = 0;
  int read_guess    = 2;
  int end_reads     = 0;
  int overrun_reads = 0;

  function automatic int step_overrun_lead(input int step);
    return int'(records[step_marker[step]][63:57]);
  endfunction

  function automatic longint read_header(input longint earliest);
    return aligned_header(earliest - 1) + 1;
  endfunction

  function automatic longint read_label(input longint header);
    return clk_label_after(ring_edge_ps(header));
  endfunction

  function automatic longint later(input longint first, input longint second);
    return (first > second) ? first : second;
  endfunction

  // A read whose header the node samples at ring edge header, answered
  // PENDING and then DONE one handshake later
  task automatic ring_read_at(input longint header, input logic [7:0] register, input string what,
                              output logic [31:0] value);
    logic [3:0] answer;
    spend(10 * (header - ring_cycle) + 400);
    probe_header   = header - 1;
    ring_next_free = header;
    ring_single(RING_READ, ring_address, register, 32'(draw(RANDOM_TEST, 1 << 30)), what, answer);
    expect_answer(answer, ANSWER_PENDING, what);
    if (burst_cycle[0] != header)
      fail($sformatf("%s: testbench sent the header in ring cycle %0d, not %0d", what, burst_cycle[0], header));
    if (probe_label != read_label(header))
      fail($sformatf("%s: testbench labels the header's clk cycle %0d, the clk process %0d", what,
                     read_label(header), probe_label));
    ring_held      = int'(register);
    ring_next_free = header + longint'(HANDSHAKE_CYCLES);
    ring_read(register, value);
  endtask

  // The last beat of step is held so that the step end F falls after cycles
  // before the read of register reaches the core, crossing cycles after its
  // header is sampled.
  task automatic read_near_end(input int step, input int crossing, input int after, input logic [7:0] register,
                               input string what, output logic [31:0] value);
    longint header;
    longint earliest;
    timed_step    = step;
    timed_release = CYCLE_CAP;
    queue_step(step, 1'b0);
    activity = $sformatf("waiting for the gate beat of %s step %0d", case_name, step);
    while (step_gate_cycle[step] < 0 && !replay_abort) @(negedge clk);
    earliest = step_gate_cycle[step] + longint'(step_model_cycles(step)) + 40;
    header   = read_header(later(ring_cycle + 4, ring_next_free));
    while (read_label(header) + longint'(crossing - after) < earliest) header = read_header(header + 1);
    timed_release = read_label(header) + longint'(crossing - after);
    ring_read_at(header, register, what, value);
    wait_inputs(step);
    wait_drained();
    timed_step = -1;
    if (step_end_cycle != timed_release)
      fail($sformatf("%s: step ended in cycle %0d, not in %0d", what, step_end_cycle, timed_release));
  endtask

  // Until the crossing is known, each step finds one guess out at a
  // STEP_LIMIT of 1. The step counts are then read in T + 1 and T + 2,
  // STEP_CYCLES and LATE_COUNT in F + 2 and F + 3 (Interface, section 2.3).
  task automatic end_read_step(input int step);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [7:0]  register;
    int          after;
    string       what;
    if (model_config[8] != 32'd1) write_step_limit(32'd1, "STEP_LIMIT below every step");
    if (read_crossing == 0) begin
      if (model_late) clear_late("before a timed read");
      what = $sformatf("read of STATUS 3 cycles after the end of %s step %0d for a read crossing of %0d", case_name,
                       step, read_guess);
      read_near_end(step, read_guess, 3, REGISTER_STATUS, what, value);
      if (!model_late) fail($sformatf("%s: testbench model did not take the step as late", what));
      if (value[7] === 1'b1 && read_guess < 16)
        read_guess++;
      else if (value[7] === 1'b1 || read_guess == 2) begin
        fail($sformatf("%s: the late bit reads %b", what, value[7]));
        read_crossing = -1;
      end else begin
        read_crossing = read_guess - 1;
        $display("NOTE a ring read reaches the core %0d clk cycles after its header is sampled", read_crossing);
      end
      return;
    end
    case (end_reads)
      0, 1:    register = REGISTER_STEP_COUNT;
      2, 3:    register = REGISTER_STEP_CYCLES;
      default: register = REGISTER_LATE_COUNT;
    endcase
    after = (end_reads < 2) ? 1 + end_reads : 2 + end_reads % 2;
    case (register)
      REGISTER_STEP_COUNT:  old_value = 32'(model_step_count);
      REGISTER_STEP_CYCLES: old_value = model_step_cycles;
      default:              old_value = model_late_count;
    endcase
    what = $sformatf("read of register %0d %0d cycles after the end of %s step %0d", register, after, case_name, step);
    read_near_end(step, read_crossing, after, register, what, value);
    case (register)
      REGISTER_STEP_COUNT:  expected = 32'(model_step_count);
      REGISTER_STEP_CYCLES: expected = model_step_cycles;
      default:              expected = model_late_count;
    endcase
    if (after < ((register == REGISTER_STEP_COUNT) ? 2 : 3)) expected = old_value;
    if (value !== expected) fail($sformatf("%s: reads %0d, expected %0d", what, value, expected));
    length_reads++;
    end_reads++;
    if (end_reads == 6) write_step_limit(32'(LIMIT_RESET), "STEP_LIMIT after the timed reads");
  endtask

  // The gate beat of overrun step is placed so that the read of STATUS
  // reaches the core after cycles from the set of the overrun bit, which
  // lies lead cycles before the model's last beat. The bit reads as set
  // from the cycle after its set. The first two steps also hold their last
  // beat, so that OVERRUN_COUNT is read in T + 1 and in T + 2.
  task automatic overrun_read_step(input int step);
    longint      header;
    longint      count_header;
    longint      gate;
    longint      presented;
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] old_count;
    int          after;
    int          count_after;
    int          lead;
    string       what;
    after       = overrun_reads % 2;
    count_after = (overrun_reads < 2) ? 1 + overrun_reads : 0;
    lead        = step_overrun_lead(step);
    what = $sformatf("read of STATUS %0d cycles after the overrun bit of %s step %0d is set", after, case_name, step);
    overrun_reads++;
    if (lead == 0) begin
      fail($sformatf("%s: the case file gives no set cycle", what));
      return;
    end
    if (model_overrun) begin
      ring_write(REGISTER_CLEAR, 32'h08, "CLEAR of the overrun bit before a timed read");
      model_overrun = 1'b0;
    end
    header = read_header(later(ring_cycle + 4, ring_next_free));
    while (read_label(header) + longint'(read_crossing - after - step_model_cycles(step) + lead) < cycle + 40)
      header = read_header(header + 1);
    gate = read_label(header) + longint'(read_crossing - after - step_model_cycles(step) + lead);
    count_header = read_header(header + longint'(HANDSHAKE_CYCLES) + 4);
    if (count_after > 0) begin
      timed_step    = step;
      timed_release = read_label(count_header) + longint'(read_crossing - count_after);
    end
    gate_not_before = gate - 1;
    presented       = -1;
    old_count       = 32'(model_overrun_count);
    queue_step(step, 1'b1);
    fork
      begin
        ring_read_at(header, REGISTER_STATUS, what, value);
        if (value[3] !== (after > 0)) fail($sformatf("%s: the overrun bit reads %b", what, value[3]));
        if (count_after > 0) begin
          ring_read_at(count_header, REGISTER_OVERRUN_COUNT, "timed read of OVERRUN_COUNT", count);
          if (count !== ((count_after > 1) ? old_count + 1 : old_count))
            fail($sformatf("read of OVERRUN_COUNT %0d cycles after the last beat of %s step %0d: reads %0d, was %0d",
                           count_after, case_name, step, count, old_count));
        end
      end
      begin
        while (presented < 0 && !replay_abort) begin
          @(negedge clk);
          if (solution_tvalid === 1'b1 && solution_tlast === 1'b1 && step_open && open_step == step) presented = cycle;
        end
      end
    join
    wait_inputs(step);
    wait_drained();
    timed_step      = -1;
    gate_not_before = 0;
    if (step_gate_cycle[step] != gate)
      fail($sformatf("%s: gate beat taken in cycle %0d, not %0d", what, step_gate_cycle[step], gate));
    if (presented != step_gate_cycle[step] + longint'(step_model_cycles(step)))
      fail($sformatf("%s: last beat presented %0d cycles after the gate beat, the model %0d", what,
                     presented - step_gate_cycle[step], step_model_cycles(step)));
    if (count_after > 0 && step_end_cycle != timed_release)
      fail($sformatf("%s: step ended in cycle %0d, not in %0d", what, step_end_cycle, timed_release));
    if (!model_overrun) fail($sformatf("%s: testbench model did not take the step as an overrun", what));
  endtask

  // Replays steps [first, last) like replay, with the timed reads on the
  // steps without loads: overrun steps once the crossing is known, the
  // others while end reads are left.
  task automatic timed_read_replay(input int first, input int last, input int first_mode);
    int from;
    bit unstalled;
    from      = first;
    unstalled = case_unstalled;
    for (int step = first; step < last && !replay_abort; step++) begin
      bit overrun;
      bit ending;
      if (step == 0 || step_load_end[step] != step_load_begin[step]) continue;
      overrun = step_kind(step) == 3 && read_crossing > 0;
      ending  = step_kind(step) != 3 && (read_crossing == 0 || (read_crossing > 0 && end_reads < 6));
      if (!overrun && !ending) continue;
      replay(from, step, from == first ? first_mode : LOAD_EARLY);
      case_unstalled = 1'b1;
      if (overrun) overrun_read_step(step);
      else end_read_step(step);
      case_unstalled = unstalled;
      from = step + 1;
    end
    replay(from, last, from == first ? first_mode : LOAD_EARLY);
  endtask

  // A STEP_LIMIT write that reaches the core after cycles after the end F
  // of a held step, delay being the write crossing. The engine is idle from
  // F + 4, so the write is refused with write_dropped up to F + 3 and taken
  // from F + 4.
  task automatic limit_against_end(input int step, input int delay, input int after);
    longint      header;
    longint      earliest;
    logic [31:0] value;
    logic [31:0] limit;
    logic [31:0] status;
    string       what;
    bit          taken;
    what  = $sformatf("STEP_LIMIT write %0d clk cycles after the end of %s step %0d", after, case_name, step);
    value = 32'(30000 + after);
    taken = after >= 4;
    timed_step    = step;
    timed_release = CYCLE_CAP;
    queue_step(step, 1'b0);
    activity = $sformatf("waiting for the gate beat of %s step %0d", case_name, step);
    while (step_gate_cycle[step] < 0 && !replay_abort) @(negedge clk);
    earliest = step_gate_cycle[step] + longint'(step_model_cycles(step)) + 40;
    header   = aligned_header(later(ring_cycle + 4, ring_next_free));
    while (clk_label_after(ring_edge_ps(header + 1)) + longint'(delay - after) < earliest)
      header = aligned_header(header + 1);
    timed_release = clk_label_after(ring_edge_ps(header + 1)) + longint'(delay - after);
    ring_write_at(header, REGISTER_STEP_LIMIT, value, what);
    wait_inputs(step);
    wait_drained();
    timed_step = -1;
    if (step_end_cycle != timed_release)
      fail($sformatf("%s: step ended in cycle %0d, not in %0d", what, step_end_cycle, timed_release));
    ring_read(REGISTER_STEP_LIMIT, limit);
    ring_read(REGISTER_STATUS, status);
    length_reads++;
    if (limit != (taken ? value : model_config[8]) || status[6] !== !taken)
      fail($sformatf("%s: STEP_LIMIT reads %0d and write_dropped %b, expected %0d and %b", what, limit, status[6],
                     taken ? value : model_config[8], !taken));
    if (taken) model_config[8] = value;
    else begin
      ring_write(REGISTER_CLEAR, 32'h40, "CLEAR of write_dropped");
      model_write_dropped = 1'b0;
    end
  endtask

  // While a step holds its beats, SOLUTION_ADDR is written and a word of
  // the step before is read. The step writes only the other half of the
  // store.
  task automatic store_read_during_step(input int step);
    int beats;
    int word;
    beats = step_expect_end[step - 1] - step_expect_begin[step - 1];
    word  = 64 * ((model_step_count - 1) % 2) + draw(RANDOM_TEST, beats);
    ring_write(REGISTER_SOLUTION_ADDR, 32'(word), "write of SOLUTION_ADDR during a step");
    model_solution_address = 7'(word);
    ring_check(REGISTER_SOLUTION_ADDR, 32'(word), '1, "SOLUTION_ADDR during a step");
    ring_check(REGISTER_SOLUTION_LOW, model_store[word][31:0], '1, "SOLUTION_LOW of the step before during a step");
    ring_check(REGISTER_SOLUTION_HIGH, model_store[word][63:32], '1, "SOLUTION_HIGH of the step before during a step");
    if (!step_open || solution_tvalid !== 1'b1)
      fail($sformatf("case %s step %0d ended before the store reads", case_name, step));
  endtask

  // A CLEAR of the overrun bit that reaches the core shift cycles after the
  // set of the bit, delay being the write crossing. The gate beat is placed
  // so that the set falls there. The set wins in its own cycle, so the bit
  // stands after a CLEAR up to the set and falls with one in the next cycle.
  task automatic clear_against_overrun(input int step, input int delay, input int shift);
    longint header;
    longint gate;
    int     lead;
    string  what;
    what = $sformatf("CLEAR of the overrun bit %0d cycles after its set in %s step %0d", shift, case_name, step);
    lead = step_overrun_lead(step);
    if (lead == 0) begin
      fail($sformatf("%s: the case file gives no set cycle", what));
      return;
    end
    if (model_overrun) begin
      ring_write(REGISTER_CLEAR, 32'h08, "CLEAR of the overrun bit before a timed CLEAR");
      model_overrun = 1'b0;
    end
    header = aligned_header(later(ring_cycle + 4, ring_next_free));
    while (clk_label_after(ring_edge_ps(header + 1)) + longint'(delay - shift - step_model_cycles(step) + lead) <
           cycle + 40)
      header = aligned_header(header + 1);
    gate = clk_label_after(ring_edge_ps(header + 1)) + longint'(delay - shift - step_model_cycles(step) + lead);
    gate_not_before = gate - 1;
    queue_step(step, 1'b1);
    ring_write_at(header, REGISTER_CLEAR, 32'h08, what);
    wait_inputs(step);
    wait_drained();
    gate_not_before = 0;
    if (step_gate_cycle[step] != gate)
      fail($sformatf("%s: gate beat taken in cycle %0d, not %0d", what, step_gate_cycle[step], gate));
    if (step_disturbed[step] || step_excluded[step] || !step_done[step])
      fail($sformatf("%s: the step was not compared with the model", what));
    if (!model_overrun) fail($sformatf("%s: testbench model did not take the step as an overrun", what));
    model_overrun = shift <= 0;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status after a ", what});
  endtask

  // A second pass over the overrun case finds the write crossing from a
  // STEP_LIMIT write against a gate request, as the ring run does, and
  // places a CLEAR of the overrun bit one cycle before its set, in the
  // cycle of the set and one cycle after it.
  task automatic overrun_clear_part(input string name);
    int overruns [$];
    int written;
    int step;
    bit took;
    core_reset(CORE_RESET_MIN + 36, 1'b0);
    read_case(name);
    case_errors = 0;
    for (int s = 2; s < step_total; s++)
      if (step_kind(s) == 3 && step_load_end[s] == step_load_begin[s]) overruns.push_back(s);
    if (overruns.size() < 3 || overruns[0] < 6) begin
      fail($sformatf("case %s has no three overrun steps after step 5", case_name));
      return;
    end
    replay(0, 2, LOAD_PLAIN);
    case_unstalled = 1'b1;
    written = 0;
    step    = 2;
    while (written == 0 && step < overruns[0]) begin
      write_against_gate(step, step - 1, took);
      if (took) written = step - 1;
      step++;
    end
    if (written <= 1) begin
      fail($sformatf("a STEP_LIMIT write against a gate request took effect at offset %0d, expected 2 to %0d", written,
                     overruns[0] - 3));
      case_unstalled = 1'b0;
      return;
    end
    $display("NOTE in the second pass over %s a ring write takes effect with a gate request seen %0d clk cycles after its data flit is sampled",
             case_name, written);
    for (int part = 0; part < 3; part++) begin
      replay(step, overruns[part], LOAD_EARLY);
      clear_against_overrun(overruns[part], written, part - 1);
      step = overruns[part] + 1;
    end
    case_unstalled = 1'b0;
    replay(step, step_total, LOAD_EARLY);
    finish_case();
  endtask

  // The overrun steps of the second case set the bit at their pass end, so
  // a pass over it reads STATUS in S and S + 1 of that term as well.
  task automatic overrun_term_part(input string name);
    core_reset(CORE_RESET_MIN + 36, 1'b0);
    read_case(name);
    case_errors = 0;
    timed_read_replay(0, step_total, LOAD_PLAIN);
    finish_case();
  endtask

  // ===========================================================================
  // Accesses around the close of a read handshake
  // ===========================================================================

  function automatic logic [31:0] close_value(input logic [7:0] register);
    return (register == REGISTER_DISTANCES) ? DISTANCES_VALUE : model_config[8];
  endfunction

  function automatic void expect_done_value(input int packet, input logic [7:0] register, input string what);
    if (burst_back[2 * packet + 1] !== close_value(register))
      fail($sformatf("%s: answered DONE with %h, the value of register %0d is %h", what, burst_back[2 * packet + 1],
                     register, close_value(register)));
  endfunction

  // A read of register at ring edge header, which must not find the node
  // busy. It must be DONE with the register's value when the register is
  // held, may be DONE when it might be held, and is read again one window
  // later when it was PENDING.
  task automatic read_after_close(input longint header, input logic [7:0] register, input bit held, input bit may_hold,
                                  input string what);
    logic [3:0] answer;
    header         = later(header, ring_cycle + 3);
    ring_next_free = header;
    ring_single(RING_READ, ring_address, register, 32'(draw(RANDOM_TEST, 1 << 30)), what, answer);
    if (burst_cycle[0] != header)
      fail($sformatf("%s: testbench sent the header in ring cycle %0d, not %0d", what, burst_cycle[0], header));
    if (answer === ANSWER_DONE && (held || may_hold)) begin
      expect_done_value(0, register, what);
      ring_next_free = header + 2;
      return;
    end
    expect_answer(answer, held ? ANSWER_DONE : ANSWER_PENDING, what);
    if (answer !== ANSWER_PENDING) return;
    ring_next_free = header + longint'(HANDSHAKE_CYCLES);
    ring_single(RING_READ, ring_address, register, 32'(draw(RANDOM_TEST, 1 << 30)), what, answer);
    expect_answer(answer, ANSWER_DONE, {what, ", one window later"});
    if (answer === ANSWER_DONE) expect_done_value(0, register, {what, ", one window later"});
  endtask

  // A read of STEP_LIMIT opens a handshake in ring cycle h. A second access
  // follows in h + gap, for every gap from 2 to the window, so that one of
  // them meets the cycle in which the handshake closes at this clock ratio:
  // a read of STEP_LIMIT, a read of DISTANCES, or a write of STEP_LIMIT with
  // its own value. A read of STEP_LIMIT follows in h + gap + 2, and the
  // register left held is read once every window has ended. Every DONE must
  // carry the value of the register that it names, and an access 2 ring
  // cycles after one that started a handshake must be BUSY. No step runs
  // here, so STEP_LIMIT is written back afterwards and the steps of the run
  // keep their late marks.
  task automatic close_part();
    string       names [3] = '{"read of STEP_LIMIT", "read of DISTANCES", "write of STEP_LIMIT"};
    int          closed = -1;
    logic [31:0] saved;
    saved = model_config[8];
    model_config[8] = 32'(LIMIT_RESET + 1 + draw(RANDOM_TEST, 30000));
    ring_write(REGISTER_STEP_LIMIT, model_config[8], "STEP_LIMIT before the close accesses");
    for (int kind = 0; kind < 3; kind++) begin
      for (int gap = 2; gap <= HANDSHAKE_CYCLES; gap++) begin
        logic [3:0] first;
        logic [3:0] second;
        logic [3:0] third;
        logic [7:0] register;
        longint     start;
        longint     last_start;
        bit         held;
        bit         may_hold;
        string      what;
        what     = $sformatf("%s %0d ring cycles after a read of STEP_LIMIT", names[kind], gap);
        register = (kind == 1) ? REGISTER_DISTANCES : REGISTER_STEP_LIMIT;
        start    = later(ring_cycle + 4, ring_next_free);
        burst_flit[0] = ring_header(RING_READ, ring_address, REGISTER_STEP_LIMIT);
        burst_flit[1] = 32'(draw(RANDOM_TEST, 1 << 30));
        burst_flit[2] = ring_header((kind == 2) ? RING_WRITE : RING_READ, ring_address, register);
        burst_flit[3] = (kind == 2) ? model_config[8] : 32'(draw(RANDOM_TEST, 1 << 30));
        burst_flit[4] = ring_header(RING_READ, ring_address, REGISTER_STEP_LIMIT);
        burst_flit[5] = 32'(draw(RANDOM_TEST, 1 << 30));
        ring_next_free = start;
        burst_at[1]    = start + longint'(gap);
        burst_at[2]    = start + longint'(gap + 2);
        ring_burst(3);
        burst_at[1] = 0;
        burst_at[2] = 0;
        for (int packet = 0; packet < 3; packet++)
          if (burst_cycle[packet] != start + ((packet == 0) ? 0 : longint'(gap + 2 * packet - 2)))
            fail($sformatf("%s: testbench sent header %0d in ring cycle %0d, %0d after the first", what, packet,
                           burst_cycle[packet], burst_cycle[packet] - start));
        first  = burst_answer(0, "read of STEP_LIMIT that opens the handshake");
        second = burst_answer(1, what);
        third  = burst_answer(2, {"read of STEP_LIMIT 2 ring cycles after the ", what});
        expect_answer(first, ANSWER_PENDING, "read of STEP_LIMIT that opens the handshake");

        // the access at the gap: the closing cycle is still busy, and after
        // it the held STEP_LIMIT is DONE
        case (kind)
          0: if (second !== ANSWER_BUSY && second !== ANSWER_DONE)
               fail($sformatf("%s: ring answer %s, expected BUSY or DONE", what, answer_name(second)));
          1: if (second !== ANSWER_BUSY && second !== ANSWER_PENDING)
               fail($sformatf("%s: ring answer %s, expected BUSY or PENDING", what, answer_name(second)));
          default: if (second !== ANSWER_BUSY && second !== ANSWER_ACCEPTED)
               fail($sformatf("%s: ring answer %s, expected BUSY or ACCEPTED", what, answer_name(second)));
        endcase
        if (second === ANSWER_DONE) expect_done_value(1, REGISTER_STEP_LIMIT, what);
        if (second === ANSWER_BUSY) expect_unchanged_data(1, what);
        if (kind == 0 && second === ANSWER_DONE && closed < 0) closed = gap;

        // the read 2 cycles later
        last_start = start;
        held       = 1'b0;
        may_hold   = 1'b0;
        what       = {"read of STEP_LIMIT 2 ring cycles after the ", what};
        if (second === ANSWER_PENDING || second === ANSWER_ACCEPTED) begin
          expect_answer(third, ANSWER_BUSY, what);
          last_start = start + longint'(gap);
          held       = (second === ANSWER_PENDING);
          may_hold   = (second === ANSWER_ACCEPTED);
        end else if (second === ANSWER_DONE) begin
          expect_answer(third, ANSWER_PENDING, what);
          last_start = start + longint'(gap + 2);
          held       = 1'b1;
          register   = REGISTER_STEP_LIMIT;
        end else begin
          if (third !== ANSWER_BUSY && third !== ANSWER_DONE)
            fail($sformatf("%s: ring answer %s, expected BUSY or DONE", what, answer_name(third)));
          held     = (third === ANSWER_BUSY);
          register = REGISTER_STEP_LIMIT;
        end
        if (third === ANSWER_DONE) expect_done_value(2, REGISTER_STEP_LIMIT, what);

        // one window after the last start, the held register is DONE
        read_after_close(last_start + longint'(HANDSHAKE_CYCLES), register, held, may_hold,
                         $sformatf("read of register %0d one window after the %s", register, what));
        if (register != REGISTER_STEP_LIMIT)
          read_after_close(ring_next_free, REGISTER_STEP_LIMIT, 1'b0, 1'b0, "read of STEP_LIMIT after the close accesses");
        ring_held = -1;
      end
    end
    if (closed < 0) fail("no read of the held STEP_LIMIT within the window was answered DONE");
    else $display("NOTE a read of the held register is DONE from %0d ring cycles after the read that opened the handshake",
                  closed);
    model_config[8] = saved;
    ring_write(REGISTER_STEP_LIMIT, saved, "STEP_LIMIT after the close accesses");
    check_step_limit("after the close accesses");
  endtask

  task automatic test_ring();
    logic [3:0]  answer;
    logic [31:0] value;
    logic [31:0] saved;
    logic [5:0]  node;
    int          step;
    int          next;
    int          word;

    read_case(case_list[0]);
    case_errors = 0;

    // enumeration and traffic for other nodes
    node = 6'(1 + draw(RANDOM_TEST, 40));
    ring_single(RING_READ, node, REGISTER_STATUS, 32'h1234_5678, "read before enumeration", answer);
    expect_unchanged(0, "read before enumeration");
    ring_enumerate(node);
    ring_enumerate(6'd50);
    ring_single(RING_READ, 6'd50, REGISTER_STATUS, 32'h0050_0050, "read after a second enumeration", answer);
    expect_unchanged(0, "read after a second enumeration");
    ring_single(RING_READ, node + 6'd1, REGISTER_STATUS, 32'h0bad_f00d, "read of the next node", answer);
    expect_unchanged(0, "read of the next node");
    ring_single(4'd7, node, REGISTER_STATUS, 32'h0055_aa00, "packet of an unknown kind", answer);
    expect_unchanged(0, "packet of an unknown kind");

    // read handshake: PENDING, BUSY back to back, DONE one window later
    burst_flit[0] = ring_header(RING_READ, node, REGISTER_STATUS);
    burst_flit[1] = 32'h1111_2222;
    burst_flit[2] = ring_header(RING_READ, node, REGISTER_STATUS);
    burst_flit[3] = 32'h3333_4444;
    burst_flit[4] = ring_header(RING_READ, node + 6'd2, REGISTER_STATUS);
    burst_flit[5] = 32'h5555_6666;
    ring_burst(3);
    expect_answer(burst_answer(0, "first read"), ANSWER_PENDING, "first read");
    expect_unchanged_data(0, "first read");
    expect_answer(burst_answer(1, "read inside the window"), ANSWER_BUSY, "read inside the window");
    expect_unchanged_data(1, "read inside the window");
    expect_unchanged(2, "read of another node inside the window");
    ring_held      = int'(REGISTER_STATUS);
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_single(RING_READ, node, REGISTER_STATUS, 32'h7777_8888, "read one window later", answer);
    expect_answer(answer, ANSWER_DONE, "read one window later");
    if (burst_back[1] !== model_status(1'b1))
      fail($sformatf("status after reset reads %h, expected %h", burst_back[1], model_status(1'b1)));
    ring_held = -1;
    ring_single(RING_READ, node, REGISTER_STATUS, 32'h9999_aaaa, "read after DONE", answer);
    expect_answer(answer, ANSWER_PENDING, "read after DONE");
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_held = int'(REGISTER_STATUS);
    ring_check(REGISTER_STATUS, model_status(1'b1), '1, "second status read");

    // writes: ACCEPTED, and BUSY with no effect inside the window
    burst_flit[0] = ring_header(RING_WRITE, node, REGISTER_NODES);
    burst_flit[1] = 32'd17;
    burst_flit[2] = ring_header(RING_WRITE, node, REGISTER_BRANCHES);
    burst_flit[3] = 32'd9;
    ring_burst(2);
    expect_answer(burst_answer(0, "write"), ANSWER_ACCEPTED, "write");
    expect_answer(burst_answer(1, "write inside the window"), ANSWER_BUSY, "write inside the window");
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    model_config[0] = 32'd17;
    ring_check(REGISTER_NODES, 32'd17, '1, "NODES after a ring write");
    ring_check(REGISTER_BRANCHES, 32'd0, '1, "BRANCHES after a refused write");

    // a held value is dropped by a read of another register
    ring_single(RING_READ, node, REGISTER_DEVICES, '0, "read of DEVICES", answer);
    expect_answer(answer, ANSWER_PENDING, "read of DEVICES");
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_single(RING_READ, node, REGISTER_BRANCHES, '0, "read of BRANCHES over a held value", answer);
    expect_answer(answer, ANSWER_PENDING, "read of BRANCHES over a held value");
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_single(RING_READ, node, REGISTER_DEVICES, '0, "read of DEVICES after the drop", answer);
    expect_answer(answer, ANSWER_PENDING, "read of DEVICES after the drop");
    ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
    ring_held = int'(REGISTER_DEVICES);
    ring_check(REGISTER_DEVICES, 32'd0, '1, "DEVICES");

    // read-only registers ignore writes
    ring_write(REGISTER_STEP_COUNT, 32'd55, "write to STEP_COUNT");
    ring_check(REGISTER_STEP_COUNT, 32'd0, '1, "STEP_COUNT after a write");

    // accesses in every ring cycle around the close of a read handshake
    close_part();

    // load and step, then the status registers
    step = (step_total > 6) ? 5 : step_total - 1;
    replay(0, step, LOAD_PLAIN);
    for (int address = 0; address < CONFIG_REGISTERS; address++)
      ring_check(8'(address), model_config[address], '1, "configuration after the load");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after steps");
    ring_check(REGISTER_STEP_COUNT, 32'(model_step_count), '1, "STEP_COUNT after steps");
    ring_check(REGISTER_OVERRUN_COUNT, 32'(model_overrun_count), '1, "OVERRUN_COUNT after steps");
    ring_read(REGISTER_DIODE_STATE, value);

    // solution store of the last two steps
    for (int back = 1; back <= 2 && back <= model_step_count; back++) begin
      int beats;
      beats = step_expect_end[step - back] - step_expect_begin[step - back];
      word  = 64 * ((model_step_count - back) % 2) + draw(RANDOM_TEST, beats);
      ring_write(REGISTER_SOLUTION_ADDR, 32'(word), "write of SOLUTION_ADDR");
      model_solution_address = 7'(word);
      ring_check(REGISTER_SOLUTION_ADDR, 32'(word), '1, "SOLUTION_ADDR");
      ring_check(REGISTER_SOLUTION_LOW, model_store[word][31:0], '1, "SOLUTION_LOW");
      ring_check(REGISTER_SOLUTION_HIGH, model_store[word][63:32], '1, "SOLUTION_HIGH");
    end

    // configuration writes refused during a step, NODES and then STEP_LIMIT.
    // Until the held step ends, the step length registers and the late bit
    // keep the figures of the step before.
    if (step + 40 > step_total) begin
      fail($sformatf("case %s has too few steps for the ring run", case_name));
      finish_run();
    end
    saved = model_config[0];
    ready_hold = 1'b1;
    queue_step(step, 1'b0);
    activity = "waiting for the gate beat of the held step";
    while (step_gate_cycle[step] < 0) @(negedge clk);
    ring_write(REGISTER_NODES, saved ^ 32'h1, "configuration write during a step");
    ring_read(REGISTER_STATUS, value);
    if (value[0] !== 1'b0 || value[6] !== 1'b1)
      fail($sformatf("status during a step with a refused write reads %h, expected idle 0 and write_dropped 1", value));
    if (value[7] !== model_late)
      fail($sformatf("status during a held step reads %h, expected the late bit of the step before", value));
    check_length_registers("during a held step");
    ring_write(REGISTER_CLEAR, 32'h40, "CLEAR of write_dropped during a step");
    ring_write(REGISTER_STEP_LIMIT, 32'(LIMIT_RESET + 1 + draw(RANDOM_TEST, 1000)), "STEP_LIMIT write during a step");
    ring_read(REGISTER_STATUS, value);
    if (value[0] !== 1'b0 || value[6] !== 1'b1)
      fail($sformatf("status during a step with a refused STEP_LIMIT write reads %h, expected idle 0 and write_dropped 1",
                     value));
    check_step_limit("after a write during a step");
    store_read_during_step(step);
    ready_hold = 1'b0;
    model_write_dropped = 1'b1;
    wait_inputs(step);
    wait_drained();
    ring_check(REGISTER_NODES, saved, '1, "NODES after the refused write");
    check_step_limit("after the refused write");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after the refused write");
    check_length_registers("after the held step");

    // CLEAR of every sticky bit, the late bit last
    ring_write(REGISTER_CLEAR, 32'h78, "CLEAR");
    model_overrun       = 1'b0;
    model_load_error    = 1'b0;
    model_source_short  = 1'b0;
    model_write_dropped = 1'b0;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after CLEAR");
    clear_late("after the held step");

    // A step of exactly STEP_LIMIT cycles is on time and one of a cycle more
    // is late. A ring write of STEP_LIMIT leaves factors_valid set, so these
    // steps follow the model. The late bit then stays set through a step on
    // time and through a CLEAR of the other bits.
    case_unstalled = 1'b1;
    write_step_limit(32'(step_model_cycles(step + 1)), "STEP_LIMIT at the count of the next step");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a ring write of STEP_LIMIT");
    replay(step + 1, step + 2, LOAD_EARLY);
    check_length_registers("after a step of exactly STEP_LIMIT cycles");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a step of exactly STEP_LIMIT cycles");
    write_step_limit(32'(step_model_cycles(step + 2) - 1), "STEP_LIMIT one below the count of the next step");
    replay(step + 2, step + 3, LOAD_EARLY);
    check_length_registers("after a step one cycle longer than STEP_LIMIT");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a step one cycle longer than STEP_LIMIT");
    write_step_limit({16'(draw(RANDOM_TEST, 1 << 16)), 16'(LENGTH_MAX - draw(RANDOM_TEST, 1000))},
                     "STEP_LIMIT with bits above its width");
    check_step_limit("after a write with bits above its width");
    replay(step + 3, step + 4, LOAD_EARLY);
    check_length_registers("after a step on time");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a step on time");
    for (int s = step + 1; s < step + 4; s++)
      if (step_disturbed[s] || step_excluded[s] || !step_done[s])
        fail($sformatf("case %s step %0d was not compared with the model", case_name, s));
    if (!model_late) fail("testbench model has no late step before the CLEAR checks");
    ring_write(REGISTER_CLEAR, 32'h78, "CLEAR of the sticky bits but late");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after a CLEAR of the sticky bits but late");
    clear_late("after a step on time");
    next = step + 4;
    clear_timing_part(next);
    case_unstalled = 1'b0;
    write_step_limit(32'(200 + draw(RANDOM_TEST, 100)), "STEP_LIMIT for the rest of the case");

    // configuration write while idle clears factors_valid
    saved = model_config[2];
    ring_write(REGISTER_DEVICES, saved ^ 32'h5, "configuration write while idle");
    model_config[2] = (saved ^ 32'h5) & config_mask(2);
    model_factors_valid = 1'b0;
    ring_check(REGISTER_DEVICES, model_config[2], '1, "DEVICES after a write");
    ring_write(REGISTER_DEVICES, saved, "DEVICES restored");
    model_config[2] = saved;
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after configuration writes");
    config_write_alone_part();
    force_event_next = 1'b1;

    replay(next, step_total, LOAD_EARLY);
    finish_case();
    ring_closing_check();
  endtask

  // Answers from the ring while the core is held in reset.
  task automatic ring_in_reset_checks(input string what);
    logic [3:0] answer;
    ring_wait(RING_RESET_MIN + 1);
    burst_flit[0] = ring_header(RING_READ, ring_address, REGISTER_STATUS);
    burst_flit[1] = 32'h0102_0304;
    burst_flit[2] = ring_header(RING_WRITE, ring_address, REGISTER_NODES);
    burst_flit[3] = 32'd3;
    ring_next_free = 0;
    ring_burst(2);
    expect_answer(burst_answer(0, what), ANSWER_IN_RESET, {what, ", read"});
    expect_answer(burst_answer(1, what), ANSWER_IN_RESET, {what, ", write back to back"});
    expect_unchanged_data(0, what);
    ring_single(RING_READ, ring_address, REGISTER_STEP_COUNT, '0, what, answer);
    expect_answer(answer, ANSWER_IN_RESET, {what, ", second read"});
  endtask

  // An access in the first ring cycle after the core reset ends may still
  // see the reset. When it is taken, its value must be the reset state.
  task automatic ring_after_core_reset(input string what);
    logic [3:0]  answer;
    logic [31:0] value;
    while (!rst_n) @(negedge clk);
    ring_next_free = 0;
    ring_single(RING_READ, ring_address, REGISTER_STATUS, '0, what, answer);
    if (answer === ANSWER_PENDING) begin
      ring_next_free = burst_cycle[0] + longint'(HANDSHAKE_CYCLES);
      ring_single(RING_READ, ring_address, REGISTER_STATUS, '0, what, answer);
      expect_answer(answer, ANSWER_DONE, {what, ", second read"});
      if ((burst_back[1] & 32'hfe) !== 32'h0)
        fail($sformatf("%s: status reads %h, expected the reset state", what, burst_back[1]));
      ring_held = -1;
    end else begin
      expect_answer(answer, ANSWER_IN_RESET, what);
      ring_wait(20);
      ring_read(REGISTER_STATUS, value);
      if ((value & 32'hfe) !== 32'h0)
        fail($sformatf("%s: status reads %h, expected the reset state", what, value));
    end
  endtask

  // ===========================================================================
  // Resets at minimum length across the core side of a handshake
  // ===========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // Both resets from power-up at exactly their minimum lengths, so that the
  // random and all-ones starts of gate-level runs are cleared by these alone.
  // The ring clock first rises half a ring period after the ring phase, and
  // a packet and the load of the first case wait for the first cycle after
  // each reset.
  task automatic bring_up_minimum();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    model_reset();
    read_case(case_list[0]);
    queue_first_packet(6'd0);
    fork
      begin
        #(ring_phase + real'(RING_RESET_MIN) * ring_period);
        ring_reset_release();
      end
      begin
        #(real'(CORE_RESET_MIN) * 2.0 * clk_half);
        core_reset_release(1'b1);
      end
    join

    // as check_first_packet, with the node left unaddressed
    while (ring_results < 2) @(negedge ring_clk);
    if (burst_seen[0] !== burst_seen[1])
      fail($sformatf("packet sent in the first ring cycle after power-up came back in part, header %b data %b",
                     burst_seen[0], burst_seen[1]));
    expect_unchanged(0, "packet in the first ring cycle after power-up");
    wait_load_done();
    wait_cycles(4);
  endtask

  function automatic longint clk_edge_ps(input longint label);
    return (2 * label + 1) * longint'(clk_half * 1000.0);
  endfunction

  // A read of STEP_COUNT opens a handshake, and a reset of the given kind at
  // its minimum length falls at a random point of clk cycle first + offset.
  // first is the first clk edge after the node samples the header. The
  // synchronized request is seen at first + 2, and the acknowledge falls two
  // clk edges after the request falls, which the core first samples at the
  // first clk edge after ring edge header + 3.
  task automatic reset_in_clk_cycle(input int kind, input int offset, inout longint covered [2]);
    logic [3:0]  answer;
    logic [31:0] value;
    logic [5:0]  old_address;
    longint      first;
    longint      last;
    longint      target_ps;
    string       what;
    case (kind)
      RESET_CORE: what = "core reset";
      RESET_RING: what = "ring reset";
      default:    what = "both resets";
    endcase
    what = $sformatf("%s %0d clk cycles after the first clk edge of a handshake", what, offset);
    old_address    = ring_address;
    burst_cycle[0] = -1;
    fork
      ring_single(RING_READ, ring_address, REGISTER_STEP_COUNT, '0, {"read before a ", what}, answer);
      begin
        while (burst_cycle[0] < 0) @(negedge ring_clk);
        first     = clk_label_after(ring_edge_ps(burst_cycle[0]));
        last      = clk_label_after(ring_edge_ps(burst_cycle[0] + 3)) + 2;
        target_ps = clk_edge_ps(first + offset) + 30 + draw(RANDOM_TEST, int'(clk_half * 2000.0) - 60);
        if (offset - 2 < covered[0]) covered[0] = offset - 2;
        if (first + offset - last > covered[1]) covered[1] = first + offset - last;
        #(real'(target_ps) / 1000.0 - $realtime);
        clear_of_edges();
        if (kind != RESET_RING) core_reset_assert();
        if (kind != RESET_CORE) ring_reset_assert();
        if (kind == RESET_CORE) #(real'(CORE_RESET_MIN) * 2.0 * clk_half);
        else #(real'(RING_RESET_MIN) * ring_period);
        if (kind != RESET_CORE) begin
          queue_first_packet(old_address);
          ring_reset_release();
        end
        if (kind == RESET_BOTH) #(real'(CORE_RESET_MIN) * 2.0 * clk_half - real'(RING_RESET_MIN) * ring_period);
        if (kind != RESET_RING) core_reset_release(kind == RESET_BOTH);
        spend(longint'(CORE_RESET_MIN));
      end
    join
    expect_answer(answer, ANSWER_PENDING, {"read before a ", what});

    // first-cycle accesses and the checks of the runs
    case (kind)
      RESET_CORE: ring_after_core_reset({"access after a ", what});
      RESET_RING: begin
        check_first_packet(old_address, what);
        ring_read(REGISTER_STEP_COUNT, value);
      end
      default: begin
        check_first_packet(old_address, what);
        replay(0, 1, LOAD_QUEUED);
        ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, {"status after ", what});
        ring_check(REGISTER_STEP_COUNT, 32'd1, '1, {"STEP_COUNT after ", what});
      end
    endcase
  endtask

  // Offsets from 0 to the longest core side of a handshake at this clk
  // period and one cycle more, so that every reset edge from two cycles
  // before the request is seen to one after the acknowledge falls is met.
  task automatic resets_in_clk_cycles(input int kind);
    longint covered [2];
    int     offsets;
    covered = '{0, -100};
    $display("NOTE resets of kind %0d in clk cycles of a handshake from cycle %0d", kind, cycle);
    offsets = int'($ceil(3.0 * ring_period / (2.0 * clk_half))) + 4;
    for (int offset = 0; offset < offsets; offset++) reset_in_clk_cycle(kind, offset, covered);
    $display("NOTE %0d resets of kind %0d in clk cycles from %0d before the request is seen to %0d after the acknowledge falls",
             offsets, kind, -covered[0], covered[1]);
  endtask

  task automatic test_reset_core();
    int step;
    int beats;
    int header;
    int delay;

    read_case(case_list[0]);
    case_errors = 0;
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));

    // reset in mid-elimination of the first step after the load
    fork
      replay(0, 1, LOAD_PLAIN);
      begin
        activity = "waiting for the first gate beat";
        while (step_gate_cycle[0] < 0 || step_done[0]) @(negedge clk);
        delay = step_model_cycles(0) / 4 + draw(RANDOM_TEST, step_model_cycles(0) / 4 + 1);
        if (delay < 40) delay = 40;
        wait_cycles(delay);
        if (!step_open) fail($sformatf("step 0 of %s ended before the reset at cycle %0d of the step", case_name, delay));
        random_phase();
        core_reset_assert();
        fork
          ring_in_reset_checks("access during a core reset in mid-elimination");
          #(real'(300) * 2.0 * clk_half);
        join
        core_reset_release(1'b1);
      end
    join
    ring_after_core_reset("access in the first ring cycle after a core reset");
    ring_check(REGISTER_STEP_COUNT, 32'd0, '1, "STEP_COUNT after a core reset");
    check_distances("after a core reset in mid-elimination");
    replay(0, 2, LOAD_QUEUED);
    ring_check(REGISTER_STEP_COUNT, 32'd2, '1, "STEP_COUNT after the reload");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after the reload");

    // late steps, so that the next core reset has step length registers to
    // clear and a STEP_LIMIT to set back to 960
    write_step_limit(32'(1 + draw(RANDOM_TEST, 100)), "STEP_LIMIT below every step");
    replay(2, 4, LOAD_EARLY);
    check_length_registers("after late steps");
    ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, "status after late steps");

    // reset in mid-packet on the source port
    step = 4 % step_total;
    if (step_source_end[step] - step_source_begin[step] < 2)
      $display("NOTE %s step %0d has one source beat, no mid-packet source reset", case_name, step);
    else begin
      step_gate_cycle[step] = -1;
      force_source_gap = 6;
      fork
        replay(step, step + 1, LOAD_EARLY);
        begin
          activity = "waiting for the first source beat";
          while (!(step_gate_cycle[step] >= 0 && source_beats_taken >= 1) && !step_done[step]) @(negedge clk);
          if (!source_open) fail("source packet closed before the mid-packet reset");
          core_reset_now(CORE_RESET_MIN, 1'b0);
        end
      join
      ring_after_core_reset("access after a core reset in mid-packet");
      for (int address = 0; address < CONFIG_REGISTERS; address++)
        ring_check(8'(address), model_config[address], '1, "configuration after a core reset");
      ring_check(REGISTER_STATUS, 32'h1, 32'hff, "status after a core reset");
      ring_check(REGISTER_STEP_COUNT, 32'd0, '1, "STEP_COUNT after a core reset");
      check_length_registers("after a core reset");
    end

    // reset in mid-packet on the load port, reloaded in the first cycle
    beats  = 0;
    header = step_load_begin[0];
    for (int i = step_load_begin[0]; i < step_load_end[0]; i++) begin
      if (records[load_index[i]][74]) header = i;
      if (records[load_index[i]][73] && i - header >= 16 && beats == 0) beats = header + 8 - step_load_begin[0];
    end
    if (beats == 0) beats = (step_load_end[0] - step_load_begin[0]) / 2;
    core_reset(CORE_RESET_MIN, 1'b1);
    activity = "waiting for load beats before the mid-packet reset";
    while (load_beats_taken < beats) @(negedge clk);
    if (!load_open) fail("load packet closed before the mid-packet reset");
    core_reset_now(CORE_RESET_MIN, 1'b1);
    replay(0, 3, LOAD_QUEUED);

    // core reset in each ring cycle of a handshake
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
      logic [3:0] answer;
      ring_single(RING_READ, ring_address, REGISTER_STEP_COUNT, '0, "read before a core reset", answer);
      expect_answer(answer, ANSWER_PENDING, "read before a core reset");
      repeat (offset) @(negedge ring_clk);
      #(0.001 * real'(draw(RANDOM_TEST, 9000)));
      core_reset_now(CORE_RESET_MIN, 1'b0);
      ring_after_core_reset($sformatf("access after a core reset %0d ring cycles into a handshake", offset));
    end
    resets_in_clk_cycles(RESET_CORE);

    reset_at_gate_grant(0);

    // recovery, then writes to DISTANCES while idle and during a step
    core_reset(CORE_RESET_MIN, 1'b1);
    replay(0, step_total < 6 ? step_total : 6, LOAD_QUEUED);
    check_distances("after a core reset at minimum length");
    write_distances_idle();
    if (step_total > 6) write_distances_in_step(6);
    else fail($sformatf("case %s has too few steps for a write to DISTANCES during a step", case_name));
    finish_case();

    // other cases after the fill case
    for (int i = 2; i < case_list.size(); i++) reset_between_cases(case_list[1], case_list[i]);
    ring_closing_check();
  endtask

  // The first case leaves W, BR, XR, XC and every partial sum at its own
  // values. A core reset of minimum length falls at a random point of one
  // of its steps, and the second case is loaded from the first cycle after
  // it. Its beats come from a model that starts the case afresh.
  task automatic reset_between_cases(input string first, input string second);
    int steps;
    read_case(first);
    case_errors = 0;
    steps = 1 + draw(RANDOM_TEST, step_total - 1);
    core_reset(CORE_RESET_MIN, 1'b1);
    replay(0, steps, LOAD_QUEUED);
    fork
      replay(steps, steps + 1, LOAD_EARLY);
      begin
        activity = $sformatf("waiting for %s step %0d", case_name, steps);
        while (step_gate_cycle[steps] < 0) @(negedge clk);
        wait_cycles(draw(RANDOM_TEST, step_model_cycles(steps) + 8));
        random_phase();
        core_reset_assert();
        #(real'(CORE_RESET_MIN) * 2.0 * clk_half);
        while (replay_busy) @(negedge clk);
        read_case(second);
        case_errors = 0;
        core_reset_release(1'b1);
        spend(longint'(CORE_RESET_MIN));
      end
    join
    replay(0, step_total < 8 ? step_total : 8, LOAD_QUEUED);
    finish_case();
  endtask

  // A packet queued during a ring reset goes out in the first ring cycle
  // after it. It may be dropped whole or passed unchanged.
  function automatic void queue_first_packet(input logic [5:0] old_address);
    flit_t flit;
    burst_flit[0] = ring_header(RING_READ, old_address, REGISTER_STATUS);
    burst_flit[1] = 32'h00c0_ffee;
    ring_results  = 0;
    for (int i = 0; i < 2; i++) begin
      flit.data       = burst_flit[i];
      flit.header     = (i == 0);
      flit.exempt     = 1'b1;
      flit.not_before = 0;
      flit.slot       = 8'(i);
      burst_seen[i]   = 1'b0;
      ring_queue.push_back(flit);
    end
  endfunction

  // Then the old address, which nothing answers, and a new enumeration.
  task automatic check_first_packet(input logic [5:0] old_address, input string what);
    logic [3:0] answer;
    while (ring_results < 2) @(negedge ring_clk);
    if (burst_seen[0] === 1'b1 && burst_seen[1] !== 1'b1)
      fail($sformatf("%s: packet sent in the first ring cycle after the reset lost its data flit, header %h passed alone",
                     what, burst_back[0]));
    if (burst_seen[0] !== 1'b1 && burst_seen[1] === 1'b1)
      fail($sformatf("%s: packet sent in the first ring cycle after the reset lost its header, data flit %h passed alone",
                     what, burst_back[1]));
    expect_unchanged(0, {what, ", packet in the first ring cycle"});

    ring_next_free = 0;
    ring_single(RING_READ, old_address, REGISTER_STATUS, 32'h00de_cade, what, answer);
    expect_unchanged(0, {what, ", read of the old address"});
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
  endtask

  task automatic ring_reset_cycle(input int cycles, input string what);
    logic [5:0] old_address;
    old_address = ring_address;
    random_phase();
    ring_reset_assert();
    #(real'(cycles) * ring_period);
    queue_first_packet(old_address);
    ring_reset_release();
    check_first_packet(old_address, what);
  endtask

  // ===========================================================================
  // Ring of eight nodes
  // ===========================================================================

  logic [31:0] model_register [RING_NODES - 1];

  function automatic int model_at(input int position);
    return (position < dut_position) ? position : position - 1;
  endfunction

  function automatic logic [31:0] model_reset_value(input int model, input int index);
    return {16'h0d0e, 4'(model), 4'd0, 8'(index)};
  endfunction

  task automatic wait_ring_idle();
    while (ring_queue.size() != 0) @(negedge ring_clk);
    ring_wait(RING_NODES + 2);
  endtask

  task automatic use_ring_of_eight(input bit on);
    wait_ring_idle();
    long_ring = on;
    ring_hops = on ? RING_NODES : 1;
    ring_wait(2);
  endtask

  // Enumeration from node 0, then a read of dut in the first ring cycle
  // after the enumerate packet has passed it.
  task automatic enumerate_eight(input string what);
    burst_flit[0] = ring_header(RING_ENUMERATE, 6'd0, 8'd0);
    burst_flit[1] = 32'(draw(RANDOM_TEST, 1 << 30));
    burst_flit[2] = ring_header(RING_READ, 6'(dut_position), REGISTER_NODES);
    burst_flit[3] = 32'(draw(RANDOM_TEST, 1 << 30));
    ring_next_free = 0;
    ring_burst(2);
    expect_answer(burst_answer(0, {what, ", enumerate"}), ANSWER_NONE, {what, ", enumerate"});
    if (burst_back[0][27:22] !== 6'(RING_NODES))
      fail($sformatf("%s: enumerate from 0 returned the count %0d, expected %0d", what, burst_back[0][27:22], RING_NODES));
    expect_unchanged_data(0, {what, ", enumerate"});
    expect_answer(burst_answer(1, {what, ", read right behind the enumerate"}), ANSWER_PENDING,
                  {what, ", read of dut right behind the enumerate"});
    expect_unchanged_data(1, {what, ", read right behind the enumerate"});
    ring_addressed = 1'b1;
    ring_address   = 6'(dut_position);
    ring_held      = int'(REGISTER_NODES);
    ring_next_free = burst_cycle[1] + longint'(HANDSHAKE_CYCLES);
  endtask

  // One read of every ring address: register 1 of each model, and the NODES
  // value that dut holds.
  task automatic check_eight_addresses(input string what);
    for (int position = 0; position < RING_NODES; position++) begin
      burst_flit[2 * position]     = ring_header(RING_READ, 6'(position),
                                                 position == dut_position ? REGISTER_NODES : 8'd1);
      burst_flit[2 * position + 1] = 32'(draw(RANDOM_TEST, 1 << 30));
    end
    ring_burst(RING_NODES);
    for (int position = 0; position < RING_NODES; position++) begin
      string       where;
      logic [31:0] expected;
      where    = $sformatf("%s, read of address %0d", what, position);
      expected = (position == dut_position) ? model_config[0] : model_register[model_at(position)];
      expect_answer(burst_answer(position, where), ANSWER_DONE, where);
      if (burst_seen[2 * position + 1] === 1'b1 && burst_back[2 * position + 1] !== expected)
        fail($sformatf("%s: data %h, expected %h from the node at position %0d", where, burst_back[2 * position + 1],
                       expected, position));
    end
    ring_held = -1;
  endtask

  // A count on a ring whose nodes are all addressed, with a write to each
  // model behind it.
  task automatic write_eight(input string what);
    burst_flit[0] = ring_header(RING_ENUMERATE, 6'd0, 8'd0);
    burst_flit[1] = 32'(draw(RANDOM_TEST, 1 << 30));
    for (int model = 0; model < RING_NODES - 1; model++) begin
      int position;
      position = (model < dut_position) ? model : model + 1;
      model_register[model]      = 32'h5eed_0000 | 32'(draw(RANDOM_TEST, 1 << 16));
      burst_flit[2 * model + 2] = ring_header(RING_WRITE, 6'(position), 8'd1);
      burst_flit[2 * model + 3] = model_register[model];
    end
    ring_burst(RING_NODES);
    expect_answer(burst_answer(0, {what, ", enumerate"}), ANSWER_NONE, {what, ", enumerate"});
    if (burst_back[0][27:22] !== 6'(RING_NODES))
      fail($sformatf("%s: enumerate from 0 returned the count %0d, expected %0d", what, burst_back[0][27:22], RING_NODES));
    for (int packet = 1; packet < RING_NODES; packet++) begin
      expect_answer(burst_answer(packet, {what, ", write"}), ANSWER_ACCEPTED, {what, ", write"});
      expect_unchanged_data(packet, {what, ", write"});
    end
  endtask

  task automatic reset_all_eight();
    wait_ring_idle();
    random_phase();
    ring_reset_assert();
    others_rst_n = 1'b0;
    #(real'(RING_RESET_MIN) * ring_period);
    ring_reset_release();
    for (int model = 0; model < RING_NODES - 1; model++) model_register[model] = model_reset_value(model, 1);
    ring_wait(RING_GRACE);
  endtask

  task automatic ring_of_eight_first();
    use_ring_of_eight(1'b1);
    for (int model = 0; model < RING_NODES - 1; model++) model_register[model] = model_reset_value(model, 1);
    $display("NOTE ring of %0d nodes, dut at position %0d", RING_NODES, dut_position);
    enumerate_eight("first enumeration of the ring of eight");
    check_eight_addresses("ring of eight after the first enumeration");
    write_eight("ring of eight, every node addressed");
  endtask

  // Ring reset of dut alone while a read is open at dut, the core is in a
  // step and the reads of the other nodes are in flight, then the host's
  // enumeration, every address, and all eight reset together.
  task automatic ring_of_eight_resets();
    int offset;
    int lost;
    activity = "waiting for a step before the ring reset of dut alone";
    while (!step_open) @(negedge clk);
    burst_flit[0] = ring_header(RING_READ, 6'(dut_position), REGISTER_STEP_COUNT);
    burst_flit[1] = 32'(draw(RANDOM_TEST, 1 << 30));
    for (int model = 0; model < RING_NODES - 1; model++) begin
      burst_flit[2 * model + 2] = ring_header(RING_READ, 6'((model < dut_position) ? model : model + 1), 8'd1);
      burst_flit[2 * model + 3] = 32'(draw(RANDOM_TEST, 1 << 30));
    end
    offset = draw(RANDOM_TEST, 3);
    fork
      ring_burst(RING_NODES);
      begin
        activity = "waiting for the first flit before the ring reset of dut alone";
        while (presented_slot != 0) @(negedge ring_clk);
        repeat (dut_position + 3 + offset) @(posedge ring_clk);
        random_phase();
        while (!step_open) @(negedge clk);
        clear_of_edges();
        ring_reset_assert();
        #(real'(RING_RESET_MIN) * ring_period);
        ring_reset_release();
      end
    join
    expect_answer(burst_answer(0, "read open at the ring reset of dut alone"), ANSWER_PENDING,
                  "read open at the ring reset of dut alone");
    lost = 0;
    for (int packet = 1; packet < RING_NODES; packet++) begin
      if (burst_seen[2 * packet] !== 1'b1 || burst_seen[2 * packet + 1] !== 1'b1) lost++;
      else begin
        int model;
        model = packet - 1;
        expect_answer(burst_answer(packet, "read in flight at the ring reset"), ANSWER_DONE,
                      "read in flight at the ring reset");
        if (burst_back[2 * packet + 1] !== model_register[model])
          fail($sformatf("read in flight at the ring reset: model %0d gave %h, expected %h", model,
                         burst_back[2 * packet + 1], model_register[model]));
      end
    end
    if (lost == 0) fail("the ring reset of dut alone met no flit in flight");
    $display("NOTE ring reset of dut alone: %0d of %0d reads in flight lost", lost, RING_NODES - 1);

    ring_wait(RING_GRACE);
    enumerate_eight("ring reset of dut alone");
    check_eight_addresses("ring reset of dut alone");

    reset_all_eight();
    enumerate_eight("ring reset of all eight");
    check_eight_addresses("ring reset of all eight");
    use_ring_of_eight(1'b0);
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [3:0]  answer;
    read_case(case_list[0]);
    case_errors = 0;
    dut_position = 1 + draw(RANDOM_TEST, RING_NODES - 1);
    ring_of_eight_first();
    replay(0, 1, LOAD_PLAIN);

    // A saturated step is late below a STEP_LIMIT of 65,535. The registers
    // that it leaves, and a STEP_LIMIT above every later step, must stay
    // through every ring reset alone.
    saturating_step(1, 16'(LENGTH_MAX - 1));
    write_step_limit(32'(2000 + draw(RANDOM_TEST, 30000)), "STEP_LIMIT before the ring resets");
    fork
      replay(2, step_total, LOAD_EARLY);
      begin
        ring_of_eight_resets();
        ring_read(REGISTER_STEP_COUNT, value);

        // mid-traffic reset inside a write handshake
        ring_write(REGISTER_SOLUTION_ADDR, 32'd3, "write before a ring reset");
        ring_wait(3);
        ring_reset_cycle(10, "ring reset in mid-traffic");
        ring_read(REGISTER_STEP_COUNT, value);
        check_distances("after a ring reset alone in mid-traffic");

        // minimum length in each ring cycle of a handshake
        for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
          if (offset % 2 == 0) begin
            ring_single(RING_READ, ring_address, REGISTER_STEP_COUNT, '0, "read before a ring reset", answer);
            expect_answer(answer, ANSWER_PENDING, "read before a ring reset");
          end else
            ring_write(REGISTER_SOLUTION_ADDR, 32'(offset), "write before a ring reset");
          repeat (offset) @(negedge ring_clk);
          ring_reset_cycle(RING_RESET_MIN, $sformatf("ring reset %0d ring cycles into a handshake", offset));
          ring_read(REGISTER_STEP_COUNT, value);
        end
        resets_in_clk_cycles(RESET_RING);
      end
    join
    if (!step_done[step_total - 1]) fail("the core stopped stepping during the ring resets");
    finish_case();
    ring_reset_cycle(RING_RESET_MIN, "ring reset alone after the last step");
    check_distances("after a ring reset alone after the last step");
    ring_closing_check();
  endtask

  // Both resets fall together and last their minimum lengths. They start
  // from a random point of a reload or of steps, in each ring cycle of a
  // handshake.
  task automatic test_reset_both();
    int steps;
    int more;
    int window;
    read_case(case_list[0]);
    case_errors = 0;
    steps = (step_total < 4) ? 1 : 2;
    more  = (step_total - steps < 2) ? step_total - steps : 2;
    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    replay(0, steps, LOAD_PLAIN);
    window = 2 * (step_load_end[0] - step_load_begin[0]) + 400;
    for (int s = steps; s < steps + more; s++) window += 2 * step_model_cycles(s);

    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
      fork
        begin
          if (offset % 2 == 1) begin
            queue_load(step_load_begin[0], step_load_end[0], 1'b0);
            force_event_next = 1'b1;
            replay(steps, steps + more, LOAD_QUEUED);
          end else
            replay(steps, steps + more, LOAD_EARLY);
        end
        begin
          logic [3:0] answer;
          logic [5:0] old_address;
          wait_cycles(draw(RANDOM_TEST, window));
          ring_single(RING_READ, ring_address, REGISTER_STEP_COUNT, '0, "read before both resets", answer);
          repeat (offset) @(negedge ring_clk);
          random_phase();
          old_address = ring_address;
          core_reset_assert();
          ring_reset_assert();
          #(real'(RING_RESET_MIN) * ring_period);
          queue_first_packet(old_address);
          ring_reset_release();
          fork
            begin
              #(real'(CORE_RESET_MIN) * 2.0 * clk_half - real'(RING_RESET_MIN) * ring_period);
              core_reset_release(1'b1);
            end
            check_first_packet(old_address, $sformatf("both resets %0d ring cycles into a handshake", offset));
          join
        end
      join
      replay(0, steps, LOAD_QUEUED);
      ring_check(REGISTER_STATUS, model_status(1'b1), 32'hff, $sformatf("status after both resets, offset %0d", offset));
      ring_check(REGISTER_STEP_COUNT, 32'(steps), '1, $sformatf("STEP_COUNT after both resets, offset %0d", offset));
      check_distances($sformatf("after both resets, offset %0d", offset));
    end
    resets_in_clk_cycles(RESET_BOTH);
    ring_closing_check();
  endtask

  // ===========================================================================
  // Compatibility with release 1.5 case files
  // ===========================================================================

  // One case name a line, with everything from # on ignored
  task automatic read_case_list(input string path);
    int    handle;
    int    number;
    int    names;
    string line;
    string word;
    case_list.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case list %s cannot be read", path));
      finish_run();
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      names = 0;
      word  = "";
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line[i] == "#" || line[i] == " " || line[i] == "\t" || line[i] == "\n" ||
            line[i] == "\r") begin
          if (word.len() != 0) begin
            case_list.push_back(word);
            names++;
          end
          word = "";
          if (i < line.len() && line[i] == "#") break;
        end else
          word = {word, line.substr(i, i)};
      end
      if (names > 1) fail($sformatf("case list %s line %0d holds %0d names, one is allowed", path, number, names));
    end
    $fclose(handle);
  endtask

  function automatic bit in_run(input string run, input string name);
    string text;
    string word;
    text = default_cases(run);
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (word == name) return 1'b1;
        word = "";
      end else
        word = {word, text.substr(i, i)};
    end
    return 1'b0;
  endfunction

  // Every case of the list is played as in its own run, with no stalled
  // step, so that every step must also take exactly the model's count.
  task automatic test_compatible();
    string path;
    int    compared;
    path = {case_folder, "/compatible.txt"};
    if (case_override.len() == 0) read_case_list(path);
    if (case_list.size() == 0) fail($sformatf("case list %s names no case", path));
    foreach (case_list[i]) begin
      int handle;
      handle = $fopen({case_folder, "/", case_list[i], ".hex"}, "r");
      if (handle == 0) fail($sformatf("case %s of the list %s has no file in %s", case_list[i], path, case_folder));
      else $fclose(handle);
    end
    if (error_count != 0) finish_run();
    $display("NOTE %0d cases from %s", case_list.size(), path);

    ring_enumerate(6'(1 + draw(RANDOM_TEST, 40)));
    compared = 0;
    foreach (case_list[i]) begin
      if (i > 0) core_reset(CORE_RESET_MIN + 36, 1'b0);
      case_unstalled = 1'b1;
      if (case_list[i] == "peel_pair") peel_pair_part(case_list[i]);
      else if (case_list[i] == "port_edges") port_edges_part(case_list[i]);
      else if (in_run("patterns", case_list[i])) length_part(case_list[i]);
      else run_case(case_list[i], LOAD_PLAIN);
      case_unstalled = 1'b0;
      for (int step = 0; step < step_total; step++)
        if (!step_done[step] || step_excluded[step] || (step_disturbed[step] && !step_directed[step]))
          fail($sformatf("case %s step %0d was not compared with the model", case_name, step));
        else
          compared++;
    end
    $display("RESULT %0d cases of the compatibility list played, %0d steps compared with the model", case_list.size(),
             compared);
    ring_closing_check();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic finish_run();
    $display("RESULT %0d steps and %0d solution beats checked, %0d errors", steps_checked, beats_checked, error_count);
    $display("RESULT quiet steps counted %0d, longest %0d cycles at %s (model %0d)",
             quiet_counted, quiet_longest, quiet_where, quiet_model);
    $display("RESULT event steps counted %0d, longest %0d cycles at %s (model %0d)",
             event_counted, event_longest, event_where, event_model);
    if (deep_steps != 0)
      $display("RESULT steps of cases deeper than %0d elimination levels, compared and not counted: %0d",
               BUDGET_LEVELS, deep_steps);
    if (directed_counted != 0)
      $display("RESULT steps with the case file's source gaps counted %0d, longest %0d cycles at %s",
               directed_counted, directed_longest, directed_where);
    $display("RESULT %0d steps compared with the model's cycle count, %0d of them after a node table load",
             steps_compared, table_gap_steps);
    $display("RESULT %0d reads of the step length registers compared, late steps %0d", length_reads, late_steps);
    $display("FIGURE quiet_step_cycles %0d", quiet_longest);
    $display("FIGURE event_step_cycles %0d", event_longest);
    if (latency_ran) $display("FIGURE lane_latency_cycles %0d", latency_figure);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "testbench found errors");
    end
    $finish;
  endtask

  initial begin
    read_settings();
    if (!$test$plusargs("period_ns=")) $display("NOTE no +period_ns, so the clock checks of the macro and clock gate models are off");
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    split_cases(case_override.len() != 0 ? case_override : default_cases(test_name));
    if (test_name.substr(0, 4) == "reset") bring_up_minimum();
    else bring_up();
    case (test_name)
      "load":         test_load();
      "overrun":      test_overrun();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "compatible":   test_compatible();
      "rectifier":    test_rectifier();
      "patterns":     test_patterns();
      "backpressure": test_backpressure();
      "workload", "folds", "arith": test_cases();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    ring_wait(4);
    finish_run();
  end

endmodule

// =============================================================================
// Behavioural ring node
// =============================================================================

module ring_node_model #(
  parameter int IDENTITY = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        clash
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        addressed;
  logic [5:0]  address;
  logic        data_next;
  logic        answer_read;
  logic        answer_write;
  logic [7:0]  register_address;
  logic [31:0] registers [4];

  function automatic logic [31:0] reset_value(input int index);
    return {16'h0d0e, 4'(IDENTITY), 4'd0, 8'(index)};
  endfunction

  always @(posedge ring_clk) begin
    logic [3:0] kind;
    logic [5:0] node;
    kind  = in_data[31:28];
    node  = in_data[27:22];
    clash <= 1'b0;
    if (!ring_rst_n) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      addressed    <= 1'b0;
      address      <= '0;
      data_next    <= 1'b0;
      answer_read  <= 1'b0;
      answer_write <= 1'b0;
      for (int i = 0; i < 4; i++) registers[i] <= reset_value(i);
    end else begin
      out_valid    <= in_valid;
      out_data     <= in_data;
      answer_read  <= 1'b0;
      answer_write <= 1'b0;
      data_next    <= in_valid && !data_next;

      // header
      if (in_valid && !data_next) begin
        if (kind == 4'd1) begin
          out_data[27:22] <= node + 6'd1;
          if (!addressed) begin
            addressed <= 1'b1;
            address   <= node;
          end
        end else if ((kind == 4'd2 || kind == 4'd3) && addressed && node == address) begin
          if (in_data[13:10] != 4'd0) clash <= 1'b1;
          out_data[13:10]  <= (kind == 4'd2) ? 4'd1 : 4'd2;
          answer_read      <= (kind == 4'd2);
          answer_write     <= (kind == 4'd3);
          register_address <= in_data[21:14];
        end
      end

      // data flit of an answered packet
      if (in_valid && data_next) begin
        if (answer_read) out_data <= (register_address < 8'd4) ? registers[register_address[1:0]] : '0;
        if (answer_write && register_address < 8'd4) registers[register_address[1:0]] <= in_data;
      end
    end
  end

endmodule
