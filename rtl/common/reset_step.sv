// ==========================================================================
// reset_step.sv : reset synchronizer, assert and release on the clock
// ==========================================================================

module reset_step (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic step_rst_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear, so that every register behind the output is
  // cleared in the same cycle, just after a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // test bypass
  assign step_rst_n = test_mode ? rst_n : stage2;

endmodule
