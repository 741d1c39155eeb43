// ==========================================================================
// fit_lanes.sv : product lanes shared by the pass and the solver
// ==========================================================================

module fit_lanes #(
  parameter int LANES  = 3,
  parameter int PHASES = 5
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic signed [4:0][17:0]           term,
  input  logic [PHASES-1:0]                 term_phase,
  input  logic                              term_first,
  input  logic                              term_active,

  input  logic signed [2:0][18:0]           solver_a,
  input  logic signed [2:0][18:0]           solver_b,

  output logic signed [LANES-1:0][35:0]     lane_product,
  output logic [LANES-1:0][PHASES-1:0]      lane_phase,
  output logic [LANES-1:0][PHASES-1:0]      lane_load,
  output logic signed [2:0][37:0]           solver_product
);

  localparam int MULTIPLIERS = (LANES > 3) ? LANES : 3;

  // Products in sum order, as pairs of term indices. Terms are the
  // exponential, the x, y and s columns and the residual.
  localparam logic [44:0] FIRST_TERM = {
    3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd3, 3'd2, 3'd2, 3'd1, 3'd1,
    3'd1, 3'd0, 3'd0, 3'd0, 3'd0
  };
  localparam logic [44:0] SECOND_TERM = {
    3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd3, 3'd3, 3'd2, 3'd3, 3'd2,
    3'd1, 3'd3, 3'd2, 3'd1, 3'd0
  };

  logic signed [18:0] operand_a [MULTIPLIERS];
  logic signed [18:0] operand_b [MULTIPLIERS];
  logic signed [37:0] product   [MULTIPLIERS];
  logic               passing;
  logic signed [17:0] term_value [5];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      term_value[t] = term[t];
    end
  end

  assign passing = term_active;

  // operand selection
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      operand_a[m] = '0;
      operand_b[m] = '0;
      if (!passing && m < 3) begin
        operand_a[m] = solver_a[m];
        operand_b[m] = solver_b[m];
      end
      if (m < LANES) begin
        for (int p = 0; p < PHASES; p++) begin
          if (term_phase[p] && (p * LANES + m < 15)) begin
            operand_a[m] = 19'(term_value[FIRST_TERM[(p * LANES + m) * 3 +: 3]]);
            operand_b[m] = 19'(term_value[SECOND_TERM[(p * LANES + m) * 3 +: 3]]);
          end
        end
      end
    end
  end

  // The solver's mantissas are 18-bit unsigned, hence the nineteenth bit.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    fit_multiplier #(
      .A_WIDTH (19),
      .B_WIDTH (19)
    ) u_multiplier (
      .clk     (clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );
  end

  // phase tags and loads follow the products
  // Each sum has its own load flop, so that no shared control net of high
  // fanout enters the accumulate loop.
  logic [LANES-1:0][PHASES-1:0] phase_delay;
  logic [LANES-1:0][PHASES-1:0] load_delay;
  logic [PHASES-1:0]            used_phase [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PHASES; p++) begin
        used_phase[l][p] = term_phase[p] && (p * LANES + l < 15);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_delay <= '0;
      load_delay  <= '0;
      lane_phase  <= '0;
      lane_load   <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        phase_delay[l] <= used_phase[l];
        load_delay[l]  <= used_phase[l] & {PHASES{term_first}};
      end
      lane_phase <= phase_delay;
      lane_load  <= load_delay;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_product[l] = product[l][35:0];
    end
    for (int m = 0; m < 3; m++) begin
      solver_product[m] = product[m];
    end
  end

endmodule
