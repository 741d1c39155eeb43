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

  // The leading one is found by a tree of pairs, so the encoder is six
  // selects deep rather than a chain of forty.
  function automatic logic [5:0] bit_length(logic [39:0] value);
    logic [63:0] found;
    logic [5:0]  position [64];
    for (int n = 0; n < 64; n++) begin
      found[n]    = (n < 40) ? value[n] : 1'b0;
      position[n] = 6'd0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        if (found[2 * n + 1]) begin
          position[n] = position[2 * n + 1] | 6'(1 << (level - 1));
        end else begin
          position[n] = position[2 * n];
        end
        found[n] = found[2 * n + 1] | found[2 * n];
      end
    end
    return found[0] ? position[0] + 6'd1 : 6'd0;
  endfunction

  // The ones' complement of a negative value is measured instead of its
  // negation, to keep a carry chain out of the length. A complement of the
  // form 2^k - 1 stands for a power of two, which takes one more bit.
  function automatic logic [5:0] magnitude_length(logic signed [39:0] value);
    logic [39:0] complement;
    logic        contiguous;
    complement = value ^ {40{value[39]}};
    contiguous = ((complement >> 1) & ~complement) == 40'd0;
    return bit_length(complement) + 6'(value[39] && contiguous);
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

  // extra right shift of each parameter step, amplitude in the low byte
  localparam logic [39:0] STEP_OFFSET = {8'd1, 8'd1, 8'd1, 8'd0, 8'd15};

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
  logic [10:0] phase_hot;
  logic [31:0] step_hot;
  logic [4:0]  column_hot;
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

  // next state of the sequencer
  phase_t      phase_next;
  logic [10:0] phase_hot_next;
  logic [31:0] step_hot_next;
  logic [4:0]  column_hot_next;
  logic        bounding_next;
  logic        bound_second_next;
  logic        have_copy_next;
  logic        accepting_next;
  logic [3:0]  damping_next;
  logic [5:0]  cap_next;
  logic [5:0]  iterations_next;
  logic        requested_next;
  logic        converged_next;
  logic        capped_next;
  logic        failed_next;
  logic        bound_invalid_next;
  logic        normalise_active_next;
  logic [4:0]  normalise_count_next;
  logic        pass_request_next;
  logic        iteration_start_next;
  logic        iteration_end_next;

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
    logic              damp;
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

  // The damping is added one cycle after issue, because the base is read
  // only two cycles after issue.
  logic signed [18:0] undamped_base;
  logic signed [18:0] damped_base;

  assign undamped_base = mac_tag_1.base;
  assign damped_base   = undamped_base + (undamped_base >>> damping);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tag_1 <= '0;
      mac_tag_2 <= '0;
      mac_tag_3 <= '0;
    end else begin
      mac_tag_1 <= mac_issue;
      mac_tag_2 <= mac_tag_1;
      mac_tag_3 <= mac_tag_2;
      if (mac_tag_1.damp) begin
        mac_tag_2.base <= damped_base;
      end
    end
  end

  // The product enables and the start select are decoded into flops of
  // their own, so that each drives the 40 bits of one operand only.
  logic [2:0] mac_use;
  logic       mac_first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      mac_use[k] <= 2'(k) < mac_tag_1.count;
    end
    mac_first <= mac_tag_1.first;
  end

  always_ff @(posedge clk) begin
    mac_upper_slot_1 <= mac_upper_slot;
    mac_upper_slot_2 <= mac_upper_slot_1;
    mac_upper_slot_3 <= mac_upper_slot_2;
  end

  // three subtractions in carry-save form
  // Each product enters inverted, or as all ones when unused. The two carry
  // inputs and the final subtraction add the three ones that complete the
  // negations.
  logic signed [39:0] mac_start;
  logic [39:0]        mac_inverted [3];
  logic [39:0]        mac_first_sum;
  logic [38:0]        mac_first_majority;
  logic [39:0]        mac_first_carry;
  logic [39:0]        mac_second_sum;
  logic [38:0]        mac_second_majority;
  logic [39:0]        mac_second_carry;
  logic [39:0]        mac_half_sum;
  logic [38:0]        mac_half_majority;
  logic [39:0]        mac_half_carry;

  always_comb begin
    mac_start = mac_first ? (40'(mac_tag_2.base) <<< 11) : mac_sum;
    for (int k = 0; k < 3; k++) begin
      mac_inverted[k] = mac_use[k] ? ~40'(product_value[k]) : '1;
    end
  end

  assign mac_first_sum       = mac_start ^ mac_inverted[0] ^ mac_inverted[1];
  assign mac_first_majority  = (mac_start[38:0] & mac_inverted[0][38:0])
                               | (mac_start[38:0] & mac_inverted[1][38:0])
                               | (mac_inverted[0][38:0] & mac_inverted[1][38:0]);
  assign mac_first_carry     = {mac_first_majority, 1'b1};
  assign mac_second_sum      = mac_first_sum ^ mac_first_carry ^ mac_inverted[2];
  assign mac_second_majority = (mac_first_sum[38:0] & mac_first_carry[38:0])
                               | (mac_first_sum[38:0] & mac_inverted[2][38:0])
                               | (mac_first_carry[38:0] & mac_inverted[2][38:0]);
  assign mac_second_carry    = {mac_second_majority, 1'b1};
  assign mac_total           = mac_second_sum - ~mac_second_carry;

  // The rounding half of 2^11 is added beside the total and registered with
  // it, to keep a carry chain out of the stage that writes the results.
  assign mac_half_sum        = mac_second_sum ^ mac_second_carry ^ 40'd1024;
  assign mac_half_majority   = (mac_second_sum[38:0] & mac_second_carry[38:0])
                               | ((mac_second_sum[38:0] | mac_second_carry[38:0]) & 39'd1024);
  assign mac_half_carry      = {mac_half_majority, 1'b1};

  always_ff @(posedge clk) begin
    if (mac_tag_2.valid) begin
      mac_sum      <= mac_total;
      mac_rounding <= mac_half_sum + mac_half_carry;
    end
  end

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

  // word decode from the next count
  logic [20:0] normalise_sum_hot;
  logic [2:0]  normalise_row;
  logic [2:0]  normalise_column;
  logic        normalise_gradient;
  logic [4:0]  normalise_word_next;

  assign normalise_word_next = NORMALISE_ORDER[normalise_count_next * 5 +: 5];

  always_ff @(posedge clk) begin
    normalise_word     <= normalise_word_next;
    normalise_sum_hot  <= 21'(1) << WORD_SUM[normalise_word_next * 5 +: 5];
    normalise_row      <= WORD_ROW[normalise_word_next * 3 +: 3];
    normalise_column   <= WORD_COLUMN[normalise_word_next * 3 +: 3];
    normalise_gradient <= normalise_word_next >= 5'd15;
  end

  always_comb begin
    normalise_value = normalise_sum_hot[20] ? 41'sd49 : 41'sd0;
    for (int k = 0; k < 20; k++) begin
      normalise_value = normalise_value | (normalise_sum_hot[k] ? 41'(sum_value[k]) : 41'sd0);
    end
    if (normalise_gradient) begin
      normalise_shift = 8'(exponent[normalise_row]) + 8'(gradient_exponent);
    end else begin
      normalise_shift = 8'(exponent[normalise_row]) + 8'(exponent[normalise_column]);
    end
  end

  // The selected sum and its shift are registered ahead of the rounding
  // unit, because the sum select and the exponent adds would not fit in
  // front of the shifter.
  always_ff @(posedge clk) begin
    normalise_value_reg <= normalise_value;
    normalise_shift_reg <= normalise_shift;
  end

  fit_round #(
    .WIDE (0)
  ) u_normalise_round (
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

  // shared length encoders
  // Four encoders take the diagonal lengths of A, x, y and s in the first
  // decision cycle and their gradient lengths in the second. The sums hold
  // still until the next pass.
  localparam logic [11:0] SHARED_INDEX    = {3'd4, 3'd3, 3'd2, 3'd0};
  localparam logic [19:0] SHARED_DIAGONAL = {5'd9, 5'd7, 5'd4, 5'd0};
  localparam logic [19:0] SHARED_GRADIENT = {5'd13, 5'd12, 5'd11, 5'd10};

  logic [5:0]  shared_length [4];
  logic [3:0]  shared_power;
  logic [39:0] shared_complement [4];

  // Each encoder has its own complement. One variable reused across the loop
  // retriggers the block forever in event-driven simulators.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      shared_complement[q] = sum_value[SHARED_GRADIENT[q * 5 +: 5]] ^ {40{sum_value[SHARED_GRADIENT[q * 5 +: 5]][39]}};
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      shared_power[q] = sum_value[SHARED_GRADIENT[q * 5 +: 5]][39] && (((shared_complement[q] >> 1) & ~shared_complement[q]) == 40'd0);
    end
  end

  // Lengths are continuous assignments, because an always_comb that calls
  // bit_length is retriggered by the function's own locals in Icarus.
  for (genvar q = 0; q < 4; q++) begin : g_shared_length
    assign shared_length[q] = bit_length(step_hot[0] ? sum_value[SHARED_DIAGONAL[q * 5 +: 5]] : shared_complement[q]);
  end

  // ------------------------------------------------------------------------
  // Reciprocal unit
  // ------------------------------------------------------------------------

  // Stage 0 normalises the input and looks up the seed. Lane 2 forms
  // M * y0 one cycle later and y0 * c four cycles later. The correction
  // c = (2^35 - M y0) / 2^17 is formed from the upper product bits and a
  // borrow from the lower ones.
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

  // reciprocal source from the next phase
  logic reciprocal_from_pivot;

  always_ff @(posedge clk) begin
    reciprocal_from_pivot <= (phase_next == FACTOR);
  end

  always_comb begin
    reciprocal_input      = reciprocal_from_pivot ? pivot[16:0] : 17'(width);
    reciprocal_to_inverse = !reciprocal_from_pivot;
    reciprocal_slot       = 3'd0;
    for (int j = 1; j < 5; j++) begin
      if (column_hot[j]) begin
        reciprocal_slot = 3'(j);
      end
    end
  end

  logic [5:0] input_length;

  assign input_length = bit_length(40'(reciprocal_input));

  always_comb begin
    input_exponent   = 5'(input_length - 6'd1);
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
      reciprocal_correction <= 19'h40000 - 19'(product_value[2][35:17]) - 19'(product_value[2][16:0] != 17'd0);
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
  logic [32:0] root_difference;

  // The trial bit always falls below the bits of the partial root, so an OR
  // replaces the add. One subtraction serves the compare and the update.
  assign root_trial      = root_value | root_bit;
  assign root_difference = {1'b0, root_remainder} - {1'b0, root_trial};

  // ------------------------------------------------------------------------
  // Bound mantissa chain
  // ------------------------------------------------------------------------

  logic [17:0]        chain_mantissa;
  logic signed [7:0]  chain_exponent;
  logic [17:0]        chi2_mantissa;
  logic [5:0]         chi2_shift;
  logic [5:0]         chain_length;
  logic [5:0]         chain_shift;
  logic [5:0]         chain_step;
  logic signed [17:0] bound_solution;
  logic signed [7:0]  square_exponent;
  logic [50:0]        square_shifted;

  assign chain_length = bit_length(40'(product_value[0]));
  assign chain_shift  = (chain_length > 6'd18) ? chain_length - 6'd18 : 6'd0;

  assign bound_solution = bound_second ? solution[INDEX_Y] : solution[INDEX_X];

  // ------------------------------------------------------------------------
  // Parameter update
  // ------------------------------------------------------------------------

  logic signed [7:0]  step_shift [5];
  logic [2:0]         update_index;
  logic [19:0]        update_base;
  logic [19:0]        updated;
  logic [19:0]        clamped;
  logic [20:0]        change;
  logic [20:0]        change_limit;
  logic               change_small;
  logic               change_valid;
  logic [2:0]         change_index;
  logic [19:0]        change_base;
  logic [19:0]        change_clamped;

  // rounding shift of each step
  // The block exponent is final four cycles before the first step.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      step_shift[p] <= 8'(exponent[p]) - 8'(block) - 8'(gradient_exponent) - STEP_OFFSET[p * 8 +: 8];
    end
  end

  // one parameter a cycle, selected two cycles ahead
  // The margins to the limits are registered with the accepted value, so
  // the limit tests run beside the add. The limits follow from the index.
  logic signed [23:0] update_floor;
  logic signed [23:0] update_ceiling;
  logic [19:0]        update_low;
  logic [19:0]        update_high;
  logic [19:0]        select_base;
  logic [2:0]         select_index;
  logic [2:0]         selected_index;
  logic [19:0]        selected_base;
  logic [19:0]        selected_low;
  logic [19:0]        selected_high;
  logic signed [23:0] step_extended;
  logic               below;
  logic               above;

  always_comb begin
    if (step_hot[11]) begin
      select_index = 3'(INDEX_S);
      select_base  = 20'(accepted_width);
    end else if (step_hot[15]) begin
      select_index = 3'(INDEX_Y);
      select_base  = 20'(accepted_y);
    end else if (step_hot[21]) begin
      select_index = 3'(INDEX_X);
      select_base  = 20'(accepted_x);
    end else if (step_hot[22]) begin
      select_index = 3'(INDEX_B);
      select_base  = accepted_background;
    end else begin
      select_index = 3'(INDEX_A);
      select_base  = accepted_amplitude;
    end
  end

  function automatic logic [19:0] lower_limit(logic [2:0] index);
    return (index == 3'(INDEX_S)) ? 20'(WIDTH_MIN) : 20'd0;
  endfunction

  function automatic logic [19:0] upper_limit(logic [2:0] index);
    if (index == 3'(INDEX_S)) begin
      return 20'(WIDTH_MAX);
    end else if (index == 3'(INDEX_X) || index == 3'(INDEX_Y)) begin
      return 20'(POSITION_MAX);
    end
    return 20'hfffff;
  endfunction

  // The parameter is selected a cycle ahead of its margins, so that the
  // step decode and the margin subtractions take a cycle each.
  always_ff @(posedge clk) begin
    selected_index <= select_index;
    selected_base  <= select_base;
  end

  assign selected_low  = lower_limit(selected_index);
  assign selected_high = upper_limit(selected_index);
  assign update_low    = lower_limit(update_index);
  assign update_high   = upper_limit(update_index);

  always_ff @(posedge clk) begin
    update_index   <= selected_index;
    update_base    <= selected_base;
    update_floor   <= signed'(24'(selected_low)) - signed'(24'(selected_base));
    update_ceiling <= signed'(24'(selected_high)) - signed'(24'(selected_base));
  end

  assign step_extended = 24'(step_latest);
  assign below         = step_extended < update_floor;
  assign above         = step_extended > update_ceiling;

  always_comb begin
    updated = update_base + 20'(step_latest);
    if (below) begin
      clamped = update_low;
    end else if (above) begin
      clamped = update_high;
    end else begin
      clamped = updated;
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

  // The accepted chi-square is written at least two cycles before the bound
  // reads it, so its length is registered every cycle.
  logic [5:0] chi2_length;
  logic [5:0] chi2_excess;

  always_ff @(posedge clk) begin
    chi2_length <= bit_length(accepted_chi2);
  end

  assign chi2_excess = (chi2_length > 6'd18) ? chi2_length - 6'd18 : 6'd0;

  // scaling shifts
  // The shift with the block exponent is registered every cycle. The block
  // exponent is written two cycles before the first scaled word.
  logic signed [7:0]  scaled_offset [5];
  logic signed [7:0]  scaled_shift [5];
  logic signed [35:0] late_product [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      scaled_offset[i] <= 8'd17 + 8'(mantissa_exponent[i]);
      scaled_shift[i]  <= scaled_offset[i] + 8'(block);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      late_product[k] = product_value[k][35:0];
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic               last_iteration;
  logic               pivot_failed;
  logic               factor_end;
  logic               known_large;
  logic               pivot_check;

  assign last_iteration = (iterations + 6'd1) >= cap;
  assign pivot_failed   = (pivot < 18'(PIVOT_FLOOR));
  assign pivot_check    = phase_hot[FACTOR] && (column_hot[4] ? step_hot[5] : step_hot[4]);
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
    factor_end            = 1'b0;

    unique case (phase)
      INIT: begin
        if (step_hot[1]) begin
          reciprocal_start = 1'b1;
        end
      end

      FACTOR: begin
        for (int j = 0; j < 5; j++) begin
          if (column_hot[j]) begin
            // pivot entry, damped on the diagonal
            if (step_hot[0]) begin
              mac_issue.valid      = 1'b1;
              mac_issue.first      = 1'b1;
              mac_issue.final_part = (j < 4);
              mac_issue.count      = 2'((j < 3) ? j : 3);
              mac_issue.base       = 19'(copy[entry_index(j, j)]);
              mac_issue.damp       = !bounding;
              mac_issue.kind       = MAC_PIVOT;
            end
            if (j == 4 && step_hot[1]) begin
              mac_issue.valid      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'd1;
              mac_issue.kind       = MAC_PIVOT;
            end

            // rows below the pivot
            for (int i = 1; i < 5; i++) begin
              if (i > j && step_hot[i - j]) begin
                mac_issue.valid      = 1'b1;
                mac_issue.first      = 1'b1;
                mac_issue.final_part = 1'b1;
                mac_issue.count      = 2'(j);
                mac_issue.base       = 19'(copy[entry_index(j, i)]);
                mac_issue.kind       = MAC_UPPER;
                mac_upper_slot       = 4'(pair_index(i, j));
              end
            end

            // pivot floor and reciprocal
            if (step_hot[(j < 4) ? 4 : 5] && !pivot_failed) begin
              reciprocal_start      = 1'b1;
            end

            // forward substitution of the gradient
            if (!bounding && j < 4 && step_hot[6]) begin
              mac_issue.valid      = 1'b1;
              mac_issue.first      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'(j);
              mac_issue.base       = 19'(copy[15 + j]);
              mac_issue.kind       = MAC_FORWARD;
              mac_issue.index      = 3'(j);
            end
            if (!bounding && j == 4 && step_hot[7]) begin
              mac_issue.valid = 1'b1;
              mac_issue.first = 1'b1;
              mac_issue.count = 2'd3;
              mac_issue.base  = 19'(copy[19]);
              mac_issue.kind  = MAC_FORWARD;
              mac_issue.index = 3'd4;
            end
            if (!bounding && j == 4 && step_hot[8]) begin
              mac_issue.valid      = 1'b1;
              mac_issue.final_part = 1'b1;
              mac_issue.count      = 2'd1;
              mac_issue.kind       = MAC_FORWARD;
              mac_issue.index      = 3'd4;
            end

            // multipliers of the column
            for (int i = 1; i < 5; i++) begin
              if (i > j && step_hot[10 + i - j]) begin
                product_round.valid = 1'b1;
                product_round.lane  = 2'd0;
                product_round.shift = 8'(mantissa_exponent[j]) + 8'sd6;
                product_round.kind  = ROUND_LOWER;
                product_round.index = 4'(pair_index(i, j));
              end
            end
            if (step_hot[(j < 4) ? 14 : 11]) begin
              factor_end = 1'b1;
            end
          end
        end
      end

      FORWARD: begin
        for (int i = 0; i < 5; i++) begin
          if (step_hot[4 * i]) begin
            mac_issue.valid      = 1'b1;
            mac_issue.first      = 1'b1;
            mac_issue.final_part = (i < 4);
            mac_issue.count      = 2'((i < 3) ? i : 3);
            mac_issue.kind       = MAC_FORWARD;
            mac_issue.index      = 3'(i);
            if ((i == INDEX_X && !bound_second) || (i == INDEX_Y && bound_second)) begin
              mac_issue.base = 19'sd4096;
            end
          end
        end
        if (step_hot[17]) begin
          mac_issue.valid      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.kind       = MAC_FORWARD;
          mac_issue.index      = 3'd4;
        end
      end

      SOLUTION: begin
        // scaled right side, one word a cycle
        for (int i = 0; i < 5; i++) begin
          if (step_hot[10 - i]) begin
            direct_round = 1'b1;
            direct_value = 41'(diagonal_product[i]);
            direct_shift = scaled_shift[i];
            direct_kind  = ROUND_SCALED;
            direct_index = 4'(i);
          end
        end

        // back substitution
        if (step_hot[9]) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.base       = 19'(scaled[3]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd3;
        end
        if (step_hot[13]) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd2;
          mac_issue.base       = 19'(scaled[2]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd2;
        end
        if (step_hot[17]) begin
          mac_issue.valid      = 1'b1;
          mac_issue.first      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd3;
          mac_issue.base       = 19'(scaled[1]);
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd1;
        end
        if (step_hot[21]) begin
          mac_issue.valid = 1'b1;
          mac_issue.first = 1'b1;
          mac_issue.count = 2'd3;
          mac_issue.base  = 19'(scaled[0]);
          mac_issue.kind  = MAC_SOLUTION;
          mac_issue.index = 3'd0;
        end
        if (step_hot[22]) begin
          mac_issue.valid      = 1'b1;
          mac_issue.final_part = 1'b1;
          mac_issue.count      = 2'd1;
          mac_issue.kind       = MAC_SOLUTION;
          mac_issue.index      = 3'd0;
        end

        // parameter steps
        if (!bounding) begin
          if (step_hot[9] || step_hot[13]) begin
            product_round.valid = 1'b1;
            product_round.lane  = 2'd2;
            product_round.shift = step_shift[step_hot[9] ? INDEX_S : INDEX_Y];
            product_round.wide  = 1'b1;
            product_round.kind  = ROUND_STEP;
            product_round.index = 4'(step_hot[9] ? INDEX_S : INDEX_Y);
          end
          if (step_hot[19]) begin
            product_round.valid = 1'b1;
            product_round.lane  = 2'd0;
            product_round.shift = step_shift[INDEX_X];
            product_round.wide  = 1'b1;
            product_round.kind  = ROUND_STEP;
            product_round.index = 4'(INDEX_X);
          end
          if (step_hot[22]) begin
            direct_round = 1'b1;
            direct_value = 41'(solution[INDEX_B]);
            direct_shift = step_shift[INDEX_B];
            direct_wide  = 1'b1;
            direct_kind  = ROUND_STEP;
            direct_index = 4'(INDEX_B);
          end
          if (step_hot[26]) begin
            direct_round = 1'b1;
            direct_value = 41'(solution[INDEX_A]);
            direct_shift = step_shift[INDEX_A];
            direct_wide  = 1'b1;
            direct_kind  = ROUND_STEP;
            direct_index = 4'(INDEX_A);
          end
          if (step_hot[14]) begin
            reciprocal_start = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Lane operand selects
  // ------------------------------------------------------------------------

  // The selects are decoded from the sequencer's next state and registered,
  // so that a lane operand passes only an AND-OR of registered selects on
  // its way to the multiplier. The operands themselves are read in the
  // cycle of use, because several are written in the cycle before.
  localparam int SOURCE_UPPER       = 0;
  localparam int SOURCE_LOWER       = 10;
  localparam int SOURCE_FORWARD     = 20;
  localparam int SOURCE_SOLUTION    = 25;
  localparam int SOURCE_MANTISSA    = 30;
  localparam int SOURCE_WIDTH       = 35;
  localparam int SOURCE_CHI2        = 36;
  localparam int SOURCE_CHAIN       = 37;
  localparam int SOURCE_VARIANCE    = 38;
  localparam int SOURCE_NORMALISED  = 39;
  localparam int SOURCE_SEED        = 40;
  localparam int SOURCE_CORRECTION  = 41;
  localparam int SOURCES            = 42;

  logic signed [18:0] source [SOURCES];
  logic [SOURCES-1:0] select_a [3];
  logic [SOURCES-1:0] select_b [3];
  logic [SOURCES-1:0] select_a_next [3];
  logic [SOURCES-1:0] select_b_next [3];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      source[SOURCE_UPPER + i] = 19'(upper[i]);
      source[SOURCE_LOWER + i] = 19'(lower[i]);
    end
    for (int i = 0; i < 5; i++) begin
      source[SOURCE_FORWARD + i]  = 19'(forward[i]);
      source[SOURCE_SOLUTION + i] = 19'(solution[i]);
      source[SOURCE_MANTISSA + i] = 19'(mantissa[i]);
    end
    source[SOURCE_WIDTH]       = 19'(accepted_width);
    source[SOURCE_CHI2]        = 19'(chi2_mantissa);
    source[SOURCE_CHAIN]       = 19'(chain_mantissa);
    source[SOURCE_VARIANCE]    = VARIANCE_FACTOR;
    source[SOURCE_NORMALISED]  = 19'(reciprocal_normalised);
    source[SOURCE_SEED]        = 19'(reciprocal_seed);
    source[SOURCE_CORRECTION]  = 19'(reciprocal_correction);
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      select_a_next[l] = '0;
      select_b_next[l] = '0;
    end

    unique case (phase_next)
      FACTOR: begin
        for (int j = 0; j < 5; j++) begin
          if (column_hot_next[j]) begin
            // pivot entry
            if (step_hot_next[0]) begin
              for (int k = 0; k < 3; k++) begin
                if (k < j) begin
                  select_a_next[k] = one_source(SOURCE_UPPER + pair_index(j, k));
                  select_b_next[k] = one_source(SOURCE_LOWER + pair_index(j, k));
                end
              end
            end
            if (j == 4 && step_hot_next[1]) begin
              select_a_next[0] = one_source(SOURCE_UPPER + pair_index(4, 3));
              select_b_next[0] = one_source(SOURCE_LOWER + pair_index(4, 3));
            end

            // rows below the pivot
            for (int i = 1; i < 5; i++) begin
              if (i > j && step_hot_next[i - j]) begin
                for (int k = 0; k < 3; k++) begin
                  if (k < j) begin
                    select_a_next[k] = one_source(SOURCE_UPPER + pair_index(i, k));
                    select_b_next[k] = one_source(SOURCE_LOWER + pair_index(j, k));
                  end
                end
              end
            end

            // forward substitution of the gradient
            if (!bounding_next && j < 4 && step_hot_next[6]) begin
              for (int k = 0; k < 3; k++) begin
                if (k < j) begin
                  select_a_next[k] = one_source(SOURCE_LOWER + pair_index(j, k));
                  select_b_next[k] = one_source(SOURCE_FORWARD + k);
                end
              end
            end
            if (!bounding_next && j == 4 && step_hot_next[7]) begin
              for (int k = 0; k < 3; k++) begin
                select_a_next[k] = one_source(SOURCE_LOWER + pair_index(4, k));
                select_b_next[k] = one_source(SOURCE_FORWARD + k);
              end
            end
            if (!bounding_next && j == 4 && step_hot_next[8]) begin
              select_a_next[0] = one_source(SOURCE_LOWER + pair_index(4, 3));
              select_b_next[0] = one_source(SOURCE_FORWARD + 3);
            end

            // multipliers of the column
            for (int i = 1; i < 5; i++) begin
              if (i > j && step_hot_next[10 + i - j]) begin
                select_a_next[0] = one_source(SOURCE_UPPER + pair_index(i, j));
                select_b_next[0] = one_source(SOURCE_MANTISSA + j);
              end
            end
          end
        end
      end

      FORWARD: begin
        for (int i = 0; i < 5; i++) begin
          if (step_hot_next[4 * i]) begin
            for (int k = 0; k < 3; k++) begin
              if (k < i) begin
                select_a_next[k] = one_source(SOURCE_LOWER + pair_index(i, k));
                select_b_next[k] = one_source(SOURCE_FORWARD + k);
              end
            end
          end
        end
        if (step_hot_next[17]) begin
          select_a_next[0] = one_source(SOURCE_LOWER + pair_index(4, 3));
          select_b_next[0] = one_source(SOURCE_FORWARD + 3);
        end
      end

      SOLUTION: begin
        // diagonal products
        if (step_hot_next[0]) begin
          for (int k = 0; k < 3; k++) begin
            select_a_next[k] = one_source(SOURCE_FORWARD + 4 - k);
            select_b_next[k] = one_source(SOURCE_MANTISSA + 4 - k);
          end
        end
        if (step_hot_next[1]) begin
          for (int k = 0; k < 2; k++) begin
            select_a_next[k] = one_source(SOURCE_FORWARD + 1 - k);
            select_b_next[k] = one_source(SOURCE_MANTISSA + 1 - k);
          end
        end

        // back substitution
        if (step_hot_next[9]) begin
          select_a_next[0] = one_source(SOURCE_LOWER + pair_index(4, 3));
          select_b_next[0] = one_source(SOURCE_SOLUTION + 4);
        end
        if (step_hot_next[13]) begin
          select_a_next[0] = one_source(SOURCE_LOWER + pair_index(3, 2));
          select_b_next[0] = one_source(SOURCE_SOLUTION + 3);
          select_a_next[1] = one_source(SOURCE_LOWER + pair_index(4, 2));
          select_b_next[1] = one_source(SOURCE_SOLUTION + 4);
        end
        if (step_hot_next[17]) begin
          for (int k = 0; k < 3; k++) begin
            select_a_next[k] = one_source(SOURCE_LOWER + pair_index(k + 2, 1));
            select_b_next[k] = one_source(SOURCE_SOLUTION + k + 2);
          end
        end
        if (step_hot_next[21]) begin
          for (int k = 0; k < 3; k++) begin
            select_a_next[k] = one_source(SOURCE_LOWER + pair_index(k + 1, 0));
            select_b_next[k] = one_source(SOURCE_SOLUTION + k + 1);
          end
        end
        if (step_hot_next[22]) begin
          select_a_next[0] = one_source(SOURCE_LOWER + pair_index(4, 0));
          select_b_next[0] = one_source(SOURCE_SOLUTION + 4);
        end

        // parameter steps
        if (!bounding_next && step_hot_next[9]) begin
          select_a_next[2] = one_source(SOURCE_SOLUTION + INDEX_S);
          select_b_next[2] = one_source(SOURCE_WIDTH);
        end
        if (!bounding_next && step_hot_next[13]) begin
          select_a_next[2] = one_source(SOURCE_SOLUTION + INDEX_Y);
          select_b_next[2] = one_source(SOURCE_WIDTH);
        end
        if (!bounding_next && step_hot_next[19]) begin
          select_a_next[0] = one_source(SOURCE_SOLUTION + INDEX_X);
          select_b_next[0] = one_source(SOURCE_WIDTH);
        end
      end

      FLOAT: begin
        // Each product is held for two cycles, so that its length and its
        // shift can be taken in separate cycles.
        if (step_hot_next[0] || step_hot_next[1]) begin
          select_a_next[0] = one_source(SOURCE_CHI2);
          select_b_next[0] = one_source(SOURCE_SOLUTION + (bound_second_next ? INDEX_Y : INDEX_X));
        end
        if (step_hot_next[4] || step_hot_next[5] || step_hot_next[8] || step_hot_next[9]) begin
          select_a_next[0] = one_source(SOURCE_CHAIN);
          select_b_next[0] = one_source(SOURCE_WIDTH);
        end
        if (step_hot_next[12] || step_hot_next[13]) begin
          select_a_next[0] = one_source(SOURCE_CHAIN);
          select_b_next[0] = one_source(SOURCE_VARIANCE);
        end
      end

      default: begin
      end
    endcase

    // reciprocal products on lane 2
    if (reciprocal_start) begin
      select_a_next[2] = one_source(SOURCE_NORMALISED);
      select_b_next[2] = one_source(SOURCE_SEED);
    end
    if (reciprocal_stage[2]) begin
      select_a_next[2] = one_source(SOURCE_SEED);
      select_b_next[2] = one_source(SOURCE_CORRECTION);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        select_a[l] <= '0;
        select_b[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        select_a[l] <= select_a_next[l];
        select_b[l] <= select_b_next[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lane_a[l] = '0;
      lane_b[l] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        lane_a[l] = lane_a[l] | (select_a[l][i] ? source[i] : 19'd0);
        lane_b[l] = lane_b[l] | (select_b[l][i] ? source[i] : 19'd0);
      end
    end
  end

  function automatic logic [SOURCES-1:0] one_source(int index);
    return SOURCES'(1) << index;
  endfunction

  // The chi-square comparison is registered in the cycle of pass_done. The
  // sums are already final in that cycle.
  logic chi2_lower;

  always_ff @(posedge clk) begin
    chi2_lower <= sum_value[CHI2_SUM] < accepted_chi2;
  end

  // ------------------------------------------------------------------------
  // Phase sequence
  // ------------------------------------------------------------------------

  // The rounded constant is registered every cycle and loaded a cycle after
  // its reciprocal is written, because the variable shift and the rounding
  // add fill a cycle of their own.
  logic [17:0] inverse_rounded;
  logic [17:0] inverse_candidate;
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

  // normaliser count
  // The count is decoded on its own, to keep the sequencer's next state out
  // of the word lookup that follows it.
  logic normalise_start;

  assign normalise_start = phase_hot[DECIDE] && step_hot[1];

  always_comb begin
    normalise_active_next = normalise_active;
    normalise_count_next  = normalise_count;
    if (normalise_start) begin
      normalise_active_next = accepting;
      normalise_count_next  = 5'd0;
    end else if (normalise_active) begin
      normalise_count_next = normalise_count + 5'd1;
      if (normalise_count == 5'd19) begin
        normalise_active_next = 1'b0;
      end
    end
  end

  // next state
  always_comb begin
    phase_next            = phase;
    column_hot_next       = column_hot;
    bounding_next         = bounding;
    bound_second_next     = bound_second;
    have_copy_next        = have_copy;
    accepting_next        = accepting;
    damping_next          = damping;
    cap_next              = cap;
    iterations_next       = iterations;
    requested_next        = requested;
    converged_next        = converged;
    capped_next           = capped;
    failed_next           = failed;
    bound_invalid_next    = bound_invalid;

    pass_request_next    = 1'b0;
    iteration_start_next = 1'b0;
    iteration_end_next   = 1'b0;
    step_hot_next        = {step_hot[30:0], 1'b0};

    unique case (phase)
      IDLE: begin
        step_hot_next = 32'd1;
        if (fit_start) begin
          phase_next        = INIT;
          have_copy_next    = 1'b0;
          damping_next      = DAMPING_START;
          cap_next          = (start_cap == 6'd0) ? 6'd1 : start_cap;
          iterations_next   = 6'd0;
          converged_next    = 1'b0;
          capped_next       = 1'b0;
          failed_next       = 1'b0;
          bounding_next     = 1'b0;
          pass_request_next = 1'b1;
        end
      end

      INIT: begin
        if (step_hot[9]) begin
          phase_next = WAIT_PASS;
        end
      end

      WAIT_PASS: begin
        step_hot_next = 32'd1;
        if (pass_done) begin
          phase_next = DECIDE;
        end
      end

      DECIDE: begin
        if (step_hot[0]) begin
          accepting_next = !have_copy || chi2_lower;
          if (!have_copy || chi2_lower) begin
            have_copy_next = 1'b1;
            damping_next   = (damping + DAMPING_STEP > DAMPING_WEAKEST) ? DAMPING_WEAKEST : damping + DAMPING_STEP;
          end else if (damping == 4'd0) begin
            failed_next = 1'b1;
          end else begin
            damping_next = damping - DAMPING_STEP;
          end
        end
        if (step_hot[1]) begin
          if (failed) begin
            phase_next      = FACTOR;
            bounding_next   = 1'b1;
            column_hot_next = 5'd1;
            step_hot_next   = 32'd1;
          end
        end
        if (step_hot[4]) begin
          phase_next      = FACTOR;
          column_hot_next = 5'd1;
          step_hot_next   = 32'd1;
        end
      end

      FACTOR: begin
        if (pivot_check && pivot_failed) begin
          if (bounding) begin
            bound_invalid_next = 1'b1;
            phase_next         = DONE;
          end else begin
            iteration_end_next = 1'b1;
            iterations_next    = iterations + 6'd1;
            if (damping == 4'd0) begin
              failed_next   = 1'b1;
              bounding_next = 1'b1;
              phase_next    = RESTART;
            end else begin
              damping_next = damping - DAMPING_STEP;
              if (last_iteration) begin
                capped_next   = 1'b1;
                bounding_next = 1'b1;
              end else begin
                iteration_start_next = 1'b1;
              end
              phase_next = RESTART;
            end
          end
          step_hot_next = 32'd1;
        end else if (factor_end) begin
          step_hot_next   = 32'd1;
          column_hot_next = {column_hot[3:0], 1'b0};
          if (column_hot[4] && bounding) begin
            phase_next = FORWARD;
          end else if (column_hot[4]) begin
            phase_next = SOLUTION;
          end
        end
      end

      RESTART: begin
        if (step_hot[4]) begin
          phase_next      = FACTOR;
          column_hot_next = 5'd1;
          step_hot_next   = 32'd1;
        end
      end

      FORWARD: begin
        if (step_hot[20]) begin
          phase_next    = SOLUTION;
          step_hot_next = 32'd1;
        end
      end

      SOLUTION: begin
        if (bounding) begin
          if (step_hot[26]) begin
            phase_next    = FLOAT;
            step_hot_next = 32'd1;
          end
        end else begin
          if ((step_hot[19] && known_large) || (step_hot[25] && !step_small[INDEX_X])
              || (step_hot[26] && !step_small[INDEX_B]) || (step_hot[30] && !step_small[INDEX_A])) begin
            if (!requested && !last_iteration) begin
              requested_next    = 1'b1;
              pass_request_next = 1'b1;
            end
          end
          if (step_hot[30]) begin
            iteration_end_next = 1'b1;
            iterations_next    = iterations + 6'd1;
            requested_next     = 1'b0;
            if (step_small == 5'b11111) begin
              converged_next  = 1'b1;
              bounding_next   = 1'b1;
              phase_next      = FACTOR;
              column_hot_next = 5'd1;
              step_hot_next   = 32'd1;
            end else if (last_iteration) begin
              capped_next     = 1'b1;
              bounding_next   = 1'b1;
              phase_next      = FACTOR;
              column_hot_next = 5'd1;
              step_hot_next   = 32'd1;
            end else begin
              phase_next = WAIT_PASS;
            end
          end
        end
      end

      FLOAT: begin
        if (step_hot[17]) begin
          phase_next    = ROOT;
          step_hot_next = 32'd1;
        end
      end

      ROOT: begin
        if (step_hot[16]) begin
          step_hot_next = 32'd1;
          if (bound_second) begin
            phase_next = DONE;
          end else begin
            bound_second_next = 1'b1;
            phase_next        = FORWARD;
          end
        end
      end

      DONE: begin
        step_hot_next = 32'd1;
        if (release_result) begin
          phase_next         = IDLE;
          bound_second_next  = 1'b0;
          bound_invalid_next = 1'b0;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  assign phase_hot_next = 11'(1) << phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      phase_hot        <= 11'(1) << IDLE;
      step_hot         <= 32'd1;
      column_hot       <= 5'd1;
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
      phase            <= phase_next;
      phase_hot        <= phase_hot_next;
      step_hot         <= step_hot_next;
      column_hot       <= column_hot_next;
      bounding         <= bounding_next;
      bound_second     <= bound_second_next;
      have_copy        <= have_copy_next;
      accepting        <= accepting_next;
      damping          <= damping_next;
      cap              <= cap_next;
      iterations       <= iterations_next;
      requested        <= requested_next;
      converged        <= converged_next;
      capped           <= capped_next;
      failed           <= failed_next;
      bound_invalid    <= bound_invalid_next;
      normalise_active <= normalise_active_next;
      normalise_count  <= normalise_count_next;
      pass_request     <= pass_request_next;
      iteration_start  <= iteration_start_next;
      iteration_end    <= iteration_end_next;
    end
  end

  // ------------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // job start
    if (phase_hot[IDLE] && fit_start) begin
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
    if (phase_hot[DECIDE] && step_hot[0]) begin
      if (!have_copy || chi2_lower) begin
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
      diagonal_length[INDEX_B] <= 6'd6;
      for (int q = 0; q < 4; q++) begin
        diagonal_length[SHARED_INDEX[q * 3 +: 3]] <= shared_length[q];
      end
    end
    if (phase_hot[DECIDE] && step_hot[1]) begin
      gradient_length[INDEX_B] <= magnitude_length(sum_value[19]);
      for (int q = 0; q < 4; q++) begin
        gradient_length[SHARED_INDEX[q * 3 +: 3]] <= shared_length[q] + 6'(shared_power[q]);
      end
    end

    // exponents of the copy
    if (phase_hot[DECIDE] && step_hot[1] && accepting) begin
      for (int p = 0; p < 5; p++) begin
        if (diagonal_length[p] != 6'd0 && !(p == INDEX_A && sum_value[0][39]) && !(p == INDEX_X && sum_value[4][39])
            && !(p == INDEX_Y && sum_value[7][39]) && !(p == INDEX_S && sum_value[9][39])) begin
          exponent[p] <= diagonal_exponent(diagonal_length[p]);
        end else begin
          exponent[p] <= 6'sd0;
        end
      end
    end
    if (phase_hot[DECIDE] && step_hot[2]) begin
      for (int p = 0; p < 5; p++) begin
        gradient_magnitude[p] <= 8'(gradient_length[p]) - 8'(exponent[p]);
        gradient_nonzero[p]   <= gradient_length[p] != 6'd0;
      end
    end
    if (phase_hot[DECIDE] && step_hot[3] && accepting) begin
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
    inverse_candidate <= inverse_rounded;
    if ((phase_hot[INIT] && step_hot[9]) || (phase_hot[SOLUTION] && !bounding && step_hot[22])) begin
      inverse <= inverse_candidate;
    end

    // diagonal products and block exponent
    // The last two lengths are taken from the lane products as they are
    // registered, so that the block exponent is known a cycle earlier.
    if (phase_hot[SOLUTION] && step_hot[2]) begin
      for (int k = 0; k < 3; k++) begin
        diagonal_product[4 - k] <= product_value[k][35:0];
      end
    end
    if (phase_hot[SOLUTION] && step_hot[3]) begin
      for (int k = 0; k < 2; k++) begin
        diagonal_product[1 - k] <= product_value[k][35:0];
      end
    end
    if (phase_hot[SOLUTION] && step_hot[3]) begin
      for (int i = 2; i < 5; i++) begin
        product_length[i]  <= 8'(magnitude_length(40'(diagonal_product[i]))) - scaled_offset[i];
        product_nonzero[i] <= diagonal_product[i] != 36'sd0;
      end
      for (int k = 0; k < 2; k++) begin
        product_length[1 - k]  <= 8'(magnitude_length(40'(late_product[k]))) - scaled_offset[1 - k];
        product_nonzero[1 - k] <= late_product[k] != 36'sd0;
      end
    end
    if (phase_hot[SOLUTION] && step_hot[4]) begin
      block <= 7'(largest(product_length, product_nonzero, 8'sd13));
    end

    // applied steps and stopping rule
    if (phase_hot[DECIDE]) begin
      step_small <= 5'b00000;
    end
    if (phase_hot[SOLUTION] && !bounding) begin
      if (step_hot[13]) begin
        width <= clamped[12:0];
      end
      if (step_hot[17]) begin
        position_y <= clamped[12:0];
      end
      if (step_hot[23]) begin
        position_x <= clamped[12:0];
      end
      if (step_hot[24]) begin
        background <= clamped;
      end
      if (step_hot[28]) begin
        amplitude <= clamped;
      end
      if (change_valid) begin
        step_small[change_index] <= change_small;
      end
    end

    change_valid   <= phase_hot[SOLUTION] && !bounding
                      && (step_hot[13] || step_hot[17] || step_hot[23] || step_hot[24] || step_hot[28]);
    change_index   <= update_index;
    change_base    <= update_base;
    change_clamped <= clamped;

    // bound chain
    if (phase_hot[FACTOR] && bounding && column_hot[0] && step_hot[0]) begin
      chi2_shift    <= chi2_excess;
      chi2_mantissa <= 18'(accepted_chi2 >> chi2_excess);
    end
    if (phase_hot[FLOAT] && step_hot[0]) begin
      chain_exponent <= 8'(chi2_shift);
    end
    if (phase_hot[FLOAT] && (step_hot[2] || step_hot[6] || step_hot[10] || step_hot[14])) begin
      chain_step <= chain_shift;
    end
    if (phase_hot[FLOAT] && (step_hot[3] || step_hot[7] || step_hot[11] || step_hot[15])) begin
      chain_mantissa <= 18'(product_value[0] >>> chain_step);
      chain_exponent <= chain_exponent + 8'(chain_step);
    end
    if (phase_hot[FLOAT] && step_hot[16]) begin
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
    if (phase_hot[FLOAT] && step_hot[17]) begin
      root_saturated <= (square_shifted[50:32] != '0) || (!square_exponent[7] && square_exponent > 8'sd32);
      root_remainder <= square_shifted[31:0];
      root_value     <= 32'd0;
      root_bit       <= 32'h4000_0000;
    end
    if (phase_hot[ROOT] && !step_hot[16]) begin
      if (!root_difference[32]) begin
        root_remainder <= root_difference[31:0];
        root_value     <= (root_value >> 1) | root_bit;
      end else begin
        root_value <= root_value >> 1;
      end
      root_bit <= root_bit >> 2;
    end
    if (phase_hot[ROOT] && step_hot[16]) begin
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

  // All pairs are compared at once. The first of equal values wins, so
  // exactly one valid value is selected.
  function automatic logic signed [7:0] largest(logic signed [4:0][7:0] values, logic [4:0] valid,
                                                 logic signed [7:0] offset);
    logic [4:0]        wins;
    logic signed [7:0] best;
    for (int i = 0; i < 5; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i && valid[j] && !(signed'(values[i]) > signed'(values[j]))) begin
          wins[i] = 1'b0;
        end
        if (j > i && valid[j] && signed'(values[j]) > signed'(values[i])) begin
          wins[i] = 1'b0;
        end
      end
    end
    best = 8'sd0;
    for (int i = 0; i < 5; i++) begin
      if (wins[i]) begin
        best = best | (signed'(values[i]) - offset);
      end
    end
    return best;
  endfunction

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign waiting_pass = phase_hot[WAIT_PASS];
  assign finished     = phase_hot[DONE];
  assign idle         = phase_hot[IDLE];
  assign busy         = !phase_hot[IDLE] && !phase_hot[WAIT_PASS] && !phase_hot[DONE];

  assign final_x          = converged ? position_x : accepted_x;
  assign final_y          = converged ? position_y : accepted_y;
  assign final_width      = converged ? width : accepted_width;
  assign final_amplitude  = converged ? amplitude : accepted_amplitude;
  assign final_background = converged ? background : accepted_background;
  assign status           = {bound_invalid, failed, capped, converged};

endmodule
