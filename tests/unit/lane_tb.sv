// ==== lane_tb.sv: unit testbench of one lane and the vector ================

module lane_tb;
  import nsv_pkg::*;

  // ---- Clock, reset and counters ------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---- Design under test --------------------------------------------------

  // Lane
  logic         issue_valid = 1'b0;
  logic [4:0]   issue_class = '0;
  logic [4:0]   issue_mod = '0;
  logic [3:0]   issue_aux = '0;
  logic [5:0]   issue_a = '0;
  logic [3:0]   issue_b = 4'd15;
  logic         elimination_start = 1'b0;
  logic [119:0] node_rep = '0;
  logic [23:0]  node_cleared = '0;
  logic [31:0]  recip_value = '0;
  logic         load_bank_write = 1'b0;
  logic         load_index_write = 1'b0;
  logic [5:0]   load_address = '0;
  logic [63:0]  load_data = '0;

  logic [2:0]   lane_read_region;
  logic [4:0]   lane_read_index;
  logic [4:0]   lane_exchange_index;
  logic         lane_write_enable;
  logic [2:0]   lane_write_region;
  logic [4:0]   lane_write_index;
  logic [31:0]  lane_write_data;
  logic         pivot_valid;
  logic [31:0]  pivot_value;
  logic         busy;

  // Vector port 0 belongs to the bench, port 1 to the lane
  logic [2:0]   bench_read_region = REGION_NONE;
  logic [4:0]   bench_read_index = '0;
  logic [4:0]   bench_exchange_index = '0;
  logic         bench_write_enable = 1'b0;
  logic [2:0]   bench_write_region = '0;
  logic [4:0]   bench_write_index = '0;
  logic [31:0]  bench_write_data = '0;

  logic [63:0]  vector_read_data;
  logic [63:0]  exchange_read_data;

  logic         inject_write = 1'b0;
  logic [3:0]   inject_pair = '0;
  logic [63:0]  inject_data = '0;
  logic         inject_fill_zero = 1'b0;
  logic         arrival_clear = 1'b0;
  logic [23:0]  arrived;
  logic [2:0]   event_read_region = REGION_NONE;
  logic [4:0]   event_read_index = '0;
  logic [31:0]  event_read_data;
  logic         event_write = 1'b0;
  logic [4:0]   event_write_index = '0;
  logic [31:0]  event_write_data = '0;
  logic [2:0]   output_read_region = REGION_W;
  logic [3:0]   output_read_pair = '0;
  logic [63:0]  output_read_data;
  logic         bg_write = 1'b0;
  logic [4:0]   bg_index = '0;
  logic [31:0]  bg_data = '0;

  // One lane, whose forward serves its own reads
  logic        forward_valid;
  logic [2:0]  forward_region;
  logic [4:0]  forward_index;

  nsv_lane #(
    .INDEX (0),
    .LANES (1)
  ) u_lane (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .issue_valid         (issue_valid),
    .issue_class         (issue_class),
    .issue_mod           (issue_mod),
    .issue_aux           (issue_aux),
    .issue_a             (issue_a),
    .issue_b             (issue_b),
    .elimination_start   (elimination_start),
    .node_rep            (node_rep),
    .node_merged         (24'h0),
    .node_cleared        (node_cleared),
    .recip_value         (recip_value),
    .vector_read_region  (lane_read_region),
    .vector_read_index   (lane_read_index),
    .vector_read_data    (vector_read_data[63:32]),
    .exchange_read_index (lane_exchange_index),
    .exchange_read_data  (exchange_read_data[63:32]),
    .vector_write_enable (lane_write_enable),
    .vector_write_region (lane_write_region),
    .vector_write_index  (lane_write_index),
    .vector_write_data   (lane_write_data),
    .forward_valid       (forward_valid),
    .forward_region      (forward_region),
    .forward_index       (forward_index),
    .lane_forward_valid  (forward_valid),
    .lane_forward_region (forward_region),
    .lane_forward_index  (forward_index),
    .lane_forward_data   (lane_write_data),
    .pivot_valid         (pivot_valid),
    .pivot_value         (pivot_value),
    .load_bank_write     (load_bank_write),
    .load_index_write    (load_index_write),
    .load_address        (load_address),
    .load_data           (load_data),
    .busy                (busy)
  );

  nsv_vector #(
    .LANES (2)
  ) u_vector (
    .clk                 (clk),
    .rst                 (rst),
    .vector_read_region  ({lane_read_region, bench_read_region}),
    .vector_read_index   ({lane_read_index, bench_read_index}),
    .vector_read_data    (vector_read_data),
    .exchange_read_index ({lane_exchange_index, bench_exchange_index}),
    .exchange_read_data  (exchange_read_data),
    .vector_write_enable ({lane_write_enable, bench_write_enable}),
    .vector_write_region ({lane_write_region, bench_write_region}),
    .vector_write_index  ({lane_write_index, bench_write_index}),
    .vector_write_data   ({lane_write_data, bench_write_data}),
    .inject_write        (inject_write),
    .inject_pair         (inject_pair),
    .inject_data         (inject_data),
    .inject_fill_zero    (inject_fill_zero),
    .arrival_clear       (arrival_clear),
    .arrived             (arrived),
    .event_read_region   (event_read_region),
    .event_read_index    (event_read_index),
    .event_read_data     (event_read_data),
    .event_write         (event_write),
    .event_write_index   (event_write_index),
    .event_write_data    (event_write_data),
    .output_read_region  (output_read_region),
    .output_read_pair    (output_read_pair),
    .output_read_data    (output_read_data),
    .bg_write            (bg_write),
    .bg_index            (bg_index),
    .bg_data             (bg_data)
  );

  // ---- Case file ----------------------------------------------------------

  typedef struct {
    int         cycle;
    logic [4:0] word_class;
    logic [4:0] mod;
    logic [3:0] aux;
    logic [5:0] a;
    logic [3:0] b;
  } word_t;

  typedef struct {
    int          cycle;
    logic [31:0] factor;
    logic [31:0] reciprocal;
  } pivot_t;

  logic [63:0] initial_bank    [64];
  logic [9:0]  initial_index   [64];
  logic [63:0] initial_inject  [12];
  logic [31:0] initial_branch  [32];
  logic [31:0] initial_conductance [32];
  logic [63:0] expect_bank     [64];
  logic [31:0] expect_partial  [12];
  logic [63:0] expect_restored;
  logic [31:0] expect_vector   [6][32];
  typedef struct {
    int          cycle;
    int          target;
    logic [31:0] value;
  } write_t;

  typedef struct {
    int          cycle;
    logic [5:0]  address;
    logic [63:0] value;
  } load_t;

  word_t       words[$];
  int          starts[$];
  load_t       loads[$];
  write_t      factor_writes[$];
  write_t      partial_writes[$];
  write_t      vector_writes[$];
  pivot_t      pivots[$];
  logic        busy_expected[int];
  int          last_active;

  task automatic read_case(input string path);
    int    file;
    string keyword;
    int    first;
    int    second;
    int    third;
    int    count;
    write_t write;
    logic [119:0] rep_bits;
    logic [23:0]  cleared_bits;
    logic [63:0]  value;
    word_t        word;
    pivot_t       pivot;
    load_t        load;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      count = $fscanf(file, "%s", keyword);
      if (count != 1 || keyword == "end") begin
        break;
      end
      case (keyword)
        "map": begin
          count = $fscanf(file, "%h %h", rep_bits, cleared_bits);
          node_rep = rep_bits;
          node_cleared = cleared_bits;
        end
        "bank": begin
          count = $fscanf(file, "%d %h", first, value);
          initial_bank[first] = value;
        end
        "index": begin
          count = $fscanf(file, "%d %h", first, value);
          initial_index[first] = value[9:0];
        end
        "inject": begin
          count = $fscanf(file, "%d %h", first, value);
          initial_inject[first] = value;
        end
        "branch": begin
          count = $fscanf(file, "%d %h", first, value);
          initial_branch[first] = value[31:0];
        end
        "conductance": begin
          count = $fscanf(file, "%d %h", first, value);
          initial_conductance[first] = value[31:0];
        end
        "start": begin
          count = $fscanf(file, "%d", first);
          starts.push_back(first);
        end
        "load": begin
          count = $fscanf(file, "%d %d %h", load.cycle, first, load.value);
          load.address = 6'(first);
          loads.push_back(load);
        end
        "word": begin
          count = $fscanf(file, "%d %d %d %d %d %d", word.cycle, word.word_class, word.mod, word.aux, word.a, word.b);
          words.push_back(word);
        end
        "write": begin
          count = $fscanf(file, "%d %d %d %h", first, second, third, value);
          write.cycle = first;
          write.target = third;
          write.value = value[31:0];
          case (second)
            0:       factor_writes.push_back(write);
            1:       partial_writes.push_back(write);
            default: vector_writes.push_back(write);
          endcase
        end
        "active": begin
          count = $fscanf(file, "%d", first);
          for (int stage = 0; stage < 11; stage++) begin
            busy_expected[first + stage] = 1'b1;
          end
        end
        "pivot": begin
          count = $fscanf(file, "%d %h %h", pivot.cycle, pivot.factor, pivot.reciprocal);
          pivots.push_back(pivot);
        end
        "expect_bank": begin
          count = $fscanf(file, "%d %h", first, value);
          expect_bank[first] = value;
        end
        "expect_partial": begin
          count = $fscanf(file, "%d %h", first, value);
          expect_partial[first] = value[31:0];
        end
        "expect_restored": begin
          count = $fscanf(file, "%h", expect_restored);
        end
        "expect_vector": begin
          count = $fscanf(file, "%d %d %h", first, second, value);
          expect_vector[first][second] = value[31:0];
        end
        "last_active": begin
          count = $fscanf(file, "%d", last_active);
        end
        default: begin
          $fatal(1, "unknown line %s", keyword);
        end
      endcase
    end
    $fclose(file);
  endtask

  // ---- Checks -------------------------------------------------------------

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  function automatic logic [31:0] expected_element(input int region, input int element);
    if (region > 5) begin
      return 32'h0;
    end
    if ((region == 2 || region == 5) ? element >= 32 : element >= 24) begin
      return 32'h0;
    end
    return expect_vector[region][element];
  endfunction

  // Every region through the bench read, exchange and event ports, and W and
  // BR through the output port
  task automatic check_vector(input string label);
    for (int region = 0; region < 8; region++) begin
      for (int element = 0; element < 32; element++) begin
        bench_read_region = 3'(region);
        bench_read_index = 5'(element);
        event_read_region = 3'(region);
        event_read_index = 5'(element);
        bench_exchange_index = 5'(element);
        #1;
        check($sformatf("%s vector %0d[%0d]", label, region, element), {32'h0, vector_read_data[31:0]}, {32'h0, expected_element(region, element)});
        check($sformatf("%s event %0d[%0d]", label, region, element), {32'h0, event_read_data}, {32'h0, expected_element(region, element)});
        check($sformatf("%s exchange [%0d]", label, element), {32'h0, exchange_read_data[31:0]}, {32'h0, expected_element(4, element)});
      end
      for (int pair = 0; pair < 16; pair++) begin
        output_read_region = 3'(region);
        output_read_pair = 4'(pair);
        #1;
        if (region == 0 || region == 2) begin
          check($sformatf("%s output %0d pair %0d", label, region, pair), output_read_data, {expected_element(region, 2 * pair + 1), expected_element(region, 2 * pair)});
        end else begin
          check($sformatf("%s output %0d pair %0d", label, region, pair), output_read_data, 64'h0);
        end
      end
    end
    bench_read_region = REGION_NONE;
    event_read_region = REGION_NONE;
  endtask

  // ---- Program issue, reciprocal stand-in and pivot checks ----------------

  // Every factor, partial-sum and vector write in its own write cycle
  task automatic check_write(input string kind, input int ending, ref write_t queue[$], input logic present, input int target, input logic [31:0] value);
    logic due;
    due = (queue.size() > 0) && (queue[0].cycle == ending);
    check($sformatf("%s write present at %0d", kind, ending), {63'h0, present}, {63'h0, due});
    if (due) begin
      if (present) begin
        check($sformatf("%s write target at %0d", kind, ending), 64'(target), 64'(queue[0].target));
        check($sformatf("%s write value at %0d", kind, ending), {32'h0, value}, {32'h0, queue[0].value});
      end
      void'(queue.pop_front());
    end
  endtask

  task automatic check_writes(input int ending);
    logic vector_effective;
    int   vector_size;
    vector_size = (lane_write_region == REGION_BR) ? 32 : 24;
    vector_effective = lane_write_enable
                     && (lane_write_region inside {REGION_W, REGION_BR, REGION_XR, REGION_XC})
                     && (int'(lane_write_index) < vector_size);
    check_write("factor", ending, factor_writes, u_lane.u_bank.write_enable & ~load_bank_write, int'(u_lane.u_bank.write_address), u_lane.u_bank.write_data[31:0]);
    check_write("partial", ending, partial_writes, u_lane.stage_partial_write[11], int'(u_lane.stage_partial_index[11]), u_lane.fma_result);
    check_write("vector", ending, vector_writes, vector_effective, 32 * int'(lane_write_region) + int'(lane_write_index), lane_write_data);
  endtask

  logic        running = 1'b0;
  int          start_cycle = 0;
  int          next_word = 0;
  int          next_start = 0;
  int          next_load = 0;
  int          next_pivot = 0;
  int          last_busy = -1;
  int          first_busy = -1;
  logic [31:0] reciprocal_due [int];

  // The word issued at cycle t sits in the issue register during t-1
  always @(posedge clk) begin
    int ending;
    ending = cycle - start_cycle;
    if (running) begin
      issue_valid <= 1'b0;
      issue_b <= 4'd15;
      if (next_word < words.size() && words[next_word].cycle == ending + 2) begin
        issue_valid <= 1'b1;
        issue_class <= words[next_word].word_class;
        issue_mod <= words[next_word].mod;
        issue_aux <= words[next_word].aux;
        issue_a <= words[next_word].a;
        issue_b <= words[next_word].b;
        next_word <= next_word + 1;
      end

      // Section starts and load writes take effect from their own cycle on
      elimination_start <= 1'b0;
      if (next_start < starts.size() && starts[next_start] == ending + 2) begin
        elimination_start <= 1'b1;
        next_start <= next_start + 1;
      end
      load_bank_write <= 1'b0;
      if (next_load < loads.size() && loads[next_load].cycle == ending + 2) begin
        load_bank_write <= 1'b1;
        load_address <= loads[next_load].address;
        load_data <= loads[next_load].value;
        next_load <= next_load + 1;
      end

      // The reciprocal samples at the end of stage 2 and writes R seven edges later
      if (pivot_valid) begin
        if (next_pivot < pivots.size()) begin
          check($sformatf("pivot cycle at %0d", ending), 64'(ending), 64'(pivots[next_pivot].cycle + 1));
          check($sformatf("pivot value at %0d", ending), {32'h0, pivot_value}, {32'h0, pivots[next_pivot].factor});
          reciprocal_due[ending + 7] = pivots[next_pivot].reciprocal;
          next_pivot <= next_pivot + 1;
        end else begin
          check("unexpected pivot", 64'(ending), 64'(-1));
        end
      end else begin
        check($sformatf("pivot value idle at %0d", ending), {32'h0, pivot_value}, 64'h0);
      end
      if (reciprocal_due.exists(ending)) begin
        recip_value <= reciprocal_due[ending];
      end

      check_writes(ending);
      check($sformatf("busy at %0d", ending), {63'h0, busy}, {63'h0, busy_expected.exists(ending)});

      if (busy) begin
        last_busy = ending;
        if (first_busy < 0) begin
          first_busy = ending;
        end
      end
    end
  end

  // ---- Sequence -----------------------------------------------------------

  int gated_edges = 0;

  always @(posedge u_lane.lane_clk) begin
    gated_edges++;
  end

  task automatic load_state();
    @(negedge clk);
    for (int address = 0; address < 64; address++) begin
      load_bank_write = 1'b1;
      load_address = 6'(address);
      load_data = initial_bank[address];
      @(negedge clk);
    end
    load_bank_write = 1'b0;
    for (int address = 0; address < 64; address++) begin
      load_index_write = 1'b1;
      load_address = 6'(address);
      load_data = {54'h0, initial_index[address]};
      @(negedge clk);
    end
    load_index_write = 1'b0;
    for (int pair = 0; pair < 12; pair++) begin
      inject_write = 1'b1;
      inject_pair = 4'(pair);
      inject_data = initial_inject[pair];
      @(negedge clk);
    end
    inject_write = 1'b0;
    for (int element = 0; element < 32; element++) begin
      event_write = 1'b1;
      event_write_index = 5'(element);
      event_write_data = initial_branch[element];
      bg_write = 1'b1;
      bg_index = 5'(element);
      bg_data = initial_conductance[element];
      @(negedge clk);
    end
    event_write = 1'b0;
    bg_write = 1'b0;
    @(negedge clk);
  endtask

  // One word issued directly, for the vector port tests
  task automatic issue_word(input logic [4:0] word_class, input logic [3:0] aux, input logic [5:0] a, input logic [3:0] b);
    issue_valid = 1'b1;
    issue_class = word_class;
    issue_mod = '0;
    issue_aux = aux;
    issue_a = a;
    issue_b = b;
    @(negedge clk);
    issue_valid = 1'b0;
    issue_b = 4'd15;
  endtask

  // A bench write that the vector must ignore, read in its own cycle
  task automatic ignored_write(input logic [2:0] region, input logic [4:0] index);
    bench_write_enable = 1'b1;
    bench_write_region = region;
    bench_write_index = index;
    bench_write_data = 32'hdeadbeef;
    bench_read_region = region;
    bench_read_index = index;
    bench_exchange_index = index;
    #1;
    check($sformatf("ignored write read %0d[%0d]", region, index), {32'h0, vector_read_data[31:0]}, {32'h0, expected_element(int'(region), int'(index))});
    check($sformatf("ignored write exchange [%0d]", index), {32'h0, exchange_read_data[31:0]}, {32'h0, expected_element(4, int'(index))});
    @(negedge clk);
    bench_write_enable = 1'b0;
    bench_read_region = REGION_NONE;
  endtask

  // Vector port rules that need a second writer
  task automatic vector_port_tests();
    logic [31:0] stored;
    stored = expect_partial[0];

    // Lowest lane wins: the bench port (0) and the lane (1) write BR[5]
    issue_word(CLASS_VST, {1'b0, REGION_BR}, 6'd5, 4'd0);
    repeat (9) @(negedge clk);
    bench_write_enable = 1'b1;
    bench_write_region = REGION_BR;
    bench_write_index = 5'd5;
    bench_write_data = 32'h12345678;
    #1;
    check("lane writes with the bench", {63'h0, lane_write_enable}, 64'h1);
    @(negedge clk);
    bench_write_enable = 1'b0;
    expect_vector[2][5] = 32'h12345678;

    // A lane write and an event write meet on BR[6]; the lane wins
    issue_word(CLASS_VST, {1'b0, REGION_BR}, 6'd6, 4'd0);
    repeat (9) @(negedge clk);
    event_write = 1'b1;
    event_write_index = 5'd6;
    event_write_data = 32'haaaa5555;
    #1;
    check("lane writes with the event unit", {63'h0, lane_write_enable}, 64'h1);
    @(negedge clk);
    event_write = 1'b0;
    expect_vector[2][6] = stored;

    // Different elements in one cycle both land
    issue_word(CLASS_VST, {1'b0, REGION_XR}, 6'd7, 4'd0);
    repeat (9) @(negedge clk);
    bench_write_enable = 1'b1;
    bench_write_region = REGION_XR;
    bench_write_index = 5'd8;
    bench_write_data = 32'h3c003c00;
    @(negedge clk);
    bench_write_enable = 1'b0;
    expect_vector[3][7] = stored;
    expect_vector[3][8] = 32'h3c003c00;

    // Read-only regions, codes 6 and 7, and indices beyond a region ignore
    // lane writes, and a read in the same cycle is not forwarded
    ignored_write(REGION_INJ, 5'd0);
    ignored_write(REGION_BG, 5'd0);
    ignored_write(3'd6, 5'd0);
    ignored_write(REGION_W, 5'd24);
    ignored_write(REGION_XC, 5'd31);
    repeat (12) @(negedge clk);
    check_vector("ports");

    // In its write cycle a lane write reaches the bench's read and exchange
    // ports, and a bench write with the lane's on XC[10] wins there
    issue_word(CLASS_VST, {1'b0, REGION_BR}, 6'd9, 4'd0);
    repeat (9) @(negedge clk);
    bench_read_region = REGION_BR;
    bench_read_index = 5'd9;
    #1;
    check("forward lane write", {63'h0, lane_write_enable}, 64'h1);
    check("forward to the read port", {32'h0, vector_read_data[31:0]}, {32'h0, stored});
    @(negedge clk);
    bench_read_region = REGION_NONE;
    expect_vector[2][9] = stored;
    issue_word(CLASS_VST, {1'b0, REGION_XC}, 6'd10, 4'd0);
    repeat (9) @(negedge clk);
    bench_exchange_index = 5'd10;
    #1;
    check("forward to the exchange port", {32'h0, exchange_read_data[31:0]}, {32'h0, stored});
    bench_write_enable = 1'b1;
    bench_write_region = REGION_XC;
    bench_write_index = 5'd10;
    bench_write_data = 32'h40a00000;
    #1;
    check("forward lowest port to the exchange port", {32'h0, exchange_read_data[31:0]}, 64'h40a00000);
    @(negedge clk);
    bench_write_enable = 1'b0;
    expect_vector[4][10] = 32'h40a00000;

    // The lane reads XR[12] in the cycle in which the bench and the lane
    // itself write it, and takes the bench's value
    issue_word(CLASS_VST, {1'b0, REGION_XR}, 6'd12, 4'd0);
    repeat (7) @(negedge clk);
    issue_word(CLASS_VLD, {1'b0, REGION_XR}, 6'd12, 4'd1);
    @(negedge clk);
    check("lane write with the forwarded read", {63'h0, lane_write_enable}, 64'h1);
    bench_write_enable = 1'b1;
    bench_write_region = REGION_XR;
    bench_write_index = 5'd12;
    bench_write_data = 32'hc1230000;
    @(negedge clk);
    bench_write_enable = 1'b0;
    repeat (8) @(negedge clk);
    issue_word(CLASS_VST, {1'b0, REGION_BR}, 6'd13, 4'd1);
    repeat (12) @(negedge clk);
    expect_vector[3][12] = 32'hc1230000;
    expect_vector[2][13] = 32'hc1230000;
    check_vector("forward");

    // Arrival flags and the zero fill of a short packet
    arrival_clear = 1'b1;
    @(negedge clk);
    arrival_clear = 1'b0;
    @(negedge clk);
    check("arrived after clear", {40'h0, arrived}, 64'h0);
    inject_write = 1'b1;
    inject_pair = 4'd2;
    inject_data = 64'h40000000_bf800000;
    @(negedge clk);
    inject_write = 1'b0;
    @(negedge clk);
    check("arrived after pair 2", {40'h0, arrived}, 64'h30);
    expect_vector[1][4] = 32'hbf800000;
    expect_vector[1][5] = 32'h40000000;
    inject_fill_zero = 1'b1;
    inject_pair = 4'd3;
    @(negedge clk);
    inject_fill_zero = 1'b0;
    @(negedge clk);
    check("arrived after fill", {40'h0, arrived}, 64'hffffF0);
    for (int element = 6; element < 24; element++) begin
      expect_vector[1][element] = 32'h0;
    end
    arrival_clear = 1'b1;
    inject_write = 1'b1;
    inject_pair = 4'd11;
    inject_data = 64'h0;
    @(negedge clk);
    arrival_clear = 1'b0;
    inject_write = 1'b0;
    @(negedge clk);
    check("arrived with clear and write", {40'h0, arrived}, 64'hc00000);
    check_vector("arrival");
  endtask

  initial begin
    string path;
    int    gated_before;

    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case= given");
    end
    read_case(path);

    // Reset, with the lane clock forced open
    repeat (4) @(negedge clk);
    check("clock gate open in reset", {63'h0, u_lane.clock_enable}, 64'h1);
    gated_before = gated_edges;
    repeat (2) @(negedge clk);
    check("gated clock runs in reset", 64'(gated_edges - gated_before), 64'h2);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    check("busy after reset", {63'h0, busy}, 64'h0);
    check("arrived after reset", {40'h0, arrived}, 64'h0);

    load_state();

    // Program, word 0 in the issue register two cycles from now
    @(negedge clk);
    start_cycle = cycle + 2;
    running = 1'b1;
    while (next_word < words.size() || next_start < starts.size() || next_load < loads.size()) begin
      @(posedge clk);
    end
    repeat (20) @(negedge clk);
    running = 1'b0;

    check("first busy cycle", 64'(first_busy), 64'(words[0].cycle));
    check("last busy cycle", 64'(last_busy), 64'(last_active + 10));
    check("pivots seen", 64'(next_pivot), 64'(pivots.size()));
    check("factor writes left", 64'(factor_writes.size()), 64'h0);
    check("partial writes left", 64'(partial_writes.size()), 64'h0);
    check("vector writes left", 64'(vector_writes.size()), 64'h0);

    // Clock gate closed while idle
    gated_before = gated_edges;
    repeat (5) @(negedge clk);
    check("gated clock stops when idle", 64'(gated_edges - gated_before), 64'h0);

    // State
    for (int address = 0; address < 64; address++) begin
      check($sformatf("bank %0d", address), u_lane.u_bank.u_macro.memory[address], expect_bank[address]);
    end
    for (int register = 0; register < 12; register++) begin
      check($sformatf("partial %0d", register), {32'h0, u_lane.partial_sum[register]}, {32'h0, expect_partial[register]});
    end
    check("restored bits", u_lane.restored, expect_restored);

    // The lane reads no region after a NOP, which frees the shared region
    // select for the bench port
    issue_word(CLASS_NOP, 4'd0, 6'd0, 4'd0);
    repeat (2) @(negedge clk);
    check("lane read region after NOP", {61'h0, lane_read_region}, {61'h0, REGION_NONE});
    check_vector("final");

    vector_port_tests();

    // A core reset clears the restored bits
    check("restored bits before reset", {63'h0, |u_lane.restored}, {63'h0, |expect_restored});
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check("restored bits after reset", u_lane.restored, 64'h0);

    $display("RESULT %s words=%0d pivots=%0d checks=%0d errors=%0d", path, words.size(), pivots.size(), checks, errors);
    if (errors != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

  // Time-out
  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
