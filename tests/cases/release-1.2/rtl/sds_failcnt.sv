// ==========================================================================
// sds_failcnt.sv : per-pin saturating fail counters
// ==========================================================================

module sds_failcnt (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic [15:0]       fail,
  input  logic              half_phase,
  input  logic              quarter_phase,
  input  logic [15:0]       clear,
  output logic [15:0][15:0] count
);

  // Pins 0 to 7 belong to the half-rate groups, 8 to 15 to the quarter-rate
  // groups. A fail bit is held for one group cycle, so it is counted only
  // at the core edge that ends that cycle.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (clear[j]) begin
          count[j] <= '0;
        end else if (fail[j] && (j < 8 ? half_phase : quarter_phase) && count[j] != 16'hFFFF) begin
          count[j] <= count[j] + 16'd1;
        end
      end
    end
  end

endmodule
