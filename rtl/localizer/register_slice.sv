// ==========================================================================
// register_slice.sv : chain of valid/ready register stages
// ==========================================================================

module register_slice #(
  parameter int WIDTH     = 16,
  parameter int STAGES    = 2,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             link_valid [STAGES+1];
  logic             link_ready [STAGES+1];
  logic [WIDTH-1:0] link_data  [STAGES+1];

  assign link_valid[0]      = in_valid;
  assign link_data[0]       = in_data;
  assign in_ready           = link_ready[0];
  assign out_valid          = link_valid[STAGES];
  assign out_data           = link_data[STAGES];
  assign link_ready[STAGES] = out_ready;

  for (genvar s = 0; s < STAGES; s++) begin : stage

    logic             main_valid;
    logic [WIDTH-1:0] main_data;

    assign link_valid[s+1] = main_valid;
    assign link_data[s+1]  = main_data;

    if (FULL_RATE) begin : skid

      logic             main_free;
      logic             skid_valid;
      logic [WIDTH-1:0] skid_data;

      assign main_free = link_ready[s+1] || !main_valid;

      // registered ready
      assign link_ready[s] = !skid_valid;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else if (main_free) begin
          main_valid <= skid_valid || link_valid[s];
          skid_valid <= 1'b0;
        end else if (link_valid[s]) begin
          skid_valid <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (main_free && skid_valid) begin
          main_data <= skid_data;
        end else if (main_free && link_valid[s]) begin
          main_data <= link_data[s];
        end
        if (!main_free && !skid_valid && link_valid[s]) begin
          skid_data <= link_data[s];
        end
      end

    end else begin : single

      // one transfer every second cycle
      assign link_ready[s] = !main_valid;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          main_valid <= 1'b0;
        end else if (main_valid) begin
          main_valid <= !link_ready[s+1];
        end else begin
          main_valid <= link_valid[s];
        end
      end

      always_ff @(posedge clk) begin
        if (!main_valid && link_valid[s]) begin
          main_data <= link_data[s];
        end
      end

    end

  end

endmodule
