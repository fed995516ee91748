// ==========================================================================
// sds_group.sv : scan group sequencing, pin buffers and forwarded clock
// ==========================================================================

module sds_group
  import sds_pkg::*;
#(
  parameter int SLICE_DEPTH = 2
) (
  input  logic                                     clk_core,
  input  logic                                     core_rst_n,
  input  logic                                     group_clk,
  input  logic                                     phase,
  input  logic                                     test_se,

  // Run command and configuration copies, core registers
  input  logic                                     run_toggle,
  input  logic [LEN_BITS-1:0]                      shift_len,
  input  logic [LEN_BITS-1:0]                      loads,
  input  logic [CAPTURE_BITS-1:0]                  capture,
  input  logic [PINS_PER_GROUP-1:0][LEN_BITS-1:0]  chain_len,

  // Group state, group clock registers
  output logic                                     group_toggle,
  output logic                                     group_busy,
  output logic                                     group_waiting,
  output logic                                     group_underrun,
  output logic [PINS_PER_GROUP-1:0]                slice_loaded,

  // Lane registers
  input  logic                                     stim_lane_valid,
  input  logic [1:0]                               stim_lane_pin,
  input  logic                                     stim_lane_entry,
  input  logic [SLICE_BITS-1:0]                    stim_lane_data,
  input  logic                                     resp_lane_valid,
  input  logic [1:0]                               resp_lane_pin,
  input  logic                                     resp_lane_entry,
  input  logic [SLICE_BITS-1:0]                    resp_lane_data,

  // Pins
  output logic [PINS_PER_LANE-1:0]                 stim,
  output logic [PINS_PER_LANE-1:0]                 stim_oe,
  input  logic [PINS_PER_LANE-1:0]                 resp,
  output logic                                     se,
  output logic                                     sclk,
  output logic [PINS_PER_LANE-1:0]                 fail
);

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------

  // The counters describe the next shift cycle of the load: shift_count is
  // its number counted from 1 and cycles_after the shift cycles after it.
  logic                    run_q;
  logic                    toggle_q;
  logic                    capture_stage_q;
  logic                    primed_q;
  logic [LEN_BITS-1:0]     shift_count_q;
  logic [LEN_BITS-1:0]     cycles_after_q;
  logic [LEN_BITS-1:0]     loads_left_q;
  logic [CAPTURE_BITS-1:0] capture_left_q;
  logic                    se_q;
  logic                    busy_q;
  logic                    waiting_q;
  logic                    underrun_q;

  logic [PINS_PER_GROUP-1:0] stall;
  logic                      begin_run;
  logic                      shift_next;
  logic                      wait_next;
  logic                      capture_next;
  logic                      last_shift;
  logic                      window_reset;
  logic                      load_end;
  logic                      run_end;

  // --------------------------------------------------------------------------
  // Next cycle
  // --------------------------------------------------------------------------

  // A run opens with a wait cycle. A shift cycle needs every pin that uses
  // a bit in it to hold that bit; before the first shift of a run every
  // active pin must hold its first slice.
  assign begin_run    = ~run_q & (run_toggle != toggle_q);
  assign shift_next   = run_q & ~capture_stage_q & ~(|stall);
  assign wait_next    = (run_q & ~capture_stage_q & (|stall)) | begin_run;
  assign capture_next = run_q & capture_stage_q;
  assign last_shift   = (cycles_after_q == '0);
  assign window_reset = begin_run | (shift_next & last_shift);
  assign load_end     = (shift_next & last_shift & (capture == '0))
                      | (capture_next & (capture_left_q == CAPTURE_BITS'(1)));
  assign run_end      = load_end & (loads_left_q == LEN_BITS'(1));

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_q           <= 1'b0;
      toggle_q        <= 1'b0;
      capture_stage_q <= 1'b0;
      primed_q        <= 1'b0;
      shift_count_q   <= '0;
      cycles_after_q  <= '0;
      loads_left_q    <= '0;
      capture_left_q  <= '0;
    end else if (begin_run) begin
      run_q           <= 1'b1;
      toggle_q        <= run_toggle;
      capture_stage_q <= 1'b0;
      primed_q        <= 1'b0;
      shift_count_q   <= LEN_BITS'(1);
      cycles_after_q  <= shift_len - LEN_BITS'(1);
      loads_left_q    <= loads;
    end else begin
      if (run_end) begin
        run_q <= 1'b0;
      end

      if (shift_next) begin
        primed_q <= 1'b1;
        if (last_shift) begin
          shift_count_q  <= LEN_BITS'(1);
          cycles_after_q <= shift_len - LEN_BITS'(1);
          if (capture != '0) begin
            capture_stage_q <= 1'b1;
            capture_left_q  <= capture;
          end else begin
            loads_left_q <= loads_left_q - LEN_BITS'(1);
          end
        end else begin
          shift_count_q  <= shift_count_q + LEN_BITS'(1);
          cycles_after_q <= cycles_after_q - LEN_BITS'(1);
        end
      end

      if (capture_next) begin
        if (capture_left_q == CAPTURE_BITS'(1)) begin
          capture_stage_q <= 1'b0;
          loads_left_q    <= loads_left_q - LEN_BITS'(1);
        end else begin
          capture_left_q <= capture_left_q - CAPTURE_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan enable and status
  // --------------------------------------------------------------------------

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se_q       <= 1'b0;
      busy_q     <= 1'b0;
      waiting_q  <= 1'b0;
      underrun_q <= 1'b0;
    end else begin
      se_q       <= shift_next | wait_next;
      busy_q     <= shift_next | wait_next | capture_next;
      waiting_q  <= wait_next;
      underrun_q <= wait_next & run_q & primed_q;
    end
  end

  assign se             = se_q;
  assign group_toggle   = toggle_q;
  assign group_busy     = busy_q;
  assign group_waiting  = waiting_q;
  assign group_underrun = underrun_q;

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  // The gate latches its enable while the group clock is low, so the enable
  // for a cycle is formed in the cycle before, together with the output
  // registers' next values.
  sds_clkgate u_sclk_gate (
    .clk         (group_clk),
    .enable      (shift_next | capture_next),
    .test_enable (test_se),
    .gclk        (sclk)
  );

  // --------------------------------------------------------------------------
  // Pin buffers
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < PINS_PER_LANE; k++) begin : g_stim
    sds_pin_stim #(
      .SLICE_DEPTH (SLICE_DEPTH)
    ) u_pin (
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .group_clk    (group_clk),
      .phase        (phase),
      .test_se      (test_se),
      .lane_load    (stim_lane_valid & (stim_lane_pin == 2'(k))),
      .lane_entry   (stim_lane_entry),
      .lane_data    (stim_lane_data),
      .chain_len    (chain_len[k]),
      .shift_len    (shift_len),
      .cycles_after (cycles_after_q),
      .window_reset (window_reset),
      .running      (run_q),
      .primed       (primed_q),
      .shift_next   (shift_next),
      .stall        (stall[k]),
      .slice_loaded (slice_loaded[k]),
      .stim         (stim[k]),
      .stim_oe      (stim_oe[k])
    );
  end

  for (genvar k = 0; k < PINS_PER_LANE; k++) begin : g_resp
    sds_pin_resp #(
      .SLICE_DEPTH (SLICE_DEPTH)
    ) u_pin (
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .group_clk    (group_clk),
      .phase        (phase),
      .test_se      (test_se),
      .lane_load    (resp_lane_valid & (resp_lane_pin == 2'(k))),
      .lane_entry   (resp_lane_entry),
      .lane_data    (resp_lane_data),
      .chain_len    (chain_len[PINS_PER_LANE + k]),
      .shift_count  (shift_count_q),
      .window_reset (window_reset),
      .running      (run_q),
      .primed       (primed_q),
      .shift_next   (shift_next),
      .stall        (stall[PINS_PER_LANE + k]),
      .slice_loaded (slice_loaded[PINS_PER_LANE + k]),
      .resp         (resp[k]),
      .fail         (fail[k])
    );
  end

endmodule
