// ==========================================================================
// sds_clkbuf.sv : clock tap delay cell wrapper
// ==========================================================================

module sds_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  // A delay gate rather than a buffer, because its delay matches the
  // divider registers' clock-to-output at both corners.
  sg13g2_dlygate4sd2_1 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
