// ==========================================================================
// scan_flops.v : scan twin for each mapped flip-flop
// ==========================================================================

// The scan enable is tied low and the scan input loops back from the output
// until the flow joins the enable to scan_en and stitches the chains.
module sg13g2_dfrbpq_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (Q),
    .SCE     (1'b0),
    .Q       (Q)
  );

endmodule
