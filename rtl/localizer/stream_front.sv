// ==========================================================================
// stream_front.sv : pixel input, row buffer, detector and extractor
// ==========================================================================

module stream_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic        pix_tid,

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
  // Access phase
  // --------------------------------------------------------------------------

  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic [15:0] active_threshold;
  logic [5:0]  active_cap;
  logic [15:0] active_width;
  logic [10:0] active_length;
  logic [15:0] frame_number;
  logic        write_valid;
  logic        write_enable;
  logic        write_close;
  logic [3:0]  write_line;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [9:0]  close_pairs;
  logic [9:0]  close_row;
  logic        close_row_ok;
  logic        close_first;
  logic        close_pass;
  logic        pass_release;
  logic [7:0]  pass_lines;
  logic        write_taken;
  logic [3:0]  input_line;
  logic [8:0]  input_word;

  input_stage u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tready       (pix_tready),
    .pix_tlast        (pix_tlast),
    .pix_tuser        (pix_tuser),
    .pix_tid          (pix_tid),
    .active_threshold (active_threshold),
    .active_cap       (active_cap),
    .active_width     (active_width),
    .active_length    (active_length),
    .frame_number     (frame_number),
    .write_valid      (write_valid),
    .write_enable     (write_enable),
    .write_close      (write_close),
    .write_line       (write_line),
    .write_address    (write_address),
    .write_data       (write_data),
    .close_pairs      (close_pairs),
    .close_row        (close_row),
    .close_row_ok     (close_row_ok),
    .close_first      (close_first),
    .close_pass       (close_pass),
    .write_taken      (write_taken),
    .pass_release     (pass_release),
    .pass_lines       (pass_lines),
    .input_line       (input_line),
    .input_word       (input_word)
  );

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------

  logic        pass_read;
  logic [2:0]  pass_line;
  logic [7:0]  pass_address;
  logic [31:0] pass_pairs [5];
  logic        filter_read;
  logic        filter_read_parity;
  logic [7:0]  filter_read_address;
  logic        filter_write;
  logic        filter_write_parity;
  logic [7:0]  filter_write_address;
  logic [63:0] filter_write_data;
  logic [31:0] filter_up_pair;
  logic [31:0] filter_mid_pair;
  logic        extract_read;
  logic [2:0]  extract_line;
  logic [7:0]  extract_address;
  logic [63:0] extract_word;

  row_buffer u_rows (
    .clk                  (clk),
    .rst_n                (rst_n),
    .phase                (phase),
    .write_valid          (write_valid),
    .write_enable         (write_enable),
    .write_close          (write_close),
    .write_line           (write_line[2:0]),
    .write_address        (write_address),
    .write_data           (write_data),
    .close_pairs          (close_pairs),
    .write_taken          (write_taken),
    .pass_read            (pass_read),
    .pass_line            (pass_line),
    .pass_address         (pass_address),
    .pass_pairs           (pass_pairs),
    .filter_read          (filter_read),
    .filter_read_parity   (filter_read_parity),
    .filter_read_address  (filter_read_address),
    .filter_write         (filter_write),
    .filter_write_parity  (filter_write_parity),
    .filter_write_address (filter_write_address),
    .filter_write_data    (filter_write_data),
    .filter_up_pair       (filter_up_pair),
    .filter_mid_pair      (filter_mid_pair),
    .extract_read         (extract_read),
    .extract_line         (extract_line),
    .extract_address      (extract_address),
    .extract_word         (extract_word)
  );

  // --------------------------------------------------------------------------
  // Detector
  // --------------------------------------------------------------------------

  logic        candidate_valid;
  logic [9:0]  candidate_column;
  logic [9:0]  candidate_row;
  logic [3:0]  candidate_line;
  logic [1:0]  candidate_settings;
  logic        settings_load;
  logic [1:0]  settings_index;
  logic [15:0] settings_frame;
  logic [5:0]  settings_cap;
  logic [15:0] settings_width;

  detector u_detector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .phase                (phase),
    .line_ready           (write_taken & write_close),
    .ready_line           (write_line),
    .ready_row            (close_row),
    .ready_row_ok         (close_row_ok),
    .ready_first          (close_first),
    .ready_pass           (close_pass),
    .active_threshold     (active_threshold),
    .active_cap           (active_cap),
    .active_width         (active_width),
    .active_length        (active_length),
    .frame_number         (frame_number),
    .pass_read            (pass_read),
    .pass_release         (pass_release),
    .pass_lines           (pass_lines),
    .pass_line            (pass_line),
    .pass_address         (pass_address),
    .pass_pairs           (pass_pairs),
    .filter_read          (filter_read),
    .filter_read_parity   (filter_read_parity),
    .filter_read_address  (filter_read_address),
    .filter_write         (filter_write),
    .filter_write_parity  (filter_write_parity),
    .filter_write_address (filter_write_address),
    .filter_write_data    (filter_write_data),
    .filter_up_pair       (filter_up_pair),
    .filter_mid_pair      (filter_mid_pair),
    .settings_load        (settings_load),
    .settings_index       (settings_index),
    .settings_frame       (settings_frame),
    .settings_cap         (settings_cap),
    .settings_width       (settings_width),
    .candidate_valid      (candidate_valid),
    .candidate_column     (candidate_column),
    .candidate_row        (candidate_row),
    .candidate_line       (candidate_line),
    .candidate_settings   (candidate_settings)
  );

  // --------------------------------------------------------------------------
  // Extractor
  // --------------------------------------------------------------------------

  extractor u_extractor (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .candidate_valid  (candidate_valid),
    .candidate_column (candidate_column),
    .candidate_row    (candidate_row),
    .candidate_line     (candidate_line),
    .candidate_settings (candidate_settings),
    .settings_load      (settings_load),
    .settings_index     (settings_index),
    .settings_frame     (settings_frame),
    .settings_cap       (settings_cap),
    .settings_width     (settings_width),
    .input_line       (input_line),
    .input_word       (input_word),
    .extract_read     (extract_read),
    .extract_line     (extract_line),
    .extract_address  (extract_address),
    .extract_word     (extract_word),
    .alloc_valid      (alloc_valid),
    .alloc_tile       (alloc_tile),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .spot_write       (spot_write),
    .spot_write_tile  (spot_write_tile),
    .spot_write_addr  (spot_write_addr),
    .spot_write_data  (spot_write_data),
    .job_post         (job_post),
    .job_post_tile    (job_post_tile),
    .job_post_slot    (job_post_slot),
    .spots_dropped    (spots_dropped)
  );

endmodule
