// ==========================================================================
// sds_failcnt.sv : per-pin saturating fail counters
// ==========================================================================

module sds_failcnt (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              test_se,
  input  logic [15:0]       fail,
  input  logic              half_phase,
  input  logic              quarter_phase,
  input  logic [15:0]       clear,
  output logic [15:0][15:0] count
);

  // Pins 0 to 7 belong to the half-rate groups, 8 to 15 to the quarter-rate
  // groups. A fail bit is held for one group cycle, so it is counted only
  // at the core edge that ends that cycle. A counter changes only on a
  // counted fail or a clear, so a clock gate per counter stands in for its
  // load enable.
  for (genvar j = 0; j < 16; j++) begin : g_pin
    logic        phase;
    logic        load;
    logic        count_clk;
    logic [15:0] count_q;

    assign phase = (j < 8) ? half_phase : quarter_phase;
    assign load  = clear[j] || (fail[j] && phase && count_q != 16'hFFFF);

    sds_clkgate u_count_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (test_se),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else if (clear[j]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count[j] = count_q;
  end

endmodule
