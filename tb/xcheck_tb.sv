// ==========================================================================
// xcheck_tb.sv : four-state reset check of the localizer top
// ==========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF      = 3.76;
  localparam real FABRIC_HALF    = 5.0;
  localparam real FABRIC_OFFSET  = 1.7;
  localparam int  CORE_RESET     = 7;
  localparam int  FABRIC_RESET   = 5;
  localparam int  RUN_CYCLES     = 6000;
  localparam int  LINE_PIXELS    = 96;
  localparam int  FRAME_LINES    = 12;
  localparam int  SPOT_ROW       = 5;
  localparam int  SPOT_COLUMN    = 40;
  localparam int  ERROR_LINES    = 20;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic [31:0] pix_tdata = 32'd0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tid = 1'b0;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready = 1'b1;
  logic        res_tlast;
  logic [15:0] spots_dropped;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  localizer dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tid       (pix_tid),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tlast     (res_tlast),
    .spots_dropped (spots_dropped),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // ------------------------------------------------------------------------
  // Pixel source
  // ------------------------------------------------------------------------

  function automatic logic [15:0] frame_pixel(input int row, input int column);
    int distance;
    distance = (row - SPOT_ROW) * (row - SPOT_ROW) + (column - SPOT_COLUMN) * (column - SPOT_COLUMN);
    case (distance)
      0:       return 16'd1800;
      1:       return 16'd1420;
      2:       return 16'd1110;
      4:       return 16'd690;
      5:       return 16'd540;
      8:       return 16'd270;
      9:       return 16'd220;
      default: return 16'd100;
    endcase
  endfunction

  int beats_taken = 0;

  always @(posedge core_clk) begin
    if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      beats_taken <= beats_taken + 1;
    end
  end

  task automatic send_beat(input logic config_beat, input logic first, input logic last,
                           input logic [31:0] data);
    pix_tid    <= config_beat;
    pix_tuser  <= first;
    pix_tlast  <= last;
    pix_tdata  <= data;
    pix_tvalid <= 1'b1;
    @(posedge core_clk);
    while (pix_tready !== 1'b1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic send_frame();
    for (int row = 0; row < FRAME_LINES; row++) begin
      for (int pair = 0; pair < LINE_PIXELS / 2; pair++) begin
        send_beat(1'b0, row == 0 && pair == 0, pair == LINE_PIXELS / 2 - 1,
                  {frame_pixel(row, 2 * pair + 1), frame_pixel(row, 2 * pair)});
      end
    end
    pix_tvalid <= 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Result sink
  // ------------------------------------------------------------------------

  int result_beats = 0;
  int records = 0;

  always @(posedge fabric_clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      result_beats <= result_beats + 1;
      if (res_tlast === 1'b1) begin
        records <= records + 1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Four-state checks
  // ------------------------------------------------------------------------

  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;
  logic core_in_reset = 1'b0;
  logic fabric_in_reset = 1'b0;
  int   errors = 0;
  int   payload_unknown_idle = 0;
  logic [2:0] seen_low = 3'b000;
  logic [2:0] seen_high = 3'b000;

  // Icarus 13 takes every concatenation as unknown in $isunknown, so each
  // group is first assigned to a vector of its own.
  logic [25:0] core_control;
  logic [1:0]  fabric_control;

  assign core_control   = {pix_tready, spots_dropped, scan_out};
  assign fabric_control = {res_tvalid, res_tlast};

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("ERROR %0.2f ns: %s", $realtime, message);
    end
  endtask

  // core domain
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(core_control)) begin
        report($sformatf("core control unknown pix_tready=%b spots_dropped=%b scan_out=%b",
                         pix_tready, spots_dropped, scan_out));
      end

      if (core_in_reset && pix_tready !== 1'b0) begin
        report($sformatf("pix_tready not low in core reset: %b", pix_tready));
      end

      if (!core_in_reset) begin
        if (pix_tready === 1'b0) begin
          seen_low[2] = 1'b1;
        end
        if (pix_tready === 1'b1) begin
          seen_high[2] = 1'b1;
        end
      end
    end
  end

  // fabric domain
  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      if ($isunknown(fabric_control)) begin
        report($sformatf("fabric control unknown res_tvalid=%b res_tlast=%b", res_tvalid, res_tlast));
      end

      if (fabric_in_reset && res_tvalid !== 1'b0) begin
        report($sformatf("res_tvalid not low in fabric reset: %b", res_tvalid));
      end

      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) begin
        report($sformatf("res_tdata unknown under res_tvalid: %h", res_tdata));
      end

      if (res_tvalid === 1'b0 && $isunknown(res_tdata)) begin
        payload_unknown_idle++;
      end

      if (!fabric_in_reset) begin
        if (res_tvalid === 1'b0) begin
          seen_low[1] = 1'b1;
        end
        if (res_tvalid === 1'b1) begin
          seen_high[1] = 1'b1;
        end
        if (res_tlast === 1'b0) begin
          seen_low[0] = 1'b1;
        end
        if (res_tlast === 1'b1) begin
          seen_high[0] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  int cycles_after_reset = 0;
  int first_record_cycle = -1;
  int config_beats = 0;

  initial begin
    // clocks run with every register unknown, then both resets fall between edges
    repeat (3) @(posedge core_clk);
    #1.3;
    core_rst_n      = 1'b0;
    fabric_rst_n    = 1'b0;
    core_in_reset   = 1'b1;
    fabric_in_reset = 1'b1;
    fork
      begin
        @(negedge core_clk);
        core_checking = 1'b1;
      end
      begin
        @(negedge fabric_clk);
        fabric_checking = 1'b1;
      end
    join

    // minimum length in edges of both clocks
    fork
      repeat (CORE_RESET) @(posedge core_clk);
      repeat (FABRIC_RESET) @(posedge fabric_clk);
    join
    #2.1;
    core_rst_n      = 1'b1;
    fabric_rst_n    = 1'b1;
    core_in_reset   = 1'b0;
    fabric_in_reset = 1'b0;

    // threshold, iteration cap 1 and short lines, then one frame with one spot
    @(posedge core_clk);
    while (pix_tready !== 1'b1) begin
      @(posedge core_clk);
    end
    send_beat(1'b1, 1'b0, 1'b0, {4'd0, 12'd0, 16'h0080});
    send_beat(1'b1, 1'b0, 1'b0, {4'd1, 12'd0, 16'd1});
    send_beat(1'b1, 1'b0, 1'b1, {4'd3, 12'd0, 16'(LINE_PIXELS)});
    config_beats = 3;
    send_frame();

    while (cycles_after_reset < RUN_CYCLES) begin
      @(posedge core_clk);
      cycles_after_reset++;
      if (first_record_cycle < 0 && records > 0) begin
        first_record_cycle = cycles_after_reset;
      end
      if (first_record_cycle >= 0 && cycles_after_reset > first_record_cycle + 200) begin
        break;
      end
    end
    @(negedge core_clk);
    core_checking = 1'b0;
    fabric_checking = 1'b0;

    $display("XCHECK localizer: core cycles after the frame %0d, beats taken %0d, result beats %0d, records %0d (first at cycle %0d), spots_dropped %0d",
             cycles_after_reset, beats_taken, result_beats, records, first_record_cycle, spots_dropped);
    $display("XCHECK localizer: seen low  pix_tready=%b res_tvalid=%b res_tlast=%b",
             seen_low[2], seen_low[1], seen_low[0]);
    $display("XCHECK localizer: seen high pix_tready=%b res_tvalid=%b res_tlast=%b",
             seen_high[2], seen_high[1], seen_high[0]);
    $display("XCHECK localizer: fabric cycles with an unknown res_tdata under a low res_tvalid %0d",
             payload_unknown_idle);

    if (beats_taken != config_beats + FRAME_LINES * LINE_PIXELS / 2) begin
      report($sformatf("stimulus incomplete, %0d beats taken", beats_taken));
    end

    if (errors == 0) begin
      $display("XCHECK PASS localizer");
      $finish;
    end
    $display("XCHECK FAIL localizer: %0d errors", errors);
    $fatal(1, "four-state check failed");
  end

endmodule
