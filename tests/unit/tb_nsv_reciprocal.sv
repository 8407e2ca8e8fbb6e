// ==== tb_nsv_reciprocal.sv: vector testbench of the reciprocal =============

module tb_nsv_reciprocal;

  localparam int LATENCY = 7;

  logic        clk;
  logic        rst;
  logic        start;
  logic [31:0] divisor;
  logic [31:0] result;
  logic        singular;
  logic        done;

  nsv_reciprocal dut (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .divisor  (divisor),
    .result   (result),
    .singular (singular),
    .done     (done)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---- Vectors ------------------------------------------------------------

  logic [31:0] vector_divisor [$];
  logic [31:0] vector_result [$];
  logic        vector_singular [$];

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] d;
    logic [31:0] r;
    logic [3:0]  s;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      fields = $fscanf(file, "%h %h %h\n", d, r, s);
      if (fields != 3) begin
        break;
      end
      vector_divisor.push_back(d);
      vector_result.push_back(r);
      vector_singular.push_back(s[0]);
    end
    $fclose(file);
    if (vector_divisor.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // ---- Stimulus and check -------------------------------------------------

  int checked;
  int mismatches;
  int aborted;

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10) begin
      $display("MISMATCH reciprocal %s", message);
    end
  endtask

  // Called at a falling edge. Pulses start with the operand, then checks
  // that done rises exactly LATENCY edges later with the expected result.
  task automatic run_vector(input int index);
    start = 1'b1;
    divisor = vector_divisor[index];
    @(negedge clk);
    start = 1'b0;
    divisor = $urandom();
    for (int edge_count = 0; edge_count < LATENCY; edge_count++) begin
      if (done !== 1'b0) begin
        fail($sformatf("%08x: done after %0d edges", vector_divisor[index], edge_count));
      end
      @(negedge clk);
    end
    checked++;
    if (done !== 1'b1) begin
      fail($sformatf("%08x: no done after %0d edges", vector_divisor[index], LATENCY));
    end
    if (result !== vector_result[index] || singular !== vector_singular[index]) begin
      fail($sformatf("%08x: got %08x singular %0d expected %08x singular %0d", vector_divisor[index],
                     result, singular, vector_result[index], vector_singular[index]));
    end
  endtask

  // A reset in flight must cancel the done pulse.
  task automatic reset_in_flight(input int index);
    int wait_cycles;
    wait_cycles = $urandom_range(LATENCY - 1);
    start = 1'b1;
    divisor = vector_divisor[index];
    @(negedge clk);
    start = 1'b0;
    repeat (wait_cycles) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (LATENCY + 1) begin
      if (done !== 1'b0) begin
        fail("done after a reset in flight");
      end
      @(negedge clk);
    end
    aborted++;
  endtask

  initial begin
    string path;
    int    idle_cycles;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/recip.vec";
    end
    load_vectors(path);

    checked = 0;
    mismatches = 0;
    aborted = 0;
    start = 1'b0;
    divisor = '0;
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < vector_divisor.size(); index++) begin
      if (index % 1000 == 999) begin
        reset_in_flight(index);
      end
      run_vector(index);
      // The next start comes while done is high, in the cycle after, or later
      idle_cycles = $urandom_range(99) < 30 ? 0 : $urandom_range(99) < 70 ? 1 : $urandom_range(5);
      repeat (idle_cycles) begin
        @(negedge clk);
        if (done !== 1'b0) begin
          fail("done held longer than one cycle");
        end
      end
    end

    $display("tb_nsv_reciprocal: %0d vectors, %0d checked, %0d resets in flight, %0d mismatches",
             vector_divisor.size(), checked, aborted, mismatches);
    if (mismatches != 0 || checked != vector_divisor.size()) begin
      $fatal(1, "tb_nsv_reciprocal failed");
    end
    $finish;
  end

endmodule
