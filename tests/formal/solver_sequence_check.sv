// ==========================================================================
// solver_sequence_check.sv : solver phase, step and column encodings
// ==========================================================================

module solver_sequence_rules (
  input logic [3:0]  phase,
  input logic [10:0] phase_hot,
  input logic [31:0] step_hot,
  input logic [4:0]  column_hot,
  input logic        bounding
);

  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] INIT      = 4'd1;
  localparam logic [3:0] WAIT_PASS = 4'd2;
  localparam logic [3:0] DECIDE    = 4'd3;
  localparam logic [3:0] FACTOR    = 4'd4;
  localparam logic [3:0] RESTART   = 4'd5;
  localparam logic [3:0] SOLUTION  = 4'd6;
  localparam logic [3:0] FORWARD   = 4'd7;
  localparam logic [3:0] FLOAT     = 4'd8;
  localparam logic [3:0] ROOT      = 4'd9;
  localparam logic [3:0] DONE      = 4'd10;

  logic [31:0] steps_allowed;

  // last step of each phase
  always @* begin
    case (phase)
      IDLE:      steps_allowed = 32'h0000_0001;
      INIT:      steps_allowed = 32'h0000_03ff;
      WAIT_PASS: steps_allowed = 32'h8000_0401;
      DECIDE:    steps_allowed = 32'h0000_001f;
      FACTOR:    steps_allowed = column_hot[4] ? 32'h0000_0fff : 32'h0000_7fff;
      RESTART:   steps_allowed = 32'h0000_001f;
      SOLUTION:  steps_allowed = bounding ? 32'h07ff_ffff : 32'h7fff_ffff;
      FORWARD:   steps_allowed = 32'h001f_ffff;
      FLOAT:     steps_allowed = 32'h0003_ffff;
      ROOT:      steps_allowed = 32'h0001_ffff;
      DONE:      steps_allowed = 32'h0000_0001;
      default:   steps_allowed = 32'h0000_0000;
    endcase
  end

  always @* begin
    assert (phase <= DONE);
    assert (phase_hot == (11'd1 << phase));
    assert (step_hot != 32'd0 && (step_hot & (step_hot - 32'd1)) == 32'd0);
    assert ((step_hot & ~steps_allowed) == 32'd0);
    assert ((column_hot & (column_hot - 5'd1)) == 5'd0);
    assert (phase != FACTOR || column_hot != 5'd0);
  end

endmodule

// The solver's other ports are left open, so they are free inputs.
module solver_sequence_check (
  input logic clk,
  input logic rst_n
);

  logic [3:0]  phase;
  logic [10:0] phase_hot;
  logic [31:0] step_hot;
  logic [4:0]  column_hot;
  logic        bounding;

  fit_solver solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .phase_hot  (phase_hot),
    .step_hot   (step_hot),
    .column_hot (column_hot),
    .bounding   (bounding)
  );

  solver_sequence_rules rules (
    .phase      (phase),
    .phase_hot  (phase_hot),
    .step_hot   (step_hot),
    .column_hot (column_hot),
    .bounding   (bounding)
  );

endmodule
