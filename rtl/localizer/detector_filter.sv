// ==========================================================================
// detector_filter.sv : box filter difference, two columns a cycle
// ==========================================================================

module detector_filter (
  input  logic        clk,
  input  logic [31:0] row_pairs [5],
  output logic [31:0] filtered_pair
);

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------

  logic [15:0] pixel   [5][2];
  logic [17:0] inner   [2];
  logic [18:0] column5 [2];
  logic [17:0] column3 [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 5; i++) begin
        pixel[i][k] = row_pairs[i][16*k +: 16];
      end
      inner[k] = 18'(pixel[1][k]) + 18'(pixel[2][k]) + 18'(pixel[3][k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      column5[k] <= 19'(inner[k]) + 19'(pixel[0][k]) + 19'(pixel[4][k]);
      column3[k] <= inner[k];
    end
  end

  // --------------------------------------------------------------------------
  // Pair window
  // --------------------------------------------------------------------------

  logic [18:0] current5  [2];
  logic [18:0] previous5 [2];
  logic [17:0] current3  [2];
  logic [17:0] previous3;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      current5[k]  <= column5[k];
      previous5[k] <= current5[k];
      current3[k]  <= column3[k];
    end
    previous3 <= current3[1];
  end

  // --------------------------------------------------------------------------
  // Box sums
  // --------------------------------------------------------------------------

  logic [20:0] middle5;
  logic [18:0] middle3;
  logic [20:0] box5 [2];
  logic [19:0] box3 [2];

  assign middle5 = 21'(previous5[1]) + 21'(current5[0]) + 21'(current5[1]) + 21'(column5[0]);
  assign middle3 = 19'(current3[0]) + 19'(current3[1]);

  always_ff @(posedge clk) begin
    box5[0] <= middle5 + 21'(previous5[0]);
    box5[1] <= middle5 + 21'(column5[1]);
    box3[0] <= 20'(middle3) + 20'(previous3);
    box3[1] <= 20'(middle3) + 20'(column3[0]);
  end

  // --------------------------------------------------------------------------
  // Filtered value
  // --------------------------------------------------------------------------

  // The floor of 23 * S5 / 64 is folded into one sum, because
  // F16 = (64 * S3 + 63 - 23 * S5) >> 10 equals the specified form.
  logic [27:0] difference [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      difference[k] = {2'd0, box3[k], 6'd0} + 28'd63
                    - {3'd0, box5[k], 4'd0} - {5'd0, box5[k], 2'd0}
                    - {6'd0, box5[k], 1'd0} - {7'd0, box5[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      filtered_pair[16*k +: 16] <= difference[k][27] ? 16'd0 : difference[k][25:10];
    end
  end

endmodule
