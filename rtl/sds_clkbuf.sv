// ==========================================================================
// sds_clkbuf.sv : clock buffer cell wrapper
// ==========================================================================

module sds_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_1 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
