// ==========================================================================
// detector.sv : line passes, filtered rows and candidate confirmation
// ==========================================================================

module detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        line_ready,
  input  logic [3:0]  ready_line,
  input  logic [9:0]  ready_row,
  input  logic        ready_row_ok,
  input  logic        ready_first,
  input  logic        ready_pass,

  input  logic [15:0] active_threshold,
  input  logic [5:0]  active_cap,
  input  logic [15:0] active_width,
  input  logic [10:0] active_length,
  input  logic [15:0] frame_number,

  output logic        pass_read,
  output logic        pass_release,
  output logic [7:0]  pass_lines,
  output logic [2:0]  pass_line,
  output logic [7:0]  pass_address,
  input  logic [31:0] pass_pairs [5],

  output logic        filter_read,
  output logic        filter_read_parity,
  output logic [7:0]  filter_read_address,
  output logic        filter_write,
  output logic        filter_write_parity,
  output logic [7:0]  filter_write_address,
  output logic [63:0] filter_write_data,
  input  logic [31:0] filter_up_pair,
  input  logic [31:0] filter_mid_pair,

  output logic        settings_load,
  output logic [1:0]  settings_index,
  output logic [15:0] settings_frame,
  output logic [5:0]  settings_cap,
  output logic [15:0] settings_width,

  output logic        candidate_valid,
  output logic [9:0]  candidate_column,
  output logic [9:0]  candidate_row,
  output logic [3:0]  candidate_line,
  output logic [1:0]  candidate_settings
);

  typedef struct packed {
    logic [3:0] line;
    logic [9:0] row;
    logic       row_ok;
    logic       first;
  } line_t;

  // --------------------------------------------------------------------------
  // Waiting lines
  // --------------------------------------------------------------------------

  logic       ready_seen;
  line_t      ready_entry;
  line_t      waiting_head;
  line_t      waiting_tail;
  logic [1:0] waiting_count;
  logic       pass_start;
  logic       pass_active;
  line_t      pass_entry;
  logic [7:0] pass_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= line_ready & ready_pass;
    end
  end

  always_ff @(posedge clk) begin
    ready_entry.line   <= ready_line;
    ready_entry.row    <= ready_row;
    ready_entry.row_ok <= ready_row_ok;
    ready_entry.first  <= ready_first;
  end

  // Lines close in phase-1 cycles and passes start in phase-1 cycles, so
  // the two never meet. The input stage holds the stream before a third line
  // can wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count <= 2'd0;
    end else if (ready_seen) begin
      waiting_count <= waiting_count + 2'd1;
    end else if (pass_start) begin
      waiting_count <= waiting_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_seen && waiting_count == 2'd0) begin
      waiting_head <= ready_entry;
    end else if (ready_seen) begin
      waiting_tail <= ready_entry;
    end else if (pass_start) begin
      waiting_head <= waiting_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Line pass
  // --------------------------------------------------------------------------

  logic        first_issue;
  logic [7:0]  pass_last;
  logic [7:0]  release_word;
  logic [10:0] pass_length;
  logic        pass_end;
  logic [10:0] start_length;
  logic [10:0] start_words;

  assign pass_end     = pass_active & (pass_word == pass_last);
  assign pass_start   = phase & (~pass_active | pass_end) & (waiting_count != 2'd0);
  assign start_length = waiting_head.first ? active_length : pass_length;
  assign start_words  = (start_length + 11'd3) >> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_length <= 11'd1024;
    end else if (phase) begin
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_length <= start_length;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
    end
  end

  // The pass releases its line to the input stage six cycles before its last
  // decision, at word W-4, or as it starts when W is 3 or less. A line of L
  // pixels at the full rate closes after that, so it is never held. A pass of
  // three words or less never reaches a release word of 255.
  logic early_release;

  assign early_release = start_words < 11'd4;

  always_ff @(posedge clk) begin
    if (phase) begin
      if (pass_start) begin
        pass_entry   <= waiting_head;
        pass_word    <= 8'd0;
        pass_last    <= 8'(start_words - 11'd1);
        release_word <= early_release ? 8'hff : 8'(start_words - 11'd4);
      end else if (pass_active) begin
        pass_word <= pass_word + 8'd1;
      end
    end
  end

  assign pass_read    = phase & pass_active;
  assign pass_release = (pass_read & (pass_word == release_word)) | (pass_start & early_release);
  assign pass_line    = pass_entry.line[2:0];
  assign pass_address = pass_word;
  assign first_issue  = pass_read & (pass_word == 8'd0);

  // Raw lines of the running and waiting passes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pass_lines[k] = (pass_active & (3'(pass_entry.line[2:0] - 3'(k)) <= 3'd4))
                    | ((waiting_count != 2'd0) & (3'(waiting_head.line[2:0] - 3'(k)) <= 3'd4))
                    | ((waiting_count >= 2'd2) & (3'(waiting_tail.line[2:0] - 3'(k)) <= 3'd4));
    end
  end

  // --------------------------------------------------------------------------
  // Word tokens
  // --------------------------------------------------------------------------

  localparam int TOKEN_STAGES = 12;

  logic [TOKEN_STAGES-1:0] token_valid;
  logic [TOKEN_STAGES-2:0] token_first;
  logic [8:0]              token_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid  <= '0;
      token_first  <= '0;
      token_parity <= '0;
    end else begin
      token_valid  <= {token_valid[TOKEN_STAGES-2:0], pass_read};
      token_first  <= {token_first[TOKEN_STAGES-3:0], first_issue};
      token_parity <= {token_parity[7:0], pass_entry.line[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Box filter
  // --------------------------------------------------------------------------

  logic [31:0] filtered_pair;

  detector_filter u_filter (
    .clk           (clk),
    .row_pairs     (pass_pairs),
    .filtered_pair (filtered_pair)
  );

  // --------------------------------------------------------------------------
  // Filtered rows
  // --------------------------------------------------------------------------

  logic [7:0]  filter_counter;
  logic [31:0] filtered_delay [3];

  assign filter_read          = phase & token_valid[7];
  assign filter_read_parity   = token_parity[7];
  assign filter_read_address  = token_first[7] ? 8'd0 : filter_counter + 8'd1;
  assign filter_write         = ~phase & token_valid[8];
  assign filter_write_parity  = token_parity[8];
  assign filter_write_address = filter_counter;
  assign filter_write_data    = {filtered_pair, filtered_delay[0]};

  always_ff @(posedge clk) begin
    if (filter_read) begin
      filter_counter <= filter_read_address;
    end
    filtered_delay[0] <= filtered_pair;
    filtered_delay[1] <= filtered_delay[0];
    filtered_delay[2] <= filtered_delay[1];
  end

  // --------------------------------------------------------------------------
  // Non-maximum suppression
  // --------------------------------------------------------------------------

  logic [15:0] nms_threshold;
  logic [10:0] nms_length;
  logic [1:0]  nms_settings;
  logic        pair_valid;
  logic        pair_first;
  logic [1:0]  peak;

  assign pair_valid = phase ? token_valid[11] : token_valid[10];
  assign pair_first = ~phase & token_valid[10] & token_first[10];

  logic current_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_first <= 1'b0;
    end else begin
      current_first <= pair_first;
    end
  end

  detector_peak u_peak (
    .clk       (clk),
    .threshold (nms_threshold),
    .up_pair   (filter_up_pair),
    .mid_pair  (filter_mid_pair),
    .down_pair (filtered_delay[2]),
    .peak      (peak)
  );

  // pass descriptors
  line_t      descriptor [4];
  line_t      descriptor_out;
  logic [1:0] descriptor_write;
  logic [1:0] descriptor_read;
  logic [3:0] nms_line;
  logic [9:0] nms_row;
  logic       nms_row_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write <= 2'd0;
      descriptor_read  <= 2'd0;
    end else begin
      if (first_issue) begin
        descriptor_write <= descriptor_write + 2'd1;
      end
      if (current_first) begin
        descriptor_read <= descriptor_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      descriptor[descriptor_write] <= pass_entry;
    end
  end

  assign descriptor_out = descriptor[descriptor_read];

  logic       current_valid;
  logic [8:0] current_index;
  logic       evaluated_valid;
  logic [8:0] evaluated_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      evaluated_valid <= 1'b0;
    end else begin
      current_valid   <= pair_valid;
      evaluated_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    current_index   <= pair_first ? 9'd0 : current_index + 9'd1;
    evaluated_index <= current_index;
    // Loaded one pair late, so the last pair of the previous pass is judged
    // with its own settings.
    if (current_first) begin
      nms_line   <= descriptor_out.line;
      nms_row    <= descriptor_out.row;
      nms_row_ok <= descriptor_out.row_ok;
    end
  end

  // frame settings switch
  assign settings_load  = current_first & descriptor_out.first;
  assign settings_index = nms_settings + 2'd1;
  assign settings_frame = frame_number;
  assign settings_cap   = active_cap;
  assign settings_width = active_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nms_threshold <= 16'h0200;
      nms_length    <= 11'd1024;
      nms_settings  <= 2'd0;
    end else if (settings_load) begin
      nms_threshold <= active_threshold;
      nms_length    <= active_length;
      nms_settings  <= settings_index;
    end
  end

  // --------------------------------------------------------------------------
  // Confirmation
  // --------------------------------------------------------------------------

  logic        peak_column;
  logic [9:0]  column;
  logic        column_ok;

  assign peak_column = ~peak[0];
  assign column      = {evaluated_index, peak_column};
  assign column_ok   = (column >= 10'd3) & ((11'(column) + 11'd4) <= nms_length);

  assign candidate_valid  = evaluated_valid & (peak != 2'd0) & column_ok & nms_row_ok;
  assign candidate_column = column - 10'd3;
  assign candidate_row    = nms_row - 10'd6;
  assign candidate_line   = nms_line - 4'd6;
  assign candidate_settings = nms_settings;

endmodule
