// ==========================================================================
// fit_tile.sv : Levenberg-Marquardt Gaussian fitting tile
// ==========================================================================

module fit_tile #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_slot,
  input  logic [19:0] job_amplitude,
  input  logic [19:0] job_background,
  input  logic [5:0]  job_cap,
  input  logic [15:0] job_width,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [2:0]  fetch_slot,

  input  logic        region_valid,
  output logic        region_ready,
  input  logic [15:0] region_data,
  input  logic        region_last,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [2:0]  result_slot,
  output logic [15:0] result_x,
  output logic [15:0] result_y,
  output logic [15:0] result_width,
  output logic [19:0] result_amplitude,
  output logic [19:0] result_background,
  output logic [15:0] result_crb_x,
  output logic [15:0] result_crb_y,
  output logic [5:0]  result_iterations,
  output logic [3:0]  result_status,
  output logic [8:0]  result_longest
);

  localparam int PHASES = (15 + LANES - 1) / LANES;

  // ------------------------------------------------------------------------
  // Reset and scan
  // ------------------------------------------------------------------------

  logic rst_n;

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic front_clk;
  logic lanes_clk;
  logic sums_clk;
  logic solver_clk;
  logic front_enable;
  logic lanes_enable;
  logic sums_enable;
  logic solver_enable;

  logic solver_idle;
  logic solver_busy;
  logic solver_finished;
  logic waiting_pass;
  logic front_busy;
  logic pass_closing;
  logic pass_done;
  logic fit_start;
  logic fit_request;

  // Every enable is a flop, so each gate opens one cycle after its unit is
  // known to need it. The starts of a fit and of a pass wait for that cycle.
  // The gates stay open in reset. The synchronized reset can power up low
  // and never fall, and a simulator clears a gated flop only on a clock edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_enable  <= 1'b1;
      lanes_enable  <= 1'b1;
      sums_enable   <= 1'b1;
      solver_enable <= 1'b1;
    end else begin
      front_enable  <= waiting_pass || front_busy;
      sums_enable   <= waiting_pass || front_busy;
      lanes_enable  <= waiting_pass || front_busy || solver_busy;
      solver_enable <= solver_busy || solver_finished || !job_ready || pass_closing || pass_done;
    end
  end

  clock_gate u_front_gate (
    .clk       (core_clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  clock_gate u_lanes_gate (
    .clk       (core_clk),
    .enable    (lanes_enable),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  clock_gate u_sums_gate (
    .clk       (core_clk),
    .enable    (sums_enable),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  clock_gate u_solver_gate (
    .clk       (core_clk),
    .enable    (solver_enable),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic [19:0] start_amplitude;
  logic [19:0] start_background;
  logic [15:0] start_width;
  logic [5:0]  start_cap;
  logic        pass_request;
  logic        pass_start;
  logic        pass_allowed;
  logic        iteration_start;
  logic        iteration_end;
  logic        release_result;
  logic [12:0] final_x;
  logic [12:0] final_y;
  logic [12:0] final_width;
  logic [19:0] final_amplitude;
  logic [19:0] final_background;
  logic [15:0] bound_x;
  logic [15:0] bound_y;
  logic [5:0]  iterations;
  logic [3:0]  status;

  assign fit_start    = fit_request && solver_enable;
  assign pass_allowed = waiting_pass && front_enable;

  fit_control u_control (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_slot          (job_slot),
    .job_amplitude     (job_amplitude),
    .job_background    (job_background),
    .job_cap           (job_cap),
    .job_width         (job_width),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_slot        (fetch_slot),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_slot       (result_slot),
    .result_x          (result_x),
    .result_y          (result_y),
    .result_width      (result_width),
    .result_amplitude  (result_amplitude),
    .result_background (result_background),
    .result_crb_x      (result_crb_x),
    .result_crb_y      (result_crb_y),
    .result_iterations (result_iterations),
    .result_status     (result_status),
    .result_longest    (result_longest),
    .fit_start         (fit_request),
    .start_amplitude   (start_amplitude),
    .start_background  (start_background),
    .start_width       (start_width),
    .start_cap         (start_cap),
    .solver_idle       (solver_idle && solver_enable),
    .pass_request      (pass_request),
    .waiting_pass      (pass_allowed),
    .pass_start        (pass_start),
    .front_busy        (front_busy),
    .iteration_start   (iteration_start),
    .iteration_end     (iteration_end),
    .finished          (solver_finished),
    .release_result    (release_result),
    .final_x           (final_x),
    .final_y           (final_y),
    .final_width       (final_width),
    .final_amplitude   (final_amplitude),
    .final_background  (final_background),
    .bound_x           (bound_x),
    .bound_y           (bound_y),
    .iterations        (iterations),
    .status            (status)
  );

  // ------------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------------

  logic [19:0]                     amplitude;
  logic [19:0]                     background;
  logic [12:0]                     position_x;
  logic [12:0]                     position_y;
  logic [17:0]                     inverse;
  logic signed [4:0][17:0]         term;
  logic [PHASES-1:0]               term_phase;
  logic                            term_first;
  logic                            term_load;
  logic                            term_active;
  logic signed [2:0][18:0]         solver_a;
  logic signed [2:0][18:0]         solver_b;
  logic signed [2:0][37:0]         solver_product;
  logic signed [LANES-1:0][35:0]   lane_product;
  logic [LANES-1:0][PHASES-1:0]    lane_phase;
  logic [LANES-1:0][PHASES-1:0]    lane_load;
  logic signed [4:0][35:0]         direct_term;
  logic signed [19:0][39:0]        sum;

  // region_last is implied by the pixel count of a pass
  fit_frontend #(
    .PHASES (PHASES)
  ) u_frontend (
    .clk          (front_clk),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .amplitude    (amplitude),
    .background   (background),
    .x            (position_x),
    .y            (position_y),
    .inverse      (inverse),
    .region_valid (region_valid),
    .region_ready (region_ready),
    .region_data  (region_data),
    .term         (term),
    .term_phase   (term_phase),
    .term_first   (term_first),
    .term_load    (term_load),
    .term_active  (term_active),
    .pass_done    (pass_done),
    .pass_closing (pass_closing),
    .busy         (front_busy)
  );

  fit_lanes #(
    .LANES  (LANES),
    .PHASES (PHASES)
  ) u_lanes (
    .clk            (lanes_clk),
    .rst_n          (rst_n),
    .term           (term),
    .term_phase     (term_phase),
    .term_first     (term_first),
    .term_active    (term_active),
    .solver_a       (solver_a),
    .solver_b       (solver_b),
    .lane_product   (lane_product),
    .lane_phase     (lane_phase),
    .lane_load      (lane_load),
    .solver_product (solver_product)
  );

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      direct_term[t] = 36'(signed'(term[t]));
    end
  end

  accumulator #(
    .LANES        (LANES),
    .PHASES       (PHASES),
    .ADDEND_WIDTH (36),
    .SUM_WIDTH    (40)
  ) u_accumulator (
    .clk          (sums_clk),
    .lane_product (lane_product),
    .lane_phase   (lane_phase),
    .lane_load    (lane_load),
    .direct_term  (direct_term),
    .direct_add   (term_phase[0]),
    .direct_load  (term_load),
    .sum          (sum)
  );

  fit_solver u_solver (
    .clk              (solver_clk),
    .rst_n            (rst_n),
    .fit_start        (fit_start),
    .start_amplitude  (start_amplitude),
    .start_background (start_background),
    .start_width      (start_width),
    .start_cap        (start_cap),
    .amplitude        (amplitude),
    .background       (background),
    .position_x       (position_x),
    .position_y       (position_y),
    .inverse          (inverse),
    .pass_done        (pass_done),
    .sum              (sum),
    .lane_a           (solver_a),
    .lane_b           (solver_b),
    .lane_product     (solver_product),
    .pass_request     (pass_request),
    .waiting_pass     (waiting_pass),
    .iteration_start  (iteration_start),
    .iteration_end    (iteration_end),
    .busy             (solver_busy),
    .idle             (solver_idle),
    .finished         (solver_finished),
    .release_result   (release_result),
    .final_x          (final_x),
    .final_y          (final_y),
    .final_width      (final_width),
    .final_amplitude  (final_amplitude),
    .final_background (final_background),
    .bound_x          (bound_x),
    .bound_y          (bound_y),
    .iterations       (iterations),
    .status           (status)
  );

endmodule
