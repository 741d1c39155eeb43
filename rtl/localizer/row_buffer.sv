// ==========================================================================
// row_buffer.sv : eight raw and two filtered line SRAMs
// ==========================================================================

module row_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        write_valid,
  input  logic        write_enable,
  input  logic        write_close,
  input  logic [2:0]  write_line,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [9:0]  close_pairs,
  output logic        write_taken,

  input  logic        pass_read,
  input  logic [2:0]  pass_line,
  input  logic [7:0]  pass_address,
  output logic [31:0] pass_pairs [5],

  input  logic        filter_read,
  input  logic        filter_read_parity,
  input  logic [7:0]  filter_read_address,
  input  logic        filter_write,
  input  logic        filter_write_parity,
  input  logic [7:0]  filter_write_address,
  input  logic [63:0] filter_write_data,
  output logic [31:0] filter_up_pair,
  output logic [31:0] filter_mid_pair,

  input  logic        extract_read,
  input  logic [2:0]  extract_line,
  input  logic [7:0]  extract_address,
  output logic [63:0] extract_word
);

  // --------------------------------------------------------------------------
  // Line lengths
  // --------------------------------------------------------------------------

  logic [9:0] line_pairs [8];

  assign write_taken = phase & write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        line_pairs[k] <= 10'd0;
      end
    end else if (write_taken && write_close) begin
      line_pairs[write_line] <= close_pairs;
    end
  end

  // --------------------------------------------------------------------------
  // Raw line access decision
  // --------------------------------------------------------------------------

  // Phase 1 decides the stream access and phase 0 the extractor access.
  logic [7:0] pass_set;
  logic [7:0] write_hit;
  logic [7:0] pass_hit;
  logic [7:0] extract_hit;
  logic [2:0] pass_distance [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pass_distance[k] = pass_line - 3'(k);
      pass_set[k]      = pass_distance[k] <= 3'd4;
      write_hit[k]     = phase & write_valid & write_enable & (write_line == 3'(k));
      pass_hit[k]      = phase & pass_read & pass_set[k] & ~write_hit[k];
      extract_hit[k]   = ~phase & extract_read & (extract_line == 3'(k));
    end
  end

  logic       raw_enable  [8];
  logic       raw_write   [8];
  logic [7:0] raw_address [8];
  logic [63:0] raw_data;
  logic [63:0] raw_read   [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        raw_enable[k] <= 1'b0;
        raw_write[k]  <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        raw_enable[k] <= write_hit[k] | pass_hit[k] | extract_hit[k];
        raw_write[k]  <= write_hit[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (write_hit[k]) begin
        raw_address[k] <= write_address;
      end else if (phase) begin
        raw_address[k] <= pass_address;
      end else begin
        raw_address[k] <= extract_address;
      end
    end
    if (phase) begin
      raw_data <= write_data;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_raw
    line_sram u_line (
      .clk        (clk),
      .enable     (raw_enable[k]),
      .write      (raw_write[k]),
      .address    (raw_address[k]),
      .write_data (raw_data),
      .read_data  (raw_read[k])
    );
  end

  // --------------------------------------------------------------------------
  // Filtered line access
  // --------------------------------------------------------------------------

  logic        filter_enable [2];
  logic        filter_write_pin [2];
  logic [7:0]  filter_address;
  logic [63:0] filter_data;
  logic [63:0] filter_read_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        filter_enable[k]    <= 1'b0;
        filter_write_pin[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (phase) begin
          filter_enable[k]    <= filter_read;
          filter_write_pin[k] <= 1'b0;
        end else begin
          filter_enable[k]    <= filter_write & (filter_write_parity == 1'(k));
          filter_write_pin[k] <= filter_write & (filter_write_parity == 1'(k));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      filter_address <= filter_read_address;
    end else begin
      filter_address <= filter_write_address;
      filter_data    <= filter_write_data;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_filter
    line_sram u_line (
      .clk        (clk),
      .enable     (filter_enable[k]),
      .write      (filter_write_pin[k]),
      .address    (filter_address),
      .write_data (filter_data),
      .read_data  (filter_read_word[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read control delay
  // --------------------------------------------------------------------------

  // The pass masks take two cycles: the selected line lengths and the
  // address are registered in the access stage and compared in the data
  // stage, where each is decoded with the line into one select for each
  // raw line. In top run 17 the line select, the length multiplexer and the
  // compare in one cycle, across the SRAM column, were the worst setup path.
  logic [9:0] row_pairs [5];
  logic [9:0] row_pairs_access [5];
  logic [7:0] pass_address_access;
  logic [2:0] pass_line_access;
  logic [1:0] pass_mask_access [5];
  logic [2:0] pass_row_access  [5];
  logic [7:0] pass_select_low  [5];
  logic [7:0] pass_select_high [5];
  logic       parity_access;
  logic       parity_data;
  logic [9:0] extract_pairs;
  logic [1:0] extract_mask_access;
  logic [1:0] extract_mask_data;
  logic [2:0] extract_line_access;
  logic [2:0] extract_line_data;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row_pairs[i] = line_pairs[pass_line - 3'd4 + 3'(i)];
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pass_mask_access[i][0] = row_pairs_access[i] > {1'b0, pass_address_access, 1'b0};
      pass_mask_access[i][1] = row_pairs_access[i] > {1'b0, pass_address_access, 1'b1};
      pass_row_access[i]     = pass_line_access - 3'd4 + 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      for (int i = 0; i < 5; i++) begin
        row_pairs_access[i] <= row_pairs[i];
        for (int k = 0; k < 8; k++) begin
          pass_select_low[i][k]  <= pass_mask_access[i][0] & (pass_row_access[i] == 3'(k));
          pass_select_high[i][k] <= pass_mask_access[i][1] & (pass_row_access[i] == 3'(k));
        end
      end
      pass_address_access <= pass_address;
      pass_line_access    <= pass_line;
      parity_access       <= filter_read_parity;
      parity_data         <= parity_access;
    end else begin
      extract_mask_access[0] <= extract_pairs > {1'b0, extract_address, 1'b0};
      extract_mask_access[1] <= extract_pairs > {1'b0, extract_address, 1'b1};
      extract_mask_data      <= extract_mask_access;
      extract_line_access    <= extract_line;
      extract_line_data      <= extract_line_access;
    end
  end

  assign extract_pairs = line_pairs[extract_line];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] pass_low_word  [5];
  logic [31:0] pass_high_word [5];
  logic [31:0] pass_high [5];
  logic [31:0] filter_pair [2];

  // One-hot selects, so that each read word passes one AND-OR level.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pass_low_word[i]  = 32'd0;
      pass_high_word[i] = 32'd0;
      for (int k = 0; k < 8; k++) begin
        pass_low_word[i]  = pass_low_word[i]  | ({32{pass_select_low[i][k]}}  & raw_read[k][31:0]);
        pass_high_word[i] = pass_high_word[i] | ({32{pass_select_high[i][k]}} & raw_read[k][63:32]);
      end
    end
    for (int k = 0; k < 2; k++) begin
      filter_pair[k] = phase ? filter_read_word[k][63:32] : filter_read_word[k][31:0];
    end
  end

  // An extractor read in phase 1 replaces the read register, so both pairs
  // are registered after the selection, the low pair first.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!phase) begin
        pass_pairs[i] <= pass_low_word[i];
        pass_high[i]  <= pass_high_word[i];
      end else begin
        pass_pairs[i] <= pass_high[i];
      end
    end
  end

  assign filter_up_pair  = filter_pair[parity_data];
  assign filter_mid_pair = filter_pair[~parity_data];

  assign extract_word[31:0]  = extract_mask_data[0] ? raw_read[extract_line_data][31:0] : 32'd0;
  assign extract_word[63:32] = extract_mask_data[1] ? raw_read[extract_line_data][63:32] : 32'd0;

endmodule
