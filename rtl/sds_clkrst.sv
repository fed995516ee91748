// ==========================================================================
// sds_clkrst.sv : clock divider, test bypass and core reset
// ==========================================================================

module sds_clkrst (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic hclk,
  input  logic test_mode,
  output logic core_rst_n,
  output logic half_clk,
  output logic quarter_clk,
  output logic fabric_clk,
  output logic half_phase,
  output logic quarter_phase
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic reset_sync_q;

  sds_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (reset_sync_q)
  );

  assign core_rst_n = test_mode ? rst_core_n : reset_sync_q;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // These two registers sit on an early tap of the core tree and must read
  // nothing but each other, so that no core path starts on the early tap.
  logic div_half_q;
  logic div_quarter_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      div_half_q    <= 1'b0;
      div_quarter_q <= 1'b0;
    end else begin
      div_half_q <= ~div_half_q;
      if (!div_half_q) begin
        div_quarter_q <= ~div_quarter_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase enables
  // --------------------------------------------------------------------------

  // A copy of the divider on the balanced core tree, so that core logic
  // never reads the early-tap registers.
  logic phase_half_q;
  logic phase_quarter_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_half_q    <= 1'b0;
      phase_quarter_q <= 1'b0;
    end else begin
      phase_half_q <= ~phase_half_q;
      if (!phase_half_q) begin
        phase_quarter_q <= ~phase_quarter_q;
      end
    end
  end

  assign half_phase    = ~phase_half_q;
  assign quarter_phase = ~phase_half_q & ~phase_quarter_q;

  // --------------------------------------------------------------------------
  // Clock selection
  // --------------------------------------------------------------------------

  // In test_mode the divided muxes take the core clock through a buffer that
  // stands in for the divider's clock-to-output, and the fabric mux takes its
  // own tap, so that every tree keeps its functional latency in scan shift.
  logic half_tap;
  logic quarter_tap;
  logic fabric_tap;

  sds_clkbuf u_half_tap (
    .clk_in  (clk_core),
    .clk_out (half_tap)
  );

  sds_clkbuf u_quarter_tap (
    .clk_in  (clk_core),
    .clk_out (quarter_tap)
  );

  sds_clkbuf u_fabric_tap (
    .clk_in  (clk_core),
    .clk_out (fabric_tap)
  );

  sds_clkmux u_half_mux (
    .clk0    (div_half_q),
    .clk1    (half_tap),
    .sel     (test_mode),
    .clk_out (half_clk)
  );

  sds_clkmux u_quarter_mux (
    .clk0    (div_quarter_q),
    .clk1    (quarter_tap),
    .sel     (test_mode),
    .clk_out (quarter_clk)
  );

  sds_clkmux u_fabric_mux (
    .clk0    (hclk),
    .clk1    (fabric_tap),
    .sel     (test_mode),
    .clk_out (fabric_clk)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start at the first core reset, because simulation may start
  // the registers in any state. This flag drives nothing and is removed by
  // synthesis.
  bit checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // A scan-test reset pulse can fall between two core edges with core_rst_n
  // high at both, which a disable iff evaluated only at the clock misses.
  // The checks that look one edge back skip the edge after a reset
  // assertion. These counters drive nothing and are removed by synthesis.
  int unsigned resets_asserted = 0;
  int unsigned resets_at_edge  = 0;
  logic        reset_since_edge;

  always @(negedge core_rst_n) begin
    resets_asserted <= resets_asserted + 1;
  end

  always @(posedge clk_core) begin
    resets_at_edge <= resets_asserted;
  end

  assign reset_since_edge = (resets_asserted != resets_at_edge);

  a_quarter_on_half_rise : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_on)
    $rose(div_quarter_q) |-> $rose(div_half_q)
  );

  a_phase_matches_divider : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_on)
    (phase_half_q == div_half_q) && (phase_quarter_q == div_quarter_q)
  );

  a_half_phase_before_rise : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_on)
    (core_rst_n && half_phase) |=> reset_since_edge || $rose(div_half_q)
  );

  a_quarter_phase_before_rise : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_on)
    (core_rst_n && quarter_phase) |=> reset_since_edge || $rose(div_quarter_q)
  );

endmodule
