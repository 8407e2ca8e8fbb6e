// ==== tb_nsv_fma.sv: vector testbench of the fused multiply-add ============

module tb_nsv_fma;

  localparam int LATENCY = 7;
  localparam int LANES = 3;

  logic        clk;
  logic        enable;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        negate;
  logic [31:0] result;
  logic [31:0] write_data;
  logic        raw_write;
  logic [31:0] raw_value;
  logic        expected_raw;
  logic [31:0] expected_raw_value;

  // No forward here: the lane testbench and the block's bench cover it
  nsv_fma #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .enable           (enable),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operand_c        (operand_c),
    .negate           (negate),
    .forward_select_a ('0),
    .forward_select_b ('0),
    .forward_data     ('0),
    .raw_write        (raw_write),
    .raw_value        (raw_value),
    .result           (result),
    .write_data       (write_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---- Vectors ------------------------------------------------------------

  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic        vector_negate [$];
  logic [31:0] vector_result [$];

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [3:0]  n;
    logic [31:0] r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h\n", a, b, c, n, r);
      if (fields != 5) begin
        break;
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_c.push_back(c);
      vector_negate.push_back(n[0]);
      vector_result.push_back(r);
    end
    $fclose(file);
    if (vector_a.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // ---- Stimulus and check -------------------------------------------------

  // Each enabled edge moves one entry along the expected pipeline. The
  // addend of an entry is presented three enabled edges after its
  // multiplicands. With the enable low the result must hold, and the inputs
  // carry noise.
  localparam int ADDEND_DELAY = 3;

  int          expected_index [$];
  int          checked;
  int          mismatches;
  logic [31:0] held_result;
  logic [31:0] held_write_data;

  task automatic check_index(input int index);
    checked++;
    if (write_data !== (expected_raw ? expected_raw_value : result)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH fma write data %08x with raw %0d %08x and result %08x",
                 write_data, expected_raw, expected_raw_value, result);
      end
    end
    if (result !== vector_result[index]) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH fma %08x %08x %08x negate %0d: got %08x expected %08x",
                 vector_a[index], vector_b[index], vector_c[index], vector_negate[index],
                 result, vector_result[index]);
      end
    end
  endtask

  initial begin
    string path;
    int    issued;
    int    pending;
    int    index;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/fma.vec";
    end
    load_vectors(path);

    checked = 0;
    mismatches = 0;
    issued = 0;
    pending = 0;
    enable = 1'b0;
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    negate = 1'b0;
    raw_write = 1'b0;
    raw_value = '0;
    expected_raw = 1'b0;
    expected_raw_value = '0;

    while (issued < vector_a.size() || pending > 0) begin
      @(negedge clk);
      held_result = result;
      held_write_data = write_data;
      enable = ($urandom_range(99) < 85);

      // Addend of the entry three enabled edges back
      index = -1;
      if (enable && expected_index.size() >= ADDEND_DELAY) begin
        index = expected_index[expected_index.size() - ADDEND_DELAY];
      end
      operand_c = (index >= 0) ? vector_c[index] : $urandom();

      // Raw write of the entry now in the round stage
      raw_write = 1'($urandom_range(1));
      raw_value = $urandom();
      if (enable) begin
        expected_raw = raw_write;
        expected_raw_value = raw_value;
      end

      // Multiplicands of the next entry
      if (enable && issued < vector_a.size()) begin
        operand_a = vector_a[issued];
        operand_b = vector_b[issued];
        negate = vector_negate[issued];
        expected_index.push_back(issued);
        issued++;
        pending++;
      end else begin
        operand_a = $urandom();
        operand_b = $urandom();
        negate = 1'($urandom_range(1));
        if (enable) begin
          expected_index.push_back(-1);
        end
      end

      @(posedge clk);
      #1;
      if (enable) begin
        if (expected_index.size() > LATENCY) begin
          index = expected_index.pop_front();
          if (index >= 0) begin
            pending--;
            check_index(index);
          end
        end
      end else if (result !== held_result) begin
        mismatches++;
        $display("MISMATCH fma result changed with enable low");
      end else if (write_data !== held_write_data) begin
        mismatches++;
        $display("MISMATCH fma write data changed with enable low");
      end
    end

    $display("tb_nsv_fma: %0d vectors, %0d checked, %0d mismatches", vector_a.size(), checked, mismatches);
    if (mismatches != 0 || checked != vector_a.size()) begin
      $fatal(1, "tb_nsv_fma failed");
    end
    $finish;
  end

endmodule
