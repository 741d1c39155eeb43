// ==========================================================================
// fit_solver.sv : step decision, LDL solve, update and bound
// ==========================================================================

module fit_solver (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     fit_start,
  input  logic [19:0]              start_amplitude,
  input  logic [19:0]              start_background,
  input  logic [15:0]              start_width,
  input  logic [5:0]               start_cap,

  output logic [19:0]              amplitude,
  output logic [19:0]              background,
  output logic [12:0]              position_x,
  output logic [12:0]              position_y,
  output logic [17:0]              inverse,

  input  logic                     pass_done,
  input  logic signed [19:0][39:0] sum,

  output logic signed [2:0][18:0]  lane_a,
  output logic signed [2:0][18:0]  lane_b,
  input  logic signed [2:0][37:0]  lane_product,

  output logic                     pass_request,
  output logic                     waiting_pass,
  output logic                     iteration_start,
  output logic                     iteration_end,
  output logic                     busy,
  output logic                     idle,
  output logic                     finished,
  input  logic                     release_result,

  output logic [12:0]              final_x,
  output logic [12:0]              final_y,
  output logic [12:0]              final_width,
  output logic [19:0]              final_amplitude,
  output logic [19:0]              final_background,
  output logic [15:0]              bound_x,
  output logic [15:0]              bound_y,
  output logic [5:0]               iterations,
  output logic [3:0]               status
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam logic [12:0] CENTRE         = 13'h0300;
  localparam logic [12:0] POSITION_MAX   = 13'h0600;
  localparam logic [12:0] WIDTH_MIN      = 13'h0080;
  localparam logic [12:0] WIDTH_MAX      = 13'h0400;
  localparam logic [3:0]  DAMPING_START  = 4'd4;
  localparam logic [3:0]  DAMPING_WEAKEST = 4'd10;
  localparam logic [3:0]  DAMPING_STEP   = 4'd2;
  localparam int          PIVOT_FLOOR    = 32;
  localparam logic [18:0] VARIANCE_FACTOR = 19'd47663;

  localparam int INDEX_A = 0;
  localparam int INDEX_B = 1;
  localparam int INDEX_X = 2;
  localparam int INDEX_Y = 3;
  localparam int INDEX_S = 4;

  // word of the upper triangle entry (i, j), i <= j
  function automatic int entry_index(int i, int j);
    return i * 5 - (i * (i - 1)) / 2 + (j - i);
  endfunction

  // slot of the strictly lower entry (i, j), i > j
  function automatic int pair_index(int i, int j);
    return (i * (i - 1)) / 2 + j;
  endfunction

  function automatic logic [5:0] bit_length(logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [39:0] magnitude(logic signed [39:0] value);
    return value[39] ? 40'(-value) : 40'(value);
  endfunction

  // Seeds are 2^25 / (257 + 2 i) rounded, entry 0 in the low bits.
  function automatic logic [128*17-1:0] seed_table();
    logic [128*17-1:0] table_bits;
    int divisor;
    table_bits = '0;
    for (int index = 0; index < 128; index++) begin
      divisor = 257 + 2 * index;
      table_bits[index * 17 +: 17] = 17'(((1 << 26) + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  localparam logic [128*17-1:0] SEED_TABLE = seed_table();

  // normalisation order, column by column with each gradient word just
  // ahead of the forward step that reads it
  localparam logic [99:0] NORMALISE_ORDER = {
    5'd19, 5'd14, 5'd18, 5'd13, 5'd12, 5'd17, 5'd11, 5'd10, 5'd9, 5'd16,
    5'd8, 5'd7, 5'd6, 5'd5, 5'd15, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0
  };

  // running sum behind each word, 20 for the pixel count
  localparam logic [99:0] WORD_SUM = {
    5'd13, 5'd12, 5'd11, 5'd19, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6, 5'd5,
    5'd4, 5'd18, 5'd17, 5'd16, 5'd20, 5'd3, 5'd2, 5'd1, 5'd15, 5'd0
  };

  // parameters of each word's row and column
  localparam logic [59:0] WORD_ROW = {
    3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd3, 3'd2, 3'd2,
    3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0
  };
  localparam logic [59:0] WORD_COLUMN = {
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd4, 3'd3, 3'd4, 3'd3,
    3'd2, 3'd4, 3'd3, 3'd2, 3'd1, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0
  };

  localparam int CHI2_SUM = 14;

  // signed views of the packed inputs
  logic signed [37:0] product_value [3];
  logic signed [39:0] sum_value [20];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      product_value[k] = lane_product[k];
    end
    for (int k = 0; k < 20; k++) begin
      sum_value[k] = sum[k];
    end
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    WAIT_PASS,
    DECIDE,
    FACTOR,
    RESTART,
    SOLUTION,
    FORWARD,
    FLOAT,
    ROOT,
    DONE
  } phase_t;

  phase_t      phase;
  logic [5:0]  step;
  logic [2:0]  column;
  logic        bounding;
  logic        bound_second;

  logic [12:0] width;
  logic [19:0] accepted_amplitude;
  logic [19:0] accepted_background;
  logic [12:0] accepted_x;
  logic [12:0] accepted_y;
  logic [12:0] accepted_width;
  logic [17:0] accepted_inverse;
  logic signed [39:0] accepted_chi2;
  logic        have_copy;
  logic        accepting;
  logic [3:0]  damping;
  logic [5:0]  cap;
  logic        requested;
  logic        converged;
  logic        capped;
  logic        failed;
  logic        bound_invalid;

  logic signed [17:0] copy [20];
  logic signed [5:0]  exponent [5];
  logic signed [6:0]  gradient_exponent;
  logic signed [17:0] upper [10];
  logic signed [17:0] lower [10];
  logic [17:0]        mantissa [5];
  logic [4:0]         mantissa_exponent [5];
  logic signed [17:0] forward [5];
  logic signed [35:0] diagonal_product [5];
  logic signed [4:0][7:0] product_length;
  logic [4:0]         product_nonzero;
  logic signed [6:0]  block;
  logic signed [17:0] scaled [5];
  logic signed [17:0] solution [5];
  logic signed [21:0] step_latest;
  logic [4:0]         step_small;

  // ------------------------------------------------------------------------
  // MAC unit
  // ------------------------------------------------------------------------

  // An issued MAC subtracts up to three lane products from its base two
  // cycles later, then rounds by 2^11 and saturates to 18 bits. A fourth
  // product goes in a second issue that continues the same sum.
  typedef struct packed {
    logic              valid;
    logic              first;
    logic              final_part;
    logic [1:0]        count;
    logic signed [18:0] base;
    logic [1:0]        kind;
    logic [2:0]        index;
  } mac_tag_t;

  localparam logic [1:0] MAC_PIVOT    = 2'd0;
  localparam logic [1:0] MAC_UPPER    = 2'd1;
  localparam logic [1:0] MAC_FORWARD  = 2'd2;
  localparam logic [1:0] MAC_SOLUTION = 2'd3;

  mac_tag_t           mac_issue;
  mac_tag_t           mac_tag_1;
  mac_tag_t           mac_tag_2;
  mac_tag_t           mac_tag_3;
  logic [3:0]         mac_upper_slot;
  logic [3:0]         mac_upper_slot_1;
  logic [3:0]         mac_upper_slot_2;
  logic [3:0]         mac_upper_slot_3;
  logic signed [39:0] mac_total;
  logic signed [39:0] mac_sum;
  logic signed [39:0] mac_rounding;
  logic signed [28:0] mac_quotient;
  logic signed [17:0] mac_result;
  logic signed [17:0] pivot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tag_1 <= '0;
      mac_tag_2 <= '0;
      mac_tag_3 <= '0;
    end else begin
      mac_tag_1 <= mac_issue;
      mac_tag_2 <= mac_tag_1;
      mac_tag_3 <= mac_tag_2;
    end
  end

  always_ff @(posedge clk) begin
    mac_upper_slot_1 <= mac_upper_slot;
    mac_upper_slot_2 <= mac_upper_slot_1;
    mac_upper_slot_3 <= mac_upper_slot_2;
  end

  always_comb begin
    mac_total = mac_tag_2.first ? (40'(mac_tag_2.base) <<< 11) : mac_sum;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < mac_tag_2.count) begin
        mac_total = mac_total - 40'(product_value[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_tag_2.valid) begin
      mac_sum <= mac_total;
    end
  end

  assign mac_rounding = mac_sum + 40'sd1024;

  always_comb begin
    mac_quotient = mac_rounding[39:11];
    if (mac_rounding[10:0] == 11'd0) begin
      mac_quotient[0] = 1'b0;
    end
    if (mac_quotient > 29'sd131071) begin
      mac_result = 18'sd131071;
    end else if (mac_quotient < -29'sd131072) begin
      mac_result = -18'sd131072;
    end else begin
      mac_result = mac_quotient[17:0];
    end
  end

  // ------------------------------------------------------------------------
  // Rounding unit
  // ------------------------------------------------------------------------

  localparam logic [1:0] ROUND_LOWER  = 2'd0;
  localparam logic [1:0] ROUND_SCALED = 2'd1;
  localparam logic [1:0] ROUND_STEP   = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [3:0] index;
  } round_tag_t;

  // a lane product waits two cycles before it is rounded
  typedef struct packed {
    logic              valid;
    logic [1:0]        lane;
    logic signed [7:0] shift;
    logic              wide;
    logic [1:0]        kind;
    logic [3:0]        index;
  } product_round_t;

  product_round_t     product_round;
  product_round_t     product_round_1;
  product_round_t     product_round_2;
  logic               direct_round;
  logic signed [40:0] direct_value;
  logic signed [7:0]  direct_shift;
  logic               direct_wide;
  logic [1:0]         direct_kind;
  logic [3:0]         direct_index;

  logic signed [40:0] round_value;
  logic signed [7:0]  round_shift;
  logic               round_wide;
  round_tag_t         round_issue;
  round_tag_t         round_tag;
  logic signed [21:0] round_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_round_1 <= '0;
      product_round_2 <= '0;
      round_tag       <= '0;
    end else begin
      product_round_1 <= product_round;
      product_round_2 <= product_round_1;
      round_tag       <= round_issue;
    end
  end

  always_comb begin
    if (product_round_2.valid) begin
      round_value = 41'(product_value[product_round_2.lane]);
      round_shift = product_round_2.shift;
      round_wide  = product_round_2.wide;
      round_issue.valid = 1'b1;
      round_issue.kind  = product_round_2.kind;
      round_issue.index = product_round_2.index;
    end else begin
      round_value = direct_value;
      round_shift = direct_shift;
      round_wide  = direct_wide;
      round_issue.valid = direct_round;
      round_issue.kind  = direct_kind;
      round_issue.index = direct_index;
    end
  end

  fit_round u_round (
    .clk    (clk),
    .value  (round_value),
    .shift  (round_shift),
    .wide   (round_wide),
    .result (round_result)
  );

  // ------------------------------------------------------------------------
  // Normaliser
  // ------------------------------------------------------------------------

  logic               normalise_active;
  logic [4:0]         normalise_count;
  logic [4:0]         normalise_word;
  logic signed [40:0] normalise_value;
  logic signed [7:0]  normalise_shift;
  logic               normalise_write;
  logic               normalise_issued;
  logic [4:0]         normalise_issued_word;
  logic signed [40:0] normalise_value_reg;
  logic signed [7:0]  normalise_shift_reg;
  logic [4:0]         normalise_target;
  logic signed [21:0] normalise_result;
  logic [5:0]         diagonal_length [5];
  logic [5:0]         gradient_length [5];
  logic signed [4:0][7:0] gradient_magnitude;
  logic [4:0]         gradient_nonzero;

  assign normalise_word = NORMALISE_ORDER[(normalise_count) * 5 +: 5];

  always_comb begin
    if (WORD_SUM[(normalise_word) * 5 +: 5] == 5'd20) begin
      normalise_value = 41'sd49;
    end else begin
      normalise_value = 41'(sum_value[WORD_SUM[(normalise_word) * 5 +: 5]]);
    end
    if (normalise_word < 5'd15) begin
      normalise_shift = 8'(exponent[WORD_ROW[(normalise_word) * 3 +: 3]]) + 8'(exponent[WORD_COLUMN[(normalise_word) * 3 +: 3]]);
    end else begin
      normalise_shift = 8'(exponent[WORD_ROW[(normalise_word) * 3 +: 3]]) + 8'(gradient_exponent);
    end
  end

  // The selected sum and its shift are registered ahead of the rounding
  // unit, because the sum select and the exponent adds would not fit in
  // front of the shifter.
  always_ff @(posedge clk) begin
    normalise_value_reg <= normalise_value;
    normalise_shift_reg <= normalise_shift;
  end

  fit_round u_normalise_round (
    .clk    (clk),
    .value  (normalise_value_reg),
    .shift  (normalise_shift_reg),
    .wide   (1'b0),
    .result (normalise_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalise_issued <= 1'b0;
      normalise_write  <= 1'b0;
    end else begin
      normalise_issued <= normalise_active;
      normalise_write  <= normalise_issued;
    end
  end

  always_ff @(posedge clk) begin
    normalise_issued_word <= normalise_word;
    normalise_target      <= normalise_issued_word;
  end

  // ------------------------------------------------------------------------
  // Reciprocal unit
  // ------------------------------------------------------------------------

  // Stage 0 normalises the input and looks up the seed. Lane 2 forms
  // M * y0 one cycle later and y0 * c four cycles later.
  logic        reciprocal_start;
  logic [16:0] reciprocal_input;
  logic        reciprocal_to_inverse;
  logic [5:0]  reciprocal_stage;
  logic        reciprocal_inverse_tag;
  logic [2:0]  reciprocal_slot;
  logic [2:0]  reciprocal_slot_tag;
  logic [4:0]  reciprocal_exponent;
  logic [17:0] reciprocal_normalised;
  logic [16:0] reciprocal_seed;
  logic [18:0] reciprocal_correction;
  logic [4:0]  input_exponent;
  logic [17:0] reciprocal_result;
  logic [34:0] reciprocal_rounding;

  logic [17:0] input_normalised;
  logic [6:0]  seed_index;

  always_comb begin
    input_exponent   = 5'(bit_length(40'(reciprocal_input)) - 6'd1);
    input_normalised = 18'(reciprocal_input) << (5'd17 - input_exponent);
    seed_index       = input_normalised[16:10];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_stage <= '0;
    end else begin
      reciprocal_stage <= {reciprocal_stage[4:0], reciprocal_start};
    end
  end

  always_ff @(posedge clk) begin
    if (reciprocal_start) begin
      reciprocal_exponent    <= input_exponent;
      reciprocal_normalised  <= input_normalised;
      reciprocal_seed        <= SEED_TABLE[seed_index * 17 +: 17];
      reciprocal_inverse_tag <= reciprocal_to_inverse;
      reciprocal_slot_tag    <= reciprocal_slot;
    end
    if (reciprocal_stage[2]) begin
      reciprocal_correction <= 19'(((38'd1 << 35) - 38'(product_value[2])) >> 17);
    end
  end

  assign reciprocal_rounding = 35'(product_value[2]) + 35'd65536;

  always_comb begin
    reciprocal_result = reciprocal_rounding[34:17];
    if (reciprocal_rounding[16:0] == 17'd0) begin
      reciprocal_result[0] = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Square root
  // ------------------------------------------------------------------------

  logic [31:0] root_remainder;
  logic [31:0] root_value;
  logic [31:0] root_bit;
  logic        root_saturated;
  logic [31:0] root_trial;

  assign root_trial = root_value + root_bit;

  // ------------------------------------------------------------------------
  // Bound mantissa chain
  // ------------------------------------------------------------------------

  logic [17:0]        chain_mantissa;
  logic signed [7:0]  chain_exponent;
  logic [17:0]        chi2_mantissa;
  logic [5:0]         chi2_shift;
  logic [5:0]         chain_length;
  logic [5:0]         chain_shift;
  logic signed [17:0] bound_solution;
  logic signed [7:0]  square_exponent;
  logic [50:0]        square_shifted;

  always_comb begin
    chain_length = bit_length(40'(product_value[0]));
    chain_shift  = (chain_length > 6'd18) ? chain_length - 6'd18 : 6'd0;
  end

  assign bound_solution = bound_second ? solution[INDEX_Y] : solution[INDEX_X];

  // ------------------------------------------------------------------------
  // Parameter update
  // ------------------------------------------------------------------------

  logic signed [7:0]  step_exponent [5];
  logic [2:0]         update_index;
  logic [19:0]        update_base;
  logic signed [22:0] updated;
  logic [19:0]        clamped;
  logic [20:0]        change;
  logic [20:0]        change_limit;
  logic               change_small;
  logic               change_valid;
  logic [2:0]         change_index;
  logic [19:0]        change_base;
  logic [19:0]        change_clamped;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      step_exponent[p] = 8'(block) + 8'(gradient_exponent) - 8'(exponent[p]);
    end
  end

  // one parameter a cycle, in the order its step arrives
  always_comb begin
    unique case (step)
      6'd13:   update_index = 3'(INDEX_S);
      6'd17:   update_index = 3'(INDEX_Y);
      6'd23:   update_index = 3'(INDEX_X);
      6'd24:   update_index = 3'(INDEX_B);
      default: update_index = 3'(INDEX_A);
    endcase

    unique case (update_index)
      3'(INDEX_A): update_base = accepted_amplitude;
      3'(INDEX_B): update_base = accepted_background;
      3'(INDEX_X): update_base = 20'(accepted_x);
      3'(INDEX_Y): update_base = 20'(accepted_y);
      default:     update_base = 20'(accepted_width);
    endcase
    updated = 23'(update_base) + 23'(step_latest);

    if (update_index == 3'(INDEX_A) || update_index == 3'(INDEX_B)) begin
      if (updated[22]) begin
        clamped = 20'd0;
      end else if (updated[21:20] != 2'd0) begin
        clamped = 20'hfffff;
      end else begin
        clamped = updated[19:0];
      end
    end else if (update_index == 3'(INDEX_S)) begin
      if (updated[22] || updated < 23'(WIDTH_MIN)) begin
        clamped = 20'(WIDTH_MIN);
      end else if (updated > 23'(WIDTH_MAX)) begin
        clamped = 20'(WIDTH_MAX);
      end else begin
        clamped = updated[19:0];
      end
    end else begin
      if (updated[22]) begin
        clamped = 20'd0;
      end else if (updated > 23'(POSITION_MAX)) begin
        clamped = 20'(POSITION_MAX);
      end else begin
        clamped = updated[19:0];
      end
    end

  end

  // The change is compared one cycle after the clamp.
  always_comb begin
    change = (change_clamped >= change_base) ? 21'(change_clamped - change_base) : 21'(change_base - change_clamped);
    if (change_index == 3'(INDEX_A) || change_index == 3'(INDEX_B)) begin
      change_limit = 21'(change_base >> 8) + 21'd4;
    end else begin
      change_limit = 21'd4;
    end
    change_small = change < change_limit;
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic signed [18:0] damped;
  logic               last_iteration;
  logic               pivot_failed;
  logic               factor_end;
  logic               known_large;
  logic               pivot_check;

  assign last_iteration = (iterations + 6'd1) >= cap;
  assign pivot_failed   = (pivot < 18'(PIVOT_FLOOR));
  assign pivot_check    = (phase == FACTOR) && (step == ((column < 3'd4) ? 6'd4 : 6'd5));
  assign known_large    = (step_small[INDEX_S] == 1'b0) || (step_small[INDEX_Y] == 1'b0);

  always_comb begin
    mac_issue             = '0;
    mac_upper_slot        = 4'd0;
    product_round         = '0;
    direct_round          = 1'b0;
    direct_value          = '0;
    direct_shift          = '0;
    direct_wide           = 1'b0;
    direct_kind           = ROUND_LOWER;
    direct_index          = 4'd0;
    reciprocal_start      = 1'b0;
    reciprocal_input      = 17'(width);
    reciprocal_to_inverse = 1'b1;
    reciprocal_slot       = 3'd0;
    damped                = '0;
    factor_end            = 1'b0;
    for (int l = 0; l < 3; l++) begin
      lane_a[l] = '0;
      lane_b[l] = '0;
    end

    unique case (phase)
      INIT: begin
        if (step == 6'd1) begin
          reciprocal_start = 1'b1;
        end
      end

      FACTOR: begin
        for (int j = 0; j < 5; j++) begin
          if (column == 3'(j)) begin
            // pivot entry, damped on the diagonal
            damped = 19'(copy[entry_index(j, j)]);
            if (!bounding) begin
              damped = damped + 19'(copy[entry_index(j, j)] >>> damping);
            end
            if (step == 6'd0) begin
              mac_issue.valid      = 1'b1;
              mac_issue.first      = 1'b1;
              mac_issue.final_part = (j < 4);
              mac_issue.count      = 2'((j < 3) ? j : 3);
              mac_issue.base       = 19'(damped);
              mac_issue.kind       = MAC_PIVOT;
              for (int k = 0; k < 3; k++) begin
                if (k < j) begin
                  lane_a[k] = 19'(upper[pair_index(j, k)]);
                  lane_b[k] = 19'(lower[pair_index(j, k)]);
                end
              end
            end
            if (j == 4 && step == 6'd1) begin
              mac_issue.valid      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'd1;
              mac_issue.kind       = MAC_PIVOT;
              lane_a[0]            = 19'(upper[pair_index(4, 3)]);
              lane_b[0]            = 19'(lower[pair_index(4, 3)]);
            end

            // rows below the pivot
            for (int i = 1; i < 5; i++) begin
              if (i > j && step == 6'(i - j)) begin
                mac_issue.valid      = 1'b1;
                mac_issue.first      = 1'b1;
                mac_issue.final_part = 1'b1;
                mac_issue.count      = 2'(j);
                mac_issue.base       = 19'(copy[entry_index(j, i)]);
                mac_issue.kind       = MAC_UPPER;
                mac_upper_slot       = 4'(pair_index(i, j));
                for (int k = 0; k < 3; k++) begin
                  if (k < j) begin
                    lane_a[k] = 19'(upper[pair_index(i, k)]);
                    lane_b[k] = 19'(lower[pair_index(j, k)]);
                  end
                end
              end
            end

            // pivot floor and reciprocal
            if (step == 6'((j < 4) ? 4 : 5) && !pivot_failed) begin
              reciprocal_start      = 1'b1;
              reciprocal_input      = pivot[16:0];
              reciprocal_to_inverse = 1'b0;
              reciprocal_slot       = 3'(j);
            end

            // forward substitution of the gradient
            if (!bounding && j < 4 && step == 6'd6) begin
              mac_issue.valid      = 1'b1;
              mac_issue.first      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'(j);
              mac_issue.base       = 19'(copy[15 + j]);
              mac_issue.kind       = MAC_FORWARD;
              mac_issue.index      = 3'(j);
              for (int k = 0; k < 3; k++) begin
                if (k < j) begin
                  lane_a[k] = 19'(lower[pair_index(j, k)]);
                  lane_b[k] = 19'(forward[k]);
                end
              end
            end
            if (!bounding && j == 4 && step == 6'd7) begin
              mac_issue.valid = 1'b1;
              mac_issue.first = 1'b1;
              mac_issue.count = 2'd3;
              mac_issue.base  = 19'(copy[19]);
              mac_issue.kind  = MAC_FORWARD;
              mac_issue.index = 3'd4;
              for (int k = 0; k < 3; k++) begin
                lane_a[k] = 19'(lower[pair_index(4, k)]);
                lane_b[k] = 19'(forward[k]);
              end
            end
            if (!bounding && j == 4 && step == 6'd8) begin
              mac_issue.valid      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'd1;
              mac_issue.kind       = MAC_FORWARD;
              mac_issue.index      = 3'd4;
              lane_a[0]            = 19'(lower[pair_index(4, 3)]);
              lane_b[0]            = 19'(forward[3]);
            end

            // multipliers of the column
            for (int i = 1; i < 5; i++) begin
              if (i > j && step == 6'(10 + i - j)) begin
                lane_a[0]           = 19'(upper[pair_index(i, j)]);
                lane_b[0]           = 19'(mantissa[j]);
                product_round.valid = 1'b1;
                product_round.lane  = 2'd0;
                product_round.shift = 8'(mantissa_exponent[j]) + 8'sd6;
                product_round.kind  = ROUND_LOWER;
                product_round.index = 4'(pair_index(i, j));
              end
            end
            if (step == 6'((j < 4) ? 14 : 11)) begin
              factor_end = 1'b1;
            end
          end
        end
      end

      FORWARD: begin
        for (int i = 0; i < 5; i++) begin
          if (step == 6'(4 * i)) begin
            mac_issue.valid      = 1'b1;
            mac_issue.first      = 1'b1;
            mac_issue.final_part = (i < 4);
            mac_issue.count      = 2'((i < 3) ? i : 3);
            mac_issue.kind       = MAC_FORWARD;
            mac_issue.index      = 3'(i);
            if ((i == INDEX_X && !bound_second) || (i == INDEX_Y && bound_second)) begin
              mac_issue.base = 19'sd4096;
            end
            for (int k = 0; k < 3; k++) begin
              if (k < i) begin
                lane_a[k] = 19'(lower[pair_index(i, k)]);
                lane_b[k] = 19'(forward[k]);
              end
            end
          end
        end
        if (step == 6'd17) begin
          mac_issue.valid      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.kind       = MAC_FORWARD;
          mac_issue.index      = 3'd4;
          lane_a[0]            = 19'(lower[pair_index(4, 3)]);
          lane_b[0]            = 19'(forward[3]);
        end
      end

      SOLUTION: begin
        // diagonal products
        if (step == 6'd0) begin
          for (int k = 0; k < 3; k++) begin
            lane_a[k] = 19'(forward[4 - k]);
            lane_b[k] = 19'(mantissa[4 - k]);
          end
        end
        if (step == 6'd1) begin
          for (int k = 0; k < 2; k++) begin
            lane_a[k] = 19'(forward[1 - k]);
            lane_b[k] = 19'(mantissa[1 - k]);
          end
        end

        // scaled right side, one word a cycle
        for (int i = 0; i < 5; i++) begin
          if (step == 6'(10 - i)) begin
            direct_round = 1'b1;
            direct_value = 41'(diagonal_product[i]);
            direct_shift = 8'd17 + 8'(mantissa_exponent[i]) + 8'(block);
            direct_kind  = ROUND_SCALED;
            direct_index = 4'(i);
          end
        end

        // back substitution
        if (step == 6'd9) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.base       = 19'(scaled[3]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd3;
          lane_a[0]            = 19'(lower[pair_index(4, 3)]);
          lane_b[0]            = 19'(solution[4]);
        end
        if (step == 6'd13) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd2;
          mac_issue.base       = 19'(scaled[2]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd2;
          lane_a[0]            = 19'(lower[pair_index(3, 2)]);
          lane_b[0]            = 19'(solution[3]);
          lane_a[1]            = 19'(lower[pair_index(4, 2)]);
          lane_b[1]            = 19'(solution[4]);
        end
        if (step == 6'd17) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd3;
          mac_issue.base       = 19'(scaled[1]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd1;
          for (int k = 0; k < 3; k++) begin
            lane_a[k] = 19'(lower[pair_index(k + 2, 1)]);
            lane_b[k] = 19'(solution[k + 2]);
          end
        end
        if (step == 6'd21) begin
          mac_issue.valid = 1'b1;
          mac_issue.first = 1'b1;
          mac_issue.count = 2'd3;
          mac_issue.base  = 19'(scaled[0]);
          mac_issue.kind  = MAC_SOLUTION;
          mac_issue.index = 3'd0;
          for (int k = 0; k < 3; k++) begin
            lane_a[k] = 19'(lower[pair_index(k + 1, 0)]);
            lane_b[k] = 19'(solution[k + 1]);
          end
        end
        if (step == 6'd22) begin
          mac_issue.valid      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd0;
          lane_a[0]            = 19'(lower[pair_index(4, 0)]);
          lane_b[0]            = 19'(solution[4]);
        end

        // parameter steps
        if (!bounding) begin
          if (step == 6'd9 || step == 6'd13) begin
            lane_a[2]           = 19'((step == 6'd9) ? solution[INDEX_S] : solution[INDEX_Y]);
            lane_b[2]           = 19'(accepted_width);
            product_round.valid = 1'b1;
            product_round.lane  = 2'd2;
            product_round.shift = -(step_exponent[(step == 6'd9) ? INDEX_S : INDEX_Y] + 8'sd1);
            product_round.wide  = 1'b1;
            product_round.kind  = ROUND_STEP;
            product_round.index = 4'((step == 6'd9) ? INDEX_S : INDEX_Y);
          end
          if (step == 6'd19) begin
            lane_a[0]           = 19'(solution[INDEX_X]);
            lane_b[0]           = 19'(accepted_width);
            product_round.valid = 1'b1;
            product_round.lane  = 2'd0;
            product_round.shift = -(step_exponent[INDEX_X] + 8'sd1);
            product_round.wide  = 1'b1;
            product_round.kind  = ROUND_STEP;
            product_round.index = 4'(INDEX_X);
          end
          if (step == 6'd22) begin
            direct_round = 1'b1;
            direct_value = 41'(solution[INDEX_B]);
            direct_shift = -step_exponent[INDEX_B];
            direct_wide  = 1'b1;
            direct_kind  = ROUND_STEP;
            direct_index = 4'(INDEX_B);
          end
          if (step == 6'd26) begin
            direct_round = 1'b1;
            direct_value = 41'(solution[INDEX_A]);
            direct_shift = -(step_exponent[INDEX_A] + 8'sd15);
            direct_wide  = 1'b1;
            direct_kind  = ROUND_STEP;
            direct_index = 4'(INDEX_A);
          end
          if (step == 6'd14) begin
            reciprocal_start = 1'b1;
          end
        end
      end

      FLOAT: begin
        if (step == 6'd0) begin
          lane_a[0] = 19'(chi2_mantissa);
          lane_b[0] = 19'(bound_solution);
        end
        if (step == 6'd3 || step == 6'd6) begin
          lane_a[0] = 19'(chain_mantissa);
          lane_b[0] = 19'(accepted_width);
        end
        if (step == 6'd9) begin
          lane_a[0] = 19'(chain_mantissa);
          lane_b[0] = VARIANCE_FACTOR;
        end
      end

      default: begin
      end
    endcase

    // reciprocal products on lane 2
    if (reciprocal_stage[0]) begin
      lane_a[2] = 19'(reciprocal_normalised);
      lane_b[2] = 19'(reciprocal_seed);
    end
    if (reciprocal_stage[3]) begin
      lane_a[2] = 19'(reciprocal_seed);
      lane_b[2] = 19'(reciprocal_correction);
    end
  end

  // ------------------------------------------------------------------------
  // Phase sequence
  // ------------------------------------------------------------------------

  logic [17:0] inverse_rounded;
  logic [2:0]  inverse_shift;

  always_comb begin
    inverse_shift   = 3'(mantissa_exponent[0] - 5'd7);
    inverse_rounded = mantissa[0];
    if (inverse_shift != 3'd0) begin
      inverse_rounded = 18'(round_small(mantissa[0], inverse_shift));
    end
  end

  function automatic logic [17:0] round_small(logic [17:0] value, logic [2:0] shift);
    logic [18:0] total;
    logic [17:0] quotient;
    total    = 19'(value) + (19'd1 << (shift - 3'd1));
    quotient = 18'(total >> shift);
    if ((total & ((19'd1 << shift) - 19'd1)) == 19'd0) begin
      quotient[0] = 1'b0;
    end
    return quotient;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      step             <= 6'd0;
      column           <= 3'd0;
      bounding         <= 1'b0;
      bound_second     <= 1'b0;
      have_copy        <= 1'b0;
      accepting        <= 1'b0;
      damping          <= DAMPING_START;
      cap              <= 6'd1;
      iterations       <= 6'd0;
      requested        <= 1'b0;
      converged        <= 1'b0;
      capped           <= 1'b0;
      failed           <= 1'b0;
      bound_invalid    <= 1'b0;
      normalise_active <= 1'b0;
      normalise_count  <= 5'd0;
      pass_request     <= 1'b0;
      iteration_start  <= 1'b0;
      iteration_end    <= 1'b0;
    end else begin
      pass_request    <= 1'b0;
      iteration_start <= 1'b0;
      iteration_end   <= 1'b0;
      step            <= step + 6'd1;

      if (normalise_active) begin
        normalise_count <= normalise_count + 5'd1;
        if (normalise_count == 5'd19) begin
          normalise_active <= 1'b0;
        end
      end

      unique case (phase)
        IDLE: begin
          step <= 6'd0;
          if (fit_start) begin
            phase        <= INIT;
            have_copy    <= 1'b0;
            damping      <= DAMPING_START;
            cap          <= (start_cap == 6'd0) ? 6'd1 : start_cap;
            iterations   <= 6'd0;
            converged    <= 1'b0;
            capped       <= 1'b0;
            failed       <= 1'b0;
            bounding     <= 1'b0;
            pass_request <= 1'b1;
          end
        end

        INIT: begin
          if (step == 6'd9) begin
            phase <= WAIT_PASS;
          end
        end

        WAIT_PASS: begin
          step <= 6'd0;
          if (pass_done) begin
            phase <= DECIDE;
          end
        end

        DECIDE: begin
          if (step == 6'd0) begin
            accepting <= !have_copy || (sum_value[CHI2_SUM] < accepted_chi2);
            if (!have_copy || (sum_value[CHI2_SUM] < accepted_chi2)) begin
              have_copy <= 1'b1;
              damping   <= (damping + DAMPING_STEP > DAMPING_WEAKEST) ? DAMPING_WEAKEST : damping + DAMPING_STEP;
            end else if (damping == 4'd0) begin
              failed <= 1'b1;
            end else begin
              damping <= damping - DAMPING_STEP;
            end
          end
          if (step == 6'd1) begin
            if (failed) begin
              phase    <= FACTOR;
              bounding <= 1'b1;
              column   <= 3'd0;
              step     <= 6'd0;
            end
          end
          if (step == 6'd1) begin
            normalise_active <= accepting;
            normalise_count  <= 5'd0;
          end
          if (step == 6'd4) begin
            phase  <= FACTOR;
            column <= 3'd0;
            step   <= 6'd0;
          end
        end

        FACTOR: begin
          if (pivot_check && pivot_failed) begin
            if (bounding) begin
              bound_invalid <= 1'b1;
              phase         <= DONE;
            end else begin
              iteration_end <= 1'b1;
              iterations    <= iterations + 6'd1;
              if (damping == 4'd0) begin
                failed   <= 1'b1;
                bounding <= 1'b1;
                phase    <= RESTART;
              end else begin
                damping <= damping - DAMPING_STEP;
                if (last_iteration) begin
                  capped   <= 1'b1;
                  bounding <= 1'b1;
                end else begin
                  iteration_start <= 1'b1;
                end
                phase <= RESTART;
              end
            end
            step <= 6'd0;
          end else if (factor_end) begin
            step   <= 6'd0;
            column <= column + 3'd1;
            if (column == 3'd4 && bounding) begin
              phase <= FORWARD;
            end else if (column == 3'd4) begin
              phase <= SOLUTION;
            end
          end
        end

        RESTART: begin
          if (step == 6'd4) begin
            phase  <= FACTOR;
            column <= 3'd0;
            step   <= 6'd0;
          end
        end

        FORWARD: begin
          if (step == 6'd20) begin
            phase <= SOLUTION;
            step  <= 6'd0;
          end
        end

        SOLUTION: begin
          if (bounding) begin
            if (step == 6'd26) begin
              phase <= FLOAT;
              step  <= 6'd0;
            end
          end else begin
            if ((step == 6'd19 && known_large) || (step == 6'd25 && !step_small[INDEX_X])
                || (step == 6'd26 && !step_small[INDEX_B]) || (step == 6'd30 && !step_small[INDEX_A])) begin
              if (!requested && !last_iteration) begin
                requested    <= 1'b1;
                pass_request <= 1'b1;
              end
            end
            if (step == 6'd30) begin
              iteration_end <= 1'b1;
              iterations    <= iterations + 6'd1;
              requested     <= 1'b0;
              if (step_small == 5'b11111) begin
                converged <= 1'b1;
                bounding  <= 1'b1;
                phase     <= FACTOR;
                column    <= 3'd0;
                step      <= 6'd0;
              end else if (last_iteration) begin
                capped   <= 1'b1;
                bounding <= 1'b1;
                phase    <= FACTOR;
                column   <= 3'd0;
                step     <= 6'd0;
              end else begin
                phase <= WAIT_PASS;
              end
            end
          end
        end

        FLOAT: begin
          if (step == 6'd13) begin
            phase <= ROOT;
            step  <= 6'd0;
          end
        end

        ROOT: begin
          if (step == 6'd16) begin
            step <= 6'd0;
            if (bound_second) begin
              phase <= DONE;
            end else begin
              bound_second <= 1'b1;
              phase        <= FORWARD;
            end
          end
        end

        DONE: begin
          step <= 6'd0;
          if (release_result) begin
            phase         <= IDLE;
            bound_second  <= 1'b0;
            bound_invalid <= 1'b0;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // job start
    if (phase == IDLE && fit_start) begin
      amplitude  <= start_amplitude;
      background <= start_background;
      position_x <= CENTRE;
      position_y <= CENTRE;
      if (start_width < 16'(WIDTH_MIN)) begin
        width <= WIDTH_MIN;
      end else if (start_width > 16'(WIDTH_MAX)) begin
        width <= WIDTH_MAX;
      end else begin
        width <= start_width[12:0];
      end
    end

    // step decision
    if (phase == DECIDE && step == 6'd0) begin
      if (!have_copy || (sum_value[CHI2_SUM] < accepted_chi2)) begin
        accepted_amplitude  <= amplitude;
        accepted_background <= background;
        accepted_x          <= position_x;
        accepted_y          <= position_y;
        accepted_width      <= width;
        accepted_inverse    <= inverse;
        accepted_chi2       <= sum_value[CHI2_SUM];
      end else begin
        amplitude  <= accepted_amplitude;
        background <= accepted_background;
        position_x <= accepted_x;
        position_y <= accepted_y;
        width      <= accepted_width;
        inverse    <= accepted_inverse;
      end
      diagonal_length[INDEX_A] <= bit_length(sum_value[0]);
      diagonal_length[INDEX_B] <= 6'd6;
      diagonal_length[INDEX_X] <= bit_length(sum_value[4]);
      diagonal_length[INDEX_Y] <= bit_length(sum_value[7]);
      diagonal_length[INDEX_S] <= bit_length(sum_value[9]);
      gradient_length[INDEX_A] <= bit_length(magnitude(sum_value[10]));
      gradient_length[INDEX_B] <= bit_length(magnitude(sum_value[19]));
      gradient_length[INDEX_X] <= bit_length(magnitude(sum_value[11]));
      gradient_length[INDEX_Y] <= bit_length(magnitude(sum_value[12]));
      gradient_length[INDEX_S] <= bit_length(magnitude(sum_value[13]));
    end

    // exponents of the copy
    if (phase == DECIDE && step == 6'd1 && accepting) begin
      for (int p = 0; p < 5; p++) begin
        if (diagonal_length[p] != 6'd0 && !(p == INDEX_A && sum_value[0][39]) && !(p == INDEX_X && sum_value[4][39])
            && !(p == INDEX_Y && sum_value[7][39]) && !(p == INDEX_S && sum_value[9][39])) begin
          exponent[p] <= diagonal_exponent(diagonal_length[p]);
        end else begin
          exponent[p] <= 6'sd0;
        end
      end
    end
    if (phase == DECIDE && step == 6'd2) begin
      for (int p = 0; p < 5; p++) begin
        gradient_magnitude[p] <= 8'(gradient_length[p]) - 8'(exponent[p]);
        gradient_nonzero[p]   <= gradient_length[p] != 6'd0;
      end
    end
    if (phase == DECIDE && step == 6'd3 && accepting) begin
      gradient_exponent <= 7'(largest(gradient_magnitude, gradient_nonzero, 8'sd13));
    end

    // normalised words
    if (normalise_write) begin
      copy[normalise_target] <= normalise_result[17:0];
    end

    // MAC results
    if (mac_tag_3.valid && mac_tag_3.final_part) begin
      unique case (mac_tag_3.kind)
        MAC_PIVOT:    pivot <= mac_result;
        MAC_UPPER:    upper[mac_upper_slot_3] <= mac_result;
        MAC_FORWARD:  forward[mac_tag_3.index] <= mac_result;
        MAC_SOLUTION: solution[mac_tag_3.index] <= mac_result;
        default: begin
        end
      endcase
    end

    // rounded results
    if (round_tag.valid) begin
      unique case (round_tag.kind)
        ROUND_LOWER: begin
          lower[round_tag.index] <= round_result[17:0];
        end
        ROUND_SCALED: begin
          scaled[round_tag.index[2:0]] <= round_result[17:0];
          if (round_tag.index == 4'd4) begin
            solution[4] <= round_result[17:0];
          end
        end
        ROUND_STEP: begin
          step_latest <= round_result;
        end
        default: begin
        end
      endcase
    end

    // reciprocal result
    if (reciprocal_stage[5]) begin
      if (reciprocal_inverse_tag) begin
        mantissa[0]          <= reciprocal_result;
        mantissa_exponent[0] <= reciprocal_exponent;
      end else begin
        mantissa[reciprocal_slot_tag]          <= reciprocal_result;
        mantissa_exponent[reciprocal_slot_tag] <= reciprocal_exponent;
      end
    end

    // pass constant
    if ((phase == INIT && step == 6'd8) || (phase == SOLUTION && !bounding && step == 6'd21)) begin
      inverse <= inverse_rounded;
    end

    // diagonal products and block exponent
    if (phase == SOLUTION && step == 6'd2) begin
      for (int k = 0; k < 3; k++) begin
        diagonal_product[4 - k] <= product_value[k][35:0];
      end
    end
    if (phase == SOLUTION && step == 6'd3) begin
      for (int k = 0; k < 2; k++) begin
        diagonal_product[1 - k] <= product_value[k][35:0];
      end
    end
    if (phase == SOLUTION && step == 6'd4) begin
      for (int i = 0; i < 5; i++) begin
        product_length[i]  <= 8'(bit_length(magnitude(40'(diagonal_product[i])))) - 8'sd17 - 8'(mantissa_exponent[i]);
        product_nonzero[i] <= diagonal_product[i] != 36'sd0;
      end
    end
    if (phase == SOLUTION && step == 6'd5) begin
      block <= 7'(largest(product_length, product_nonzero, 8'sd13));
    end

    // applied steps and stopping rule
    if (phase == DECIDE) begin
      step_small <= 5'b00000;
    end
    if (phase == SOLUTION && !bounding) begin
      if (step == 6'd13) begin
        width <= clamped[12:0];
      end
      if (step == 6'd17) begin
        position_y <= clamped[12:0];
      end
      if (step == 6'd23) begin
        position_x <= clamped[12:0];
      end
      if (step == 6'd24) begin
        background <= clamped;
      end
      if (step == 6'd28) begin
        amplitude <= clamped;
      end
      if (change_valid) begin
        step_small[change_index] <= change_small;
      end
    end

    change_valid   <= (phase == SOLUTION) && !bounding
                      && (step == 6'd13 || step == 6'd17 || step == 6'd23 || step == 6'd24 || step == 6'd28);
    change_index   <= update_index;
    change_base    <= update_base;
    change_clamped <= clamped;

    // bound chain
    if (phase == FACTOR && bounding && column == 3'd0 && step == 6'd0) begin
      chi2_shift    <= (bit_length(accepted_chi2) > 6'd18) ? bit_length(accepted_chi2) - 6'd18 : 6'd0;
      chi2_mantissa <= 18'(accepted_chi2 >> ((bit_length(accepted_chi2) > 6'd18) ? bit_length(accepted_chi2) - 6'd18 : 6'd0));
    end
    if (phase == FLOAT && step == 6'd0) begin
      chain_exponent <= 8'(chi2_shift);
    end
    if (phase == FLOAT && (step == 6'd2 || step == 6'd5 || step == 6'd8 || step == 6'd11)) begin
      chain_mantissa <= 18'(product_value[0] >>> chain_shift);
      chain_exponent <= chain_exponent + 8'(chain_shift);
    end
    if (phase == FLOAT && step == 6'd12) begin
      square_exponent <= chain_exponent + 8'(block) - 8'sd12 - 8'(exponent[bound_second ? INDEX_Y : INDEX_X]) * 8'sd2
                         + 8'sd2 - 8'sd21;
    end
  end

  // square root, one result bit a cycle
  always_comb begin
    square_shifted = '0;
    if (!square_exponent[7]) begin
      square_shifted = 51'(chain_mantissa) << ((square_exponent > 8'sd33) ? 6'd33 : 6'(square_exponent));
    end else begin
      square_shifted = 51'(chain_mantissa) >> ((square_exponent < -8'sd31) ? 6'd31 : 6'(-square_exponent));
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FLOAT && step == 6'd13) begin
      root_saturated <= (square_shifted[50:32] != '0) || (!square_exponent[7] && square_exponent > 8'sd32);
      root_remainder <= square_shifted[31:0];
      root_value     <= 32'd0;
      root_bit       <= 32'h4000_0000;
    end
    if (phase == ROOT && step != 6'd16) begin
      if (root_remainder >= root_trial) begin
        root_remainder <= root_remainder - root_trial;
        root_value     <= (root_value >> 1) + root_bit;
      end else begin
        root_value <= root_value >> 1;
      end
      root_bit <= root_bit >> 2;
    end
    if (phase == ROOT && step == 6'd16) begin
      if (bound_solution <= 18'sd0 || chi2_mantissa == 18'd0) begin
        if (bound_second) begin
          bound_y <= 16'd0;
        end else begin
          bound_x <= 16'd0;
        end
      end else if (bound_second) begin
        bound_y <= root_saturated ? 16'hffff : root_value[15:0];
      end else begin
        bound_x <= root_saturated ? 16'hffff : root_value[15:0];
      end
    end
    if (pivot_check && bounding && pivot_failed) begin
      bound_x <= 16'hffff;
      bound_y <= 16'hffff;
    end
  end

  function automatic logic signed [5:0] diagonal_exponent(logic [5:0] length);
    logic signed [6:0] offset;
    offset = signed'({1'b0, length}) - 7'sd14;
    return 6'(offset >>> 1);
  endfunction

  function automatic logic signed [7:0] largest(logic signed [4:0][7:0] values, logic [4:0] valid,
                                                 logic signed [7:0] offset);
    logic signed [7:0] best;
    logic              found;
    best  = 8'sd0;
    found = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (valid[i] && (!found || signed'(values[i]) > best)) begin
        best  = signed'(values[i]);
        found = 1'b1;
      end
    end
    return found ? best - offset : 8'sd0;
  endfunction

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign waiting_pass = (phase == WAIT_PASS);
  assign finished     = (phase == DONE);
  assign idle         = (phase == IDLE);
  assign busy         = (phase != IDLE) && (phase != WAIT_PASS) && (phase != DONE);

  assign final_x          = converged ? position_x : accepted_x;
  assign final_y          = converged ? position_y : accepted_y;
  assign final_width      = converged ? width : accepted_width;
  assign final_amplitude  = converged ? amplitude : accepted_amplitude;
  assign final_background = converged ? background : accepted_background;
  assign status           = {bound_invalid, failed, capped, converged};

endmodule
