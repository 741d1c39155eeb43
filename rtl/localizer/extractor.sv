// ==========================================================================
// extractor.sv : region copy into a spot SRAM slot
// ==========================================================================

module extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        candidate_valid,
  input  logic [9:0]  candidate_column,
  input  logic [9:0]  candidate_row,
  input  logic [3:0]  candidate_line,
  input  logic [1:0]  candidate_settings,
  input  logic        settings_load,
  input  logic [1:0]  settings_index,
  input  logic [15:0] settings_frame,
  input  logic [5:0]  settings_cap,
  input  logic [15:0] settings_width,

  input  logic [3:0]  input_line,
  input  logic [8:0]  input_word,

  output logic        extract_read,
  output logic [2:0]  extract_line,
  output logic [7:0]  extract_address,
  input  logic [63:0] extract_word,

  input  logic        alloc_valid,
  input  logic [1:0]  alloc_tile,
  input  logic [2:0]  alloc_slot,
  output logic        alloc_take,

  output logic        spot_write,
  output logic [1:0]  spot_write_tile,
  output logic [7:0]  spot_write_addr,
  output logic [31:0] spot_write_data,
  output logic        job_post,
  output logic [1:0]  job_post_tile,
  output logic [2:0]  job_post_slot,
  output logic [15:0] spots_dropped
);

  // --------------------------------------------------------------------------
  // Candidate queue
  // --------------------------------------------------------------------------

  logic        push_dropped;
  logic        head_valid;
  logic        head_expired;
  logic [9:0]  head_column;
  logic [9:0]  head_row;
  logic [3:0]  head_line;
  logic [15:0] head_frame;
  logic [5:0]  head_cap;
  logic [15:0] head_width;
  logic        pop;

  extractor_queue #(
    .DEPTH (8)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (candidate_valid),
    .push_column  (candidate_column),
    .push_row     (candidate_row),
    .push_line      (candidate_line),
    .push_settings  (candidate_settings),
    .push_dropped   (push_dropped),
    .settings_load  (settings_load),
    .settings_index (settings_index),
    .settings_frame (settings_frame),
    .settings_cap   (settings_cap),
    .settings_width (settings_width),
    .input_line   (input_line),
    .head_valid   (head_valid),
    .head_expired (head_expired),
    .head_column  (head_column),
    .head_row     (head_row),
    .head_line    (head_line),
    .head_frame   (head_frame),
    .head_cap     (head_cap),
    .head_width   (head_width),
    .pop          (pop)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    JOB
  } state_t;

  state_t      state;
  logic [9:0]  region_column;
  logic [9:0]  region_row;
  logic [3:0]  region_line;
  logic [15:0] region_frame;
  logic [5:0]  region_cap;
  logic [15:0] region_width;
  logic [1:0]  region_tile;
  logic [2:0]  region_slot;
  logic [2:0]  read_row;
  logic [1:0]  read_word;
  logic [1:0]  last_word;
  logic        read_gap;
  logic        read_step;
  logic [3:0]  read_line;
  logic [7:0]  read_address;
  logic        read_expired;
  logic        head_late;
  logic        start;
  logic        head_drop;
  logic        abort;
  logic        reads_done;
  logic        pixels_done;
  logic [2:0]  job_step;

  // The stream rewrites row q with line q+8, so that line must not have
  // reached the word being read.
  function automatic logic overwritten(input logic [3:0] line, input logic [7:0] address,
                                       input logic [3:0] stream_line, input logic [8:0] stream_word);
    logic [3:0] distance;
    distance = stream_line - line - 4'd8;
    return ((distance != 4'd0) & ~distance[3]) | ((distance == 4'd0) & (stream_word >= 9'(address)));
  endfunction

  // the head waits for a slot until its first read would come too late
  assign head_late = head_expired | overwritten(head_line, head_column[9:2], input_line, input_word);
  assign start     = (state == IDLE) & head_valid & ~head_late & alloc_valid;
  assign head_drop = (state == IDLE) & head_valid & head_late;
  assign pop       = start | head_drop;

  assign last_word    = (region_column[1:0] >= 2'd2) ? 2'd2 : 2'd1;
  assign read_gap     = read_word == last_word + 2'd1;
  assign read_line    = region_line + 4'(read_row);
  assign read_address = region_column[9:2] + 8'(read_word);

  assign read_expired = overwritten(read_line, read_address, input_line, input_word);

  assign read_step       = (state == READ) & ~phase & (read_gap | ~read_expired);
  assign extract_read    = read_step & ~read_gap;
  assign extract_line    = read_line[2:0];
  assign extract_address = read_address;

  assign abort      = (state == READ) & ~phase & ~read_gap & read_expired;
  assign reads_done = extract_read & (read_row == 3'd6) & (read_word == last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (abort) begin
            state <= IDLE;
          end else if (reads_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pixels_done) begin
            state <= JOB;
          end
        end
        default: begin
          if (job_step == 3'd6) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      region_column <= head_column;
      region_row    <= head_row;
      region_line   <= head_line;
      region_frame  <= head_frame;
      region_cap    <= head_cap;
      region_width  <= head_width;
      region_tile   <= alloc_tile;
      region_slot   <= alloc_slot;
      read_row      <= 3'd0;
      read_word     <= 2'd0;
    end else if (read_step) begin
      // One idle slot after each row keeps the next row off the pixels
      // still being sent.
      if (read_gap) begin
        read_row  <= read_row + 3'd1;
        read_word <= 2'd0;
      end else begin
        read_word <= read_word + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read arrival
  // --------------------------------------------------------------------------

  logic [2:0] arrive_valid;
  logic [1:0] arrive_word [3];
  logic [2:0] arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 3'd0;
    end else if (abort) begin
      arrive_valid <= 3'd0;
    end else begin
      arrive_valid <= {arrive_valid[1:0], extract_read};
    end
  end

  always_ff @(posedge clk) begin
    arrive_word[0] <= read_word;
    arrive_word[1] <= arrive_word[0];
    arrive_word[2] <= arrive_word[1];
    arrive_last    <= {arrive_last[1:0], read_word == last_word};
  end

  // --------------------------------------------------------------------------
  // Row pixels
  // --------------------------------------------------------------------------

  logic [15:0] row_pixel    [7];
  logic [3:0]  window_index [7];
  logic        row_loaded;
  logic [2:0]  arrive_row;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      window_index[k] = 4'(region_column[1:0]) + 4'(k);
    end
  end

  assign row_loaded = arrive_valid[2] & arrive_last[2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (arrive_valid[2] && window_index[k][3:2] == arrive_word[2]) begin
        row_pixel[k] <= extract_word[16*window_index[k][1:0] +: 16];
      end
    end
    if (start) begin
      arrive_row <= 3'd0;
    end else if (row_loaded) begin
      arrive_row <= arrive_row + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel words
  // --------------------------------------------------------------------------

  // border pixel map
  localparam logic [49:0] BORDER = 50'h1fe0c183060ff;

  logic        emit_active;
  logic [1:0]  emit_step;
  logic [2:0]  emit_row;
  logic [1:0]  emit_last;
  logic [4:0]  pixel_word;
  logic [15:0] carry_pixel;
  logic [15:0] low_pixel;
  logic [15:0] high_pixel;
  logic        emit;

  assign emit      = emit_active & (state == DRAIN || state == READ);
  assign emit_last = (emit_row[0] || emit_row == 3'd6) ? 2'd3 : 2'd2;

  always_comb begin
    if (emit_row[0]) begin
      low_pixel  = (emit_step == 2'd0) ? carry_pixel : row_pixel[2*emit_step - 1];
      high_pixel = row_pixel[2*emit_step];
    end else if (emit_step == 2'd3) begin
      low_pixel  = row_pixel[6];
      high_pixel = 16'd0;
    end else begin
      low_pixel  = row_pixel[2*emit_step];
      high_pixel = row_pixel[2*emit_step + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
    end else if (abort || start) begin
      emit_active <= 1'b0;
    end else if (row_loaded) begin
      emit_active <= 1'b1;
    end else if (emit_active && emit_step == emit_last) begin
      emit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_loaded) begin
      emit_step <= 2'd0;
      emit_row  <= arrive_row;
    end else if (emit_active) begin
      emit_step <= emit_step + 2'd1;
    end
    if (start) begin
      pixel_word <= 5'd0;
    end else if (emit) begin
      pixel_word <= pixel_word + 5'd1;
    end
    if (emit && !emit_row[0] && emit_step == 2'd2) begin
      carry_pixel <= row_pixel[6];
    end
  end

  assign pixels_done = emit & (pixel_word == 5'd24);

  // --------------------------------------------------------------------------
  // Starting background and amplitude
  // --------------------------------------------------------------------------

  logic [20:0] border_sum;
  logic [15:0] centre_pixel;
  logic [32:0] product_high;
  logic [32:0] product_low;
  logic [16:0] background;
  logic [16:0] amplitude;
  logic [5:0]  pixel_index;
  logic [1:0]  border_pair;
  logic        border_valid;
  logic [15:0] border_low;
  logic [15:0] border_high;

  assign pixel_index = {pixel_word, 1'b0};

  // the sum works on the registered pixel pair, one cycle behind the write
  always_ff @(posedge clk) begin
    border_valid   <= emit;
    border_pair[0] <= BORDER[pixel_index];
    border_pair[1] <= BORDER[pixel_index + 6'd1];
    border_low     <= low_pixel;
    border_high    <= high_pixel;
    if (start) begin
      border_sum <= 21'd0;
    end else if (border_valid) begin
      border_sum <= border_sum
                  + (border_pair[0] ? 21'(border_low) : 21'd0)
                  + (border_pair[1] ? 21'(border_high) : 21'd0);
    end
    if (emit && pixel_word == 5'd12) begin
      centre_pixel <= low_pixel;
    end
  end

  // 2731 as shifts
  always_ff @(posedge clk) begin
    product_high <= {1'b0, border_sum, 11'd0} + {3'd0, border_sum, 9'd0}
                  + {5'd0, border_sum, 7'd0} + {7'd0, border_sum, 5'd0};
    product_low  <= {9'd0, border_sum, 3'd0} + {11'd0, border_sum, 1'd0} + 33'(border_sum);
    background   <= 17'((product_high + product_low) >> 16);
    amplitude    <= (17'(centre_pixel) > background) ? 17'(centre_pixel) - background : 17'd0;
  end

  // --------------------------------------------------------------------------
  // Job words
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state != JOB) begin
      job_step <= 3'd0;
    end else begin
      job_step <= job_step + 3'd1;
    end
  end

  logic        job_write;
  logic [4:0]  job_word;
  logic [31:0] job_data;

  always_comb begin
    job_write = state == JOB;
    job_word  = 5'd25;
    job_data  = {6'd0, region_column, region_frame};
    case (job_step)
      3'd0: begin
        job_word = 5'd25;
        job_data = {6'd0, region_column, region_frame};
      end
      3'd1: begin
        job_word = 5'd26;
        job_data = {22'd0, region_row};
      end
      3'd2: begin
        job_word = 5'd29;
        job_data = {region_width, 10'd0, region_cap};
      end
      3'd3: begin
        job_word = 5'd28;
        job_data = {15'd0, background};
      end
      3'd4: begin
        job_word = 5'd27;
        job_data = {15'd0, amplitude};
      end
      default: begin
        job_write = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spot_write <= 1'b0;
      alloc_take <= 1'b0;
      job_post   <= 1'b0;
    end else begin
      spot_write <= emit | job_write;
      alloc_take <= (state == JOB) & (job_step == 3'd0);
      job_post   <= (state == JOB) & (job_step == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    spot_write_tile <= region_tile;
    spot_write_addr <= {region_slot, emit ? pixel_word : job_word};
    spot_write_data <= emit ? {high_pixel, low_pixel} : job_data;
    job_post_tile   <= region_tile;
    job_post_slot   <= region_slot;
  end

  // --------------------------------------------------------------------------
  // Dropped candidates
  // --------------------------------------------------------------------------

  logic [1:0]  drop_events;
  logic [16:0] drop_total;

  // events are counted a cycle later to keep the queue head out of the counter path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= 2'd0;
    end else begin
      drop_events <= 2'(push_dropped) + 2'(head_drop | abort);
    end
  end

  assign drop_total = 17'(spots_dropped) + 17'(drop_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spots_dropped <= 16'd0;
    end else if (drop_total[16]) begin
      spots_dropped <= 16'hffff;
    end else begin
      spots_dropped <= drop_total[15:0];
    end
  end

endmodule
