// ==========================================================================
// xcheck_tile_tb.sv : four-state reset check of the fitting tile
// ==========================================================================

`timescale 1ns / 1ps

module xcheck_tile_tb;

  localparam real CORE_HALF     = 3.76;
  localparam int  RESET_CYCLES  = 7;
  localparam int  RUN_CYCLES    = 3000;
  localparam int  ERROR_LINES   = 20;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [2:0]  job_slot = 3'd0;
  logic [19:0] job_amplitude = 20'd0;
  logic [19:0] job_background = 20'd0;
  logic [5:0]  job_cap = 6'd0;
  logic [15:0] job_width = 16'd0;

  logic        fetch_valid;
  logic        fetch_ready = 1'b1;
  logic [2:0]  fetch_slot;

  logic        region_valid = 1'b0;
  logic        region_ready;
  logic [15:0] region_data = 16'd0;
  logic        region_last = 1'b0;

  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [2:0]  result_slot;
  logic [15:0] result_x;
  logic [15:0] result_y;
  logic [15:0] result_width;
  logic [19:0] result_amplitude;
  logic [19:0] result_background;
  logic [15:0] result_crb_x;
  logic [15:0] result_crb_y;
  logic [5:0]  result_iterations;
  logic [3:0]  result_status;
  logic [8:0]  result_longest;

  fit_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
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
    .region_valid      (region_valid),
    .region_ready      (region_ready),
    .region_data       (region_data),
    .region_last       (region_last),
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
    .result_longest    (result_longest)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  // ------------------------------------------------------------------------
  // Region source
  // ------------------------------------------------------------------------

  function automatic logic [15:0] region_pixel(input int index);
    int row;
    int column;
    int distance;
    row      = index / 7 - 3;
    column   = index % 7 - 3;
    distance = row * row + column * column;
    case (distance)
      0:       return 16'd1700;
      1:       return 16'd1350;
      2:       return 16'd1060;
      4:       return 16'd660;
      5:       return 16'd520;
      8:       return 16'd260;
      9:       return 16'd210;
      default: return 16'd120;
    endcase
  endfunction

  int passes_requested = 0;
  int passes_sent = 0;
  int pixel_index = 0;
  int jobs_taken = 0;
  int results_taken = 0;

  always @(posedge core_clk) begin
    if (fetch_valid && fetch_ready) begin
      passes_requested <= passes_requested + 1;
    end

    if (region_valid && region_ready) begin
      if (region_last) begin
        passes_sent <= passes_sent + 1;
        pixel_index <= 0;
        region_valid <= (passes_requested > passes_sent + 1);
        region_data <= region_pixel(0);
        region_last <= 1'b0;
      end else begin
        pixel_index <= pixel_index + 1;
        region_data <= region_pixel(pixel_index + 1);
        region_last <= (pixel_index + 1 == 48);
      end
    end else if (!region_valid && passes_requested > passes_sent) begin
      region_valid <= 1'b1;
      region_data <= region_pixel(0);
      region_last <= 1'b0;
    end

    if (job_valid && job_ready) begin
      jobs_taken <= jobs_taken + 1;
      job_valid <= 1'b0;
    end

    if (result_valid && result_ready) begin
      results_taken <= results_taken + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Four-state checks
  // ------------------------------------------------------------------------

  logic checking = 1'b0;
  logic in_reset = 1'b0;
  int   errors = 0;
  int   payload_unknown_idle = 0;
  logic [3:0] seen_low = 4'b0000;
  logic [3:0] seen_high = 4'b0000;

  logic [3:0] handshake;
  logic [5:0] control;
  logic [2:0] fetch_payload;
  logic [172:0] result_payload;

  assign handshake = {job_ready, fetch_valid, region_ready, result_valid};
  assign control = {handshake, scan_out};
  assign fetch_payload = fetch_slot;
  assign result_payload = {result_slot, result_x, result_y, result_width,
                           result_amplitude, result_background, result_crb_x,
                           result_crb_y, result_iterations, result_status,
                           result_longest};

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("ERROR %0.2f ns: %s", $realtime, message);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(control)) begin
        report($sformatf("control unknown job_ready=%b fetch_valid=%b region_ready=%b result_valid=%b scan_out=%b",
                         job_ready, fetch_valid, region_ready, result_valid, scan_out));
      end

      if (in_reset && handshake !== 4'b0000) begin
        report($sformatf("handshake not held low in reset job_ready=%b fetch_valid=%b region_ready=%b result_valid=%b",
                         job_ready, fetch_valid, region_ready, result_valid));
      end

      if (fetch_valid === 1'b1 && $isunknown(fetch_payload)) begin
        report($sformatf("fetch_slot unknown under fetch_valid: %b", fetch_slot));
      end

      if (result_valid === 1'b1 && $isunknown(result_payload)) begin
        report($sformatf("result payload unknown under result_valid: %h", result_payload));
      end

      if (result_valid === 1'b0 && $isunknown(result_payload)) begin
        payload_unknown_idle++;
      end

      if (!in_reset) begin
        for (int i = 0; i < 4; i++) begin
          if (handshake[i] === 1'b0) begin
            seen_low[i] = 1'b1;
          end
          if (handshake[i] === 1'b1) begin
            seen_high[i] = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  int cycles_after_offer = 0;
  int first_result_cycle = -1;

  initial begin
    // clocks run with every register unknown, then the reset falls between edges
    repeat (3) @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    in_reset   = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
    in_reset   = 1'b0;

    // The tile releases its own reset two or three edges after the pin, so
    // the job is offered once that has happened.
    repeat (4) @(posedge core_clk);
    #1.0;
    job_slot       = 3'd5;
    job_amplitude  = 20'd1500;
    job_background = 20'd120;
    job_cap        = 6'd1;
    job_width      = 16'h0140;
    job_valid      = 1'b1;

    while (cycles_after_offer < RUN_CYCLES) begin
      @(posedge core_clk);
      cycles_after_offer++;
      if (first_result_cycle < 0 && results_taken > 0) begin
        first_result_cycle = cycles_after_offer;
      end
      if (first_result_cycle >= 0 && cycles_after_offer > first_result_cycle + 200) begin
        break;
      end
    end
    @(negedge core_clk);
    checking = 1'b0;

    $display("XCHECK fit_tile: cycles after the job offer %0d, jobs %0d, passes %0d, results %0d (first at cycle %0d)",
             cycles_after_offer, jobs_taken, passes_sent, results_taken, first_result_cycle);
    $display("XCHECK fit_tile: seen low  job_ready=%b fetch_valid=%b region_ready=%b result_valid=%b",
             seen_low[3], seen_low[2], seen_low[1], seen_low[0]);
    $display("XCHECK fit_tile: seen high job_ready=%b fetch_valid=%b region_ready=%b result_valid=%b",
             seen_high[3], seen_high[2], seen_high[1], seen_high[0]);
    $display("XCHECK fit_tile: cycles with an unknown result payload under a low result_valid %0d",
             payload_unknown_idle);

    if (jobs_taken < 1 || passes_sent < 1) begin
      report("stimulus incomplete, no job taken or no pass sent");
    end

    if (errors == 0) begin
      $display("XCHECK PASS fit_tile");
      $finish;
    end
    $display("XCHECK FAIL fit_tile: %0d errors", errors);
    $fatal(1, "four-state check failed");
  end

endmodule
