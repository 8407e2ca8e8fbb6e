// ==== tb_nsv_fadd.sv: vector testbench of the adder ========================

module tb_nsv_fadd;

  localparam int LATENCY = 3;

  logic        clk;
  logic        enable;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] result;

  nsv_fadd dut (
    .clk       (clk),
    .enable    (enable),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .result    (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---- Vectors ------------------------------------------------------------

  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_result [$];

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      fields = $fscanf(file, "%h %h %h\n", a, b, r);
      if (fields != 3) begin
        break;
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_result.push_back(r);
    end
    $fclose(file);
    if (vector_a.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // ---- Stimulus and check -------------------------------------------------

  int          expected_index [$];
  int          checked;
  int          mismatches;
  logic [31:0] held_result;

  task automatic check_index(input int index);
    checked++;
    if (result !== vector_result[index]) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH fadd %08x %08x: got %08x expected %08x",
                 vector_a[index], vector_b[index], result, vector_result[index]);
      end
    end
  endtask

  initial begin
    string path;
    int    issued;
    int    pending;
    int    index;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/fadd.vec";
    end
    load_vectors(path);

    checked = 0;
    mismatches = 0;
    issued = 0;
    pending = 0;
    enable = 1'b0;
    operand_a = '0;
    operand_b = '0;

    while (issued < vector_a.size() || pending > 0) begin
      @(negedge clk);
      held_result = result;
      enable = ($urandom_range(99) < 85);
      if (enable && issued < vector_a.size()) begin
        operand_a = vector_a[issued];
        operand_b = vector_b[issued];
        expected_index.push_back(issued);
        issued++;
        pending++;
      end else begin
        operand_a = $urandom();
        operand_b = $urandom();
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
        $display("MISMATCH fadd result changed with enable low");
      end
    end

    $display("tb_nsv_fadd: %0d vectors, %0d checked, %0d mismatches", vector_a.size(), checked, mismatches);
    if (mismatches != 0 || checked != vector_a.size()) begin
      $fatal(1, "tb_nsv_fadd failed");
    end
    $finish;
  end

endmodule
