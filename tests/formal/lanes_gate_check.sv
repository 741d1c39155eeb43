// ==========================================================================
// lanes_gate_check.sv : lanes' clock gate enable against its rule
// ==========================================================================

module lanes_gate_check (
  input logic core_clk
);

  logic rst_n;
  logic waiting_pass;
  logic front_busy;
  logic solver_busy;
  logic lanes_enable;
  logic open_expected;

  // The ports past core_clk are the tile's own nets, exposed before this
  // module is read.
  fit_tile tile (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .waiting_pass (waiting_pass),
    .front_busy   (front_busy),
    .solver_busy  (solver_busy),
    .lanes_enable (lanes_enable)
  );

  // open in reset and after a wait or a busy cycle
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_expected <= 1'b1;
    end else begin
      open_expected <= waiting_pass || front_busy || solver_busy;
    end
  end

  always @* begin
    assert (lanes_enable == open_expected);
  end

endmodule
