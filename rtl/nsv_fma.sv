// ==== nsv_fma.sv: pipelined FP32 fused multiply-add ========================

module nsv_fma #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                enable,
  input  logic [31:0]         operand_a,
  input  logic [31:0]         operand_b,
  input  logic [31:0]         operand_c,
  input  logic                negate,
  input  logic [LANES-1:0]    forward_select_a,
  input  logic [LANES-1:0]    forward_select_b,
  input  logic [32*LANES-1:0] forward_data,
  input  logic                raw_write,
  input  logic [31:0]         raw_value,
  output logic [31:0]         result,
  output logic [31:0]         write_data
);

  // The Booth rows are summed as unsigned numbers, so the carry-save pair
  // exceeds the product by a constant, removed with PRODUCT_OFFSET_NEGATED.
  localparam int ROWS = 13;
  localparam int PRODUCT_WIDTH = 49;
  localparam int WINDOW_WIDTH = 75;
  localparam int SHIFT_LIMIT = 73;
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_OFFSET_NEGATED = 49'h1_5555_5600_0000;
  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  typedef struct packed {
    logic nan;
    logic infinity;
    logic infinity_sign;
    logic zero_sign;
  } outcome_t;

  function automatic logic [PRODUCT_WIDTH-1:0] carry_save_sum(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] carry_save_carry(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [6:0] leading_one(input logic [WINDOW_WIDTH-1:0] value);
    logic [6:0] position;
    position = '0;
    for (int index = 0; index < WINDOW_WIDTH; index++) begin
      if (value[index]) begin
        position = index[6:0];
      end
    end
    return position;
  endfunction

  // ---- Operand registers --------------------------------------------------

  // Two copies of the multiplicand fraction, one for Booth rows 0 to 6 and
  // one for rows 7 to 12, to keep each register under 24 loads. The keep
  // attribute stops synthesis from joining the equal registers again.
  (* keep *) logic [22:0] multiplicand_low_rows;
  (* keep *) logic [22:0] multiplicand_high_rows;
  logic [7:0]  multiplicand_exponent;
  logic        multiplicand_sign;
  logic [31:0] multiplier;
  logic        negate_product;

  always_ff @(posedge clk) begin
    if (enable) begin
      multiplicand_low_rows <= operand_a[22:0];
      multiplicand_high_rows <= operand_a[22:0];
      multiplicand_exponent <= operand_a[30:23];
      multiplicand_sign <= operand_a[31];
      multiplier <= operand_b;
      negate_product <= negate;
    end
  end

  // ---- Forward selects ----------------------------------------------------

  // A lane's vector write of the cycle after this edge replaces an operand
  // read before that write reached the vector. The top bit of each select
  // takes the operand register, and each copy drives one operand field.
  (* keep *) logic [LANES:0] forward_low_rows;
  (* keep *) logic [LANES:0] forward_high_rows;
  (* keep *) logic [LANES:0] forward_exponent;
  (* keep *) logic [LANES:0] forward_multiplier_low;
  (* keep *) logic [LANES:0] forward_multiplier_high;

  always_ff @(posedge clk) begin
    if (enable) begin
      forward_low_rows <= {~(|forward_select_a), forward_select_a};
      forward_high_rows <= {~(|forward_select_a), forward_select_a};
      forward_exponent <= {~(|forward_select_a), forward_select_a};
      forward_multiplier_low <= {~(|forward_select_b), forward_select_b};
      forward_multiplier_high <= {~(|forward_select_b), forward_select_b};
    end
  end

  function automatic logic [31:0] forward_word(
    input logic [LANES:0]      select,
    input logic [31:0]         own,
    input logic [32*LANES-1:0] data
  );
    logic [31:0] value;
    value = {32{select[LANES]}} & own;
    for (int lane = 0; lane < LANES; lane++) begin
      value = value | ({32{select[lane]}} & data[32*lane +: 32]);
    end
    return value;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] low_rows_word;
  logic [31:0] high_rows_word;
  logic [31:0] exponent_word;
  logic [31:0] multiplier_low_word;
  logic [31:0] multiplier_high_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] fraction_low_rows;
  logic [22:0] fraction_high_rows;
  logic [7:0]  a_exponent;
  logic        a_sign;
  logic [31:0] b_word;

  assign low_rows_word        = forward_word(forward_low_rows, {9'd0, multiplicand_low_rows}, forward_data);
  assign high_rows_word       = forward_word(forward_high_rows, {9'd0, multiplicand_high_rows}, forward_data);
  assign exponent_word        = forward_word(forward_exponent, {multiplicand_sign, multiplicand_exponent, 23'd0}, forward_data);
  assign multiplier_low_word  = forward_word(forward_multiplier_low, {16'd0, multiplier[15:0]}, forward_data);
  assign multiplier_high_word = forward_word(forward_multiplier_high, {multiplier[31:16], 16'd0}, forward_data);

  assign fraction_low_rows  = low_rows_word[22:0];
  assign fraction_high_rows = high_rows_word[22:0];
  assign a_exponent         = exponent_word[30:23];
  assign a_sign             = exponent_word[31];
  assign b_word             = {multiplier_high_word[31:16], multiplier_low_word[15:0]};

  // ---- Multiply 1: product class and exponent -----------------------------

  logic a_exponent_zero;
  logic a_exponent_full;
  logic a_fraction_zero;
  logic b_exponent_zero;
  logic b_exponent_full;
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic product_infinite;
  logic product_zero;
  logic product_invalid;
  logic product_sign;
  logic [9:0] exponent_sum;

  assign a_exponent_zero = a_exponent == 8'd0;
  assign a_exponent_full = a_exponent == 8'd255;
  assign a_fraction_zero = fraction_low_rows == 23'd0;
  assign b_exponent_zero = b_word[30:23] == 8'd0;
  assign b_exponent_full = b_word[30:23] == 8'd255;

  assign a_nan = a_exponent_full & ~a_fraction_zero;
  assign b_nan = b_exponent_full & (b_word[22:0] != 23'd0);
  assign a_infinite = a_exponent_full & a_fraction_zero;
  assign b_infinite = b_exponent_full & (b_word[22:0] == 23'd0);
  assign product_infinite = a_infinite | b_infinite;
  assign product_zero = a_exponent_zero | b_exponent_zero;
  assign product_invalid = a_nan | b_nan | (product_infinite & product_zero);
  assign product_sign = a_sign ^ b_word[31] ^ negate_product;
  assign exponent_sum = {2'b00, a_exponent} + {2'b00, b_word[30:23]};

  // ---- Multiply 1: Booth rows ---------------------------------------------

  logic [26:0] booth_bits;
  logic [24:0] row_selected [ROWS];
  logic [ROWS-1:0] row_negative;
  logic [PRODUCT_WIDTH-1:0] partial_product [ROWS];

  // Multiplier with its hidden one, a zero below and two above
  assign booth_bits = {2'b00, 1'b1, b_word[22:0], 1'b0};

  for (genvar row = 0; row < ROWS; row++) begin : booth
    logic [2:0]  triplet;
    logic        select_one;
    logic        select_two;
    logic [23:0] multiplicand;

    assign triplet = booth_bits[2*row+2 -: 3];
    assign select_one = triplet[1] ^ triplet[0];
    assign select_two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign row_negative[row] = triplet[2] & ~(triplet[1] & triplet[0]);

    if (row < 7) begin : low_copy
      assign multiplicand = {1'b1, fraction_low_rows};
    end else begin : high_copy
      assign multiplicand = {1'b1, fraction_high_rows};
    end

    assign row_selected[row] = (({25{select_one}} & {1'b0, multiplicand})
                              | ({25{select_two}} & {multiplicand, 1'b0}))
                              ^ {25{row_negative[row]}};
  end

  // Each row carries the negation bit of the row below it, and its own sign
  // as an inverted bit above it. The top row is never negative.
  assign partial_product[0] = PRODUCT_WIDTH'({~row_negative[0], row_selected[0]});

  for (genvar row = 1; row < ROWS - 1; row++) begin : row_place
    assign partial_product[row] = PRODUCT_WIDTH'({~row_negative[row], row_selected[row], 1'b0, row_negative[row-1]}) << (2 * row - 2);
  end

  assign partial_product[ROWS-1] = PRODUCT_WIDTH'({row_selected[ROWS-1][23:0], 1'b0, row_negative[ROWS-2]}) << 22;

  // ---- Multiply 1: partial product tree -----------------------------------

  logic [PRODUCT_WIDTH-1:0] level1 [8];
  logic [PRODUCT_WIDTH-1:0] level2 [6];
  logic [PRODUCT_WIDTH-1:0] level3 [4];
  logic [PRODUCT_WIDTH-1:0] level4 [2];

  for (genvar group = 0; group < 4; group++) begin : tree_level1
    assign level1[2*group] = carry_save_sum(partial_product[3*group], partial_product[3*group+1], partial_product[3*group+2]);
    assign level1[2*group+1] = carry_save_carry(partial_product[3*group], partial_product[3*group+1], partial_product[3*group+2]);
  end

  assign level2[0] = carry_save_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_save_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = carry_save_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_save_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = carry_save_sum(level1[6], level1[7], partial_product[12]);
  assign level2[5] = carry_save_carry(level1[6], level1[7], partial_product[12]);

  assign level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = carry_save_sum(level2[3], level2[4], level2[5]);
  assign level3[3] = carry_save_carry(level2[3], level2[4], level2[5]);

  assign level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);

  // ---- Multiply 1 registers -----------------------------------------------

  // The tree's last level is left to multiply 2, so that the forwarded
  // operands fit this stage. Three rows are registered, without the bits of
  // the two carry rows that the row placement holds at zero.
  logic [PRODUCT_WIDTH-1:0] multiply1_sum;
  logic [42:6]  multiply1_carry_middle;
  logic         multiply1_carry_bit4;
  logic [48:19] multiply1_rest_upper;
  logic         multiply1_rest_bit17;
  logic [9:0]  multiply1_exponent_sum;
  logic        multiply1_product_zero;
  logic        multiply1_product_infinite;
  logic        multiply1_product_invalid;
  logic        multiply1_product_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      multiply1_sum <= level4[0];
      multiply1_carry_middle <= level4[1][42:6];
      multiply1_carry_bit4 <= level4[1][4];
      multiply1_rest_upper <= level3[3][48:19];
      multiply1_rest_bit17 <= level3[3][17];
      multiply1_exponent_sum <= exponent_sum;
      multiply1_product_zero <= product_zero;
      multiply1_product_infinite <= product_infinite;
      multiply1_product_invalid <= product_invalid;
      multiply1_product_sign <= product_sign;
    end
  end

  // ---- Multiply 2: last tree level and product offset ---------------------

  logic [PRODUCT_WIDTH-1:0] tree_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] tree_merged_sum;
  logic [PRODUCT_WIDTH-1:6] tree_merged_carry;

  logic [PRODUCT_WIDTH-1:0] multiply1_carry;
  logic [PRODUCT_WIDTH-1:0] multiply1_rest;

  assign multiply1_carry = {6'd0, multiply1_carry_middle, 1'b0, multiply1_carry_bit4, 4'd0};
  assign multiply1_rest = {multiply1_rest_upper, 1'b0, multiply1_rest_bit17, 17'd0};

  assign tree_sum = carry_save_sum(multiply1_sum, multiply1_carry, multiply1_rest);
  assign tree_carry = carry_save_carry(multiply1_sum, multiply1_carry, multiply1_rest);

  // Bit 6 of the carry is always zero, so a half adder on column 5 moves the
  // lone carry bit up and leaves the carry vector without gaps.
  assign tree_merged_sum = {tree_sum[PRODUCT_WIDTH-1:6], tree_sum[5] ^ tree_carry[5], tree_sum[4:0]};
  assign tree_merged_carry = {tree_carry[PRODUCT_WIDTH-1:7], tree_sum[5] & tree_carry[5]};

  // Above bit 48 the merged sum is all ones and the merged carry is zero.
  logic [PRODUCT_WIDTH-1:0] offset_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] offset_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign offset_sum = tree_merged_sum ^ {tree_merged_carry, 6'd0} ^ PRODUCT_OFFSET_NEGATED;
  assign offset_carry = (tree_merged_sum & {tree_merged_carry, 6'd0})
                      | (tree_merged_sum & PRODUCT_OFFSET_NEGATED)
                      | ({tree_merged_carry, 6'd0} & PRODUCT_OFFSET_NEGATED);

  // The exponent offsets of the alignment are prepared here, off the
  // alignment path.
  logic [PRODUCT_WIDTH-1:0] multiply3_sum;
  logic [PRODUCT_WIDTH:7]   multiply3_carry;
  logic [9:0]  multiply3_distance_base;
  logic [9:0]  multiply3_exponent_base;
  logic        multiply3_product_zero;
  logic        multiply3_product_infinite;
  logic        multiply3_product_invalid;
  logic        multiply3_product_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      multiply3_sum <= offset_sum;
      multiply3_carry <= offset_carry[PRODUCT_WIDTH-1:6];
      multiply3_distance_base <= multiply1_exponent_sum - 10'd101;
      multiply3_exponent_base <= multiply1_exponent_sum - 10'd100;
      multiply3_product_zero <= multiply1_product_zero;
      multiply3_product_infinite <= multiply1_product_infinite;
      multiply3_product_invalid <= multiply1_product_invalid;
      multiply3_product_sign <= multiply1_product_sign;
    end
  end

  // ---- Align: addend taken ------------------------------------------------

  // The addend arrives in this cycle, three edges after the multiplicands,
  // from registers of the lane, so that the lane can forward a result into
  // it. It is not registered here.
  logic [31:0] addend;

  assign addend = operand_c;

  // ---- Align: addend class and special results ----------------------------

  logic c_exponent_zero;
  logic c_exponent_full;
  logic c_nan;
  logic c_infinite;
  logic addend_sign;
  logic subtract;
  outcome_t align_outcome;

  assign c_exponent_zero = addend[30:23] == 8'd0;
  assign c_exponent_full = addend[30:23] == 8'd255;
  assign c_nan = c_exponent_full & (addend[22:0] != 23'd0);
  assign c_infinite = c_exponent_full & (addend[22:0] == 23'd0);
  assign addend_sign = addend[31];
  assign subtract = multiply3_product_sign ^ addend_sign;

  assign align_outcome.nan = multiply3_product_invalid | c_nan
                           | (multiply3_product_infinite & c_infinite & subtract);
  assign align_outcome.infinity = multiply3_product_infinite | c_infinite;
  assign align_outcome.infinity_sign = multiply3_product_infinite ? multiply3_product_sign : addend_sign;
  assign align_outcome.zero_sign = multiply3_product_sign & addend_sign;

  // ---- Align: addend shift ------------------------------------------------

  // The addend starts with its lowest bit at window bit 49 and is shifted
  // right by the distance. A negative distance leaves the whole product
  // below a quarter of the addend's last place, so the result is the addend
  // and the product is dropped.
  logic [9:0] alignment_distance;
  logic       distance_negative;
  logic       distance_beyond;
  logic       addend_dominates;
  logic       product_kill;
  logic [6:0] alignment_shift;
  logic [23:0] addend_significand;

  assign alignment_distance = multiply3_distance_base - {2'b00, addend[30:23]};
  assign distance_negative = alignment_distance[9];
  assign distance_beyond = ~distance_negative & (alignment_distance[8:0] > 9'(SHIFT_LIMIT));
  assign addend_dominates = ~c_exponent_zero & (multiply3_product_zero | distance_negative);
  assign product_kill = multiply3_product_zero | addend_dominates;
  assign addend_significand = {~c_exponent_zero, addend[22:0] & {23{~c_exponent_zero}}};

  always_comb begin
    if (addend_dominates | distance_negative) begin
      alignment_shift = 7'd0;
    end else if (distance_beyond) begin
      alignment_shift = 7'(SHIFT_LIMIT);
    end else begin
      alignment_shift = alignment_distance[6:0];
    end
  end

  // Bits shifted below the window only set the sticky bit. For a subtraction
  // the addend is inverted and the carry-in is left out when sticky is set,
  // which rounds the exact difference down by less than one window place.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_WIDTH+23:0] addend_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [72:0] addend_window;
  logic        addend_sticky;
  logic [72:0] addend_term;
  logic        addend_carry_in;

  assign addend_shifted = {2'b00, addend_significand, 73'd0} >> alignment_shift;
  assign addend_window = addend_shifted[96:24];
  assign addend_sticky = addend_shifted[23:0] != 24'd0;
  assign addend_term = addend_window ^ {73{subtract}};
  assign addend_carry_in = subtract & ~addend_sticky;

  logic [PRODUCT_WIDTH-1:0] align_sum;
  logic [PRODUCT_WIDTH:7]   align_carry;
  logic        align_product_live;
  logic [72:0] align_addend;
  logic        align_carry_in;
  logic        align_sticky;
  logic [9:0]  align_exponent;
  logic        align_subtract;
  logic        align_product_sign;
  outcome_t    align_flags;

  // A dropped product is cleared here, together with its constant ones
  always_ff @(posedge clk) begin
    if (enable) begin
      align_sum <= multiply3_sum & {PRODUCT_WIDTH{~product_kill}};
      align_carry <= multiply3_carry & {(PRODUCT_WIDTH-6){~product_kill}};
      align_product_live <= ~product_kill;
      align_addend <= addend_term;
      align_carry_in <= addend_carry_in;
      align_sticky <= addend_sticky;
      align_exponent <= addend_dominates ? {2'b00, addend[30:23]} + 10'd1 : multiply3_exponent_base;
      align_subtract <= subtract;
      align_product_sign <= multiply3_product_sign;
      align_flags <= align_outcome;
    end
  end

  // ---- Add 1: merge, carry-propagate add, leading one anticipation --------

  logic [WINDOW_WIDTH-1:0] product_sum_word;
  logic [WINDOW_WIDTH-1:0] product_carry_word;
  logic [WINDOW_WIDTH-1:0] addend_word;
  logic [WINDOW_WIDTH-1:0] merged_sum;
  logic [WINDOW_WIDTH-1:0] merged_carry;
  logic [WINDOW_WIDTH-1:0] raw_sum;

  // 3:2 merge with the addend
  assign product_sum_word = {{(WINDOW_WIDTH-PRODUCT_WIDTH){align_product_live}}, align_sum};
  assign product_carry_word = WINDOW_WIDTH'({align_carry, 7'd0});
  assign addend_word = {{2{align_subtract}}, align_addend};

  assign merged_sum = product_sum_word ^ product_carry_word ^ addend_word;
  assign merged_carry = {((product_sum_word[WINDOW_WIDTH-2:0] & product_carry_word[WINDOW_WIDTH-2:0])
                        | (product_sum_word[WINDOW_WIDTH-2:0] & addend_word[WINDOW_WIDTH-2:0])
                        | (product_carry_word[WINDOW_WIDTH-2:0] & addend_word[WINDOW_WIDTH-2:0])),
                         align_carry_in};

  // Carry-propagate add
  assign raw_sum = merged_sum + merged_carry;

  // The indicator marks the first digit that differs from the sign. The true
  // leading one of the magnitude is within one place of it either way.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_WIDTH-1:0] digit_propagate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_WIDTH-1:0] digit_generate;
  logic [WINDOW_WIDTH-1:0] digit_kill;
  logic [WINDOW_WIDTH-1:0] propagate_above;
  logic [WINDOW_WIDTH-1:0] generate_below;
  logic [WINDOW_WIDTH-1:0] kill_below;
  logic [WINDOW_WIDTH-1:0] leading_indicator;

  assign digit_propagate = merged_sum ^ merged_carry;
  assign digit_generate = merged_sum & merged_carry;
  assign digit_kill = ~(merged_sum | merged_carry);
  assign propagate_above = {1'b0, digit_propagate[WINDOW_WIDTH-1:1]};
  assign generate_below = {digit_generate[WINDOW_WIDTH-2:0], 1'b0};
  assign kill_below = {digit_kill[WINDOW_WIDTH-2:0], 1'b1};
  assign leading_indicator = (propagate_above & ((digit_generate & ~kill_below) | (digit_kill & ~generate_below)))
                           | (~propagate_above & ((digit_kill & ~kill_below) | (digit_generate & ~generate_below)));

  logic [WINDOW_WIDTH-1:0] add1_sum;
  logic [6:0]  add1_leading;
  logic        add1_sticky;
  logic [9:0]  add1_exponent;
  logic        add1_product_sign;
  outcome_t    add1_flags;

  always_ff @(posedge clk) begin
    if (enable) begin
      add1_sum <= raw_sum;
      add1_leading <= leading_one(leading_indicator);
      add1_sticky <= align_sticky;
      add1_exponent <= align_exponent;
      add1_product_sign <= align_product_sign;
      add1_flags <= align_flags;
    end
  end

  // ---- Add 2: magnitude and shift count -----------------------------------

  logic sum_negative;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_WIDTH-1:0] sum_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_negative = add1_sum[WINDOW_WIDTH-1];
  assign sum_magnitude = (add1_sum ^ {WINDOW_WIDTH{sum_negative}}) + WINDOW_WIDTH'(sum_negative);

  logic [WINDOW_WIDTH-2:0] add2_magnitude;
  logic [6:0]  add2_shift;
  logic        add2_zero;
  logic        add2_sign;
  logic        add2_sticky;
  logic [9:0]  add2_exponent;
  outcome_t    add2_flags;

  always_ff @(posedge clk) begin
    if (enable) begin
      add2_magnitude <= sum_magnitude[WINDOW_WIDTH-2:0];
      add2_shift <= 7'd74 - add1_leading;
      add2_zero <= add1_sum == '0;
      add2_sign <= add1_product_sign ^ sum_negative;
      add2_sticky <= add1_sticky;
      add2_exponent <= add1_exponent - 10'd74 + {3'b000, add1_leading};
      add2_flags <= add1_flags;
    end
  end

  // ---- Normalize 1: shift -------------------------------------------------

  logic [WINDOW_WIDTH:0] normalize1_value;
  logic        normalize1_zero;
  logic        normalize1_sign;
  logic        normalize1_sticky;
  logic [9:0]  normalize1_exponent;
  outcome_t    normalize1_flags;

  always_ff @(posedge clk) begin
    if (enable) begin
      normalize1_value <= {2'b00, add2_magnitude} << add2_shift;
      normalize1_zero <= add2_zero;
      normalize1_sign <= add2_sign;
      normalize1_sticky <= add2_sticky;
      normalize1_exponent <= add2_exponent;
      normalize1_flags <= add2_flags;
    end
  end

  // ---- Normalize 2 and round ----------------------------------------------

  // Leading one correction and sticky
  logic [23:0] corrected_significand;
  logic        corrected_guard;
  logic        corrected_sticky;
  logic [9:0]  corrected_exponent;

  always_comb begin
    if (normalize1_value[75]) begin
      corrected_significand = normalize1_value[75:52];
      corrected_guard = normalize1_value[51];
      corrected_sticky = normalize1_value[50:0] != '0;
      corrected_exponent = normalize1_exponent + 10'd2;
    end else if (normalize1_value[74]) begin
      corrected_significand = normalize1_value[74:51];
      corrected_guard = normalize1_value[50];
      corrected_sticky = normalize1_value[49:0] != '0;
      corrected_exponent = normalize1_exponent + 10'd1;
    end else begin
      corrected_significand = normalize1_value[73:50];
      corrected_guard = normalize1_value[49];
      corrected_sticky = normalize1_value[48:0] != '0;
      corrected_exponent = normalize1_exponent;
    end
  end

  // Round
  logic        round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded_significand;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  rounded_exponent;
  logic        exponent_overflow;
  logic        exponent_underflow;
  logic [31:0] rounded_result;

  assign round_up = corrected_guard & (corrected_sticky | normalize1_sticky | corrected_significand[0]);
  assign rounded_significand = {1'b0, corrected_significand} + 25'(round_up);
  assign rounded_exponent = corrected_exponent + 10'(rounded_significand[24]);
  assign exponent_overflow = ~rounded_exponent[9] & (rounded_exponent[8:0] >= 9'd255);
  assign exponent_underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);

  // Special results first, then overflow and flush
  always_comb begin
    if (normalize1_flags.nan) begin
      rounded_result = QUIET_NAN;
    end else if (normalize1_flags.infinity) begin
      rounded_result = {normalize1_flags.infinity_sign, 8'hff, 23'd0};
    end else if (normalize1_zero) begin
      rounded_result = {normalize1_flags.zero_sign, 31'd0};
    end else if (exponent_overflow) begin
      rounded_result = {normalize1_sign, 8'hff, 23'd0};
    end else if (exponent_underflow) begin
      rounded_result = {normalize1_sign, 31'd0};
    end else if (rounded_significand[24]) begin
      rounded_result = {normalize1_sign, rounded_exponent[7:0], 23'd0};
    end else begin
      rounded_result = {normalize1_sign, rounded_exponent[7:0], rounded_significand[22:0]};
    end
  end

  // The vector write data is selected here and registered once, so that
  // the forward to the other lanes starts at a register. Under a raw write
  // the vector takes the lane's value and the bank the rounded product.
  always_ff @(posedge clk) begin
    if (enable) begin
      result <= rounded_result;
      write_data <= raw_write ? raw_value : rounded_result;
    end
  end

endmodule
