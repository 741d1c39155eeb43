// ==========================================================================
// accumulator.sv : twenty saturating running sums
// ==========================================================================

module accumulator #(
  parameter int LANES        = 3,
  parameter int PHASES       = 5,
  parameter int ADDEND_WIDTH = 40,
  parameter int SUM_WIDTH    = 40
) (
  input  logic                                    clk,
  input  logic [LANES-1:0][ADDEND_WIDTH-1:0]      lane_product,
  input  logic [LANES-1:0][PHASES-1:0]            lane_phase,
  input  logic [LANES-1:0][PHASES-1:0]            lane_load,
  input  logic [4:0][ADDEND_WIDTH-1:0]            direct_term,
  input  logic                                    direct_add,
  input  logic                                    direct_load,
  output logic [19:0][SUM_WIDTH-1:0]              sum
);

  localparam logic signed [SUM_WIDTH-1:0] SUM_MAX = {1'b0, {(SUM_WIDTH-1){1'b1}}};
  localparam logic signed [SUM_WIDTH-1:0] SUM_MIN = {1'b1, {(SUM_WIDTH-1){1'b0}}};

  logic signed [SUM_WIDTH-1:0] sum_reg [20];
  logic [19:0]                 add_enable;
  logic [19:0]                 load;
  logic [ADDEND_WIDTH-1:0]     addend [20];

  // routing of products to sums
  for (genvar k = 0; k < 15; k++) begin : g_product_route
    assign add_enable[k] = lane_phase[k % LANES][k / LANES];
    assign load[k]       = lane_load[k % LANES][k / LANES];
    assign addend[k]     = lane_product[k % LANES];
  end

  for (genvar k = 15; k < 20; k++) begin : g_direct_route
    assign add_enable[k] = direct_add;
    assign load[k]       = direct_load;
    assign addend[k]     = direct_term[k-15];
  end

  // one adder per sum
  for (genvar k = 0; k < 20; k++) begin : g_sum
    logic signed [SUM_WIDTH:0]   total;
    logic signed [SUM_WIDTH-1:0] limited;

    // The load selects the bare product after the adder, so it stays off
    // the carry path of the loop. An overflow takes the limit of the sum's
    // own sign, which is known from the start of the cycle.
    assign total = (SUM_WIDTH+1)'(signed'(addend[k])) + {sum_reg[k][SUM_WIDTH-1], sum_reg[k]};

    always_comb begin
      if (total[SUM_WIDTH] == total[SUM_WIDTH-1]) begin
        limited = total[SUM_WIDTH-1:0];
      end else if (sum_reg[k][SUM_WIDTH-1]) begin
        limited = SUM_MIN;
      end else begin
        limited = SUM_MAX;
      end
    end

    always_ff @(posedge clk) begin
      if (add_enable[k]) begin
        sum_reg[k] <= load[k] ? SUM_WIDTH'(signed'(addend[k])) : limited;
      end
    end

    assign sum[k] = sum_reg[k];
  end

endmodule
