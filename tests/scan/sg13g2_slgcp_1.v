// ==========================================================================
// sg13g2_slgcp_1.v : clock gate model for the scan flush
// ==========================================================================

// The Liberty file describes this cell by a state table, which the cell
// models made from it leave out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);

  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
