// ==========================================================================
// sds_pin_stim.sv : scan-in pin buffer and stimulus outputs
// ==========================================================================

module sds_pin_stim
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
  input  logic [LEN_BITS-1:0]   shift_len,
  input  logic [LEN_BITS-1:0]   cycles_after,
  input  logic                  window_reset,
  input  logic                  running,
  input  logic                  primed,
  input  logic                  shift_next,
  output logic                  stall,
  output logic                  slice_loaded,

  // Pin
  output logic                  stim,
  output logic                  stim_oe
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

  // Bits 31:0 are stimulus and 63:32 drive enable; bit 0 of each half is
  // the next one out. A pad cycle drives 0 with the enable set.
  logic [COUNT_BITS-1:0] count_q;
  logic [SLICE_BITS-1:0] shift_q;
  logic                  shift_clk;
  logic                  active_q;
  logic                  window_q;
  logic                  window_next;
  logic                  count_zero;
  logic                  count_one;
  logic                  use_bit;
  logic                  stim_q;
  logic                  stim_oe_q;
  logic                  loaded_q;

  assign count_zero = (count_q == COUNT_BITS'(0));
  assign count_one  = (count_q == COUNT_BITS'(1));
  assign stall      = active_q & (window_q | ~primed) & count_zero;
  assign use_bit    = shift_next & window_q;
  assign load       = full & (count_zero | (count_one & use_bit));

  // The window flag holds for the next shift cycle whether the pin uses a
  // stream bit in it: the last CHAIN_LEN shift cycles of each load. It
  // rises when the cycles after the next one equal CHAIN_LEN, so the cycle
  // decision starts from a register.
  always_comb begin
    if (window_reset) begin
      window_next = (chain_len != '0) & (chain_len >= shift_len);
    end else if (shift_next) begin
      window_next = window_q | (active_q & (cycles_after == chain_len));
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

  // Unused bits of the last slice of a run are dropped when the run ends
  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_q   <= '0;
      active_q  <= 1'b0;
      window_q  <= 1'b0;
      stim_q    <= 1'b0;
      stim_oe_q <= 1'b0;
      loaded_q  <= 1'b0;
    end else begin
      if (load) begin
        count_q <= COUNT_BITS'(SLICE_SHIFTS);
      end else if (!running) begin
        count_q <= '0;
      end else if (use_bit) begin
        count_q <= count_q - COUNT_BITS'(1);
      end
      active_q  <= (chain_len != '0);
      window_q  <= window_next;
      stim_q    <= use_bit & shift_q[0];
      stim_oe_q <= use_bit ? shift_q[SLICE_SHIFTS] : (shift_next & active_q);
      loaded_q  <= load;
    end
  end

  assign stim         = stim_q;
  assign stim_oe      = stim_oe_q;
  assign slice_loaded = loaded_q;

endmodule
