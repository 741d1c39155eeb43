// ==========================================================================
// input_stage.sv : pixel stream registers, configuration sets and framing
// ==========================================================================

module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic        pix_tid,

  output logic [15:0] active_threshold,
  output logic [5:0]  active_cap,
  output logic [15:0] active_width,
  output logic [10:0] active_length,
  output logic [15:0] frame_number,

  output logic        write_valid,
  output logic        write_enable,
  output logic        write_close,
  output logic [3:0]  write_line,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [9:0]  close_pairs,
  output logic [9:0]  close_row,
  output logic        close_row_ok,
  output logic        close_first,
  output logic        close_pass,
  input  logic        write_taken,
  input  logic        pass_release,
  input  logic [7:0]  pass_lines,

  output logic [3:0]  input_line,
  output logic [8:0]  input_word
);

  // --------------------------------------------------------------------------
  // Stream registers at the pins
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        beat_config;
  logic        input_ready;
  logic        hold_input;

  assign pix_tready = input_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      beat_valid  <= pix_tvalid & input_ready;
      input_ready <= ~hold_input;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= pix_tdata;
    beat_last   <= pix_tlast;
    beat_user   <= pix_tuser;
    beat_config <= pix_tid;
  end

  logic config_beat;
  logic pixel_beat;

  assign config_beat = beat_valid & beat_config;
  assign pixel_beat  = beat_valid & ~beat_config;

  // --------------------------------------------------------------------------
  // Configuration sets
  // --------------------------------------------------------------------------

  localparam logic [15:0] THRESHOLD_RESET = 16'h0200;
  localparam logic [5:0]  CAP_RESET       = 6'd10;
  localparam logic [15:0] WIDTH_RESET     = 16'h0140;
  localparam logic [10:0] LENGTH_RESET    = 11'd1024;

  logic [3:0]  config_address;
  logic [15:0] config_value;
  logic [10:0] length_field;
  logic [10:0] length_value;

  assign config_address = beat_data[31:28];
  assign config_value   = beat_data[15:0];

  assign length_field = config_value[10:0];

  // length clamp
  always_comb begin
    if (length_field < 11'd8) begin
      length_value = 11'd8;
    end else if (length_field > 11'd1024) begin
      length_value = 11'd1024;
    end else begin
      length_value = {length_field[10:2], 2'b00};
    end
  end

  logic [15:0] pending_threshold;
  logic [5:0]  pending_cap;
  logic [15:0] pending_width;
  logic [10:0] pending_length;
  logic [15:0] next_threshold;
  logic [5:0]  next_cap;
  logic [15:0] next_width;
  logic [10:0] next_length;

  logic [15:0] shadow_threshold;
  logic [5:0]  shadow_cap;
  logic [15:0] shadow_width;
  logic [10:0] shadow_length;

  // pending set after this beat
  always_comb begin
    next_threshold = pending_threshold;
    next_cap       = pending_cap;
    next_width     = pending_width;
    next_length    = pending_length;
    if (config_beat) begin
      case (config_address)
        4'd0:    next_threshold = config_value;
        4'd1:    next_cap       = config_value[5:0];
        4'd2:    next_width     = config_value;
        4'd3:    next_length    = length_value;
        default: ;
      endcase
    end
  end

  logic start_of_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_threshold <= THRESHOLD_RESET;
      pending_cap       <= CAP_RESET;
      pending_width     <= WIDTH_RESET;
      pending_length    <= LENGTH_RESET;
      shadow_threshold  <= THRESHOLD_RESET;
      shadow_cap        <= CAP_RESET;
      shadow_width      <= WIDTH_RESET;
      shadow_length     <= LENGTH_RESET;
      active_threshold  <= THRESHOLD_RESET;
      active_cap        <= CAP_RESET;
      active_width      <= WIDTH_RESET;
      active_length     <= LENGTH_RESET;
    end else begin
      pending_threshold <= next_threshold;
      pending_cap       <= next_cap;
      pending_width     <= next_width;
      pending_length    <= next_length;
      if (config_beat && beat_last) begin
        shadow_threshold <= next_threshold;
        shadow_cap       <= next_cap;
        shadow_width     <= next_width;
        shadow_length    <= next_length;
      end
      if (start_of_frame) begin
        active_threshold <= shadow_threshold;
        active_cap       <= shadow_cap;
        active_width     <= shadow_width;
        active_length    <= shadow_length;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic        started;
  logic        line_open;
  logic [3:0]  line_sequence;
  logic [9:0]  line_pairs;
  logic [31:0] low_pair;
  logic [9:0]  line_row;
  logic        line_row_ok;
  logic        line_first;
  logic        line_pass;

  logic        old_close;
  logic        open_line;
  logic        line_beat;
  logic [9:0]  pairs_base;
  logic [9:0]  pairs_limit;
  logic        store;
  logic        word_write;
  logic [9:0]  pairs_after;
  logic        half_pending;
  logic [31:0] low_after;
  logic        new_close;
  logic [3:0]  new_sequence;
  logic [9:0]  new_row;
  logic        new_row_ok;
  logic        new_first;
  logic        new_pass;

  assign start_of_frame = pixel_beat & beat_user;
  assign old_close      = start_of_frame & line_open;
  assign line_beat      = pixel_beat & (started | beat_user);
  assign open_line      = line_beat & (beat_user | ~line_open);

  // A start of frame applies the new line length to its own beat.
  assign pairs_limit = start_of_frame ? shadow_length[10:1] : active_length[10:1];

  assign new_sequence = open_line ? line_sequence + 4'd1 : line_sequence;
  assign pairs_base   = open_line ? 10'd0 : line_pairs;
  assign store        = line_beat & (pairs_base < pairs_limit);
  assign word_write   = store & pairs_base[0];
  assign pairs_after  = store ? pairs_base + 10'd1 : pairs_base;
  assign half_pending = pairs_after[0];
  assign low_after    = (store & ~pairs_base[0]) ? beat_data : low_pair;
  assign new_close    = line_beat & beat_last;

  // The filtered rows of a frame's first four lines take part in no
  // decision, so those lines get no pass, and row 4 carries the frame's
  // settings to the detector.
  always_comb begin
    new_row    = line_row;
    new_row_ok = line_row_ok;
    new_first  = line_first;
    new_pass   = line_pass;
    if (start_of_frame) begin
      new_row    = 10'd0;
      new_row_ok = 1'b0;
      new_first  = 1'b0;
      new_pass   = 1'b0;
    end else if (open_line) begin
      new_row    = line_row + 10'd1;
      new_row_ok = line_row_ok | (line_row == 10'd5);
      new_first  = ~line_pass & (line_row == 10'd3);
      new_pass   = line_pass | (line_row == 10'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      line_open     <= 1'b0;
      line_sequence <= 4'd0;
      line_pairs    <= 10'd0;
      line_row      <= 10'd0;
      line_row_ok   <= 1'b0;
      line_first    <= 1'b0;
      line_pass     <= 1'b0;
      frame_number  <= 16'hffff;
    end else begin
      if (start_of_frame) begin
        started      <= 1'b1;
        frame_number <= frame_number + 16'd1;
      end
      if (line_beat) begin
        line_open     <= ~beat_last;
        line_sequence <= new_sequence;
        line_pairs    <= pairs_after;
        line_row      <= new_row;
        line_row_ok   <= new_row_ok;
        line_first    <= new_first;
        line_pass     <= new_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    low_pair <= low_after;
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic        close;
    logic [3:0]  line;
    logic [7:0]  address;
    logic [63:0] data;
    logic [9:0]  pairs;
    logic [9:0]  row;
    logic        row_ok;
    logic        first;
    logic        pass;
  } write_entry_t;

  write_entry_t old_entry;
  write_entry_t new_entry;
  write_entry_t queue [4];
  write_entry_t queue_head;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic [2:0]   queue_next;
  logic         new_push;

  // line cut by a start of frame
  always_comb begin
    old_entry.enable  = line_pairs[0];
    old_entry.close   = 1'b1;
    old_entry.line    = line_sequence;
    old_entry.address = line_pairs[8:1];
    old_entry.data    = {32'd0, low_pair};
    old_entry.pairs   = line_pairs;
    old_entry.row     = line_row;
    old_entry.row_ok  = line_row_ok;
    old_entry.first   = line_first;
    old_entry.pass    = line_pass;
  end

  // word or line end
  always_comb begin
    new_entry.enable  = word_write | (new_close & half_pending);
    new_entry.close   = new_close;
    new_entry.line    = new_sequence;
    new_entry.address = word_write ? pairs_base[8:1] : pairs_after[8:1];
    new_entry.data    = word_write ? {beat_data, low_pair} : {32'd0, low_after};
    new_entry.pairs   = pairs_after;
    new_entry.row     = new_row;
    new_entry.row_ok  = new_row_ok;
    new_entry.first   = new_first;
    new_entry.pass    = new_pass;
  end

  assign new_push   = word_write | new_close;
  assign queue_next = queue_count + 3'(old_close) + 3'(new_push) - 3'(write_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_read  <= queue_read + 2'(write_taken);
      queue_write <= queue_write + 2'(old_close) + 2'(new_push);
      queue_count <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (old_close) begin
      queue[queue_write] <= old_entry;
    end
    if (new_push) begin
      queue[queue_write + 2'(old_close)] <= new_entry;
    end
  end

  // An entry waits at the head while its raw line is one that a running or
  // waiting pass reads. Entries are taken in phase-1 cycles only, and the pass
  // state seen in the phase-0 cycle before is the state of that take.
  logic [3:0] head_line;
  logic       head_held;

  assign head_line = (queue_count != 3'd0) ? queue_head.line :
                     old_close ? old_entry.line : new_entry.line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else begin
      head_held <= pass_lines[head_line[2:0]];
    end
  end

  assign queue_head    = queue[queue_read];
  assign write_valid   = (queue_count != 3'd0) & ~head_held;
  assign write_enable  = queue_head.enable;
  assign write_close   = queue_head.close;
  assign write_line    = queue_head.line;
  assign write_address = queue_head.address;
  assign write_data    = queue_head.data;
  assign close_pairs   = queue_head.pairs;
  assign close_row     = queue_head.row;
  assign close_row_ok  = queue_head.row_ok;
  assign close_first   = queue_head.first;
  assign close_pass    = queue_head.pass;

  // --------------------------------------------------------------------------
  // Input hold
  // --------------------------------------------------------------------------

  // The input is held while two closed lines wait for the pass to reach the
  // last words of the older one, so that the detector keeps in step and no
  // line overwrites rows that a region copy still needs. A line ending at the
  // full rate finds the older line already released. The ready register acts
  // one beat late, so the queue is held at two entries and holds four.
  logic [1:0] held_lines;
  logic [1:0] held_next;

  assign held_next  = held_lines + 2'(old_close & line_pass) + 2'(new_close & new_pass) - 2'(pass_release);
  assign hold_input = (held_next >= 2'd2) | (queue_next >= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lines <= 2'd0;
    end else begin
      held_lines <= held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write position
  // --------------------------------------------------------------------------

  assign input_line = line_open ? line_sequence : line_sequence + 4'd1;
  assign input_word = line_open ? line_pairs[9:1] : 9'd0;

endmodule
