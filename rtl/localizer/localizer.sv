// ==========================================================================
// localizer.sv : single-molecule localizer top level
// ==========================================================================

module localizer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic        pix_tid,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [15:0] spots_dropped,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int JOB_BITS    = 65;
  localparam int REGION_BITS = 17;
  localparam int RESULT_BITS = 139;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_sync_rst_n;
  logic fabric_sync_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_sync_rst_n)
  );

  // ------------------------------------------------------------------------
  // Stream front
  // ------------------------------------------------------------------------

  logic        alloc_valid;
  logic [1:0]  alloc_tile;
  logic [2:0]  alloc_slot;
  logic        alloc_take;
  logic        spot_write;
  logic [1:0]  spot_write_tile;
  logic [7:0]  spot_write_addr;
  logic [31:0] spot_write_data;
  logic        job_post;
  logic [1:0]  job_post_tile;
  logic [2:0]  job_post_slot;

  stream_front u_stream_front (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .pix_tid         (pix_tid),
    .alloc_valid     (alloc_valid),
    .alloc_tile      (alloc_tile),
    .alloc_slot      (alloc_slot),
    .alloc_take      (alloc_take),
    .spot_write      (spot_write),
    .spot_write_tile (spot_write_tile),
    .spot_write_addr (spot_write_addr),
    .spot_write_data (spot_write_data),
    .job_post        (job_post),
    .job_post_tile   (job_post_tile),
    .job_post_slot   (job_post_slot),
    .spots_dropped   (spots_dropped)
  );

  // ------------------------------------------------------------------------
  // Port A writes and job posts
  // ------------------------------------------------------------------------

  logic [3:0]  sram_write_enable;
  logic [7:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic        post_valid;
  logic [1:0]  post_tile;
  logic [2:0]  post_slot;

  // The post is delayed with the writes and cannot overtake word 29.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      sram_write_enable <= 4'b0000;
      post_valid        <= 1'b0;
    end else begin
      sram_write_enable <= spot_write ? (4'b0001 << spot_write_tile) : 4'b0000;
      post_valid        <= job_post;
    end
  end

  always_ff @(posedge core_clk) begin
    if (spot_write) begin
      sram_write_address <= spot_write_addr;
      sram_write_data    <= spot_write_data;
    end
    if (job_post) begin
      post_tile <= job_post_tile;
      post_slot <= job_post_slot;
    end
  end

  // ------------------------------------------------------------------------
  // Dispatcher
  // ------------------------------------------------------------------------

  logic [3:0]      queue_valid;
  logic [3:0][2:0] queue_slot;
  logic [3:0]      queue_take;
  logic            free_valid;
  logic [1:0]      free_tile;
  logic [2:0]      free_slot;

  dispatcher u_dispatcher (
    .clk         (core_clk),
    .rst_n       (core_sync_rst_n),
    .alloc_valid (alloc_valid),
    .alloc_tile  (alloc_tile),
    .alloc_slot  (alloc_slot),
    .alloc_take  (alloc_take),
    .post_valid  (post_valid),
    .post_tile   (post_tile),
    .post_slot   (post_slot),
    .free_valid  (free_valid),
    .free_tile   (free_tile),
    .free_slot   (free_slot),
    .queue_valid (queue_valid),
    .queue_slot  (queue_slot),
    .queue_take  (queue_take)
  );

  // ------------------------------------------------------------------------
  // Tile links
  // ------------------------------------------------------------------------

  // tile pins
  logic [3:0]       tile_job_valid;
  logic [3:0]       tile_job_ready;
  logic [3:0][2:0]  tile_job_slot;
  logic [3:0][19:0] tile_job_amplitude;
  logic [3:0][19:0] tile_job_background;
  logic [3:0][5:0]  tile_job_cap;
  logic [3:0][15:0] tile_job_width;
  logic [3:0]       tile_fetch_valid;
  logic [3:0]       tile_fetch_ready;
  logic [3:0][2:0]  tile_fetch_slot;
  logic [3:0]       tile_region_valid;
  logic [3:0]       tile_region_ready;
  logic [3:0][15:0] tile_region_data;
  logic [3:0]       tile_region_last;
  logic [3:0]       tile_result_valid;
  logic [3:0]       tile_result_ready;
  logic [3:0][15:0] tile_result_x;
  logic [3:0][15:0] tile_result_y;
  logic [3:0][15:0] tile_result_width;
  logic [3:0][19:0] tile_result_amplitude;
  logic [3:0][19:0] tile_result_background;
  logic [3:0][15:0] tile_result_crb_x;
  logic [3:0][15:0] tile_result_crb_y;
  logic [3:0][5:0]  tile_result_iterations;
  logic [3:0][3:0]  tile_result_status;
  logic [3:0][8:0]  tile_result_longest;

  // packer inputs
  logic [3:0]       result_valid;
  logic [3:0]       result_ready;
  logic [3:0][15:0] result_x;
  logic [3:0][15:0] result_y;
  logic [3:0][15:0] result_width;
  logic [3:0][19:0] result_amplitude;
  logic [3:0][19:0] result_background;
  logic [3:0][15:0] result_crb_x;
  logic [3:0][15:0] result_crb_y;
  logic [3:0][5:0]  result_iterations;
  logic [3:0][3:0]  result_status;
  logic [3:0][8:0]  result_longest;
  logic [3:0]       tag_valid;
  logic [3:0]       tag_take;
  logic [3:0][2:0]  tag_slot;
  logic [3:0][15:0] tag_frame;
  logic [3:0][9:0]  tag_origin_col;
  logic [3:0][9:0]  tag_origin_row;

  for (genvar t = 0; t < 4; t++) begin : link

    // A stage at each end of a route and one midway beyond 1.2 mm, which
    // the reader routes to T0 and T3 and the result routes from T0 to T2
    // exceed. The reader's job register and the FIFO storage act as the
    // near-end stages.
    localparam int REGION_SLICES = ((t == 0) || (t == 3)) ? 3 : 2;
    localparam int JOB_SLICES    = REGION_SLICES - 1;
    localparam int RESULT_SLICES = (t == 3) ? 1 : 2;

    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data;
    logic        job_valid;
    logic        job_ready;
    logic [2:0]  job_slot;
    logic [19:0] job_amplitude;
    logic [19:0] job_background;
    logic [5:0]  job_cap;
    logic [15:0] job_width;
    logic        fetch_valid;
    logic        fetch_ready;
    logic [2:0]  fetch_slot;
    logic        region_valid;
    logic        region_ready;
    logic [15:0] region_data;
    logic        region_last;

    spot_sram u_spot_sram (
      .clk           (core_clk),
      .write_enable  (sram_write_enable[t]),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    region_reader u_region_reader (
      .clk            (core_clk),
      .rst_n          (core_sync_rst_n),
      .queue_valid    (queue_valid[t]),
      .queue_slot     (queue_slot[t]),
      .queue_take     (queue_take[t]),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .read_data      (read_data),
      .job_valid      (job_valid),
      .job_ready      (job_ready),
      .job_slot       (job_slot),
      .job_amplitude  (job_amplitude),
      .job_background (job_background),
      .job_cap        (job_cap),
      .job_width      (job_width),
      .fetch_valid    (fetch_valid),
      .fetch_ready    (fetch_ready),
      .fetch_slot     (fetch_slot),
      .region_valid   (region_valid),
      .region_ready   (region_ready),
      .region_data    (region_data),
      .region_last    (region_last),
      .tag_valid      (tag_valid[t]),
      .tag_take       (tag_take[t]),
      .tag_slot       (tag_slot[t]),
      .tag_frame      (tag_frame[t]),
      .tag_origin_col (tag_origin_col[t]),
      .tag_origin_row (tag_origin_row[t])
    );

    // half-rate slices for the rare, wide jobs and results
    register_slice #(
      .WIDTH     (JOB_BITS),
      .STAGES    (JOB_SLICES),
      .FULL_RATE (1'b0)
    ) u_job_slices (
      .clk       (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (job_valid),
      .in_ready  (job_ready),
      .in_data   ({job_slot, job_amplitude, job_background, job_cap, job_width}),
      .out_valid (tile_job_valid[t]),
      .out_ready (tile_job_ready[t]),
      .out_data  ({tile_job_slot[t], tile_job_amplitude[t], tile_job_background[t],
                   tile_job_cap[t], tile_job_width[t]})
    );

    register_slice #(
      .WIDTH     (3),
      .STAGES    (REGION_SLICES),
      .FULL_RATE (1'b1)
    ) u_fetch_slices (
      .clk       (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (tile_fetch_valid[t]),
      .in_ready  (tile_fetch_ready[t]),
      .in_data   (tile_fetch_slot[t]),
      .out_valid (fetch_valid),
      .out_ready (fetch_ready),
      .out_data  (fetch_slot)
    );

    register_slice #(
      .WIDTH     (REGION_BITS),
      .STAGES    (REGION_SLICES),
      .FULL_RATE (1'b1)
    ) u_region_slices (
      .clk       (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (region_valid),
      .in_ready  (region_ready),
      .in_data   ({region_last, region_data}),
      .out_valid (tile_region_valid[t]),
      .out_ready (tile_region_ready[t]),
      .out_data  ({tile_region_last[t], tile_region_data[t]})
    );

    register_slice #(
      .WIDTH     (RESULT_BITS),
      .STAGES    (RESULT_SLICES),
      .FULL_RATE (1'b0)
    ) u_result_slices (
      .clk       (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (tile_result_valid[t]),
      .in_ready  (tile_result_ready[t]),
      .in_data   ({tile_result_x[t], tile_result_y[t], tile_result_width[t],
                   tile_result_amplitude[t], tile_result_background[t],
                   tile_result_crb_x[t], tile_result_crb_y[t],
                   tile_result_iterations[t], tile_result_status[t],
                   tile_result_longest[t]}),
      .out_valid (result_valid[t]),
      .out_ready (result_ready[t]),
      .out_data  ({result_x[t], result_y[t], result_width[t],
                   result_amplitude[t], result_background[t],
                   result_crb_x[t], result_crb_y[t],
                   result_iterations[t], result_status[t],
                   result_longest[t]})
    );

  end

  // ------------------------------------------------------------------------
  // Fitting tiles
  // ------------------------------------------------------------------------

  // Each tile synchronizes the reset pin itself. Its result_slot output is
  // left open, because the tag queue already gives the slot of each result.

  fit_tile u_tile0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .job_valid         (tile_job_valid[0]),
    .job_ready         (tile_job_ready[0]),
    .job_slot          (tile_job_slot[0]),
    .job_amplitude     (tile_job_amplitude[0]),
    .job_background    (tile_job_background[0]),
    .job_cap           (tile_job_cap[0]),
    .job_width         (tile_job_width[0]),
    .fetch_valid       (tile_fetch_valid[0]),
    .fetch_ready       (tile_fetch_ready[0]),
    .fetch_slot        (tile_fetch_slot[0]),
    .region_valid      (tile_region_valid[0]),
    .region_ready      (tile_region_ready[0]),
    .region_data       (tile_region_data[0]),
    .region_last       (tile_region_last[0]),
    .result_valid      (tile_result_valid[0]),
    .result_ready      (tile_result_ready[0]),
    .result_slot       (),
    .result_x          (tile_result_x[0]),
    .result_y          (tile_result_y[0]),
    .result_width      (tile_result_width[0]),
    .result_amplitude  (tile_result_amplitude[0]),
    .result_background (tile_result_background[0]),
    .result_crb_x      (tile_result_crb_x[0]),
    .result_crb_y      (tile_result_crb_y[0]),
    .result_iterations (tile_result_iterations[0]),
    .result_status     (tile_result_status[0]),
    .result_longest    (tile_result_longest[0])
  );

  fit_tile u_tile1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .job_valid         (tile_job_valid[1]),
    .job_ready         (tile_job_ready[1]),
    .job_slot          (tile_job_slot[1]),
    .job_amplitude     (tile_job_amplitude[1]),
    .job_background    (tile_job_background[1]),
    .job_cap           (tile_job_cap[1]),
    .job_width         (tile_job_width[1]),
    .fetch_valid       (tile_fetch_valid[1]),
    .fetch_ready       (tile_fetch_ready[1]),
    .fetch_slot        (tile_fetch_slot[1]),
    .region_valid      (tile_region_valid[1]),
    .region_ready      (tile_region_ready[1]),
    .region_data       (tile_region_data[1]),
    .region_last       (tile_region_last[1]),
    .result_valid      (tile_result_valid[1]),
    .result_ready      (tile_result_ready[1]),
    .result_slot       (),
    .result_x          (tile_result_x[1]),
    .result_y          (tile_result_y[1]),
    .result_width      (tile_result_width[1]),
    .result_amplitude  (tile_result_amplitude[1]),
    .result_background (tile_result_background[1]),
    .result_crb_x      (tile_result_crb_x[1]),
    .result_crb_y      (tile_result_crb_y[1]),
    .result_iterations (tile_result_iterations[1]),
    .result_status     (tile_result_status[1]),
    .result_longest    (tile_result_longest[1])
  );

  fit_tile u_tile2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .job_valid         (tile_job_valid[2]),
    .job_ready         (tile_job_ready[2]),
    .job_slot          (tile_job_slot[2]),
    .job_amplitude     (tile_job_amplitude[2]),
    .job_background    (tile_job_background[2]),
    .job_cap           (tile_job_cap[2]),
    .job_width         (tile_job_width[2]),
    .fetch_valid       (tile_fetch_valid[2]),
    .fetch_ready       (tile_fetch_ready[2]),
    .fetch_slot        (tile_fetch_slot[2]),
    .region_valid      (tile_region_valid[2]),
    .region_ready      (tile_region_ready[2]),
    .region_data       (tile_region_data[2]),
    .region_last       (tile_region_last[2]),
    .result_valid      (tile_result_valid[2]),
    .result_ready      (tile_result_ready[2]),
    .result_slot       (),
    .result_x          (tile_result_x[2]),
    .result_y          (tile_result_y[2]),
    .result_width      (tile_result_width[2]),
    .result_amplitude  (tile_result_amplitude[2]),
    .result_background (tile_result_background[2]),
    .result_crb_x      (tile_result_crb_x[2]),
    .result_crb_y      (tile_result_crb_y[2]),
    .result_iterations (tile_result_iterations[2]),
    .result_status     (tile_result_status[2]),
    .result_longest    (tile_result_longest[2])
  );

  fit_tile u_tile3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .job_valid         (tile_job_valid[3]),
    .job_ready         (tile_job_ready[3]),
    .job_slot          (tile_job_slot[3]),
    .job_amplitude     (tile_job_amplitude[3]),
    .job_background    (tile_job_background[3]),
    .job_cap           (tile_job_cap[3]),
    .job_width         (tile_job_width[3]),
    .fetch_valid       (tile_fetch_valid[3]),
    .fetch_ready       (tile_fetch_ready[3]),
    .fetch_slot        (tile_fetch_slot[3]),
    .region_valid      (tile_region_valid[3]),
    .region_ready      (tile_region_ready[3]),
    .region_data       (tile_region_data[3]),
    .region_last       (tile_region_last[3]),
    .result_valid      (tile_result_valid[3]),
    .result_ready      (tile_result_ready[3]),
    .result_slot       (),
    .result_x          (tile_result_x[3]),
    .result_y          (tile_result_y[3]),
    .result_width      (tile_result_width[3]),
    .result_amplitude  (tile_result_amplitude[3]),
    .result_background (tile_result_background[3]),
    .result_crb_x      (tile_result_crb_x[3]),
    .result_crb_y      (tile_result_crb_y[3]),
    .result_iterations (tile_result_iterations[3]),
    .result_status     (tile_result_status[3]),
    .result_longest    (tile_result_longest[3])
  );

  // ------------------------------------------------------------------------
  // Packer and result FIFO
  // ------------------------------------------------------------------------

  logic         record_valid;
  logic         record_ready;
  logic [191:0] record_data;
  logic         entry_valid;
  logic         entry_take;
  logic [191:0] entry_data;

  // The packer's grant and the FIFO's write side are cleared on a clock
  // edge. Cleared asynchronously, the write pointer could reach zero before
  // the grant and rewrite an entry that the fabric side may still send.
  logic result_rst_n;

  reset_step u_result_reset (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .test_mode  (test_mode),
    .step_rst_n (result_rst_n)
  );

  packer u_packer (
    .clk               (core_clk),
    .rst_n             (result_rst_n),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_x          (result_x),
    .result_y          (result_y),
    .result_width      (result_width),
    .result_amplitude  (result_amplitude),
    .result_background (result_background),
    .result_crb_x      (result_crb_x),
    .result_crb_y      (result_crb_y),
    .result_iterations (result_iterations),
    .result_status     (result_status),
    .result_longest    (result_longest),
    .tag_valid         (tag_valid),
    .tag_take          (tag_take),
    .tag_slot          (tag_slot),
    .tag_frame         (tag_frame),
    .tag_origin_col    (tag_origin_col),
    .tag_origin_row    (tag_origin_row),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .free_valid        (free_valid),
    .free_tile         (free_tile),
    .free_slot         (free_slot)
  );

  // Two entries are enough, because each result slice holds a finished
  // result while its tile goes on with the next fit.
  result_fifo #(
    .WIDTH        (192),
    .ADDRESS_BITS (1)
  ) u_result_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (result_rst_n),
    .write_valid  (record_valid),
    .write_ready  (record_ready),
    .write_data   (record_data),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_sync_rst_n),
    .read_valid   (entry_valid),
    .read_take    (entry_take),
    .read_data    (entry_data)
  );

  // ------------------------------------------------------------------------
  // Fabric-side output stage
  // ------------------------------------------------------------------------

  result_output u_result_output (
    .clk         (fabric_clk),
    .rst_n       (fabric_sync_rst_n),
    .entry_valid (entry_valid),
    .entry_take  (entry_take),
    .entry_data  (entry_data),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // fabric chain, stitched by the flow
  assign scan_out[8] = 1'b0;

endmodule
