// ==========================================================================
// fit_round.sv : variable shift, round to nearest even, saturate
// ==========================================================================

module fit_round #(
  parameter int IN_WIDTH = 41,
  parameter int WIDE     = 1
) (
  input  logic                       clk,
  input  logic signed [IN_WIDTH-1:0] value,
  input  logic signed [7:0]          shift,
  input  logic                       wide,
  output logic signed [21:0]         result
);

  localparam int FIELD = 64;

  logic signed [FIELD-1:0] extended;
  logic signed [FIELD-1:0] shifted;
  logic        [FIELD-1:0] sticky_mask;
  logic        [5:0]       right_amount;
  logic        [4:0]       left_amount;
  logic                    guard;
  logic                    sticky;

  logic signed [FIELD-1:0] quotient_reg;
  logic                    increment_reg;
  logic                    wide_reg;

  logic signed [17:0]      narrow_sum;
  logic signed [21:0]      wide_sum;
  logic                    over_narrow;
  logic                    over_wide;

  assign extended = FIELD'(value);

  // shift amounts
  // A left shift is capped at 23 places. That already moves every nonzero
  // value past the 22-bit limit, so saturation still comes out right.
  always_comb begin
    right_amount = 6'd0;
    left_amount  = 5'd0;
    if (shift > 8'sd0) begin
      right_amount = (shift > 8'sd63) ? 6'd63 : 6'(shift);
    end else if (shift < -8'sd23) begin
      left_amount = 5'd23;
    end else begin
      left_amount = 5'(-shift);
    end
  end

  // stage 1, shift with guard and sticky bits
  always_comb begin
    for (int i = 0; i < FIELD; i++) begin
      sticky_mask[i] = (7'(i) + 7'd1) < 7'(right_amount);
    end
  end

  always_comb begin
    if (right_amount != 6'd0) begin
      shifted = extended >>> right_amount;
      guard   = extended[right_amount - 6'd1];
      sticky  = |(extended & sticky_mask);
    end else begin
      shifted = extended <<< left_amount;
      guard   = 1'b0;
      sticky  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    quotient_reg  <= shifted;
    increment_reg <= guard && (sticky || shifted[0]);
    wide_reg      <= (WIDE != 0) && wide;
  end

  // stage 2, increment and saturate, registered by the caller
  // Only the kept bits are incremented. The increment can overflow only a
  // positive quotient whose kept bits are all ones.
  assign narrow_sum  = quotient_reg[17:0] + 18'(increment_reg);
  assign wide_sum    = quotient_reg[21:0] + 22'(increment_reg);
  assign over_narrow = !((quotient_reg[FIELD-1:17] == '0) && !(increment_reg && quotient_reg[16:0] == '1))
                       && (quotient_reg[FIELD-1:17] != '1);
  assign over_wide   = !((quotient_reg[FIELD-1:21] == '0) && !(increment_reg && quotient_reg[20:0] == '1))
                       && (quotient_reg[FIELD-1:21] != '1);

  always_comb begin
    if (wide_reg) begin
      if (over_wide) begin
        result = quotient_reg[FIELD-1] ? -22'sd2097152 : 22'sd2097151;
      end else begin
        result = wide_sum;
      end
    end else begin
      if (over_narrow) begin
        result = quotient_reg[FIELD-1] ? -22'sd131072 : 22'sd131071;
      end else begin
        result = 22'(narrow_sum);
      end
    end
  end

endmodule
