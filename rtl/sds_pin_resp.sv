// ==========================================================================
// sds_pin_resp.sv : scan-out pin buffer, response compare and fail bit
// ==========================================================================

module sds_pin_resp
  import sds_pkg::*;
#(
  parameter int SLICE_DEPTH = 2
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  group_clk,
  input  logic                  phase,
  input  logic                  test_se,

  // Lane register, core clock
  input  logic                  lane_load,
  input  logic                  lane_entry,
  input  logic [SLICE_BITS-1:0] lane_data,

  // Group control
  input  logic [LEN_BITS-1:0]   chain_len,
  input  logic [LEN_BITS-1:0]   shift_count,
  input  logic                  window_reset,
  input  logic                  running,
  input  logic                  primed,
  input  logic                  shift_next,
  output logic                  stall,
  output logic                  slice_loaded,

  // Pin
  input  logic                  resp,
  output logic                  fail
);

  localparam int HOLD_ENTRIES = SLICE_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Holding registers, core clock
  // --------------------------------------------------------------------------

  logic [SLICE_BITS-1:0] hold_data [HOLD_ENTRIES];
  logic                  hold_toggle [HOLD_ENTRIES];

  for (genvar e = 0; e < HOLD_ENTRIES; e++) begin : g_hold
    logic                  hold_load;
    logic                  hold_clk;
    logic [SLICE_BITS-1:0] data_q;
    logic                  toggle_q;

    assign hold_load = lane_load & ((HOLD_ENTRIES == 1) | (lane_entry == 1'(e)));

    sds_clkgate u_hold_gate (
      .clk         (clk_core),
      .enable      (hold_load),
      .test_enable (test_se),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data_q <= lane_data;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        toggle_q <= 1'b0;
      end else if (hold_load) begin
        toggle_q <= ~toggle_q;
      end
    end

    assign hold_data[e]   = data_q;
    assign hold_toggle[e] = toggle_q;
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

  // Scan shift opens every clock gate, so the core state is arbitrary from
  // the first shift edge to the next core reset, and these checks are off
  // from then. The counters drive nothing and are removed by synthesis.
  int unsigned shift_edges          = 0;
  int unsigned shift_edges_at_reset = 0;
  logic        scan_shifted;

  always @(posedge clk_core) begin
    if (test_se && core_rst_n) begin
      shift_edges <= shift_edges + 1;
    end
  end

  always @(negedge core_rst_n) begin
    shift_edges_at_reset <= shift_edges;
  end

  assign scan_shifted = test_se || (shift_edges != shift_edges_at_reset);

  // Phase rule. The checks name the module-level arrays, because one
  // simulator keeps a single history for a sampled-value function on
  // same-named variables of different generate blocks.
  for (genvar e = 0; e < HOLD_ENTRIES; e++) begin : g_hold_checks
    a_hold_data : assert property (
      @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
      phase |=> reset_since_edge || $stable(hold_data[e])
    );

    a_hold_toggle : assert property (
      @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
      phase |=> reset_since_edge || $stable(hold_toggle[e])
    );
  end

  // --------------------------------------------------------------------------
  // Entry of the next slice, group clock
  // --------------------------------------------------------------------------

  logic                  take_toggle [HOLD_ENTRIES];
  logic                  full;
  logic [SLICE_BITS-1:0] source;
  logic                  load;

  if (HOLD_ENTRIES > 1) begin : g_two_entries
    // Slot parity picks the entry, so slices are shifted in slot order
    logic entry_q;

    assign full   = hold_toggle[entry_q] ^ take_toggle[entry_q];
    assign source = hold_data[entry_q];

    always_ff @(posedge group_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_q        <= 1'b0;
        take_toggle[0] <= 1'b0;
        take_toggle[1] <= 1'b0;
      end else if (load) begin
        entry_q              <= ~entry_q;
        take_toggle[entry_q] <= ~take_toggle[entry_q];
      end
    end
  end else begin : g_one_entry
    assign full   = hold_toggle[0] ^ take_toggle[0];
    assign source = hold_data[0];

    always_ff @(posedge group_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        take_toggle[0] <= 1'b0;
      end else if (load) begin
        take_toggle[0] <= ~take_toggle[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift register, group clock
  // --------------------------------------------------------------------------

  // Bits 31:0 are expected data and 63:32 the mask; bit 0 of each half is
  // the next one compared.
  logic [COUNT_BITS-1:0] count_q;
  logic [SLICE_BITS-1:0] shift_q;
  logic                  shift_clk;
  logic                  active_q;
  logic                  window_q;
  logic                  window_next;
  logic                  count_zero;
  logic                  count_one;
  logic                  use_bit;
  logic                  loaded_q;

  assign count_zero = (count_q == COUNT_BITS'(0));
  assign count_one  = (count_q == COUNT_BITS'(1));
  assign stall      = active_q & (window_q | ~primed) & count_zero;
  assign use_bit    = shift_next & window_q;
  assign load       = full & (count_zero | (count_one & use_bit));

  // The window flag holds for the next shift cycle whether the pin compares
  // in it: the first CHAIN_LEN shift cycles of each load. It falls when the
  // shifts done in the load reach CHAIN_LEN, so the cycle decision starts
  // from a register.
  always_comb begin
    if (window_reset) begin
      window_next = (chain_len != '0);
    end else if (shift_next) begin
      window_next = window_q & (shift_count != chain_len);
    end else begin
      window_next = window_q;
    end
  end

  sds_clkgate u_shift_gate (
    .clk         (group_clk),
    .enable      (use_bit | load),
    .test_enable (test_se),
    .gclk        (shift_clk)
  );

  // The data select uses the early count rather than the late load: with
  // one bit or none left the register takes the holding entry, and if that
  // entry is not full the count goes to zero and the data are never used.
  always_ff @(posedge shift_clk) begin
    if (count_zero || count_one) begin
      shift_q <= source;
    end else begin
      shift_q <= {1'b0, shift_q[SLICE_BITS-1:SLICE_SHIFTS+1], 1'b0, shift_q[SLICE_SHIFTS-1:1]};
    end
  end

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_q  <= '0;
      active_q <= 1'b0;
      window_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      if (load) begin
        count_q <= COUNT_BITS'(SLICE_SHIFTS);
      end else if (!running) begin
        count_q <= '0;
      end else if (use_bit) begin
        count_q <= count_q - COUNT_BITS'(1);
      end
      active_q <= (chain_len != '0);
      window_q <= window_next;
      loaded_q <= load;
    end
  end

  assign slice_loaded = loaded_q;

  // --------------------------------------------------------------------------
  // Compare, group clock
  // --------------------------------------------------------------------------

  // The expected bit of a shift cycle leaves the shift register at the edge
  // that starts the cycle. The response is sampled at the edge that ends
  // it, so the expected bit is held one more cycle to meet it.
  logic compare_q;
  logic expect_q;
  logic mask_q;
  logic compare_late_q;
  logic expect_late_q;
  logic mask_late_q;
  logic resp_q;
  logic fail_q;

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      compare_q      <= 1'b0;
      expect_q       <= 1'b0;
      mask_q         <= 1'b0;
      compare_late_q <= 1'b0;
      expect_late_q  <= 1'b0;
      mask_late_q    <= 1'b0;
      resp_q         <= 1'b0;
      fail_q         <= 1'b0;
    end else begin
      compare_q      <= use_bit;
      expect_q       <= use_bit & shift_q[0];
      mask_q         <= use_bit & shift_q[SLICE_SHIFTS];
      compare_late_q <= compare_q;
      expect_late_q  <= expect_q;
      mask_late_q    <= mask_q;
      resp_q         <= resp;
      fail_q         <= compare_late_q & ~mask_late_q & (resp_q ^ expect_late_q);
    end
  end

  assign fail = fail_q;

endmodule
