// ==========================================================================
// detector_peak.sv : threshold and 3x3 non-maximum suppression
// ==========================================================================

module detector_peak (
  input  logic        clk,
  input  logic [15:0] threshold,
  input  logic [31:0] up_pair,
  input  logic [31:0] mid_pair,
  input  logic [31:0] down_pair,
  output logic [1:0]  peak
);

  logic [15:0] up_current   [2];
  logic [15:0] mid_current  [2];
  logic [15:0] down_current [2];
  logic [15:0] up_before;
  logic [15:0] mid_before;
  logic [15:0] down_before;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      up_current[k]   <= up_pair[16*k +: 16];
      mid_current[k]  <= mid_pair[16*k +: 16];
      down_current[k] <= down_pair[16*k +: 16];
    end
    up_before   <= up_current[1];
    mid_before  <= mid_current[1];
    down_before <= down_current[1];
  end

  // --------------------------------------------------------------------------
  // Neighbourhoods
  // --------------------------------------------------------------------------

  logic [15:0] centre  [2];
  logic [15:0] earlier [2][4];
  logic [15:0] later   [2][4];

  always_comb begin
    centre[0]     = mid_current[0];
    earlier[0][0] = up_before;
    earlier[0][1] = up_current[0];
    earlier[0][2] = up_current[1];
    earlier[0][3] = mid_before;
    later[0][0]   = mid_current[1];
    later[0][1]   = down_before;
    later[0][2]   = down_current[0];
    later[0][3]   = down_current[1];

    centre[1]     = mid_current[1];
    earlier[1][0] = up_current[0];
    earlier[1][1] = up_current[1];
    earlier[1][2] = up_pair[15:0];
    earlier[1][3] = mid_current[0];
    later[1][0]   = mid_pair[15:0];
    later[1][1]   = down_current[0];
    later[1][2]   = down_current[1];
    later[1][3]   = down_pair[15:0];
  end

  // tie rule
  logic [1:0] local_peak;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      local_peak[k] = centre[k] > threshold;
      for (int n = 0; n < 4; n++) begin
        local_peak[k] = local_peak[k] & (centre[k] > earlier[k][n]) & (centre[k] >= later[k][n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    peak <= local_peak;
  end

endmodule
