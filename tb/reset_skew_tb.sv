// ==========================================================================
// reset_skew_tb.sv : core reset of the result path with skew
// ==========================================================================

`timescale 1ns / 1ps

module reset_skew_tb;

  localparam real CORE_PERIOD   = 7.52;
  localparam real CORE_HALF     = 3.76;
  localparam real FABRIC_HALF   = 5.0;
  localparam real FABRIC_OFFSET = 1.7;
  localparam int  RESET_CORE    = 8;
  localparam int  RESET_FABRIC  = 6;
  localparam int  LINE_PIXELS   = 96;
  localparam int  FRAME_LINES   = 12;
  localparam int  SPOTS         = 4;
  localparam int  WAIT_CYCLES   = 4000;
  localparam int  DRAIN_CYCLES  = 40;
  localparam int  RECORDS_MAX   = 16;
  localparam int  ERROR_LINES   = 20;

  // Row 7 keeps every region row clear of the line that would overwrite it
  // within the frame, so that all four regions are copied.
  localparam int  SPOT_ROW      = 7;
  localparam int  SPOT_COLUMNS [SPOTS] = '{16, 36, 56, 76};

  // reset instant before the core edge (ns), skew in core periods
  localparam real RESET_LEADS    [3] = '{0.2, 0.4, 0.6};
  localparam real SKEW_FRACTIONS [3] = '{0.2, 0.4, 0.6};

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
  // Reset tree skew
  // ------------------------------------------------------------------------

  // The write pointer follows the FIFO's core reset port. The packer and the
  // fabric-up indication follow a copy delayed by skew, because the write
  // can only land at the wrong address while both of them are still out of
  // reset.
  real  skew = 1.504;
  logic late_reset = 1'b1;

  always @(dut.u_result_fifo.core_rst_n) begin
    late_reset <= #(skew) dut.u_result_fifo.core_rst_n;
  end

  // The force is repeated on every change, because a Verilator force does
  // not follow a value that changes.
  always @(late_reset) begin
    force dut.u_packer.rst_n = late_reset;
    force dut.u_result_fifo.u_fabric_up_sync.rst_n = late_reset;
  end

  // ------------------------------------------------------------------------
  // Pixel source
  // ------------------------------------------------------------------------

  function automatic logic [15:0] frame_pixel(input int row, input int column);
    int distance;
    int here;
    distance = 1000;
    for (int spot = 0; spot < SPOTS; spot++) begin
      here = (row - SPOT_ROW) * (row - SPOT_ROW)
           + (column - SPOT_COLUMNS[spot]) * (column - SPOT_COLUMNS[spot]);
      if (here < distance) begin
        distance = here;
      end
    end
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

  // inputs change 1 ns after the core edge
  task automatic send_beat(input logic config_beat, input logic first, input logic last,
                           input logic [31:0] data);
    pix_tid    = config_beat;
    pix_tuser  = first;
    pix_tlast  = last;
    pix_tdata  = data;
    pix_tvalid = 1'b1;
    @(posedge core_clk);
    while (pix_tready !== 1'b1) begin
      @(posedge core_clk);
    end
    #1;
    pix_tvalid = 1'b0;
  endtask

  // threshold, iteration cap 1 and line length, then one frame
  task automatic send_frame();
    @(posedge core_clk);
    while (pix_tready !== 1'b1) begin
      @(posedge core_clk);
    end
    #1;
    send_beat(1'b1, 1'b0, 1'b0, {4'd0, 12'd0, 16'h0080});
    send_beat(1'b1, 1'b0, 1'b0, {4'd1, 12'd0, 16'd1});
    send_beat(1'b1, 1'b0, 1'b1, {4'd3, 12'd0, 16'(LINE_PIXELS)});
    for (int row = 0; row < FRAME_LINES; row++) begin
      for (int pair = 0; pair < LINE_PIXELS / 2; pair++) begin
        send_beat(1'b0, row == 0 && pair == 0, pair == LINE_PIXELS / 2 - 1,
                  {frame_pixel(row, 2 * pair + 1), frame_pixel(row, 2 * pair)});
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Records written by the packer
  // ------------------------------------------------------------------------

  // A write counts only at an edge where neither the FIFO's write side nor
  // the packer is in reset.
  logic [191:0] written [RECORDS_MAX];
  int           written_count = 0;
  int           partial_writes = 0;

  always @(posedge core_clk) begin
    if (dut.u_packer.record_valid === 1'b1 && dut.u_packer.record_ready === 1'b1) begin
      if (dut.u_result_fifo.core_rst_n === 1'b1 && dut.u_packer.rst_n === 1'b1) begin
        if (written_count < RECORDS_MAX) begin
          written[written_count] = dut.u_packer.record_data;
          written_count++;
        end
      end else begin
        partial_writes++;
      end
    end
  end

  function automatic logic record_written(input logic [191:0] record);
    for (int index = 0; index < written_count; index++) begin
      if (written[index] === record) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Result sink
  // ------------------------------------------------------------------------

  int          errors = 0;
  int          trial_beats = 0;
  int          beat_index = 0;
  int          records_total = 0;
  int          records_after_reset = 0;
  int          loads_after_reset = 0;
  logic        after_reset = 1'b0;
  logic [63:0] beats [3];

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  always @(posedge fabric_clk) begin
    if (after_reset && dut.entry_take === 1'b1) begin
      loads_after_reset++;
    end

    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      trial_beats++;
      beats[beat_index] = res_tdata;

      if (res_tlast !== (beat_index == 2)) begin
        report($sformatf("res_tlast=%b on beat %0d of a record", res_tlast, beat_index));
      end

      if (beat_index == 2 || res_tlast === 1'b1) begin
        records_total++;
        if (after_reset) begin
          records_after_reset++;
        end
        if (!record_written({beats[2], beats[1], beats[0]})) begin
          report($sformatf("record %h_%h_%h was not written whole by the packer before the reset",
                           beats[2], beats[1], beats[0]));
        end
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Skew applied
  // ------------------------------------------------------------------------

  int skew_faults = 0;

  always @(negedge dut.u_result_fifo.core_rst_n) begin
    if (after_reset) begin
      #0.001;
      if (dut.u_packer.rst_n !== 1'b1 || dut.u_result_fifo.u_fabric_up_sync.rst_n !== 1'b1) begin
        skew_faults++;
      end
      #(skew);
      if (dut.u_packer.rst_n !== 1'b0 || dut.u_result_fifo.u_fabric_up_sync.rst_n !== 1'b0) begin
        skew_faults++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Case in place
  // ------------------------------------------------------------------------

  // R0 waits on its third beat, R1 is in entry 0 and visible to the fabric
  // side, and the packer writes R2 into entry 1 in this cycle.
  logic first_held;
  logic second_visible;
  logic third_written;

  always_comb begin
    first_held     = res_tvalid === 1'b1 && res_tready === 1'b0 && res_tlast === 1'b1;
    second_visible = dut.u_result_fifo.read_valid === 1'b1
                  && dut.u_result_fifo.read_binary[0] === 1'b0;
    third_written  = dut.u_packer.record_valid === 1'b1 && dut.u_packer.record_ready === 1'b1
                  && dut.u_result_fifo.write_binary[0] === 1'b1;
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  int trial_count = 0;
  int first_count = 0;
  int second_count = 0;
  int third_count = 0;
  int in_place_count = 0;

  task automatic hold_reset();
    fork
      repeat (RESET_CORE) @(posedge core_clk);
      repeat (RESET_FABRIC) @(posedge fabric_clk);
    join
    @(posedge core_clk);
    #2.1;
  endtask

  task automatic run_trial(input real lead, input real skew_fraction, input logic ready_late);
    int   cycles;
    logic in_place;

    skew          = skew_fraction * CORE_PERIOD;
    written_count = 0;
    trial_beats   = 0;

    // the first record leaves, and the second stops on its third beat
    fork
      begin
        wait (trial_beats == 5);
        @(negedge fabric_clk);
        res_tready = 1'b0;
      end
    join_none

    send_frame();

    // look for the case in the middle of each core cycle
    cycles = 0;
    while (!(first_held && second_visible && third_written) && cycles < WAIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end

    // core reset lead ns before the edge that ends the cycle
    #(CORE_HALF - lead);
    in_place = first_held && second_visible && third_written;
    first_count    += int'(first_held);
    second_count   += int'(second_visible);
    third_count    += int'(third_written);
    in_place_count += int'(in_place);

    records_after_reset = 0;
    loads_after_reset   = 0;
    after_reset         = 1'b1;
    core_rst_n          = 1'b0;

    // the third beat of R0 is taken at the first or second fabric edge
    if (ready_late) begin
      @(posedge fabric_clk);
      #1;
    end
    res_tready = 1'b1;
    disable fork;

    hold_reset();
    core_rst_n = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge fabric_clk);

    if (beat_index != 0) begin
      report($sformatf("record cut after beat %0d", beat_index - 1));
      beat_index = 0;
    end
    after_reset = 1'b0;

    $display("RESET SKEW reset %0d: lead %0.1f ns, skew %0.3f ns, ready %s, case %s, records written %0d, records after reset %0d, entries loaded after reset %0d",
             trial_count, lead, skew, ready_late ? "late" : "early", in_place ? "in place" : "missed",
             written_count, records_after_reset, loads_after_reset);
    trial_count++;
  endtask

  initial begin
    // both resets, then both released
    repeat (3) @(posedge core_clk);
    #1.3;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    hold_reset();
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    for (int ready_late = 0; ready_late < 2; ready_late++) begin
      for (int skew_index = 0; skew_index < 3; skew_index++) begin
        for (int lead_index = 0; lead_index < 3; lead_index++) begin
          run_trial(RESET_LEADS[lead_index], SKEW_FRACTIONS[skew_index], 1'(ready_late));
        end
      end
    end

    $display("RESET SKEW localizer: in place when the reset fell: R0 %0d, R1 %0d, R2 %0d, all three %0d of %0d resets",
             first_count, second_count, third_count, in_place_count, trial_count);
    $display("RESET SKEW localizer: %0d records sent, %0d packer writes under a partial reset, %0d skew faults",
             records_total, partial_writes, skew_faults);

    if (in_place_count == 0) begin
      report("the case was never in place when the reset fell");
    end
    if (skew_faults != 0) begin
      report("the packer or the fabric-up indication did not follow the FIFO's reset by the skew");
    end

    if (errors == 0) begin
      $display("RESET SKEW PASS localizer");
      $finish;
    end else begin
      $display("RESET SKEW FAIL localizer: %0d errors", errors);
      $fatal(1, "reset skew check failed");
    end
  end

  // watchdog
  initial begin
    #1000000;
    $display("RESET SKEW FAIL localizer: time-out");
    $fatal(1, "reset skew check timed out");
  end

endmodule
