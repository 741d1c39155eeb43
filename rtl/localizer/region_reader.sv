// ==========================================================================
// region_reader.sv : jobs, region passes and tags for one tile
// ==========================================================================

module region_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_valid,
  input  logic [2:0]  queue_slot,
  output logic        queue_take,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [2:0]  job_slot,
  output logic [19:0] job_amplitude,
  output logic [19:0] job_background,
  output logic [5:0]  job_cap,
  output logic [15:0] job_width,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [2:0]  fetch_slot,
  output logic        region_valid,
  input  logic        region_ready,
  output logic [15:0] region_data,
  output logic        region_last,
  output logic        tag_valid,
  input  logic        tag_take,
  output logic [2:0]  tag_slot,
  output logic [15:0] tag_frame,
  output logic [9:0]  tag_origin_col,
  output logic [9:0]  tag_origin_row
);

  localparam int PASS_WORDS = 25;
  localparam int LAST_PIXEL = 48;
  localparam int FRAME_WORD = 25;
  localparam int JOB_WORD   = 27;

  typedef enum logic [1:0] {
    PASS_READ,
    JOB_READ,
    TAG_READ
  } read_kind_t;

  // ------------------------------------------------------------------------
  // Port B, shared by passes, jobs and tags
  // ------------------------------------------------------------------------

  logic       pass_active;
  logic [2:0] pass_slot;
  logic [4:0] pass_issued;
  logic       job_active;
  logic [2:0] job_read_slot;
  logic [1:0] job_issued;
  logic [1:0] job_arrived;
  logic       tag_active;
  logic [1:0] tag_issued;
  logic       tag_arrived;
  logic [2:0] order_head_slot;

  logic       pass_request;
  logic       job_request;
  logic       tag_request;
  logic       issue;
  read_kind_t issue_kind;
  logic [7:0] issue_address;

  read_kind_t read_kind;
  logic [1:0] flight_valid;
  read_kind_t flight_kind [2];
  logic       arrival;
  read_kind_t arrival_kind;

  logic [1:0] buffer_count;
  logic [1:0] pass_in_flight;

  // An arriving pass word always finds a free buffer entry, because at most
  // two pass words are in flight or buffered.
  assign pass_in_flight = 2'(read_enable && (read_kind == PASS_READ))
                        + 2'(flight_valid[0] && (flight_kind[0] == PASS_READ))
                        + 2'(flight_valid[1] && (flight_kind[1] == PASS_READ));

  assign pass_request = pass_active && (pass_issued != 5'(PASS_WORDS))
                     && ((3'(buffer_count) + 3'(pass_in_flight)) < 3'd2);
  assign job_request  = job_active && (job_issued != 2'd3);
  assign tag_request  = tag_active && (tag_issued != 2'd2);

  // pass first, then tag, then job
  always_comb begin
    issue         = pass_request || tag_request || job_request;
    issue_kind    = PASS_READ;
    issue_address = {pass_slot, pass_issued};
    if (!pass_request && tag_request) begin
      issue_kind    = TAG_READ;
      issue_address = {order_head_slot, 5'(FRAME_WORD) + 5'(tag_issued)};
    end else if (!pass_request && job_request) begin
      issue_kind    = JOB_READ;
      issue_address = {job_read_slot, 5'(JOB_WORD) + 5'(job_issued)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      flight_valid <= 2'b00;
    end else begin
      read_enable  <= issue;
      flight_valid <= {flight_valid[0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= issue_address;
      read_kind    <= issue_kind;
    end
    flight_kind[0] <= read_kind;
    flight_kind[1] <= flight_kind[0];
  end

  // read data sits in the wrapper's pin register two cycles after the request
  assign arrival      = flight_valid[1];
  assign arrival_kind = flight_kind[1];

  // ------------------------------------------------------------------------
  // Region passes, low half first
  // ------------------------------------------------------------------------

  logic [31:0] buffer [2];
  logic        buffer_head;
  logic        buffer_tail;
  logic        pass_arrival;
  logic        upper_half;
  logic [5:0]  pixel_count;
  logic        region_load;
  logic        word_done;
  logic        pass_done;
  logic [31:0] head_word;

  assign fetch_ready  = !pass_active;
  assign pass_arrival = arrival && (arrival_kind == PASS_READ);
  assign head_word    = buffer[buffer_head];
  assign region_load  = (buffer_count != 2'd0) && (!region_valid || region_ready);
  assign word_done    = upper_half || (pixel_count == 6'(LAST_PIXEL));
  assign pass_done    = region_load && (pixel_count == 6'(LAST_PIXEL));

  always_ff @(posedge clk) begin
    if (pass_arrival) begin
      buffer[buffer_tail] <= read_data;
    end
    if (region_load) begin
      region_data <= upper_half ? head_word[31:16] : head_word[15:0];
      region_last <= (pixel_count == 6'(LAST_PIXEL));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_slot    <= 3'd0;
      pass_issued  <= 5'd0;
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      upper_half   <= 1'b0;
      pixel_count  <= 6'd0;
      region_valid <= 1'b0;
    end else begin
      if (fetch_valid && !pass_active) begin
        pass_active <= 1'b1;
        pass_slot   <= fetch_slot;
        pass_issued <= 5'd0;
        upper_half  <= 1'b0;
        pixel_count <= 6'd0;
      end else begin
        if (pass_done) begin
          pass_active <= 1'b0;
        end
        if (issue && (issue_kind == PASS_READ)) begin
          pass_issued <= pass_issued + 5'd1;
        end
        if (region_load) begin
          upper_half  <= !word_done;
          pixel_count <= pixel_count + 6'd1;
        end
      end
      if (pass_arrival) begin
        buffer_tail <= !buffer_tail;
      end
      if (region_load && word_done) begin
        buffer_head <= !buffer_head;
      end
      if (pass_arrival && !(region_load && word_done)) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (!pass_arrival && region_load && word_done) begin
        buffer_count <= buffer_count - 2'd1;
      end
      if (region_load) begin
        region_valid <= 1'b1;
      end else if (region_ready) begin
        region_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Jobs from words 27 to 29
  // ------------------------------------------------------------------------

  logic job_arrival;
  logic job_complete;

  // The job register is the near-end stage of the job route.
  assign queue_take   = queue_valid && !job_active && !job_valid;
  assign job_arrival  = arrival && (arrival_kind == JOB_READ);
  assign job_complete = job_arrival && (job_arrived == 2'd2);

  always_ff @(posedge clk) begin
    if (job_arrival) begin
      case (job_arrived)
        2'd0: begin
          job_amplitude <= read_data[19:0];
        end
        2'd1: begin
          job_background <= read_data[19:0];
        end
        default: begin
          job_cap   <= read_data[5:0];
          job_width <= read_data[31:16];
          job_slot  <= job_read_slot;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active    <= 1'b0;
      job_read_slot <= 3'd0;
      job_issued    <= 2'd0;
      job_arrived   <= 2'd0;
      job_valid     <= 1'b0;
    end else begin
      if (queue_take) begin
        job_active    <= 1'b1;
        job_read_slot <= queue_slot;
        job_issued    <= 2'd0;
        job_arrived   <= 2'd0;
      end else begin
        if (issue && (issue_kind == JOB_READ)) begin
          job_issued <= job_issued + 2'd1;
        end
        if (job_arrival) begin
          job_arrived <= job_arrived + 2'd1;
        end
        if (job_complete) begin
          job_active <= 1'b0;
        end
      end
      if (job_complete) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tags in job order
  // ------------------------------------------------------------------------

  logic [2:0] order_entry [8];
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic       tag_arrival;

  // Only the slots are queued. Frame and origin of the oldest job are read
  // back from its words 25 and 26, which hold until the packer frees the
  // slot. The queue never overflows, because each entry is an occupied slot.
  assign order_head_slot = order_entry[order_head[2:0]];
  assign tag_arrival     = arrival && (arrival_kind == TAG_READ);
  assign tag_slot        = order_head_slot;

  always_ff @(posedge clk) begin
    if (job_complete) begin
      order_entry[order_tail[2:0]] <= job_read_slot;
    end
    if (tag_arrival && !tag_arrived) begin
      tag_frame      <= read_data[15:0];
      tag_origin_col <= read_data[25:16];
    end
    if (tag_arrival && tag_arrived) begin
      tag_origin_row <= read_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head  <= 4'd0;
      order_tail  <= 4'd0;
      tag_active  <= 1'b0;
      tag_issued  <= 2'd0;
      tag_arrived <= 1'b0;
      tag_valid   <= 1'b0;
    end else begin
      if (job_complete) begin
        order_tail <= order_tail + 4'd1;
      end
      if (tag_take) begin
        order_head <= order_head + 4'd1;
      end
      if (!tag_valid && !tag_active && (order_head != order_tail)) begin
        tag_active  <= 1'b1;
        tag_issued  <= 2'd0;
        tag_arrived <= 1'b0;
      end else begin
        if (issue && (issue_kind == TAG_READ)) begin
          tag_issued <= tag_issued + 2'd1;
        end
        if (tag_arrival) begin
          tag_arrived <= 1'b1;
        end
        if (tag_arrival && tag_arrived) begin
          tag_active <= 1'b0;
        end
      end
      if (tag_arrival && tag_arrived) begin
        tag_valid <= 1'b1;
      end else if (tag_take) begin
        tag_valid <= 1'b0;
      end
    end
  end

endmodule
