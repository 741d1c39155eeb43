// ==========================================================================
// fit_tile_tb.sv : self-checking testbench of the fitting tile
// ==========================================================================

module fit_tile_tb;

  // ------------------------------------------------------------------------
  // Vector records
  // ------------------------------------------------------------------------

  localparam int RECORD_WORDS        = 62;
  localparam int MAXIMUM_CASES       = 48;
  localparam int VECTOR_WORDS        = 1 + RECORD_WORDS * MAXIMUM_CASES;
  localparam int PIXELS              = 49;
  localparam int SLOTS               = 8;
  localparam int JOB_LIMIT           = 256;
  localparam int FETCH_DEPTH         = 2;

  // words of a case
  localparam int WORD_JOB            = 0;
  localparam int WORD_AMPLITUDE      = 1;
  localparam int WORD_BACKGROUND     = 2;
  localparam int WORD_OUTCOME        = 3;
  localparam int WORD_PASS_MASK      = 4;
  localparam int WORD_POSITION       = 6;
  localparam int WORD_WIDTH          = 7;
  localparam int WORD_CRB_Y          = 8;
  localparam int WORD_FIT_AMPLITUDE  = 9;
  localparam int WORD_FIT_BACKGROUND = 10;
  localparam int WORD_WIDTH_MASK     = 11;
  localparam int WORD_PIXELS         = 13;

  // status bits
  localparam int STATUS_CONVERGED    = 0;
  localparam int STATUS_CAP          = 1;

  // limits
  localparam int ITERATION_LIMIT     = 400;
  localparam int LONGEST_TOLERANCE   = 16;
  localparam int LONGEST_LIMIT       = 511;
  localparam int REQUEST_LEAD        = 10;
  localparam int RESET_CYCLES        = 2;
  localparam int PROGRESS_LIMIT      = 40000;
  localparam int RUN_LIMIT           = 1500000;
  localparam int PRINT_LIMIT         = 40;

  logic [31:0] vectors [VECTOR_WORDS];
  int          case_count;

  function automatic logic [31:0] case_word(int case_index, int offset);
    return vectors[1 + case_index * RECORD_WORDS + offset];
  endfunction

  function automatic logic [63:0] pass_mask(int case_index);
    return {case_word(case_index, WORD_PASS_MASK + 1), case_word(case_index, WORD_PASS_MASK)};
  endfunction

  function automatic logic [63:0] width_mask(int case_index);
    return {case_word(case_index, WORD_WIDTH_MASK + 1), case_word(case_index, WORD_WIDTH_MASK)};
  endfunction

  function automatic int trace_total(int case_index);
    return int'(case_word(case_index, WORD_OUTCOME)[22:16]);
  endfunction

  function automatic int pass_total(int case_index);
    return $countones(pass_mask(case_index));
  endfunction

  // trace record of the pass with this number, -1 past the last
  function automatic int pass_record(int case_index, int pass_number);
    logic [63:0] mask;
    int          seen;
    mask = pass_mask(case_index);
    seen = 0;
    for (int record = 0; record < 64; record++) begin
      if (mask[record]) begin
        if (seen == pass_number) begin
          return record;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // 1 for a record whose solve ends in an update, 0 for one that ends at a
  // failed pivot or a final rejection, 2 for the last record of a capped
  // fit, which may be either.
  function automatic int full_iteration(int case_index, int record);
    logic [31:0] outcome;
    outcome = case_word(case_index, WORD_OUTCOME);
    if (record + 1 < trace_total(case_index)) begin
      return pass_mask(case_index)[record + 1] ? 1 : 0;
    end
    if (outcome[8 + STATUS_CONVERGED]) begin
      return 1;
    end
    if (outcome[8 + STATUS_CAP]) begin
      return 2;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_out;

  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [2:0]  job_slot = '0;
  logic [19:0] job_amplitude = '0;
  logic [19:0] job_background = '0;
  logic [5:0]  job_cap = '0;
  logic [15:0] job_width = '0;

  logic        fetch_valid;
  logic        fetch_ready = 1'b0;
  logic [2:0]  fetch_slot;

  logic        region_valid = 1'b0;
  logic        region_ready;
  logic [15:0] region_data = '0;
  logic        region_last = 1'b0;

  logic        result_valid;
  logic        result_ready = 1'b0;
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
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (2'b00),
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

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------

  string test_name = "workload";
  string vector_name;
  int    seed = 1;
  real   period_ns = 7.52;
  bit    setup_done = 1'b0;

  bit    measure_iterations = 1'b0;
  bit    region_gaps = 1'b0;
  bit    fetch_gaps = 1'b0;
  bit    fetch_delays = 1'b0;
  bit    job_gaps = 1'b0;
  bit    hold_results = 1'b0;
  int    outstanding_limit = SLOTS;

  int    errors = 0;
  int    printed = 0;
  longint cycle = 0;

  task automatic fail(string text, bit always_print = 1'b0);
    errors++;
    if (printed < PRINT_LIMIT || always_print) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endtask

  function automatic int unsigned scramble(int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // The reset pin then drives the tile's registers past its synchronizer.
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
    end

    case (test_name)
      "workload": begin
        vector_name = "workload";
        measure_iterations = 1'b1;
      end
      "review": begin
        vector_name = "review";
        measure_iterations = 1'b1;
      end
      "bound": begin
        vector_name = "bound";
      end
      "delays": begin
        vector_name = "delays";
        measure_iterations = 1'b1;
        fetch_delays = 1'b1;
      end
      "stalls": begin
        vector_name = "stress";
        region_gaps = 1'b1;
        fetch_gaps = 1'b1;
        job_gaps = 1'b1;
      end
      "reset": begin
        vector_name = "stress";
        outstanding_limit = 2;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    vectors[0] = '0;
    $readmemh({"tests/cases/fit/", vector_name, ".hex"}, vectors);
    case_count = int'(vectors[0]);
    if (case_count < 1 || case_count > MAXIMUM_CASES) begin
      $display("BENCH FAIL vector file %s.hex holds %0d cases", vector_name, case_count);
      $finish;
    end
    $display("test %s seed %0d period %0.3f ns, test_mode %0d, %0d cases from %s.hex",
             test_name, seed, period_ns, test_mode, case_count, vector_name);
    setup_done = 1'b1;

    // clock
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  // jobs since the last reset, in order
  int         issued_case [JOB_LIMIT];
  logic [2:0] issued_slot [JOB_LIMIT];
  int         passes [JOB_LIMIT];
  longint     last_fetch_cycle [JOB_LIMIT];
  int         last_fetch_record [JOB_LIMIT];
  int         longest_interval [JOB_LIMIT];
  int         full_latency [JOB_LIMIT];
  int         open_latency [JOB_LIMIT];
  longint     first_pixel_cycle [JOB_LIMIT];
  int         issue_count = 0;
  int         retire_count = 0;
  int         next_case = 0;
  int         slot_pointer = 0;
  int         results_checked = 0;
  int         jobs_discarded = 0;

  // region reader
  int         fetch_queue [FETCH_DEPTH];
  longint     fetch_queue_cycle [FETCH_DEPTH];
  int         fetch_queue_record [FETCH_DEPTH];
  longint     stream_fetch_cycle = 0;
  int         stream_record = 0;
  int         fetch_count = 0;
  bit         streaming = 1'b0;
  int         stream_job = 0;
  int         pixel_index = 0;
  int         passes_done = 0;

  // figures
  int         longest_measured = 0;
  int         longest_reported = 0;
  int         intervals_measured = 0;
  int         exact_checked = 0;
  int         update_cycles = -1;
  longint     request_cycle = 0;

  // fetch requests after a width change over its limit, judged at the end
  int         request_case [JOB_LIMIT];
  int         request_record [JOB_LIMIT];
  int         request_offset [JOB_LIMIT];
  int         requests_kept = 0;

  // fits kept for the update length check at the end of the run
  int         fit_case [JOB_LIMIT];
  int         fit_longest [JOB_LIMIT];
  int         fit_full [JOB_LIMIT];
  int         fit_open [JOB_LIMIT];
  int         fits_kept = 0;
  int         fetches_while_waiting = 0;
  int         waiting_cycles = 0;
  longint     last_progress = 0;

  // stimulus randomness
  int unsigned job_random = 32'h1234_5678;
  int unsigned region_random = 32'h9E37_79B9;
  int unsigned fetch_random = 32'h7F4A_7C15;
  int         job_gap_left = 0;
  int         region_gap_left = 0;

  // handshake history
  bit          fetch_waiting = 1'b0;
  int          fetch_waited = 0;
  logic [2:0]  fetch_slot_held;
  bit          result_waiting = 1'b0;
  logic [141:0] result_held;

  logic [141:0] result_payload;
  assign result_payload = {result_slot, result_x, result_y, result_width, result_amplitude,
                           result_background, result_crb_x, result_crb_y, result_iterations,
                           result_status, result_longest};

  function automatic int live_job(logic [2:0] slot);
    for (int job = retire_count; job < issue_count; job++) begin
      if (issued_slot[job] == slot) begin
        return job;
      end
    end
    return -1;
  endfunction

  function automatic int free_slot();
    for (int offset = 0; offset < SLOTS; offset++) begin
      if (live_job(3'((slot_pointer + offset) % SLOTS)) < 0) begin
        return (slot_pointer + offset) % SLOTS;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic offer_job();
    int slot;
    logic [31:0] setting;
    slot = free_slot();
    if (next_case >= case_count || slot < 0 || issue_count >= JOB_LIMIT
        || issue_count - retire_count >= outstanding_limit) begin
      job_valid <= 1'b0;
    end else begin
      setting = case_word(next_case, WORD_JOB);
      job_valid <= 1'b1;
      job_slot <= 3'(slot);
      job_cap <= setting[5:0];
      job_width <= setting[31:16];
      job_amplitude <= case_word(next_case, WORD_AMPLITUDE)[19:0];
      job_background <= case_word(next_case, WORD_BACKGROUND)[19:0];
    end
  endtask

  task automatic drive_jobs(bit transfer);
    if (job_valid && !transfer) begin
      return;
    end
    job_random = scramble(job_random);
    if (job_gaps && job_gap_left == 0) begin
      if (job_random[7:0] < 8'd6) begin
        job_gap_left = 100 + int'(job_random[17:8]);
      end else if (job_random[9:8] == 2'd0) begin
        job_gap_left = 1 + int'(job_random[12:10]);
      end
    end
    if (job_gap_left > 0) begin
      job_gap_left--;
      job_valid <= 1'b0;
    end else begin
      offer_job();
    end
  endtask

  task automatic drive_region(bit transfer);
    int case_index;
    if (region_valid && !transfer) begin
      return;
    end
    if (!streaming && fetch_count > 0) begin
      streaming = 1'b1;
      stream_job = fetch_queue[0];
      stream_fetch_cycle = fetch_queue_cycle[0];
      stream_record = fetch_queue_record[0];
      pixel_index = 0;
      for (int entry = 1; entry < FETCH_DEPTH; entry++) begin
        fetch_queue[entry-1] = fetch_queue[entry];
        fetch_queue_cycle[entry-1] = fetch_queue_cycle[entry];
        fetch_queue_record[entry-1] = fetch_queue_record[entry];
      end
      fetch_count--;
    end
    region_random = scramble(region_random);
    if (region_gaps && region_gap_left == 0) begin
      if (region_random[5:0] == 6'd0) begin
        region_gap_left = 1 + int'(region_random[11:6]);
      end else if (region_random[13:12] == 2'd0) begin
        region_gap_left = 1;
      end
    end
    if (!streaming || region_gap_left > 0) begin
      if (region_gap_left > 0) begin
        region_gap_left--;
      end
      region_valid <= 1'b0;
      region_data <= '0;
      region_last <= 1'b0;
    end else begin
      case_index = issued_case[stream_job];
      region_valid <= 1'b1;
      region_data <= case_word(case_index, WORD_PIXELS + pixel_index)[15:0];
      region_last <= (pixel_index == PIXELS - 1);
    end
  endtask

  // Case n of the delay run holds fetch_ready low for the first n cycles of
  // each request, so the transfer lands on every cycle near an iteration end.
  task automatic drive_fetch_ready(bit transfer);
    int job;
    fetch_random = scramble(fetch_random);
    if (fetch_valid && !transfer) begin
      fetch_waited++;
    end else begin
      fetch_waited = 0;
    end
    if (fetch_count >= FETCH_DEPTH) begin
      fetch_ready <= 1'b0;
    end else if (fetch_delays) begin
      job = live_job(fetch_slot);
      fetch_ready <= fetch_valid && !transfer && job >= 0 && fetch_waited >= issued_case[job];
    end else if (fetch_gaps && fetch_random[1:0] == 2'd0) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= 1'b1;
    end
  endtask

  // ------------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------------

  task automatic record_job();
    issued_case[issue_count] = next_case;
    issued_slot[issue_count] = job_slot;
    passes[issue_count] = 0;
    last_fetch_cycle[issue_count] = 0;
    last_fetch_record[issue_count] = -2;
    longest_interval[issue_count] = 0;
    full_latency[issue_count] = -1;
    open_latency[issue_count] = -1;
    first_pixel_cycle[issue_count] = -1;
    issue_count++;
    next_case++;
    slot_pointer = (int'(job_slot) + 1) % SLOTS;
    last_progress = cycle;
  endtask

  task automatic record_fetch();
    int job;
    int record;
    int interval;
    job = live_job(fetch_slot);
    if (job < 0) begin
      fail($sformatf("fetch of slot %0d, which holds no job", fetch_slot));
      return;
    end
    if (fetch_count >= FETCH_DEPTH) begin
      fail("fetch accepted with the reader queue full");
      return;
    end
    // iteration interval between passes of adjacent trace records
    record = pass_record(issued_case[job], passes[job]);
    fetch_queue[fetch_count] = job;
    fetch_queue_cycle[fetch_count] = cycle;
    fetch_queue_record[fetch_count] = record;
    fetch_count++;
    if (record < 0) begin
      fail($sformatf("case %0d of %s.hex: pass %0d is beyond the model's %0d passes",
                     issued_case[job], vector_name, passes[job] + 1, pass_total(issued_case[job])));
    end else if (record == last_fetch_record[job] + 1) begin
      if (measure_iterations && width_mask(issued_case[job])[record - 1] && first_pixel_cycle[job] >= 0
          && requests_kept < JOB_LIMIT) begin
        request_case[requests_kept] = issued_case[job];
        request_record[requests_kept] = record - 1;
        request_offset[requests_kept] = int'(request_cycle - first_pixel_cycle[job]);
        requests_kept++;
      end
      interval = int'(cycle - last_fetch_cycle[job]);
      intervals_measured++;
      if (interval > longest_interval[job]) begin
        longest_interval[job] = interval;
      end
      if (interval > longest_measured) begin
        longest_measured = interval;
      end
    end
    if (job > retire_count && result_valid && !result_ready) begin
      fetches_while_waiting++;
    end
    passes[job]++;
    last_fetch_cycle[job] = cycle;
    last_fetch_record[job] = record;
  endtask

  task automatic record_pixel();
    int length;
    if (!streaming) begin
      fail("region pixel taken with no pass open");
      return;
    end
    if (pixel_index == 0 && stream_record >= 0 && stream_job >= retire_count && stream_job < issue_count) begin
      first_pixel_cycle[stream_job] = cycle;
      length = int'(cycle - stream_fetch_cycle);
      case (full_iteration(issued_case[stream_job], stream_record))
        1: begin
          if (length > full_latency[stream_job]) begin
            full_latency[stream_job] = length;
          end
        end
        2: begin
          if (length > open_latency[stream_job]) begin
            open_latency[stream_job] = length;
          end
        end
        default: begin
        end
      endcase
    end
    pixel_index++;
    if (pixel_index == PIXELS) begin
      streaming = 1'b0;
      passes_done++;
    end
  endtask

  task automatic compare(int case_index, string name, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("case %0d of %s.hex: %s is 0x%0h, expected 0x%0h",
                     case_index, vector_name, name, got, expected));
    end
  endtask

  task automatic check_result();
    int          job;
    int          case_index;
    logic [31:0] outcome;
    if (retire_count >= issue_count) begin
      fail("result with no job outstanding");
      return;
    end
    // a result for a later job means the earlier ones were lost
    job = live_job(result_slot);
    if (job < 0) begin
      fail($sformatf("result for slot %0d, which holds no job", result_slot));
      return;
    end
    for (int lost = retire_count; lost < job; lost++) begin
      fail($sformatf("case %0d of %s.hex: job in slot %0d has no result, a later job's result came first",
                     issued_case[lost], vector_name, issued_slot[lost]));
    end
    retire_count = job;
    case_index = issued_case[job];
    outcome = case_word(case_index, WORD_OUTCOME);

    compare(case_index, "x", 32'(result_x), 32'(case_word(case_index, WORD_POSITION)[15:0]));
    compare(case_index, "y", 32'(result_y), 32'(case_word(case_index, WORD_POSITION)[31:16]));
    compare(case_index, "width", 32'(result_width), 32'(case_word(case_index, WORD_WIDTH)[15:0]));
    compare(case_index, "crb_x", 32'(result_crb_x), 32'(case_word(case_index, WORD_WIDTH)[31:16]));
    compare(case_index, "crb_y", 32'(result_crb_y), 32'(case_word(case_index, WORD_CRB_Y)[15:0]));
    compare(case_index, "amplitude", 32'(result_amplitude),
            32'(case_word(case_index, WORD_FIT_AMPLITUDE)[19:0]));
    compare(case_index, "background", 32'(result_background),
            32'(case_word(case_index, WORD_FIT_BACKGROUND)[19:0]));
    compare(case_index, "iterations", 32'(result_iterations), 32'(outcome[5:0]));
    compare(case_index, "status", 32'(result_status), 32'(outcome[11:8]));
    compare(case_index, "passes", 32'(passes[job]), 32'(pass_total(case_index)));

    // iteration time, only where the reader never stalls
    if (measure_iterations) begin
      if (int'(result_longest) > longest_reported) begin
        longest_reported = int'(result_longest);
      end
      if (int'(result_longest) > ITERATION_LIMIT) begin
        fail($sformatf("case %0d of %s.hex: result_longest %0d is over %0d cycles",
                       case_index, vector_name, result_longest, ITERATION_LIMIT));
      end
      if (longest_interval[job] > 0) begin
        if (int'(result_longest) > longest_interval[job] + LONGEST_TOLERANCE
            || int'(result_longest) + LONGEST_TOLERANCE < longest_interval[job]) begin
          fail($sformatf("case %0d of %s.hex: result_longest %0d against %0d measured at the ports",
                         case_index, vector_name, result_longest, longest_interval[job]));
        end
      end
    end

    if (measure_iterations && fits_kept < JOB_LIMIT) begin
      fit_case[fits_kept] = case_index;
      fit_longest[fits_kept] = int'(result_longest);
      fit_full[fits_kept] = full_latency[job];
      fit_open[fits_kept] = open_latency[job];
      fits_kept++;
    end

    retire_count++;
    results_checked++;
    last_progress = cycle;
  endtask

  // Every solve that ends in an update lasts the reader latency from the
  // fetch transfer to the first pixel plus one fixed length. That length is
  // taken from the first fit that fixes it, and result_longest of every fit
  // must then follow from its latencies. A last record of a capped fit may
  // end at a failed pivot instead, so either length is accepted there.
  function automatic int capped_length(int latency);
    if (latency < 0) begin
      return -1;
    end
    return (update_cycles + latency > LONGEST_LIMIT) ? LONGEST_LIMIT : update_cycles + latency;
  endfunction

  task automatic check_longest();
    int full;
    int open;
    for (int fit = 0; fit < fits_kept && update_cycles < 0; fit++) begin
      if (fit_full[fit] >= 0 && fit_open[fit] <= fit_full[fit] && fit_longest[fit] < LONGEST_LIMIT) begin
        update_cycles = fit_longest[fit] - fit_full[fit];
        $display("update length %0d cycles after the first pixel, from case %0d of %s.hex",
                 update_cycles, fit_case[fit], vector_name);
      end
    end
    if (update_cycles < 0) begin
      fail("no fit fixes the update length");
      return;
    end
    for (int fit = 0; fit < fits_kept; fit++) begin
      full = capped_length(fit_full[fit]);
      open = capped_length(fit_open[fit]);
      if (full >= 0) begin
        exact_checked++;
        if (fit_longest[fit] != full && !(open > full && fit_longest[fit] == open)) begin
          fail($sformatf("case %0d of %s.hex: result_longest %0d, expected %0d from the ports",
                         fit_case[fit], vector_name, fit_longest[fit], (open > full) ? open : full));
        end
      end else if (open >= 0) begin
        if (fit_longest[fit] > open) begin
          fail($sformatf("case %0d of %s.hex: result_longest %0d, expected at most %0d from the ports",
                         fit_case[fit], vector_name, fit_longest[fit], open));
        end
      end
    end
  endtask

  // The width is stepped first, so a width change over its limit is known
  // by cycle 19 of the substitution and the next pass is requested there.
  // fetch_valid then rises ten cycles before the iteration ends.
  task automatic check_requests();
    int lead;
    if (update_cycles < 0) begin
      return;
    end
    if (requests_kept == 0) begin
      fail("no fetch request after a width change over its limit was timed");
      return;
    end
    for (int request = 0; request < requests_kept; request++) begin
      lead = update_cycles - request_offset[request];
      if (lead != REQUEST_LEAD) begin
        fail($sformatf("case %0d of %s.hex: fetch_valid after record %0d rose %0d cycles before the iteration end, expected %0d",
                       request_case[request], vector_name, request_record[request], lead, REQUEST_LEAD));
      end
    end
    $display("fetch request lead checked after %0d width changes over the limit", requests_kept);
  endtask

  task automatic check_handshakes();
    if (fetch_waiting && (!fetch_valid || fetch_slot !== fetch_slot_held)) begin
      fail("fetch request withdrawn or changed before it was taken");
    end
    if (result_waiting && (!result_valid || result_payload !== result_held)) begin
      fail("result withdrawn or changed before it was taken");
    end
    fetch_waiting = fetch_valid && !fetch_ready;
    fetch_slot_held = fetch_slot;
    result_waiting = result_valid && !result_ready;
    result_held = result_payload;
  endtask

  // ------------------------------------------------------------------------
  // Cycle process
  // ------------------------------------------------------------------------

  // The bench offers its next job while core_rst_n is still low, so the
  // first edge after release already sees job_valid high.
  task automatic reset_bench();
    jobs_discarded += issue_count - retire_count;
    issue_count = 0;
    retire_count = 0;
    fetch_count = 0;
    streaming = 1'b0;
    passes_done = 0;
    fetch_waiting = 1'b0;
    result_waiting = 1'b0;
    job_gap_left = 0;
    region_gap_left = 0;
    region_valid <= 1'b0;
    region_last <= 1'b0;
    fetch_ready <= 1'b0;
    result_ready <= 1'b1;
    offer_job();
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    bit job_transfer;
    bit fetch_transfer;
    bit region_transfer;
    bit result_transfer;

    if (!core_rst_n) begin
      reset_bench();
    end else begin
      job_transfer = job_valid && job_ready;
      fetch_transfer = fetch_valid && fetch_ready;
      region_transfer = region_valid && region_ready;
      result_transfer = result_valid && result_ready;

      // first cycle of each fetch request
      if (fetch_valid && !fetch_waiting) begin
        request_cycle = cycle;
      end
      check_handshakes();
      if (result_valid && !result_ready) begin
        waiting_cycles++;
      end

      if (job_transfer) begin
        record_job();
      end
      if (fetch_transfer) begin
        record_fetch();
      end
      if (region_transfer) begin
        record_pixel();
      end
      if (result_transfer) begin
        check_result();
      end

      drive_jobs(job_transfer);
      drive_region(region_transfer);
      drive_fetch_ready(fetch_transfer);
      result_ready <= !hold_results;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // no transfer in reset
  // The first two edges of the power-on reset are not judged. A synchronizer
  // that powers up low gives no falling edge, so the flops clear only on a
  // clock edge, and the gated units get their first edge one cycle after
  // the gate enables. Every edge of a later reset is judged.
  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && reset_edges >= 2 && (job_ready || fetch_valid || region_ready || result_valid)) begin
      fail($sformatf("handshake output high in reset (job_ready %b fetch_valid %b region_ready %b result_valid %b)",
                     job_ready, fetch_valid, region_ready, result_valid));
    end
    if (!core_rst_n && reset_edges < 2) begin
      reset_edges++;
    end
  end

  // ------------------------------------------------------------------------
  // Watchdog and verdict
  // ------------------------------------------------------------------------

  task automatic finish_run();
    $display("results checked %0d, jobs discarded by reset %0d, cycles %0d",
             results_checked, jobs_discarded, cycle);
    if (measure_iterations) begin
      check_longest();
      check_requests();
      if (intervals_measured == 0) begin
        fail("no iteration interval was measured");
      end
      $display("longest iteration %0d cycles at the ports, %0d reported by the tile",
               longest_measured, longest_reported);
      $display("result_longest exact on %0d fits", exact_checked);
      $display("FIGURE iteration_cycles %0d", longest_measured);
      if (longest_measured > ITERATION_LIMIT) begin
        fail($sformatf("iteration of %0d cycles, over %0d", longest_measured, ITERATION_LIMIT));
      end
    end
    if (printed < errors) begin
      $display("%0d of %0d errors printed", printed, errors);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle - last_progress > longint'(PROGRESS_LIMIT) && (issue_count > retire_count || next_case < case_count)) begin
      fail($sformatf("watchdog: no job or result for %0d cycles, %0d of %0d cases issued, %0d results",
                     PROGRESS_LIMIT, next_case, case_count, results_checked), 1'b1);
      for (int job = retire_count; job < issue_count; job++) begin
        $display("outstanding: case %0d of %s.hex in slot %0d, %0d passes fetched",
                 issued_case[job], vector_name, issued_slot[job], passes[job]);
      end
      finish_run();
    end
    if (cycle > longint'(RUN_LIMIT)) begin
      fail("watchdog: run too long", 1'b1);
      finish_run();
    end
  end

  // ------------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------------

  int unsigned sequence_random;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int pick(int low, int high);
    sequence_random = scramble(sequence_random);
    return low + int'(sequence_random % 32'(high - low + 1));
  endfunction

  // Reset is asserted at a random point inside a cycle and released
  // at a falling edge.
  task automatic pulse_reset(string where);
    real fraction;
    fraction = real'(pick(1, 99)) / 100.0;
    #(period_ns * fraction);
    $display("reset %s at cycle %0d", where, cycle);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_drained();
    while (next_case < case_count || issue_count > retire_count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_next_result();
    int checked;
    checked = results_checked;
    while (results_checked == checked) begin
      @(negedge core_clk);
    end
  endtask

  task automatic reset_sequence();
    int target;
    int passes_before;

    // during a pass
    target = pick(1, PIXELS - 2);
    while (!(passes_done >= 1 && streaming && pixel_index >= target)) begin
      @(negedge core_clk);
    end
    pulse_reset($sformatf("in a pass after %0d pixels", pixel_index));
    wait_next_result();

    // during the solve
    @(negedge core_clk);
    passes_before = passes_done;
    while (passes_done == passes_before) begin
      @(negedge core_clk);
    end
    target = pick(20, 110);
    wait_cycles(target);
    @(negedge core_clk);
    pulse_reset($sformatf("%0d cycles after a pass", target));
    wait_next_result();

    // while a result waits
    hold_results = 1'b1;
    while (!result_valid) begin
      @(negedge core_clk);
    end
    wait_cycles(pick(1, 40));
    @(negedge core_clk);
    pulse_reset("with a result waiting");
    hold_results = 1'b0;

    // the rest runs undisturbed
    wait_drained();
  endtask

  task automatic stall_sequence();
    sequence_random = scramble(sequence_random ^ 32'h0BAD_5EED);
    while (next_case < case_count || issue_count > retire_count) begin
      hold_results = 1'b1;
      wait_cycles(pick(300, 3000));
      hold_results = 1'b0;
      wait_cycles(pick(1, 200));
    end
  endtask

  initial begin
    wait (setup_done);
    sequence_random = scramble(32'(seed) * 32'h2545_F491 + 32'h1);
    job_random = scramble(job_random ^ 32'(seed));
    region_random = scramble(region_random ^ 32'(seed));
    fetch_random = scramble(fetch_random ^ 32'(seed));

    // power-on reset, asserted after time 0 so that it is an edge
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES + 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    case (test_name)
      "reset": reset_sequence();
      "stalls": stall_sequence();
      default: wait_drained();
    endcase

    if (test_name == "stalls") begin
      $display("fetches of a later job while a result waited %0d, over %0d waiting cycles",
               fetches_while_waiting, waiting_cycles);
      if (fetches_while_waiting == 0) begin
        fail("no later fit proceeded while a result waited");
      end
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
