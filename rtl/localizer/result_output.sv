// ==========================================================================
// result_output.sv : fabric-side record output, three beats
// ==========================================================================

module result_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         entry_valid,
  output logic         entry_take,
  input  logic [191:0] entry_data,
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast
);

  logic [63:0] second_beat;
  logic [63:0] third_beat;
  logic        beat_sent;
  logic        on_second;

  // The whole record is copied out of the FIFO before its first beat
  // leaves. A core reset cannot cut it short.
  assign beat_sent  = res_tvalid && res_tready;
  assign entry_take = entry_valid && (!res_tvalid || (beat_sent && res_tlast));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
      on_second  <= 1'b0;
    end else if (entry_take) begin
      res_tvalid <= 1'b1;
      res_tlast  <= 1'b0;
      on_second  <= 1'b0;
    end else if (beat_sent) begin
      res_tvalid <= !res_tlast;
      res_tlast  <= !res_tlast && on_second;
      on_second  <= !res_tlast && !on_second;
    end
  end

  // beats shift towards the port
  always_ff @(posedge clk) begin
    if (entry_take) begin
      res_tdata   <= entry_data[63:0];
      second_beat <= entry_data[127:64];
      third_beat  <= entry_data[191:128];
    end else if (beat_sent) begin
      res_tdata   <= second_beat;
      second_beat <= third_beat;
    end
  end

endmodule
