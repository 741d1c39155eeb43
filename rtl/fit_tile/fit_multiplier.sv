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

  localparam int WIDTH       = A_WIDTH + B_WIDTH;
  localparam int PIECE       = (B_WIDTH + 3) / 4;
  localparam int LAST_OFFSET = 3 * PIECE;

  // Operands arrive straight from registers and usually through a select,
  // so the first stage forms only four narrow partial products.
  logic signed [WIDTH-1:0] partial [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      partial[k] <= WIDTH'(a * signed'({1'b0, b[k * PIECE +: PIECE]})) <<< (k * PIECE);
    end
    partial[3] <= WIDTH'(a * signed'(b[B_WIDTH-1:LAST_OFFSET])) <<< LAST_OFFSET;
  end

  // carry-save reduction
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] third_operand;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;
  logic [WIDTH-1:0] total;

  assign first_sum     = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry   = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign second_sum    = first_sum ^ first_carry ^ partial[3];
  assign second_carry  = ((first_sum & first_carry) | (first_sum & partial[3]) | (first_carry & partial[3])) << 1;
  assign third_operand = (ROUND > 0) ? WIDTH'(1) << ((ROUND > 0) ? ROUND - 1 : 0) : '0;
  assign final_sum     = second_sum ^ second_carry ^ third_operand;
  assign final_carry   = ((second_sum & second_carry) | (second_sum & third_operand)
                         | (second_carry & third_operand)) << 1;
  assign total         = final_sum + final_carry;

  if (ROUND == 0) begin : g_exact
    always_ff @(posedge clk) begin
      product <= total;
    end
  end else begin : g_rounded
    logic [WIDTH-ROUND-1:0] quotient;

    // Half an LSB goes into the carry-save sum. A tie leaves the low bits at
    // zero, and its result is then forced to even.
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
