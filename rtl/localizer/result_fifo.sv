// ==========================================================================
// result_fifo.sv : asynchronous record FIFO, core to fabric clock
// ==========================================================================

module result_fifo #(
  parameter int WIDTH        = 192,
  parameter int ADDRESS_BITS = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  output logic             read_valid,
  input  logic             read_take,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // full when the two top Gray bits are inverted and the rest are equal
  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_core;
  logic [POINTER_BITS-1:0] write_gray_at_fabric;
  logic                    fabric_up;
  logic                    core_up;
  logic                    write;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  // Each pointer takes two stages more than the other side's reset
  // indication. A pointer that a reset clears is seen only after the
  // indication, and its jump to zero is never taken for a write or a read.
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_up_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (fabric_rst_n),
    .sync_out (fabric_up)
  );

  sync_bits #(
    .WIDTH  (POINTER_BITS),
    .STAGES (4)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_at_core)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_up_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  sync_bits #(
    .WIDTH  (POINTER_BITS),
    .STAGES (4)
  ) u_write_pointer_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_at_fabric)
  );

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  assign write_ready = fabric_up && (write_gray != (read_gray_at_core ^ FULL_MASK));
  assign write       = write_valid && write_ready;
  assign write_next  = write_binary + POINTER_BITS'(1);

  // emptied while the fabric side is in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (!fabric_up) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------

  // Nothing is offered while the core side is in reset, and the read
  // pointer returns to zero to match the cleared write pointer.
  assign read_valid = core_up && (read_gray != write_gray_at_fabric);
  assign read_next  = read_binary + POINTER_BITS'(1);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!core_up) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_take) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  // storage read through the fabric-side select, bounded as a crossing
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
