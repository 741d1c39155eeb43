// ==========================================================================
// fit_frontend.sv : region intake, model, residual and Jacobian terms
// ==========================================================================

module fit_frontend #(
  parameter int PHASES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     pass_start,
  input  logic [19:0]              amplitude,
  input  logic [19:0]              background,
  input  logic [12:0]              x,
  input  logic [12:0]              y,
  input  logic [17:0]              inverse,

  input  logic                     region_valid,
  output logic                     region_ready,
  input  logic [15:0]              region_data,

  output logic signed [4:0][17:0]  term,
  output logic [PHASES-1:0]        term_phase,
  output logic                     term_first,
  output logic                     term_load,
  output logic                     term_active,
  output logic                     pass_done,
  output logic                     pass_closing,
  output logic                     busy
);

  localparam int LAST_STAGE = 19 + PHASES;

  // intake
  logic              pass_active;
  logic [5:0]        taken;
  logic [2:0]        column;
  logic [2:0]        row;
  logic [3:0]        gap;
  logic              token;
  logic [LAST_STAGE-1:0] stage;
  logic [LAST_STAGE:0]   last_stage;
  logic [16:0]           first_stage;

  assign region_ready = pass_active && (gap == 4'd0);
  assign token        = region_valid && region_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      taken       <= 6'd0;
      column      <= 3'd0;
      row         <= 3'd0;
      gap         <= 4'd0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        taken       <= 6'd0;
        column      <= 3'd0;
        row         <= 3'd0;
        gap         <= 4'd0;
      end else if (token) begin
        taken <= taken + 6'd1;
        gap   <= 4'(PHASES - 1);
        if (taken == 6'd48) begin
          pass_active <= 1'b0;
        end
        if (column == 3'd6) begin
          column <= 3'd0;
          row    <= row + 3'd1;
        end else begin
          column <= column + 3'd1;
        end
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
    end
  end

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= '0;
      last_stage  <= '0;
      first_stage <= '0;
    end else begin
      stage       <= {stage[LAST_STAGE-2:0], token};
      last_stage  <= {last_stage[LAST_STAGE-1:0], token && (taken == 6'd48)};
      first_stage <= {first_stage[15:0], token && (taken == 6'd0)};
    end
  end

  assign pass_done    = last_stage[LAST_STAGE];
  assign pass_closing = last_stage[LAST_STAGE-1];

  // Busy is registered from the state that the same edge loads, to keep the
  // 50-bit stage test off the pass start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pass_start || pass_active || token || (stage != '0)
              || (last_stage[LAST_STAGE-1:0] != '0);
    end
  end

  // Four entries hold every value that waits for a later stage, because
  // pixels arrive at least four cycles apart and no value waits longer
  // than eleven cycles.
  logic [15:0]        pixel_store [4];
  logic signed [17:0] offset_x_store [4];
  logic signed [17:0] offset_y_store [4];
  logic [14:0]        argument_store [4];
  logic [1:0]         pixel_write;
  logic [1:0]         pixel_read;
  logic [1:0]         offset_x_write;
  logic [1:0]         offset_x_read;
  logic [1:0]         offset_y_write;
  logic [1:0]         offset_y_read;
  logic [1:0]         argument_write;
  logic [1:0]         argument_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_write    <= 2'd0;
      pixel_read     <= 2'd0;
      offset_x_write <= 2'd0;
      offset_x_read  <= 2'd0;
      offset_y_write <= 2'd0;
      offset_y_read  <= 2'd0;
      argument_write <= 2'd0;
      argument_read  <= 2'd0;
    end else begin
      if (stage[0]) begin
        pixel_write <= pixel_write + 2'd1;
      end
      if (stage[11]) begin
        pixel_read    <= pixel_read + 2'd1;
        offset_x_read <= offset_x_read + 2'd1;
      end
      if (stage[3]) begin
        offset_x_write <= offset_x_write + 2'd1;
      end
      if (stage[4]) begin
        offset_y_write <= offset_y_write + 2'd1;
      end
      if (stage[12]) begin
        offset_y_read <= offset_y_read + 2'd1;
      end
      if (stage[7]) begin
        argument_write <= argument_write + 2'd1;
      end
      if (stage[13]) begin
        argument_read <= argument_read + 2'd1;
      end
    end
  end

  // offsets from the centre
  logic signed [12:0] delta_x;
  logic signed [12:0] delta_y;
  logic signed [12:0] offset_operand;
  logic signed [19:0] offset_product;
  logic signed [17:0] offset;

  always_ff @(posedge clk) begin
    if (token) begin
      delta_x                  <= 13'({column, 8'd0}) - 13'(x);
      delta_y                  <= 13'({row, 8'd0}) - 13'(y);
      pixel_store[pixel_write] <= region_data;
    end
  end

  assign offset_operand = stage[1] ? delta_x : delta_y;

  fit_multiplier #(
    .A_WIDTH (13),
    .B_WIDTH (19),
    .ROUND   (12)
  ) u_offset_multiplier (
    .clk     (clk),
    .a       (offset_operand),
    .b       ({1'b0, inverse}),
    .product (offset_product)
  );

  // Offsets stay below 49,152 in magnitude, so the top two bits are spare.
  assign offset = offset_product[17:0];

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      offset_x_store[offset_x_write] <= offset;
    end
    if (stage[4]) begin
      offset_y_store[offset_y_write] <= offset;
    end
  end

  // exponent argument
  logic signed [35:0] square;
  logic [32:0]        square_x;
  logic [33:0]        argument_sum;
  logic [18:0]        argument;

  fit_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_square_multiplier (
    .clk     (clk),
    .a       (offset),
    .b       (offset),
    .product (square)
  );

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      square_x <= square[32:0];
    end
  end

  assign argument_sum = 34'(square_x) + 34'(square[32:0]) + 34'(1 << 13);

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      if (argument_sum[13:0] == 14'd0) begin
        argument <= {argument_sum[32:15], 1'b0};
      end else begin
        argument <= argument_sum[32:14];
      end
    end
  end

  // table and interpolation
  logic [15:0] table_value;
  logic [9:0]  table_difference;
  logic [15:0] entry_value;
  logic [9:0]  entry_difference;
  logic [5:0]  fraction;
  logic        beyond_table;
  logic [15:0] interpolation;
  logic [9:0]  interpolation_rounded;
  logic [16:0] exponential;

  fit_exp_table u_exp_table (
    .index      (argument[14:6]),
    .value      (table_value),
    .difference (table_difference)
  );

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      entry_value                    <= table_value;
      entry_difference               <= table_difference;
      fraction                       <= argument[5:0];
      beyond_table                   <= argument[18:15] != 4'd0;
      argument_store[argument_write] <= (argument[18:15] != 4'd0) ? 15'h7fff : argument[14:0];
    end
  end

  assign interpolation = 16'(entry_difference) * 16'(fraction) + 16'd32;

  always_comb begin
    if (interpolation[5:0] == 6'd0) begin
      interpolation_rounded = {interpolation[15:7], 1'b0};
    end else begin
      interpolation_rounded = interpolation[15:6];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      exponential <= beyond_table ? 17'd0 : 17'(entry_value) - 17'(interpolation_rounded);
    end
  end

  // Gaussian part and residual
  logic signed [22:0] gaussian;
  logic signed [22:0] pixel_level;
  logic signed [22:0] residual_full;
  logic signed [17:0] residual;

  fit_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (21),
    .ROUND   (15)
  ) u_amplitude_multiplier (
    .clk     (clk),
    .a       (exponential),
    .b       ({1'b0, amplitude}),
    .product (gaussian)
  );

  // The pixel less the background is registered every cycle. Its store
  // entry and read pointer are settled a cycle before the residual stage.
  always_ff @(posedge clk) begin
    pixel_level <= 23'(pixel_store[pixel_read]) - 23'(background);
  end

  assign residual_full = pixel_level - gaussian;

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      if (residual_full > 23'sd131071) begin
        residual <= 18'sd131071;
      end else if (residual_full < -23'sd131072) begin
        residual <= -18'sd131072;
      end else begin
        residual <= residual_full[17:0];
      end
    end
  end

  // Jacobian columns x, y and s
  logic signed [17:0] jacobian_operand;
  logic signed [39:0] jacobian_product;
  logic signed [39:0] jacobian_sum;
  logic signed [39:0] jacobian_quotient;
  logic signed [39:0] jacobian_even;
  logic               jacobian_tie;
  logic signed [17:0] jacobian;
  logic signed [17:0] jacobian_x;
  logic signed [17:0] jacobian_y;
  logic signed [17:0] jacobian_s;

  // The operand is read from its store one cycle ahead. Every store entry
  // and read pointer is settled by then, because pixels are four cycles
  // apart at least.
  always_ff @(posedge clk) begin
    if (stage[10]) begin
      jacobian_operand <= offset_x_store[offset_x_read];
    end else if (stage[11]) begin
      jacobian_operand <= offset_y_store[offset_y_read];
    end else begin
      jacobian_operand <= 18'(argument_store[argument_read]);
    end
  end

  fit_multiplier #(
    .A_WIDTH (22),
    .B_WIDTH (18)
  ) u_jacobian_multiplier (
    .clk     (clk),
    .a       (gaussian[21:0]),
    .b       (jacobian_operand),
    .product (jacobian_product)
  );

  // The argument column rounds two places lower than the offset columns.
  always_comb begin
    if (stage[15]) begin
      jacobian_sum      = jacobian_product + 40'sd256;
      jacobian_quotient = jacobian_sum >>> 9;
      jacobian_tie      = jacobian_sum[8:0] == 9'd0;
    end else begin
      jacobian_sum      = jacobian_product + 40'sd1024;
      jacobian_quotient = jacobian_sum >>> 11;
      jacobian_tie      = jacobian_sum[10:0] == 11'd0;
    end
    jacobian_even = jacobian_quotient;
    if (jacobian_tie) begin
      jacobian_even[0] = 1'b0;
    end
    if (jacobian_even > 40'sd131071) begin
      jacobian = 18'sd131071;
    end else if (jacobian_even < -40'sd131072) begin
      jacobian = -18'sd131072;
    end else begin
      jacobian = jacobian_even[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      jacobian_x <= jacobian;
    end
    if (stage[14]) begin
      jacobian_y <= jacobian;
    end
    if (stage[15]) begin
      jacobian_s <= jacobian;
    end
  end

  // term bank
  logic signed [17:0] exponential_hold;
  logic signed [17:0] residual_hold;

  always_ff @(posedge clk) begin
    if (stage[12]) begin
      exponential_hold <= 18'(exponential);
    end
    if (stage[14]) begin
      residual_hold <= residual;
    end
    if (stage[16]) begin
      term[0] <= exponential_hold;
      term[1] <= jacobian_x;
      term[2] <= jacobian_y;
      term[3] <= jacobian_s;
      term[4] <= residual_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_phase  <= '0;
      term_first  <= 1'b0;
      term_load   <= 1'b0;
      term_active <= 1'b0;
    end else begin
      term_load   <= stage[16] && first_stage[16];
      term_active <= stage[16] || (term_phase[PHASES-2:0] != '0);
      if (stage[16]) begin
        term_phase <= PHASES'(1);
        term_first <= first_stage[16];
      end else begin
        term_phase <= term_phase << 1;
      end
    end
  end

endmodule
