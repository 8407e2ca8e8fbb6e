// ==== nsv_reciprocal.sv: correctly rounded FP32 reciprocal =================

module nsv_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic [31:0] result,
  output logic        singular,
  output logic        done
);

  // The recurrence divides 1/4 by the significand halved, so the quotient
  // lies in (1/4, 1/2]. One cycle rounds and one packs, the rest iterate.
  localparam int LATENCY = 7;
  localparam int DIGITS_PER_CYCLE = 3;
  localparam int ITERATION_CYCLES = LATENCY - 2;
  localparam int QUOTIENT_BITS = 2 * DIGITS_PER_CYCLE * ITERATION_CYCLES;
  localparam int REMAINDER_WIDTH = 27;
  localparam int CYCLE_BITS = 3;
  localparam logic [REMAINDER_WIDTH-1:0] INITIAL_REMAINDER = 27'h040_0000;
  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // ---- Sequence control ---------------------------------------------------

  logic                  active;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  iterating;
  logic                  finishing;
  logic                  packing;

  assign iterating = active & (cycle <= CYCLE_BITS'(ITERATION_CYCLES));
  assign finishing = active & (cycle == CYCLE_BITS'(LATENCY - 1));
  assign packing = active & (cycle == CYCLE_BITS'(LATENCY));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle <= '0;
      done <= 1'b0;
    end else begin
      done <= packing;
      if (start) begin
        active <= 1'b1;
        cycle <= CYCLE_BITS'(1);
      end else if (packing) begin
        active <= 1'b0;
      end else if (active) begin
        cycle <= cycle + CYCLE_BITS'(1);
      end
    end
  end

  // ---- Divisor register ---------------------------------------------------

  logic [31:0] divisor_held;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
    end
  end

  logic [23:0] divisor_significand;
  logic [REMAINDER_WIDTH-1:0] divisor_once;
  logic [REMAINDER_WIDTH-1:0] divisor_twice;

  assign divisor_significand = {1'b1, divisor_held[22:0]};
  assign divisor_once = {3'b000, divisor_significand};
  assign divisor_twice = {2'b00, divisor_significand, 1'b0};

  // ---- Digit selection ----------------------------------------------------

  // Radix 4, digits -2 to 2, carry-save remainder estimated with four
  // fraction bits, selected by the three divisor bits after the leading one
  typedef struct packed {
    logic positive;
    logic negative;
    logic two;
  } digit_t;

  typedef struct packed {
    logic signed [6:0] plus_two;
    logic signed [6:0] plus_one;
    logic signed [6:0] zero;
    logic signed [6:0] minus_one;
  } thresholds_t;

  thresholds_t thresholds;

  always_comb begin
    case (divisor_held[22:20])
      3'd0: thresholds = '{plus_two: 7'sd12, plus_one: 7'sd4, zero: -7'sd4, minus_one: -7'sd13};
      3'd1: thresholds = '{plus_two: 7'sd14, plus_one: 7'sd4, zero: -7'sd5, minus_one: -7'sd15};
      3'd2: thresholds = '{plus_two: 7'sd15, plus_one: 7'sd4, zero: -7'sd6, minus_one: -7'sd16};
      3'd3: thresholds = '{plus_two: 7'sd16, plus_one: 7'sd4, zero: -7'sd6, minus_one: -7'sd18};
      3'd4: thresholds = '{plus_two: 7'sd18, plus_one: 7'sd6, zero: -7'sd6, minus_one: -7'sd20};
      3'd5: thresholds = '{plus_two: 7'sd20, plus_one: 7'sd6, zero: -7'sd8, minus_one: -7'sd20};
      3'd6: thresholds = '{plus_two: 7'sd20, plus_one: 7'sd8, zero: -7'sd8, minus_one: -7'sd22};
      default: thresholds = '{plus_two: 7'sd24, plus_one: 7'sd8, zero: -7'sd8, minus_one: -7'sd24};
    endcase
  end

  // Digit selected from the remainder that a given subtrahend leaves
  function automatic digit_t select_after(
    input logic [REMAINDER_WIDTH-1:0] shifted_sum,
    input logic [REMAINDER_WIDTH-1:0] shifted_carry,
    input logic [REMAINDER_WIDTH-1:0] subtrahend,
    input thresholds_t                limits
  );
    logic [REMAINDER_WIDTH-1:0] next_sum;
    logic [REMAINDER_WIDTH-1:0] next_carry;
    logic signed [6:0]          estimate;
    digit_t                     digit;
    next_sum = shifted_sum ^ shifted_carry ^ subtrahend;
    next_carry = ((shifted_sum & shifted_carry) | (shifted_sum & subtrahend) | (shifted_carry & subtrahend)) << 1;
    estimate = next_sum[24:18] + next_carry[24:18];
    digit.positive = estimate >= limits.plus_one;
    digit.negative = estimate < limits.zero;
    digit.two = (estimate >= limits.plus_two) | (estimate < limits.minus_one);
    return digit;
  endfunction

  // Subtrahend of each digit, without the carry-in of the positive ones
  logic [REMAINDER_WIDTH-1:0] subtrahend_plus_two;
  logic [REMAINDER_WIDTH-1:0] subtrahend_plus_one;
  logic [REMAINDER_WIDTH-1:0] subtrahend_minus_one;
  logic [REMAINDER_WIDTH-1:0] subtrahend_minus_two;

  assign subtrahend_plus_two = ~divisor_twice;
  assign subtrahend_plus_one = ~divisor_once;
  assign subtrahend_minus_one = divisor_once;
  assign subtrahend_minus_two = divisor_twice;

  // ---- Recurrence, three digits a cycle -----------------------------------

  // Each step applies its digit, and in parallel selects the next digit for
  // all five values that its own digit can take. The choice among those five
  // is then a multiplexer, which keeps the carry-propagate estimate off the
  // chain from one digit to the next.
  logic [REMAINDER_WIDTH-1:0] partial_sum;
  logic [REMAINDER_WIDTH-1:2] partial_carry;
  digit_t                     pending_digit;
  logic [QUOTIENT_BITS-1:0]   quotient;
  logic [QUOTIENT_BITS-1:0]   quotient_minus;

  logic [REMAINDER_WIDTH-1:0] step_sum [DIGITS_PER_CYCLE+1];
  logic [REMAINDER_WIDTH-1:0] step_carry [DIGITS_PER_CYCLE+1];
  digit_t                     step_digit [DIGITS_PER_CYCLE+1];
  logic [QUOTIENT_BITS-1:0]   step_quotient [DIGITS_PER_CYCLE+1];
  logic [QUOTIENT_BITS-1:0]   step_quotient_minus [DIGITS_PER_CYCLE+1];

  assign step_sum[0] = partial_sum;
  assign step_carry[0] = {partial_carry, 2'b00};
  assign step_digit[0] = pending_digit;
  assign step_quotient[0] = quotient;
  assign step_quotient_minus[0] = quotient_minus;

  for (genvar step = 0; step < DIGITS_PER_CYCLE; step++) begin : recurrence
    logic [REMAINDER_WIDTH-1:0] shifted_sum;
    logic [REMAINDER_WIDTH-1:0] shifted_carry;
    digit_t                     digit;
    logic [REMAINDER_WIDTH-1:0] subtrahend;
    logic [1:0]                 low_sum;
    logic                       low_carry;
    logic [REMAINDER_WIDTH-1:0] majority;
    digit_t                     after_plus_two;
    digit_t                     after_plus_one;
    digit_t                     after_zero;
    digit_t                     after_minus_one;
    digit_t                     after_minus_two;

    assign shifted_sum = step_sum[step] << 2;
    assign shifted_carry = step_carry[step] << 2;
    assign digit = step_digit[step];

    // Remainder update. The two low places hold only the subtrahend and the
    // carry-in of a positive digit, so they are added here and the carry
    // vector keeps its two low bits at zero.
    assign subtrahend = digit.two ? (digit.positive ? subtrahend_plus_two : subtrahend_minus_two)
                      : digit.positive ? subtrahend_plus_one
                      : digit.negative ? subtrahend_minus_one
                      : '0;
    assign low_sum = subtrahend[1:0] + {1'b0, digit.positive};
    assign low_carry = subtrahend[1] & subtrahend[0] & digit.positive;
    assign majority = (shifted_sum & shifted_carry) | (shifted_sum & subtrahend) | (shifted_carry & subtrahend);
    assign step_sum[step+1] = {shifted_sum[REMAINDER_WIDTH-1:2] ^ shifted_carry[REMAINDER_WIDTH-1:2] ^ subtrahend[REMAINDER_WIDTH-1:2],
                               low_sum};
    assign step_carry[step+1] = {majority[REMAINDER_WIDTH-2:2], low_carry, 2'b00};

    // Next digit for every value of this one
    assign after_plus_two = select_after(shifted_sum, shifted_carry, subtrahend_plus_two, thresholds);
    assign after_plus_one = select_after(shifted_sum, shifted_carry, subtrahend_plus_one, thresholds);
    assign after_zero = select_after(shifted_sum, shifted_carry, '0, thresholds);
    assign after_minus_one = select_after(shifted_sum, shifted_carry, subtrahend_minus_one, thresholds);
    assign after_minus_two = select_after(shifted_sum, shifted_carry, subtrahend_minus_two, thresholds);

    assign step_digit[step+1] = digit.two ? (digit.positive ? after_plus_two : after_minus_two)
                              : digit.positive ? after_plus_one
                              : digit.negative ? after_minus_one
                              : after_zero;

    // On-the-fly conversion keeps the quotient and the quotient less one
    // place, so the redundant digits never need a carry-propagate add.
    assign step_quotient[step+1] = digit.negative ? {step_quotient_minus[step][QUOTIENT_BITS-3:0], 1'b1, ~digit.two}
                                                  : {step_quotient[step][QUOTIENT_BITS-3:0], digit.positive & digit.two, digit.positive & ~digit.two};
    assign step_quotient_minus[step+1] = digit.positive ? {step_quotient[step][QUOTIENT_BITS-3:0], 1'b0, digit.two}
                                       : digit.negative ? {step_quotient_minus[step][QUOTIENT_BITS-3:0], ~digit.two, digit.two}
                                                        : {step_quotient_minus[step][QUOTIENT_BITS-3:0], 2'b11};
  end

  // The first remainder is 1/4, whose estimate of 4 x 1/4 selects 2 below a
  // divisor of 3/4 and 1 above it.
  always_ff @(posedge clk) begin
    if (start) begin
      partial_sum <= INITIAL_REMAINDER;
      partial_carry <= '0;
      pending_digit <= '{positive: 1'b1, negative: 1'b0, two: ~divisor[22]};
      quotient <= '0;
      quotient_minus <= '0;
    end else if (iterating) begin
      partial_sum <= step_sum[DIGITS_PER_CYCLE];
      partial_carry <= step_carry[DIGITS_PER_CYCLE][REMAINDER_WIDTH-1:2];
      pending_digit <= step_digit[DIGITS_PER_CYCLE];
      quotient <= step_quotient[DIGITS_PER_CYCLE];
      quotient_minus <= step_quotient_minus[DIGITS_PER_CYCLE];
    end
  end

  // ---- Final remainder and rounding ---------------------------------------

  // A negative final remainder means the quotient is one place too large.
  // After that correction the quotient is truncated, and a non-zero
  // remainder is the sticky bit.
  logic [REMAINDER_WIDTH-1:0] final_remainder;
  logic                       remainder_negative;
  logic                       remainder_nonzero;
  logic [QUOTIENT_BITS-1:0]   truncated_quotient;
  logic [23:0]                quotient_significand;
  logic                       quotient_guard;
  logic                       quotient_sticky;
  logic                       round_up;
  logic [24:0]                rounded_significand;

  assign final_remainder = partial_sum + {partial_carry, 2'b00};
  assign remainder_negative = final_remainder[REMAINDER_WIDTH-1];
  assign remainder_nonzero = final_remainder != '0;
  assign truncated_quotient = remainder_negative ? quotient_minus : quotient;

  assign quotient_significand = truncated_quotient[QUOTIENT_BITS-2 -: 24];
  assign quotient_guard = truncated_quotient[QUOTIENT_BITS-26];
  assign quotient_sticky = (truncated_quotient[QUOTIENT_BITS-27:0] != '0) | remainder_nonzero;
  assign round_up = quotient_guard & (quotient_sticky | quotient_significand[0]);
  assign rounded_significand = {1'b0, quotient_significand} + 25'(round_up);

  // Fraction and exponent step. A quotient of exactly 1/2 comes only from a
  // significand of one.
  logic [22:0] rounded_fraction;
  logic        exponent_step;

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (truncated_quotient[QUOTIENT_BITS-1] | rounded_significand[24]) begin
        rounded_fraction <= 23'd0;
        exponent_step <= 1'b1;
      end else begin
        rounded_fraction <= rounded_significand[22:0];
        exponent_step <= 1'b0;
      end
    end
  end

  // ---- Pack ---------------------------------------------------------------

  logic       divisor_sign;
  logic       divisor_zero;
  logic       divisor_full;
  logic       divisor_nan;
  logic [9:0] result_exponent;
  logic       result_flushed;

  assign divisor_sign = divisor_held[31];
  assign divisor_zero = divisor_held[30:23] == 8'd0;
  assign divisor_full = divisor_held[30:23] == 8'd255;
  assign divisor_nan = divisor_full & (divisor_held[22:0] != 23'd0);
  assign result_exponent = 10'd253 - {2'b00, divisor_held[30:23]} + 10'(exponent_step);
  assign result_flushed = result_exponent[9] | (result_exponent == 10'd0);

  always_ff @(posedge clk) begin
    if (packing) begin
      if (divisor_nan) begin
        result <= QUIET_NAN;
        singular <= 1'b1;
      end else if (divisor_full) begin
        result <= {divisor_sign, 31'd0};
        singular <= 1'b1;
      end else if (divisor_zero) begin
        result <= {divisor_sign, 8'hff, 23'd0};
        singular <= 1'b1;
      end else if (result_flushed) begin
        result <= {divisor_sign, 31'd0};
        singular <= 1'b1;
      end else begin
        result <= {divisor_sign, result_exponent[7:0], rounded_fraction};
        singular <= 1'b0;
      end
    end
  end

endmodule
