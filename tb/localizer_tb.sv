// ==========================================================================
// localizer_tb.sv : self-checking bench of the localizer top level
// ==========================================================================

`timescale 1ns/1ps

module localizer_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int PROGRAM_DEPTH  = 16384;
  localparam int EXPECTED_DEPTH = 1024;
  localparam int IMAGE_COUNT    = 4096;

  // minimum reset lengths and release latency
  localparam real CORE_RESET_NS     = 50.0;
  localparam real FABRIC_RESET_NS   = 37.6;
  localparam real LATE_RELEASE_NS   = 13.0;
  localparam int  READY_AFTER_RESET = 3;

  localparam real FABRIC_PERIOD = 10.0;

  localparam int ITERATION_BOUND = 400;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_BEAT       = 8'h01;
  localparam logic [7:0] OP_LINE       = 8'h02;
  localparam logic [7:0] OP_IDLE       = 8'h03;
  localparam logic [7:0] OP_IMAGE      = 8'h04;
  localparam logic [7:0] OP_PATCH      = 8'h05;
  localparam logic [7:0] OP_RESET      = 8'h06;
  localparam logic [7:0] OP_WAIT_RESET = 8'h07;
  localparam logic [7:0] OP_EPOCH      = 8'h08;
  localparam logic [7:0] OP_DRAIN      = 8'h09;
  localparam logic [7:0] OP_BASELINE   = 8'h0A;
  localparam logic [7:0] OP_READY      = 8'h0B;
  localparam logic [7:0] OP_TRIAL      = 8'h0C;
  localparam logic [7:0] OP_REFERENCE  = 8'h0D;
  localparam logic [7:0] OP_CHECKSUM   = 8'h0E;
  localparam logic [7:0] OP_WATCHDOG   = 8'h0F;
  localparam logic [7:0] OP_RATE       = 8'h10;
  localparam logic [7:0] OP_HOLD       = 8'h11;
  localparam logic [7:0] OP_DROPS      = 8'h12;

  localparam int TRIGGER_NOW     = 0;
  localparam int TRIGGER_BEAT    = 1;
  localparam int TRIGGER_SWEEP   = 2;
  localparam int TRIGGER_ALIGNED = 3;

  localparam int RATE_CLOSE = 0;
  localparam int RATE_OPEN  = 1;
  localparam int RATE_RATED = 2;

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW     = 3;

  // record fields set by timing, compared by range only
  localparam logic [63:0] BEAT0_TIMED = 64'h0FFF_C000_0000_0000;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  real  core_period = 7.52;
  int   alignment_cycles = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.52;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tid = 1'b0;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        res_tlast;
  logic [15:0] spots_dropped;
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Run data
  // ------------------------------------------------------------------------

  string       test_name;
  logic [63:0] program_words [PROGRAM_DEPTH];
  logic [199:0] expected [EXPECTED_DEPTH];
  bit          matched [EXPECTED_DEPTH];

  logic [23:0] image_seed [IMAGE_COUNT];
  logic [15:0] image_base [IMAGE_COUNT];
  logic [3:0]  image_bits [IMAGE_COUNT];
  logic [15:0] patch_pixels [logic [35:0]];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic int patch_words(logic [63:0] word);
    int size;
    size = int'(word[19:12]);
    return (size * size + 3) / 4;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({"tests/cases/frames/", test_name, ".program.hex"}, program_words);
    $readmemh({"tests/cases/frames/", test_name, ".expected.hex"}, expected);

    // images and patches are declared once for the whole run
    for (int address = 0; address < PROGRAM_DEPTH; address++) begin
      logic [63:0] word;
      word = program_words[address];
      if (word[63:56] == OP_END) begin
        break;
      end else if (word[63:56] == OP_IMAGE) begin
        image_seed[word[55:44]] = word[23:0];
        image_base[word[55:44]] = word[39:24];
        image_bits[word[55:44]] = word[43:40];
      end else if (word[63:56] == OP_PATCH) begin
        int size;
        size = int'(word[19:12]);
        for (int index = 0; index < size * size; index++) begin
          logic [63:0] data;
          logic [11:0] row;
          logic [11:0] column;
          data = program_words[address + 1 + index / 4];
          row = word[43:32] + 12'(index / size);
          column = word[31:20] + 12'(index % size);
          patch_pixels[{word[55:44], row, column}] = data[16 * (index % 4) +: 16];
        end
        address += patch_words(word);
      end
    end
    if (program_words[0][63:56] != OP_WATCHDOG) begin
      fail($sformatf("program of run %s not loaded", test_name));
    end

    // phase of fabric_clk repeats after this many core cycles
    for (int count = 1; count <= 1000; count++) begin
      real ratio;
      ratio = count * core_period / FABRIC_PERIOD;
      if (ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6) begin
        alignment_cycles = count;
        break;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pixels
  // ------------------------------------------------------------------------

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [15:0] pixel(logic [11:0] image, logic [11:0] row, logic [11:0] column);
    logic [31:0] hashed;
    logic [31:0] mask;
    logic [31:0] noise;
    logic [31:0] value;
    if (patch_pixels.exists({image, row, column})) begin
      return patch_pixels[{image, row, column}];
    end
    hashed = mix({8'd0, image_seed[image]} ^ (32'(image) * 32'h9E3779B1)
                 ^ (32'(row) * 32'h85EBCA77) ^ (32'(column) * 32'hC2B2AE3D));
    mask = (32'd1 << image_bits[image]) - 32'd1;
    noise = (hashed & mask) + ((hashed >> 8) & mask) + ((hashed >> 16) & mask) + ((hashed >> 24) & mask);
    value = 32'(image_base[image]) + noise;
    return value > 32'hFFFF ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [31:0] checksum_step(logic [31:0] total, logic [34:0] beat);
    return ((total ^ beat[31:0]) * 32'h01000193) + 32'(beat[34:32]);
  endfunction

  // ------------------------------------------------------------------------
  // Shared state
  // ------------------------------------------------------------------------

  // reset requests from the program, served by the sequencer
  int          reset_requests = 0;
  int          reset_served = 0;
  logic [63:0] reset_word = '0;
  bit          start_done = 1'b0;
  bit          force_ready_low = 1'b0;
  bit          hold_allowed = 1'b0;
  longint      trial_start = 0;
  longint      reference_cycles = 0;
  longint      trial_valid_cycle = -1;

  // epoch of the scoreboard
  int epoch_first = 0;
  int epoch_count = 0;
  int epoch_required = 0;
  int required_matched = 0;
  int records_received = 0;
  int longest_seen = 0;
  int fewest_iterations = 63;
  int most_iterations = 0;

  // full-rate window and its section at the rated load
  bit      rate_open = 1'b0;
  int      rate_beats = 0;
  int      rate_lines = 0;
  longint  rate_first_cycle = -1;
  longint  rate_last_cycle = 0;
  bit      rated_pending = 1'b0;
  bit      rated_seen = 1'b0;
  int      rated_lines = 0;
  int      rated_drops_before = 0;
  int      rated_drops = 0;
  realtime rated_start_time = 0;
  realtime rated_end_time = 0;

  // record spacing and slot use per tile
  longint tile_last_record [4] = '{-1, -1, -1, -1};
  int     tile_records [4] = '{0, 0, 0, 0};
  int     tile_highest_slot [4] = '{-1, -1, -1, -1};
  int     tile_spacings [4][$];

  // longest_iteration of each fit outcome seen, keyed by beats 1 and 2, iterations and status
  // Only fits of two or more iterations are kept. Their longest iteration has its pass
  // fetched during the previous update, so the reader's latency does not enter it.
  logic [8:0] longest_of_fit [logic [137:0]];

  // record being received
  int          sink_beat = 0;
  logic [63:0] sink_beats [3];
  bit          hold_valid = 1'b0;
  logic [64:0] hold_beat;

  // result ready policy
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_low = 0;
  int ready_high = 0;

  // ------------------------------------------------------------------------
  // Program interpreter and pixel source
  // ------------------------------------------------------------------------

  typedef enum int {
    STATE_START,
    STATE_RUN,
    STATE_IDLE,
    STATE_DRAIN,
    STATE_WAIT_RESET,
    STATE_TRIAL,
    STATE_REFERENCE,
    STATE_END
  } state_t;

  state_t      state = STATE_START;
  int          pc = 0;
  longint      wait_until = 0;
  longint      watchdog = 100000;
  int          jump_target = -1;
  logic [31:0] checksum = '0;
  int          baseline = 0;
  bit          drops_allowed = 1'b0;
  bit          drops_reported = 1'b0;
  int          beats_sent = 0;
  longint      first_beat_cycle = 0;
  longint      last_beat_cycle = 0;

  // line in progress
  int          line_remaining = 0;
  logic [11:0] line_image;
  logic [11:0] line_row;
  logic [11:0] line_column;
  bit          line_user;
  bit          line_last;
  bit          line_first;

  // drive one beat, taken at the first edge with pix_tready high
  task automatic present(logic [34:0] beat);
    pix_tvalid <= 1'b1;
    pix_tid    <= beat[34];
    pix_tuser  <= beat[33];
    pix_tlast  <= beat[32];
    pix_tdata  <= beat[31:0];
  endtask

  function automatic logic [34:0] next_line_beat();
    logic [34:0] beat;
    beat[31:0] = {pixel(line_image, line_row, line_column + 12'd1), pixel(line_image, line_row, line_column)};
    beat[34]   = 1'b0;
    beat[33]   = line_user && line_first;
    beat[32]   = line_last && line_remaining == 1;
    line_first = 1'b0;
    line_column = line_column + 12'd2;
    line_remaining--;
    return beat;
  endfunction

  function automatic void report_missing();
    for (int index = epoch_first; index < epoch_first + epoch_count; index++) begin
      if (expected[index][196] && !matched[index]) begin
        fail($sformatf("record not received: frame %0d origin column %0d row %0d",
                       expected[index][15:0], expected[index][25:16], expected[index][35:26]));
      end
    end
  endfunction

  function automatic void report_epoch();
    int optional;
    int optional_matched;
    optional = 0;
    optional_matched = 0;
    for (int index = epoch_first; index < epoch_first + epoch_count; index++) begin
      if (!expected[index][196]) begin
        optional++;
        optional_matched += int'(matched[index]);
      end
    end
    $display("epoch of records %0d to %0d: %0d of %0d required and %0d of %0d optional received",
             epoch_first, epoch_first + epoch_count - 1, required_matched, epoch_required,
             optional_matched, optional);
  endfunction

  // every cycle of the window takes one beat of two pixels
  function automatic void close_rate();
    longint span;
    span = rate_beats > 0 ? rate_last_cycle - rate_first_cycle + 1 : 0;
    $display("full rate: %0d beats in %0d lines over %0d core cycles, %0d lines at the rated load",
             rate_beats, rate_lines, span, rated_lines);
    if (rate_beats == 0) begin
      fail("no beat taken in the full-rate window");
    end else if (longint'(rate_beats) != span) begin
      fail($sformatf("%0d beats in %0d core cycles of the full-rate window", rate_beats, span));
    end
  endfunction

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [34:0] beat;
    bit          have_beat;
    bit          blocked;
    int          steps;

    // handshake of the beat on the pins
    if (pix_tvalid && pix_tready) begin
      checksum = checksum_step(checksum, {pix_tid, pix_tuser, pix_tlast, pix_tdata});
      if (beats_sent == 0) begin
        first_beat_cycle = core_cycle;
      end
      last_beat_cycle = core_cycle;
      beats_sent++;
      if (rate_open) begin
        if (rate_first_cycle < 0) begin
          rate_first_cycle = core_cycle;
        end
        if (rated_pending) begin
          rated_pending = 1'b0;
          rated_seen = 1'b1;
          rated_start_time = $realtime;
          rated_drops_before = int'(spots_dropped);
        end
        rate_last_cycle = core_cycle;
        rate_beats++;
        rate_lines += int'(pix_tlast);
        rated_lines += int'(pix_tlast && rated_seen);
      end
      pix_tvalid <= 1'b0;
    end

    // a core reset abandons the traffic it cut
    if (!core_rst_n && jump_target >= 0) begin
      pc = jump_target;
      jump_target = -1;
      line_remaining = 0;
      checksum = '0;
      pix_tvalid <= 1'b0;
      state = STATE_RUN;
    end

    if (core_cycle > watchdog) begin
      fail($sformatf("watchdog at core cycle %0d, program word %0d", core_cycle, pc));
      state = STATE_END;
      finish_run();
    end

    // first result beat of the trial
    if (res_tvalid && trial_valid_cycle < 0) begin
      trial_valid_cycle = core_cycle;
    end

    // blocking states
    case (state)
      STATE_START: begin
        if (start_done) begin
          state = STATE_RUN;
        end
      end
      STATE_IDLE: begin
        if (core_cycle >= wait_until) begin
          state = STATE_RUN;
        end
      end
      STATE_DRAIN: begin
        int accounted;
        accounted = required_matched + int'(spots_dropped) - baseline;
        if (!drops_allowed && int'(spots_dropped) != baseline && !drops_reported) begin
          fail($sformatf("%0d candidates dropped in a run that loads no tile to its limit",
                         int'(spots_dropped) - baseline));
          drops_reported = 1'b1;
        end
        if (accounted >= epoch_required) begin
          if (accounted > epoch_required) begin
            fail($sformatf("%0d records and %0d dropped exceed %0d candidates",
                           required_matched, int'(spots_dropped) - baseline, epoch_required));
          end
          if (drops_reported) begin
            report_missing();
          end
          state = STATE_RUN;
        end else if (core_cycle >= wait_until) begin
          fail($sformatf("drain timed out with %0d of %0d records and %0d dropped",
                         required_matched, epoch_required, int'(spots_dropped) - baseline));
          report_missing();
          state = STATE_RUN;
        end
      end
      STATE_WAIT_RESET: begin
        if (reset_served == reset_requests) begin
          jump_target = -1;
          state = STATE_RUN;
        end
      end
      STATE_TRIAL: begin
        if (core_cycle % alignment_cycles == 0) begin
          trial_start = core_cycle;
          trial_valid_cycle = -1;
          state = STATE_RUN;
        end
      end
      STATE_REFERENCE: begin
        if (res_tvalid) begin
          $display("reference: first result beat %0d core cycles after the trial start", core_cycle - trial_start);
          if (reference_cycles == 0) begin
            reference_cycles = core_cycle - trial_start;
          end else if (core_cycle - trial_start != reference_cycles) begin
            fail($sformatf("repeated reference trial gave %0d core cycles, the first %0d",
                           core_cycle - trial_start, reference_cycles));
          end
          state = STATE_RUN;
        end else if (core_cycle >= wait_until) begin
          fail("reference trial gave no result");
          state = STATE_RUN;
        end
      end
      default: begin
      end
    endcase

    // next beat or blocking operation
    have_beat = 1'b0;
    blocked = 1'b0;
    steps = 0;
    if (state == STATE_RUN && !(pix_tvalid && !pix_tready)) begin
      while (!have_beat && !blocked && steps < 256) begin
        steps++;
        if (line_remaining > 0) begin
          beat = next_line_beat();
          have_beat = 1'b1;
        end else begin
          word = program_words[pc];
          pc++;
          case (word[63:56])
            OP_BEAT: begin
              beat = word[34:0];
              have_beat = 1'b1;
            end
            OP_LINE: begin
              line_image = word[55:44];
              line_row = word[43:32];
              line_column = word[31:20];
              line_remaining = int'(word[19:8]);
              line_user = word[1];
              line_last = word[0];
              line_first = 1'b1;
            end
            OP_IDLE: begin
              wait_until = core_cycle + longint'(word[31:0]);
              state = STATE_IDLE;
              blocked = 1'b1;
            end
            OP_IMAGE: begin
            end
            OP_PATCH: begin
              pc += patch_words(word);
            end
            OP_RESET: begin
              if (reset_requests != reset_served) begin
                pc--;
                blocked = 1'b1;
              end else begin
                reset_word = word;
                reset_requests++;
                if (word[48]) begin
                  jump_target = int'(word[31:16]);
                end
              end
            end
            OP_WAIT_RESET: begin
              state = STATE_WAIT_RESET;
              blocked = 1'b1;
            end
            OP_EPOCH: begin
              if (epoch_count > 0) begin
                report_epoch();
              end
              epoch_first = int'(word[47:32]);
              epoch_count = int'(word[31:16]);
              epoch_required = 0;
              for (int index = epoch_first; index < epoch_first + epoch_count; index++) begin
                matched[index] = 1'b0;
                epoch_required += int'(expected[index][196]);
              end
              required_matched = 0;
            end
            OP_DRAIN: begin
              wait_until = core_cycle + longint'(word[31:0]);
              drops_allowed = word[32];
              drops_reported = 1'b0;
              state = STATE_DRAIN;
              blocked = 1'b1;
            end
            OP_BASELINE: begin
              if (word[0] && spots_dropped != 16'd0) begin
                fail($sformatf("spots_dropped is %0d after a core reset", spots_dropped));
              end
              baseline = int'(spots_dropped);
            end
            OP_READY: begin
              ready_mode = int'(word[7:0]);
              ready_percent = int'(word[15:8]);
              ready_low = int'(word[31:16]);
              ready_high = int'(word[47:32]);
            end
            OP_TRIAL: begin
              state = STATE_TRIAL;
              blocked = 1'b1;
            end
            OP_REFERENCE: begin
              wait_until = core_cycle + longint'(word[31:0]);
              state = STATE_REFERENCE;
              blocked = 1'b1;
            end
            OP_CHECKSUM: begin
              if (checksum != word[31:0]) begin
                fail($sformatf("bench stream checksum %08x, generator %08x", checksum, word[31:0]));
              end
              checksum = '0;
            end
            OP_WATCHDOG: begin
              watchdog = core_cycle + longint'(word[31:0]);
            end
            OP_HOLD: begin
              hold_allowed = word[0];
            end
            OP_DROPS: begin
              if (int'(spots_dropped) - baseline != int'(word[15:0])) begin
                fail($sformatf("%0d candidates dropped since the baseline, %0d expected",
                               int'(spots_dropped) - baseline, int'(word[15:0])));
              end
            end
            OP_RATE: begin
              case (int'(word[1:0]))
                RATE_OPEN: begin
                  rate_open = 1'b1;
                  rate_beats = 0;
                  rate_lines = 0;
                  rate_first_cycle = -1;
                end
                RATE_RATED: begin
                  rated_pending = 1'b1;
                end
                default: begin
                  rate_open = 1'b0;
                  rated_end_time = $realtime;
                  rated_drops = int'(spots_dropped) - rated_drops_before;
                  close_rate();
                end
              endcase
            end
            OP_END: begin
              state = STATE_END;
              blocked = 1'b1;
              finish_run();
            end
            default: begin
              fail($sformatf("unknown program word %016x at %0d", word, pc - 1));
              state = STATE_END;
              blocked = 1'b1;
              finish_run();
            end
          endcase
        end
      end
      if (have_beat) begin
        present(beat);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Reset sequencer
  // ------------------------------------------------------------------------

  // a release that falls on a clock edge is moved 5 ps later
  function automatic real clear_of_edges(real delay);
    real moment;
    real core_phase;
    real fabric_phase;
    moment = $realtime + delay;
    core_phase = moment - core_period * $floor(moment / core_period) - core_period / 2.0;
    fabric_phase = moment - FABRIC_PERIOD * $floor(moment / FABRIC_PERIOD) - FABRIC_PERIOD / 2.0;
    if ((core_phase < 0.002 && core_phase > -0.002) || (fabric_phase < 0.002 && fabric_phase > -0.002)) begin
      return delay + 0.005;
    end
    return delay;
  endfunction

  // hold each reset for its minimum low time, then release in the order asked
  task automatic hold_reset(int domain, int extra, int order);
    real core_low;
    real fabric_low;
    core_low = CORE_RESET_NS + 16.0 * extra * core_period;
    fabric_low = FABRIC_RESET_NS + 16.0 * extra * core_period;
    if (domain == 3) begin
      case (order)
        1: begin
          #(clear_of_edges(fabric_low));
          fabric_rst_n = 1'b1;
          #(clear_of_edges(core_low - fabric_low));
          core_rst_n = 1'b1;
        end
        2: begin
          #(clear_of_edges(core_low));
          core_rst_n = 1'b1;
          #(clear_of_edges(LATE_RELEASE_NS));
          fabric_rst_n = 1'b1;
        end
        default: begin
          #(clear_of_edges(core_low));
          core_rst_n = 1'b1;
          fabric_rst_n = 1'b1;
        end
      endcase
    end else if (domain == 1) begin
      #(clear_of_edges(core_low));
      core_rst_n = 1'b1;
    end else begin
      #(clear_of_edges(fabric_low));
      fabric_rst_n = 1'b1;
    end
  endtask

  initial begin : sequencer
    logic [63:0] word;
    int          domain;
    int          trigger;
    bit          met;
    longint      limit;

    // power-up reset, asserted by an edge so that every register sees it
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    hold_reset(3, 0, 0);
    start_done = 1'b1;

    forever begin
      wait (reset_requests != reset_served);
      word = reset_word;
      domain = int'(word[49:48]);
      trigger = int'(word[47:46]);
      met = 1'b1;

      case (trigger)
        TRIGGER_BEAT: begin
          // the chosen beat of the next record is on the pins
          met = 1'b0;
          limit = fabric_cycle + 40000;
          while (!met && fabric_cycle < limit) begin
            @(posedge fabric_clk);
            if (fabric_rst_n && res_tvalid && sink_beat == int'(word[45:44])) begin
              met = 1'b1;
            end
          end
          if (met && word[43]) begin
            #0.001;
            force_ready_low = 1'b1;
            repeat (3) @(posedge fabric_clk);
          end
        end
        TRIGGER_SWEEP: begin
          limit = trial_start + reference_cycles + longint'($signed(word[42:32]));
          while (core_cycle < limit) begin
            @(posedge core_clk);
          end

          // Every trial repeats the reference from the same reset and clock phase,
          // so its record must appear at the same core cycle.
          if (trial_valid_cycle < 0 && $signed(word[42:32]) > 0) begin
            fail($sformatf("no trial record by core cycle %0d of the trial, the reference at %0d",
                           core_cycle - trial_start, reference_cycles));
          end else if (trial_valid_cycle >= 0 && trial_valid_cycle != trial_start + reference_cycles) begin
            fail($sformatf("trial record at core cycle %0d of the trial, the reference at %0d",
                           trial_valid_cycle - trial_start, reference_cycles));
          end
        end
        TRIGGER_ALIGNED: begin
          @(posedge core_clk);
          while (core_cycle % alignment_cycles != 0) begin
            @(posedge core_clk);
          end
        end
        default: begin
        end
      endcase

      // a trigger that never came still resets, so the rest of the program holds
      if (!met) begin
        fail($sformatf("reset trigger at record beat %0d never met", word[45:44]));
      end
      // never on a clock edge, where the order of events would decide the outcome
      if (word[15:0] != 16'd0) begin
        #(real'(word[15:0]) / 1000.0);
      end else begin
        #0.001;
      end
      $display("reset of %s at core cycle %0d, fabric cycle %0d, record beat %0d, res_tready %0d",
               domain == 1 ? "core" : domain == 2 ? "fabric" : "both", core_cycle, fabric_cycle,
               sink_beat, res_tready);
      if (domain & 1) begin
        core_rst_n = 1'b0;
      end
      if (domain & 2) begin
        fabric_rst_n = 1'b0;
      end
      hold_reset(domain, int'(word[53:50]), int'(word[55:54]));
      force_ready_low = 1'b0;
      reset_served++;
    end
  end

  // ------------------------------------------------------------------------
  // Pixel port checks
  // ------------------------------------------------------------------------

  int          stall_cycles = 0;
  bit          ready_seen = 1'b0;
  longint      release_cycle = 0;
  bit          ready_reported = 1'b0;
  bit          core_reset_acted = 1'b0;
  bit          pix_waiting = 1'b0;
  logic [34:0] pix_waiting_beat;

  // A synchronizer that powers up low holds its domain in reset with no
  // falling edge, so the registers behind it clear only at the first clock
  // edge. The outputs are judged from the second edge of the power-up reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (pix_tready && core_reset_acted) begin
        fail("pix_tready high while the core domain is in reset");
      end
      core_reset_acted <= 1'b1;
      ready_seen <= 1'b0;
      ready_reported <= 1'b0;
      release_cycle <= core_cycle;
    end else if (start_done) begin
      if (pix_tready) begin
        ready_seen <= 1'b1;
      end else if (ready_seen) begin
        stall_cycles <= stall_cycles + 1;
        if (!hold_allowed && !ready_reported) begin
          fail("pix_tready low outside reset, with every line L pixels long");
          ready_reported <= 1'b1;
        end
      end else if (core_cycle - release_cycle > READY_AFTER_RESET && !ready_reported) begin
        fail($sformatf("pix_tready still low %0d cycles after the core reset", READY_AFTER_RESET));
        ready_reported <= 1'b1;
      end
    end
  end

  // source handshake, a beat that is not taken stays on the pins
  always @(posedge core_clk) begin
    if (pix_waiting && core_rst_n) begin
      if (!pix_tvalid) begin
        fail("pix_tvalid fell before its beat was taken");
      end else if ({pix_tid, pix_tuser, pix_tlast, pix_tdata} != pix_waiting_beat) begin
        fail("pixel beat changed while waiting for pix_tready");
      end
    end
    pix_waiting <= core_rst_n && pix_tvalid && !pix_tready;
    pix_waiting_beat <= {pix_tid, pix_tuser, pix_tlast, pix_tdata};
  end

  // ------------------------------------------------------------------------
  // Result port and scoreboard
  // ------------------------------------------------------------------------

  logic        ready_random;
  int          stretch_count = 0;
  bit          stretch_low = 1'b0;
  bit          fabric_reset_seen = 1'b0;
  bit          fabric_reset_acted = 1'b0;

  // ready policy, high in reset and in the first cycle after it
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ready_random <= 1'b1;
      fabric_reset_seen <= 1'b1;
    end else if (fabric_reset_seen) begin
      ready_random <= 1'b1;
      fabric_reset_seen <= 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM: begin
          ready_random <= ($urandom % 100) < ready_percent;
        end
        READY_LOW: begin
          ready_random <= 1'b0;
        end
        READY_STRETCH: begin
          if (stretch_count <= 0) begin
            stretch_low <= !stretch_low;
            stretch_count <= stretch_low ? ready_high : int'($urandom % (ready_low + 1)) + 1;
            ready_random <= stretch_low;
          end else begin
            stretch_count <= stretch_count - 1;
          end
        end
        default: begin
          ready_random <= 1'b1;
        end
      endcase
    end
  end

  assign res_tready = ready_random && !force_ready_low;

  function automatic string describe(logic [191:0] record);
    return $sformatf("frame %0d origin %0d,%0d it %0d st %0h x %04h y %04h w %04h crb %04h,%04h a %0d b %0d",
                     record[15:0], record[25:16], record[35:26], record[41:36], record[45:42],
                     record[79:64], record[95:80], record[111:96], record[127:112], record[143:128],
                     record[163:144], record[183:164]);
  endfunction

  function automatic void score(logic [191:0] record);
    int           found;
    int           tile;
    logic [137:0] fit_key;
    found = -1;
    records_received++;
    for (int index = epoch_first; index < epoch_first + epoch_count; index++) begin
      if (expected[index][35:0] == record[35:0]) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail({"record matches no candidate: ", describe(record)});
      return;
    end
    if (matched[found]) begin
      fail({"record received twice: ", describe(record)});
      return;
    end
    matched[found] = 1'b1;
    if (expected[found][196]) begin
      required_matched++;
    end
    if ((record[63:0] & ~BEAT0_TIMED) != (expected[found][63:0] & ~BEAT0_TIMED)
        || record[191:64] != expected[found][191:64]) begin
      fail({"record differs from the model\n    got      ", describe(record),
            "\n    expected ", describe(expected[found][191:0])});
    end
    if (record[59:51] == 9'd0) begin
      fail({"longest_iteration is zero: ", describe(record)});
    end else if (int'(record[59:51]) > ITERATION_BOUND) begin
      fail({$sformatf("longest_iteration over %0d cycles: ", ITERATION_BOUND), describe(record)});
    end
    fit_key = {record[191:64], record[45:36]};
    if (record[41:36] >= 6'd2) begin
      if (!longest_of_fit.exists(fit_key)) begin
        longest_of_fit[fit_key] = record[59:51];
      end else if (longest_of_fit[fit_key] != record[59:51]) begin
        fail($sformatf("longest_iteration %0d, but %0d for the same fit on another occasion: %s",
                       record[59:51], longest_of_fit[fit_key], describe(record)));
      end
    end
    if (int'(record[59:51]) > longest_seen) begin
      longest_seen = int'(record[59:51]);
    end
    if (int'(record[41:36]) < fewest_iterations) begin
      fewest_iterations = int'(record[41:36]);
    end
    if (int'(record[41:36]) > most_iterations) begin
      most_iterations = int'(record[41:36]);
    end

    // spacing of records from one tile, in core cycles
    tile = int'(record[47:46]);
    if (tile_last_record[tile] >= 0) begin
      tile_spacings[tile].push_back(int'(core_cycle - tile_last_record[tile]));
    end
    tile_last_record[tile] = core_cycle;
    tile_records[tile]++;
    if (int'(record[50:48]) > tile_highest_slot[tile]) begin
      tile_highest_slot[tile] = int'(record[50:48]);
    end
  endfunction

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (res_tvalid && fabric_reset_acted) begin
        fail("res_tvalid high while the fabric domain is in reset");
      end
      fabric_reset_acted <= 1'b1;
      sink_beat <= 0;
      hold_valid <= 1'b0;
    end else begin
      if (hold_valid) begin
        if (!res_tvalid) begin
          fail("res_tvalid fell before its beat was taken");
        end else if ({res_tlast, res_tdata} != hold_beat) begin
          fail("result beat changed while waiting for res_tready");
        end
      end
      hold_valid <= res_tvalid && !res_tready;
      hold_beat <= {res_tlast, res_tdata};

      if (res_tvalid && res_tready) begin
        sink_beats[sink_beat] = res_tdata;
        if (res_tlast != (sink_beat == 2)) begin
          fail($sformatf("res_tlast is %0d on beat %0d of a record", res_tlast, sink_beat));
        end
        if (sink_beat == 2) begin
          score({sink_beats[2], sink_beats[1], sink_beats[0]});
          sink_beat <= 0;
        end else begin
          sink_beat <= sink_beat + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  // The shortest spacing of two records of one tile is its time per spot
  // with the next job waiting. The dispatcher gives the lowest free slot,
  // so a record from slot 7 shows that every slot of its tile was taken.
  function automatic void report_tiles();
    int shortest;
    int back_to_back;
    int spot_cycles;
    spot_cycles = 0;
    for (int tile = 0; tile < 4; tile++) begin
      shortest = 0;
      back_to_back = 0;
      foreach (tile_spacings[tile][index]) begin
        if (shortest == 0 || tile_spacings[tile][index] < shortest) begin
          shortest = tile_spacings[tile][index];
        end
      end
      foreach (tile_spacings[tile][index]) begin
        back_to_back += int'(tile_spacings[tile][index] <= shortest + 8);
      end
      if (shortest > spot_cycles) begin
        spot_cycles = shortest;
      end
      $display("tile %0d: %0d records, highest slot %0d, shortest spacing %0d core cycles, %0d spacings within 8 of it",
               tile, tile_records[tile], tile_highest_slot[tile], shortest, back_to_back);
      if (rated_seen && tile_highest_slot[tile] != 7) begin
        fail($sformatf("tile %0d never had all eight slots taken in a run at the rated load", tile));
      end
    end
    if (rated_seen) begin
      $display("FIGURE spot_cycles %0d", spot_cycles);
    end
  endfunction

  task automatic finish_run();
    if (epoch_count > 0) begin
      report_epoch();
    end
    $display("records %0d, pixel port beats %0d in core cycles %0d to %0d",
             records_received, beats_sent, first_beat_cycle, last_beat_cycle);
    report_tiles();
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    $display("FIGURE iteration_cycles %0d", longest_seen);
    $display("FIGURE spots_dropped %0d", spots_dropped);
    if (rated_seen) begin
      $display("FIGURE rated_lines %0d", rated_lines);
      $display("FIGURE rated_start_ns %0.1f", rated_start_time);
      $display("FIGURE rated_end_ns %0.1f", rated_end_time);
      $display("FIGURE rated_spots_dropped %0d", rated_drops);
      $display("FIGURE spots %0d", records_received);
      $display("FIGURE fit_iterations_min %0d", fewest_iterations);
      $display("FIGURE fit_iterations_max %0d", most_iterations);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // hard limit in case the program never reaches its end
  initial begin
    #20ms;
    fail("simulation time limit");
    finish_run();
  end

endmodule
