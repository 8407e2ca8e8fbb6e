// ==== nsv_fadd.sv: pipelined FP32 adder ====================================

module nsv_fadd (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  typedef struct packed {
    logic nan;
    logic infinity;
    logic infinity_sign;
    logic zero_sign;
  } outcome_t;

  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    logic [4:0] count;
    count = 5'd27;
    for (int index = 0; index < 27; index++) begin
      if (value[index]) begin
        count = 5'(26 - index);
      end
    end
    return count;
  endfunction

  // ---- Operand registers --------------------------------------------------

  logic [31:0] first;
  logic [31:0] second;

  always_ff @(posedge clk) begin
    if (enable) begin
      first <= operand_a;
      second <= operand_b;
    end
  end

  // ---- Stage 1: classes, order and alignment ------------------------------

  logic first_zero;
  logic second_zero;
  logic first_full;
  logic second_full;
  logic first_nan;
  logic second_nan;
  logic first_infinite;
  logic second_infinite;
  outcome_t outcome;

  assign first_zero = first[30:23] == 8'd0;
  assign second_zero = second[30:23] == 8'd0;
  assign first_full = first[30:23] == 8'd255;
  assign second_full = second[30:23] == 8'd255;
  assign first_nan = first_full & (first[22:0] != 23'd0);
  assign second_nan = second_full & (second[22:0] != 23'd0);
  assign first_infinite = first_full & (first[22:0] == 23'd0);
  assign second_infinite = second_full & (second[22:0] == 23'd0);

  // Special results
  assign outcome.nan = first_nan | second_nan | (first_infinite & second_infinite & (first[31] ^ second[31]));
  assign outcome.infinity = first_infinite | second_infinite;
  assign outcome.infinity_sign = first_infinite ? first[31] : second[31];
  assign outcome.zero_sign = first[31] & second[31];

  // Flushed inputs compare as zero, and the larger magnitude goes first, so
  // a subtraction never turns negative.
  logic [30:0] first_magnitude;
  logic [30:0] second_magnitude;
  logic        swap;
  logic [7:0]  larger_exponent;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0]  exponent_difference;
  logic [4:0]  alignment_shift;
  logic [26:0] aligned_full;
  logic        shifted_out;

  assign first_magnitude = first_zero ? 31'd0 : first[30:0];
  assign second_magnitude = second_zero ? 31'd0 : second[30:0];
  assign swap = second_magnitude > first_magnitude;

  assign larger_exponent = swap ? second[30:23] : first[30:23];
  assign larger_significand = swap ? {~second_zero, second_magnitude[22:0]} : {~first_zero, first_magnitude[22:0]};
  assign smaller_significand = swap ? {~first_zero, first_magnitude[22:0]} : {~second_zero, second_magnitude[22:0]};
  assign exponent_difference = swap ? second[30:23] - first[30:23] : first[30:23] - second[30:23];
  assign alignment_shift = exponent_difference > 8'd26 ? 5'd26 : exponent_difference[4:0];

  // Guard, round and sticky places below the significand
  assign aligned_full = {smaller_significand, 3'b000} >> alignment_shift;
  assign shifted_out = ({smaller_significand, 3'b000} & ~(27'h7ffffff << alignment_shift)) != 27'd0;

  logic [23:0] stage1_larger;
  logic [26:0] stage1_smaller;
  logic [7:0]  stage1_exponent;
  logic        stage1_subtract;
  logic        stage1_sign;
  outcome_t    stage1_outcome;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_larger <= larger_significand;
      stage1_smaller <= {aligned_full[26:1], aligned_full[0] | shifted_out};
      stage1_exponent <= larger_exponent;
      stage1_subtract <= first[31] ^ second[31];
      stage1_sign <= swap ? second[31] : first[31];
      stage1_outcome <= outcome;
    end
  end

  // ---- Stage 2: add and count leading zeros -------------------------------

  logic [27:0] raw_sum;

  assign raw_sum = stage1_subtract ? {1'b0, stage1_larger, 3'b000} - {1'b0, stage1_smaller}
                                   : {1'b0, stage1_larger, 3'b000} + {1'b0, stage1_smaller};

  logic [27:0] stage2_sum;
  logic [4:0]  stage2_leading_zeros;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  outcome_t    stage2_outcome;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_sum <= raw_sum;
      stage2_leading_zeros <= leading_zeros(raw_sum[26:0]);
      stage2_exponent <= stage1_exponent;
      stage2_sign <= stage1_sign;
      stage2_outcome <= stage1_outcome;
    end
  end

  // ---- Stage 3: normalize and round ---------------------------------------

  logic [26:0] shifted_sum;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        sum_zero;
  logic        round_up;
  logic [24:0] rounded_significand;
  logic [9:0]  rounded_exponent;
  logic [31:0] rounded_result;

  assign shifted_sum = stage2_sum[26:0] << stage2_leading_zeros;
  assign sum_zero = stage2_sum == 28'd0;

  // Carry out of the top, or a left shift by the count
  always_comb begin
    if (stage2_sum[27]) begin
      significand = stage2_sum[27:4];
      guard = stage2_sum[3];
      sticky = stage2_sum[2:0] != 3'd0;
      exponent = {2'b00, stage2_exponent} + 10'd1;
    end else begin
      significand = shifted_sum[26:3];
      guard = shifted_sum[2];
      sticky = shifted_sum[1:0] != 2'd0;
      exponent = {2'b00, stage2_exponent} - {5'd0, stage2_leading_zeros};
    end
  end

  assign round_up = guard & (sticky | significand[0]);
  assign rounded_significand = {1'b0, significand} + 25'(round_up);
  assign rounded_exponent = exponent + 10'(rounded_significand[24]);

  // Special results first, then overflow and flush
  always_comb begin
    if (stage2_outcome.nan) begin
      rounded_result = QUIET_NAN;
    end else if (stage2_outcome.infinity) begin
      rounded_result = {stage2_outcome.infinity_sign, 8'hff, 23'd0};
    end else if (sum_zero) begin
      rounded_result = {stage2_outcome.zero_sign, 31'd0};
    end else if (~rounded_exponent[9] & (rounded_exponent[8:0] >= 9'd255)) begin
      rounded_result = {stage2_sign, 8'hff, 23'd0};
    end else if (rounded_exponent[9] | (rounded_exponent == 10'd0)) begin
      rounded_result = {stage2_sign, 31'd0};
    end else if (rounded_significand[24]) begin
      rounded_result = {stage2_sign, rounded_exponent[7:0], 23'd0};
    end else begin
      rounded_result = {stage2_sign, rounded_exponent[7:0], rounded_significand[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      result <= rounded_result;
    end
  end

endmodule
