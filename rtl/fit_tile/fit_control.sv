// ==========================================================================
// fit_control.sv : job queue, region fetch, iteration timer, result
// ==========================================================================

module fit_control (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [8:0]  result_longest,

  output logic        fit_start,
  output logic [19:0] start_amplitude,
  output logic [19:0] start_background,
  output logic [15:0] start_width,
  output logic [5:0]  start_cap,
  input  logic        solver_idle,
  input  logic        pass_request,
  input  logic        waiting_pass,
  output logic        pass_start,
  input  logic        front_busy,
  input  logic        iteration_start,
  input  logic        iteration_end,
  input  logic        finished,
  output logic        release_result,
  input  logic [12:0] final_x,
  input  logic [12:0] final_y,
  input  logic [12:0] final_width,
  input  logic [19:0] final_amplitude,
  input  logic [19:0] final_background,
  input  logic [15:0] bound_x,
  input  logic [15:0] bound_y,
  input  logic [5:0]  iterations,
  input  logic [3:0]  status
);

  logic        queue_valid;
  logic [2:0]  queue_slot;
  logic [19:0] queue_amplitude;
  logic [19:0] queue_background;
  logic [5:0]  queue_cap;
  logic [15:0] queue_width;
  logic [2:0]  fit_slot;
  logic        pass_fetched;
  logic        fetch_done;

  // job queue
  // No job is taken while the tile is in reset or in the cycle it leaves.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign job_ready = running && !queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      queue_valid <= 1'b1;
    end else if (fit_start) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      queue_slot       <= job_slot;
      queue_amplitude  <= job_amplitude;
      queue_background <= job_background;
      queue_cap        <= job_cap;
      queue_width      <= job_width;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_slot <= 3'd0;
    end else if (fit_start) begin
      fit_slot <= queue_slot;
    end
  end

  assign fit_start        = solver_idle && queue_valid;
  assign start_amplitude  = queue_amplitude;
  assign start_background = queue_background;
  assign start_width      = queue_width;
  assign start_cap        = queue_cap;

  // region fetch, one pass ahead at most
  assign fetch_done = fetch_valid && fetch_ready;
  assign pass_start = waiting_pass && pass_fetched && !front_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      pass_fetched <= 1'b0;
    end else begin
      if (pass_request) begin
        fetch_valid <= 1'b1;
      end else if (fetch_done) begin
        fetch_valid <= 1'b0;
      end
      if (fetch_done) begin
        pass_fetched <= 1'b1;
      end else if (pass_start) begin
        pass_fetched <= 1'b0;
      end
    end
  end

  assign fetch_slot = fit_slot;

  // iteration timer
  // The next pass is fetched before the current iteration ends, so its
  // count runs in a second timer until the current one is taken.
  logic [8:0] iteration_timer;
  logic       iteration_running;
  logic [8:0] early_timer;
  logic       early_running;
  logic [8:0] longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_timer   <= 9'd0;
      iteration_running <= 1'b0;
      early_timer       <= 9'd0;
      early_running     <= 1'b0;
      longest           <= 9'd0;
    end else begin
      if (fit_start) begin
        longest <= 9'd0;
      end else if (iteration_end && iteration_timer > longest) begin
        longest <= iteration_timer;
      end

      if (iteration_end) begin
        early_running     <= 1'b0;
        iteration_running <= early_running || iteration_start || fetch_done;
        if (early_running) begin
          iteration_timer <= saturated(early_timer);
        end else begin
          iteration_timer <= 9'd1;
        end
      end else if (fetch_done && !iteration_running) begin
        iteration_running <= 1'b1;
        iteration_timer   <= 9'd1;
      end else if (iteration_running) begin
        iteration_timer <= saturated(iteration_timer);
      end

      if (fetch_done && iteration_running && !iteration_end) begin
        early_running <= 1'b1;
        early_timer   <= 9'd1;
      end else if (early_running) begin
        early_timer <= saturated(early_timer);
      end

      // A pass rejected at the strongest damping ends the fit without
      // ending its iteration, so its count is dropped with the next job.
      if (fit_start) begin
        iteration_running <= 1'b0;
        early_running     <= 1'b0;
      end
    end
  end

  function automatic logic [8:0] saturated(logic [8:0] count);
    return (count == 9'd511) ? count : count + 9'd1;
  endfunction

  // result register
  assign release_result = finished && !result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (release_result) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_result) begin
      result_slot       <= fit_slot;
      result_x          <= 16'(final_x);
      result_y          <= 16'(final_y);
      result_width      <= 16'(final_width);
      result_amplitude  <= final_amplitude;
      result_background <= final_background;
      result_crb_x      <= bound_x;
      result_crb_y      <= bound_y;
      result_iterations <= iterations;
      result_status     <= status;
      result_longest    <= longest;
    end
  end

endmodule
