// ==========================================================================
// fit_multiplier.sv : two-stage signed multiplier, optional rounding
// ==========================================================================

module fit_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int ROUND   = 0
) (
  input  logic                                    clk,
  input  logic signed [A_WIDTH-1:0]               a,
  input  logic signed [B_WIDTH-1:0]               b,
  output logic signed [A_WIDTH+B_WIDTH-ROUND-1:0] product
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 2;
  localparam int KEPT   = 4;

  // rows left after a number of carry-save levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_kept();
    int levels;
    levels = 0;
    while (rows_after(levels) > KEPT) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_kept();

  // Each Booth row is a signed (A_WIDTH + 1)-bit value whose sign bit enters
  // inverted. The correction of all sign bits is one constant row, which
  // also holds the rounding half of 2^ROUND.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    if (ROUND > 0) begin
      value = value + (WIDTH'(1) << ((ROUND > 0) ? ROUND - 1 : 0));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = constant_row();

  // stage 1, radix-4 Booth rows reduced to four rows
  // The operands usually arrive through a select, so this stage holds only
  // the recoding, the row selects and carry-save levels, never a carry chain.
  function automatic logic [KEPT-1:0][WIDTH-1:0] reduce(logic [A_WIDTH-1:0] a_value, logic [B_WIDTH-1:0] b_value);
    logic [ROWS-1:0][WIDTH-1:0] row;
    logic [ROWS-1:0][WIDTH-1:0] next_row;
    logic [KEPT-1:0][WIDTH-1:0] kept;
    logic [B_WIDTH+1:0]         recoded;
    logic [A_WIDTH:0]           multiplicand;
    logic [A_WIDTH+1:0]         shifted;
    logic                       one;
    logic                       two;
    logic                       negative;
    logic [A_WIDTH:0]           digit;
    int                         count;
    int                         groups;

    recoded      = {b_value[B_WIDTH-1], b_value, 1'b0};
    multiplicand = {a_value[A_WIDTH-1], a_value};
    shifted      = {multiplicand, 1'b0};

    row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      one      = recoded[2 * k + 1] ^ recoded[2 * k];
      two      = (recoded[2 * k + 2] & !recoded[2 * k + 1] & !recoded[2 * k])
                 | (!recoded[2 * k + 2] & recoded[2 * k + 1] & recoded[2 * k]);
      negative = recoded[2 * k + 2];
      digit    = ({(A_WIDTH + 1){one}} & multiplicand) | ({(A_WIDTH + 1){two}} & shifted[A_WIDTH:0]);
      digit    = digit ^ {!negative, {A_WIDTH{negative}}};
      row[k]   = WIDTH'(digit) << (2 * k);
    end
    for (int k = 0; k < DIGITS; k++) begin
      row[DIGITS] = row[DIGITS] | (WIDTH'(recoded[2 * k + 2]) << (2 * k));
    end
    row[DIGITS + 1] = CONSTANT_ROW;

    for (int l = 0; l < LEVELS; l++) begin
      count    = rows_after(l);
      groups   = count / 3;
      next_row = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          next_row[2 * g]     = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
          next_row[2 * g + 1] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2])
                                | (row[3 * g + 1] & row[3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * groups && r < count) begin
          next_row[2 * groups + r - 3 * groups] = row[r];
        end
      end
      row = next_row;
    end

    kept = '0;
    for (int k = 0; k < KEPT; k++) begin
      if (k < rows_after(LEVELS)) begin
        kept[k] = row[k];
      end
    end
    return kept;
  endfunction

  logic [KEPT-1:0][WIDTH-1:0] partial;

  always_ff @(posedge clk) begin
    partial <= reduce(a, b);
  end

  // stage 2, two carry-save levels and the carry-propagate add
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] total;

  assign first_sum    = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry  = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign second_sum   = first_sum ^ first_carry ^ partial[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & partial[3]) | (first_carry & partial[3])) << 1;
  assign total        = second_sum + second_carry;

  if (ROUND == 0) begin : g_exact
    always_ff @(posedge clk) begin
      product <= total;
    end
  end else begin : g_rounded
    logic [WIDTH-ROUND-1:0] quotient;

    // A tie leaves the low bits at zero, and its result is then forced to
    // even.
    assign quotient = total[WIDTH-1:ROUND];

    always_ff @(posedge clk) begin
      if (total[ROUND-1:0] == '0) begin
        product <= {quotient[WIDTH-ROUND-1:1], 1'b0};
      end else begin
        product <= quotient;
      end
    end
  end

endmodule
