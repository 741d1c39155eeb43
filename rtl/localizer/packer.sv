// ==========================================================================
// packer.sv : round-robin result records into the result FIFO
// ==========================================================================

module packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       result_valid,
  output logic [3:0]       result_ready,
  input  logic [3:0][15:0] result_x,
  input  logic [3:0][15:0] result_y,
  input  logic [3:0][15:0] result_width,
  input  logic [3:0][19:0] result_amplitude,
  input  logic [3:0][19:0] result_background,
  input  logic [3:0][15:0] result_crb_x,
  input  logic [3:0][15:0] result_crb_y,
  input  logic [3:0][5:0]  result_iterations,
  input  logic [3:0][3:0]  result_status,
  input  logic [3:0][8:0]  result_longest,
  input  logic [3:0]       tag_valid,
  output logic [3:0]       tag_take,
  input  logic [3:0][2:0]  tag_slot,
  input  logic [3:0][15:0] tag_frame,
  input  logic [3:0][9:0]  tag_origin_col,
  input  logic [3:0][9:0]  tag_origin_row,
  output logic             record_valid,
  input  logic             record_ready,
  output logic [191:0]     record_data,
  output logic             free_valid,
  output logic [1:0]       free_tile,
  output logic [2:0]       free_slot
);

  logic       grant_valid;
  logic [1:0] grant_tile;
  logic [1:0] last_tile;
  logic       next_found;
  logic [1:0] next_tile;
  logic       write;
  logic [3:0] request;

  // ------------------------------------------------------------------------
  // Round-robin choice
  // ------------------------------------------------------------------------

  // a result waits until its tile's tag has been read back
  assign request = result_valid & tag_valid;

  always_comb begin
    next_found = 1'b0;
    next_tile  = last_tile;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && request[2'(last_tile + 2'(step))]) begin
        next_found = 1'b1;
        next_tile  = 2'(last_tile + 2'(step));
      end
    end
  end

  // registered grant for the record mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_tile  <= 2'd0;
      last_tile   <= 2'd3;
    end else if (write) begin
      grant_valid <= 1'b0;
      last_tile   <= grant_tile;
    end else if (!grant_valid && next_found) begin
      grant_valid <= 1'b1;
      grant_tile  <= next_tile;
    end
  end

  // ------------------------------------------------------------------------
  // Record, write and slot release
  // ------------------------------------------------------------------------

  assign record_valid = grant_valid;
  assign write        = grant_valid && record_ready;
  assign result_ready = write ? (4'b0001 << grant_tile) : 4'b0000;
  assign tag_take     = result_ready;
  assign free_valid   = write;
  assign free_tile    = grant_tile;
  assign free_slot    = tag_slot[grant_tile];

  // beat 0
  assign record_data[15:0]    = tag_frame[grant_tile];
  assign record_data[25:16]   = tag_origin_col[grant_tile];
  assign record_data[35:26]   = tag_origin_row[grant_tile];
  assign record_data[41:36]   = result_iterations[grant_tile];
  assign record_data[45:42]   = result_status[grant_tile];
  assign record_data[47:46]   = grant_tile;
  assign record_data[50:48]   = tag_slot[grant_tile];
  assign record_data[59:51]   = result_longest[grant_tile];
  assign record_data[63:60]   = 4'd0;

  // beat 1
  assign record_data[79:64]   = result_x[grant_tile];
  assign record_data[95:80]   = result_y[grant_tile];
  assign record_data[111:96]  = result_width[grant_tile];
  assign record_data[127:112] = result_crb_x[grant_tile];

  // beat 2
  assign record_data[143:128] = result_crb_y[grant_tile];
  assign record_data[163:144] = result_amplitude[grant_tile];
  assign record_data[183:164] = result_background[grant_tile];
  assign record_data[191:184] = 8'd0;

endmodule
