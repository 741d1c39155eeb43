// ==========================================================================
// extractor_queue.sv : confirmed candidates waiting for extraction
// ==========================================================================

module extractor_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [9:0]  push_column,
  input  logic [9:0]  push_row,
  input  logic [3:0]  push_line,
  input  logic [1:0]  push_settings,
  output logic        push_dropped,

  input  logic        settings_load,
  input  logic [1:0]  settings_index,
  input  logic [15:0] settings_frame,
  input  logic [5:0]  settings_cap,
  input  logic [15:0] settings_width,

  input  logic [3:0]  input_line,

  output logic        head_valid,
  output logic        head_expired,
  output logic [9:0]  head_column,
  output logic [9:0]  head_row,
  output logic [3:0]  head_line,
  output logic [15:0] head_frame,
  output logic [5:0]  head_cap,
  output logic [15:0] head_width,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [9:0]             entry_column   [DEPTH];
  logic [9:0]             entry_row      [DEPTH];
  logic [3:0]             entry_line     [DEPTH];
  logic [1:0]             entry_settings [DEPTH];
  logic [DEPTH-1:0]       expired;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     count;
  logic                      accept;

  assign accept       = push & (count != (POINTER_BITS+1)'(DEPTH));
  assign push_dropped = push & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(accept) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_column[write_pointer]   <= push_column;
      entry_row[write_pointer]      <= push_row;
      entry_line[write_pointer]     <= push_line;
      entry_settings[write_pointer] <= push_settings;
    end
  end

  // Four frames of settings cover every entry that has not expired.
  logic [15:0] table_frame [4];
  logic [5:0]  table_cap   [4];
  logic [15:0] table_width [4];

  always_ff @(posedge clk) begin
    if (settings_load) begin
      table_frame[settings_index] <= settings_frame;
      table_cap[settings_index]   <= settings_cap;
      table_width[settings_index] <= settings_width;
    end
  end

  // The top row is gone once the line after its overwriting line opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (accept && write_pointer == POINTER_BITS'(k)) begin
          expired[k] <= 1'b0;
        end else if (input_line == entry_line[k] + 4'd9) begin
          expired[k] <= 1'b1;
        end
      end
    end
  end

  assign head_valid   = count != '0;
  assign head_expired = expired[read_pointer];
  assign head_column  = entry_column[read_pointer];
  assign head_row     = entry_row[read_pointer];
  assign head_line    = entry_line[read_pointer];
  assign head_frame   = table_frame[entry_settings[read_pointer]];
  assign head_cap     = table_cap[entry_settings[read_pointer]];
  assign head_width   = table_width[entry_settings[read_pointer]];

endmodule
