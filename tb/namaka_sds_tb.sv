// ==========================================================================
// namaka_sds_tb.sv : self-checking top-level testbench of Namaka-SDS
// ==========================================================================

`timescale 1ns/1ps

module namaka_sds_tb;
  import sds_model::*;

`ifdef SDS_SLICE_DEPTH
  localparam int BUILD_DEPTH = `SDS_SLICE_DEPTH;
`else
  localparam int BUILD_DEPTH = 2;
`endif

  localparam real HCLK_NS     = 20.0;
  localparam real HCLK_START  = 3.17;
  localparam real CORE_START  = 1.3;
  localparam int  WINDOW      = 16384;
  localparam int  MAX_ERRORS  = 40;

  // ------------------------------------------------------------------------
  // Run options and random numbers
  // ------------------------------------------------------------------------
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 8.51;
  real         watchdog_ns = 2.0e6;
  bit          options_read = 1'b0;
  bit          verbose = 1'b0;
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic    clk_core = 1'b0;
  logic    fabric_clock = 1'b0;
  longint  core_edge = 0;
  realtime core_rise_time = 0.0;
  bit      core_stop = 1'b0;
  bit      core_stopped = 1'b0;

  // The edge counter moves before the clock rises, so every process woken
  // by the edge sees the index of that edge. A stop holds the clock low
  // after a whole period, and the next edge rises as soon as it is lifted.
  initial begin
    wait (options_read);
    #(CORE_START);
    forever begin
      if (core_stop) begin
        core_stopped = 1'b1;
        wait (!core_stop);
        core_stopped = 1'b0;
      end
      core_edge = core_edge + 1;
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(HCLK_START);
    forever begin
      fabric_clock = 1'b1;
      #(HCLK_NS / 2.0);
      fabric_clock = 1'b0;
      #(HCLK_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;

  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [11:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        req_valid;
  logic        req_ready = 1'b0;
  logic [4:0]  req_pin;
  logic [11:0] req_addr;

  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic [3:0]  g0_stim, g1_stim, g2_stim, g3_stim;
  logic [3:0]  g0_stim_oe, g1_stim_oe, g2_stim_oe, g3_stim_oe;
  logic        g0_se, g1_se, g2_se, g3_se;
  logic        g0_sclk, g1_sclk, g2_sclk, g3_sclk;
  logic [3:0]  resp_drive [GROUPS];

  logic        test_mode = 1'b0;
  wire         hclk;
  wire         hclk_port;
  logic        test_se = 1'b0;
  logic [7:0]  test_si = '0;
  logic [7:0]  test_so;

  // In scan test the fabric side runs on the core clock, so the master does
  // too, and the hclk port is held low to show that it is not used
  assign hclk      = test_mode ? clk_core : fabric_clock;
  assign hclk_port = test_mode ? 1'b0 : fabric_clock;

  namaka_sds dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk_port),
    .hresetn    (hresetn),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_pin    (req_pin),
    .req_addr   (req_addr),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .g0_stim    (g0_stim),
    .g0_stim_oe (g0_stim_oe),
    .g0_resp    (resp_drive[0]),
    .g0_se      (g0_se),
    .g0_sclk    (g0_sclk),
    .g1_stim    (g1_stim),
    .g1_stim_oe (g1_stim_oe),
    .g1_resp    (resp_drive[1]),
    .g1_se      (g1_se),
    .g1_sclk    (g1_sclk),
    .g2_stim    (g2_stim),
    .g2_stim_oe (g2_stim_oe),
    .g2_resp    (resp_drive[2]),
    .g2_se      (g2_se),
    .g2_sclk    (g2_sclk),
    .g3_stim    (g3_stim),
    .g3_stim_oe (g3_stim_oe),
    .g3_resp    (resp_drive[3]),
    .g3_se      (g3_se),
    .g3_sclk    (g3_sclk),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si),
    .test_so    (test_so)
  );

  // Group ports as arrays
  logic [3:0] stim_w [GROUPS];
  logic [3:0] oe_w [GROUPS];
  logic       se_w [GROUPS];
  logic       sclk_w [GROUPS];

  assign stim_w[0] = g0_stim;
  assign stim_w[1] = g1_stim;
  assign stim_w[2] = g2_stim;
  assign stim_w[3] = g3_stim;
  assign oe_w[0]   = g0_stim_oe;
  assign oe_w[1]   = g1_stim_oe;
  assign oe_w[2]   = g2_stim_oe;
  assign oe_w[3]   = g3_stim_oe;
  assign se_w[0]   = g0_se;
  assign se_w[1]   = g1_se;
  assign se_w[2]   = g2_se;
  assign se_w[3]   = g3_se;
  assign sclk_w[0] = g0_sclk;
  assign sclk_w[1] = g1_sclk;
  assign sclk_w[2] = g2_sclk;
  assign sclk_w[3] = g3_sclk;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Model state
  // ------------------------------------------------------------------------
  stream_model streams = new(1);
  reg_model    regs = new(BUILD_DEPTH);
  int          depth = BUILD_DEPTH;

  // ------------------------------------------------------------------------
  // Resets and divided-clock phase
  // ------------------------------------------------------------------------
  bit     checks_on = 1'b0;
  bit     scan_clocks = 1'b0;
  bit     core_in_reset = 1'b0;
  longint reset_assert_edge = 0;
  longint release_edge = 0;
  longint origin_half = 0;
  longint origin_quarter = 0;
  bit     half_known = 1'b1;
  bit     quarter_known = 1'b1;
  bit     phase_reported = 1'b0;
  int     core_resets = 0;

  function automatic int group_period(int g);
    return (g < 2) ? 2 : 4;
  endfunction

  function automatic longint group_origin(int g);
    return (g < 2) ? origin_half : origin_quarter;
  endfunction

  localparam longint NO_ORIGIN = 64'h7FFF_FFFF_FFFF_FFFF;

  // After scan test the divided clocks keep the phase that the test-mode
  // cycles left, so it is taken from the first group edge that a port shows
  function automatic void forget_phase();
    half_known     = 1'b0;
    quarter_known  = 1'b0;
    origin_half    = NO_ORIGIN;
    origin_quarter = NO_ORIGIN;
  endfunction

  function automatic void learn_phase(int g);
    if (g < 2 && !half_known) begin
      origin_half = core_edge;
      half_known  = 1'b1;
    end else if (g >= 2 && !quarter_known) begin
      origin_quarter = core_edge;
      quarter_known  = 1'b1;
    end else begin
      return;
    end
    if (half_known && quarter_known && (origin_quarter - origin_half) % 2 != 0) begin
      fail($sformatf("quarter-rate edge at core edge %0d is not a half-rate edge (half-rate edge at %0d)",
                     origin_quarter, origin_half));
    end
  endfunction

  function automatic bit phase_known(int g);
    return (g < 2) ? half_known : quarter_known;
  endfunction

  // Position of the latest core edge inside the group cycle, or -1 before
  // the first divided edge
  function automatic int cycle_position(int g);
    longint origin;
    origin = group_origin(g);
    if (core_in_reset || core_edge < origin) return -1;
    return int'((core_edge - origin) % group_period(g));
  endfunction

  // ------------------------------------------------------------------------
  // Group monitors and DUT model
  // ------------------------------------------------------------------------
  group_run   runs [GROUPS];
  bit         run_started [GROUPS];
  bit         run_confirmed [GROUPS];
  longint     arm_edge [GROUPS];
  longint     end_edge [GROUPS];
  int         idle_after_arm [GROUPS];
  bit         broken [GROUPS];
  bit         in_wait [GROUPS];
  longint     wait_start_edge [GROUPS];
  int         underrun_events [GROUPS];
  int         underrun_flag [GROUPS];
  bit         strict_no_underrun [GROUPS];
  cycle_e     cycle_kind [GROUPS];
  logic [3:0] cycle_stim [GROUPS];
  logic [3:0] cycle_oe [GROUPS];
  logic       cycle_se [GROUPS];
  logic [3:0] expect_stim [GROUPS];
  logic [3:0] expect_oe [GROUPS];
  logic [3:0] resp_value [GROUPS];
  longint     shift_cycles [GROUPS];
  longint     fail_events [FAIL_PINS];
  longint     fail_base_low [FAIL_PINS];
  longint     fail_base_high [FAIL_PINS];
  int         inject_percent = 0;
  logic [15:0] mismatch_pins = '1;
  int         mismatch_budget [FAIL_PINS];
  longint     mismatch_edge [FAIL_PINS];
  bit         mismatch_hit [FAIL_PINS];
  fail_model  fails = new();

  // Drain window of the workload
  longint     window_start = -1;
  longint     window_loads = 0;
  longint     window_waits = 0;

  localparam int UFLAG_CLEAR = 0;
  localparam int UFLAG_SET   = 1;
  localparam int UFLAG_OPEN  = 2;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]             = null;
      run_started[g]      = 1'b0;
      run_confirmed[g]    = 1'b0;
      arm_edge[g]         = 0;
      end_edge[g]         = 0;
      idle_after_arm[g]   = 0;
      broken[g]           = 1'b0;
      in_wait[g]          = 1'b0;
      wait_start_edge[g]  = 0;
      underrun_events[g]  = 0;
      underrun_flag[g]    = UFLAG_CLEAR;
      strict_no_underrun[g] = 1'b0;
      cycle_kind[g]       = CYCLE_IDLE;
      cycle_stim[g]       = '0;
      cycle_oe[g]         = '0;
      cycle_se[g]         = 1'b0;
      expect_stim[g]      = '0;
      expect_oe[g]        = '0;
      resp_value[g]       = '0;
      resp_drive[g]       = '0;
      shift_cycles[g]     = 0;
    end
    for (int j = 0; j < FAIL_PINS; j++) begin
      fail_events[j]     = 0;
      fail_base_low[j]   = 0;
      fail_base_high[j]  = 0;
      mismatch_budget[j] = -1;
      mismatch_edge[j]   = -1;
      mismatch_hit[j]    = 1'b0;
    end
  end

  function automatic void group_error(int g, string message);
    if (broken[g]) return;
    fail($sformatf("group %0d: %s", g, message));
    broken[g] = 1'b1;
  endfunction

  // Null-safe views of a run. The simulator may evaluate both sides of &&,
  // so a handle is never tested and used in one expression.
  function automatic bit ended(group_run r);
    if (r == null) return 1'b1;
    return r.done();
  endfunction

  function automatic bit running(int g);
    return !ended(runs[g]);
  endfunction

  function automatic bit confirmed_running(int g);
    if (!running(g)) return 1'b0;
    return run_confirmed[g];
  endfunction

  function automatic bit shifting(int g);
    if (!running(g)) return 1'b0;
    return runs[g].shifted;
  endfunction

  // Slices of a pin whose first bit has been used since the core reset
  function automatic int unsigned slices_consumed(int p);
    int g;
    g = p / 8;
    if (runs[g] == null) return slices_done_count(p);
    if (!run_started[g]) return slices_done_count(p);
    return slices_done_count(p) + runs[g].slices_started(p % 8);
  endfunction

  // One cycle of a group, seen at the core falling edge after its start
  task automatic classify(int g);
    cycle_e     kind;
    group_run   r;
    logic [1:0] s;
    logic [2:0] c;
    logic       driven;
    bit         inject;
    int         j;

    kind = sclk_w[g] ? (se_w[g] ? CYCLE_SHIFT : CYCLE_CAPTURE) : (se_w[g] ? CYCLE_WAIT : CYCLE_IDLE);
    cycle_kind[g] = kind;
    cycle_stim[g] = stim_w[g];
    cycle_oe[g]   = oe_w[g];
    cycle_se[g]   = se_w[g];
    r = runs[g];

    // Responses not sampled in this cycle are driven wrong on purpose
    resp_drive[g] <= 4'(rand32());

    if (kind != CYCLE_SHIFT && (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0)) begin
      group_error(g, $sformatf("stim %h stim_oe %h in a %s cycle", stim_w[g], oe_w[g], kind.name()));
    end

    if (kind != CYCLE_WAIT) in_wait[g] = 1'b0;
    if (verbose && r != null) begin
      if (!run_started[g] && kind != CYCLE_IDLE) note($sformatf("group %0d leaves idle", g));
      if (!r.shifted && kind == CYCLE_SHIFT) note($sformatf("group %0d shifts", g));
    end

    case (kind)
      CYCLE_IDLE: begin
        if (r != null) begin
          if (run_started[g] && r.done()) begin
            finish_run(g);
          end else if (run_started[g]) begin
            group_error(g, $sformatf("idle in load %0d position %0d of %0d loads", r.load, r.position, r.cfg.loads));
            finish_run(g);
          end else begin
            idle_after_arm[g]++;
            if (idle_after_arm[g] > 400) begin
              group_error(g, "run did not start after START");
              finish_run(g);
            end
          end
        end
      end

      CYCLE_WAIT: begin
        if (ended(r)) begin
          group_error(g, "wait cycle without a run");
        end else begin
          run_started[g] = 1'b1;
          if (r.next_cycle() != CYCLE_SHIFT) group_error(g, "wait cycle inside the capture cycles");
          if (r.shifted) begin
            if (!in_wait[g]) begin
              underrun_events[g]++;
              underrun_flag[g] = UFLAG_SET;
              wait_start_edge[g] = core_edge;
              if (strict_no_underrun[g]) group_error(g, $sformatf("underrun at load %0d position %0d", r.load, r.position));
              if (!r.needs_bit()) group_error(g, $sformatf("wait before position %0d, which uses no stream bit", r.position));
            end
            if (window_start >= 0 && core_edge >= window_start && core_edge < window_start + WINDOW) window_waits++;
          end else if (!in_wait[g]) begin
            wait_start_edge[g] = core_edge;
          end
          in_wait[g] = 1'b1;
        end
      end

      CYCLE_SHIFT: begin
        if (ended(r)) begin
          group_error(g, "shift cycle without a run");
        end else if (r.next_cycle() != CYCLE_SHIFT) begin
          group_error(g, $sformatf("shift cycle at capture position %0d of load %0d", r.position, r.load));
        end else begin
          check_delivered(g, r);
          run_started[g] = 1'b1;
          shift_cycles[g]++;
          for (int k = 0; k < 4; k++) begin
            s = r.stim_expected(streams, k);
            expect_stim[g][k] = s[0];
            expect_oe[g][k]   = s[1];
          end
          for (int k = 4; k < 8; k++) begin
            c = r.compare_expected(streams, k);
            j = 4 * g + k - 4;
            if (c[0] && !c[2]) begin
              inject = chance(inject_percent) && mismatch_pins[j] && mismatch_budget[j] != 0;
              if (mismatch_edge[j] == core_edge + group_period(g)) begin
                inject          = 1'b1;
                mismatch_hit[j] = 1'b1;
              end
              driven = c[1] ^ inject;
              if (driven != c[1]) begin
                fail_events[j]++;
                fails.mismatch(j, core_edge + group_period(g));
                if (mismatch_budget[j] > 0) mismatch_budget[j]--;
              end
            end else begin
              driven = rand32() % 2;
            end
            resp_value[g][k - 4] = driven;
          end
          if (window_start >= 0 && core_edge >= window_start && core_edge < window_start + WINDOW) begin
            for (int k = 0; k < 8; k++) begin
              if (uses_bit(r.cfg, k, r.position) && r.bits_used[k] % SLICE_BITS == 0) window_loads++;
            end
          end
          r.advance();
          if (r.done()) end_edge[g] = core_edge;
        end
      end

      CYCLE_CAPTURE: begin
        if (ended(r)) begin
          group_error(g, "capture cycle without a run");
        end else if (r.next_cycle() != CYCLE_CAPTURE) begin
          group_error(g, $sformatf("capture cycle at shift position %0d of load %0d", r.position, r.load));
        end else begin
          r.advance();
          if (r.done()) end_edge[g] = core_edge;
        end
      end
    endcase
  endtask

  // A group shifts only with every active pin's first slice at hand, and a
  // bit only once its slice has been taken on the fill port
  task automatic check_delivered(int g, group_run r);
    int          p;
    int unsigned filled;
    int unsigned needed;
    for (int k = 0; k < 8; k++) begin
      p = 8 * g + k;
      filled = requested[p] - pending[p].size();
      if (!r.shifted && effective_len(r.cfg, k) > 0 && filled <= r.first[k]) begin
        group_error(g, $sformatf("first shift before pin %0d holds its first slice", p));
      end
      if (uses_bit(r.cfg, k, r.position)) begin
        needed = r.first[k] + r.bits_used[k] / SLICE_BITS;
        if (filled <= needed) group_error(g, $sformatf("pin %0d shifts slice %0d before its fill word", p, needed));
      end
    end
  endtask

  // Group outputs at every core falling edge
  task automatic monitor_group(int g);
    int position;
    bit pulse_expected;

    if (!checks_on || scan_clocks) return;
    if (!phase_known(g) && !core_in_reset && (se_w[g] === 1'b1 || sclk_w[g] === 1'b1)) learn_phase(g);
    position = cycle_position(g);

    if (position < 0) begin
      if (sclk_w[g] !== 1'b0 || se_w[g] !== 1'b0 || stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0) begin
        if (!core_in_reset || core_edge > reset_assert_edge) begin
          group_error(g, $sformatf("outputs not cleared in core reset (sclk %b se %b stim %h oe %h)",
                                   sclk_w[g], se_w[g], stim_w[g], oe_w[g]));
        end
      end
      return;
    end

    if (position == 0) begin
      if (!broken[g]) classify(g);
      return;
    end

    // Later core cycles of the same group cycle
    pulse_expected = (cycle_kind[g] inside {CYCLE_SHIFT, CYCLE_CAPTURE}) && position < group_period(g) / 2;
    if (sclk_w[g] !== pulse_expected) begin
      group_error(g, $sformatf("sclk %b at core cycle %0d of a %s cycle", sclk_w[g], position, cycle_kind[g].name()));
    end
    if (stim_w[g] !== cycle_stim[g] || oe_w[g] !== cycle_oe[g] || se_w[g] !== cycle_se[g]) begin
      group_error(g, "stim, stim_oe or se changed inside a group cycle");
    end
  endtask

  always @(negedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) monitor_group(g);
  end

  // DUT side: sample at the falling edge of the forwarded clock, drive the
  // response for the sample that ends the cycle
  task automatic dut_sample(int g);
    if (!checks_on || scan_clocks || core_in_reset || broken[g]) return;
    if (cycle_kind[g] == CYCLE_SHIFT) begin
      if (stim_w[g] !== expect_stim[g] || oe_w[g] !== expect_oe[g]) begin
        group_error(g, $sformatf("shift %0d: stim %h stim_oe %h, expected %h %h",
                                 shift_cycles[g], stim_w[g], oe_w[g], expect_stim[g], expect_oe[g]));
      end
      if (se_w[g] !== 1'b1) group_error(g, "se fell before the end of a shift cycle");
      resp_drive[g] <= resp_value[g];
    end else if (cycle_kind[g] != CYCLE_CAPTURE) begin
      group_error(g, $sformatf("sclk fell in a %s cycle", cycle_kind[g].name()));
    end
  endtask

  always @(negedge g0_sclk) dut_sample(0);
  always @(negedge g1_sclk) dut_sample(1);
  always @(negedge g2_sclk) dut_sample(2);
  always @(negedge g3_sclk) dut_sample(3);

  // Forwarded clocks rise only on the edges of their divided clock
  task automatic sclk_rise(int g);
    longint origin;
    if (!checks_on || scan_clocks) return;
    if (core_in_reset || $realtime != core_rise_time) begin
      group_error(g, "sclk rose away from a core clock edge");
      return;
    end
    if (!phase_known(g)) learn_phase(g);
    origin = group_origin(g);
    if (core_edge >= origin && (core_edge - origin) % group_period(g) == 0) return;
    if (!phase_reported) begin
      fail($sformatf("group %0d: sclk rose at core edge %0d after the reset release, divided edges expected from edge %0d",
                     g, core_edge - release_edge, origin - release_edge));
      phase_reported = 1'b1;
    end
    // Follow the observed phase from here on, keeping quarter edges on half edges
    if (g < 2) begin
      origin_half = core_edge;
      origin_quarter = core_edge;
    end else begin
      origin_quarter = core_edge;
      origin_half = core_edge;
    end
  endtask

  always @(posedge g0_sclk) sclk_rise(0);
  always @(posedge g1_sclk) sclk_rise(1);
  always @(posedge g2_sclk) sclk_rise(2);
  always @(posedge g3_sclk) sclk_rise(3);

  // ------------------------------------------------------------------------
  // Pattern-memory controller
  // ------------------------------------------------------------------------
  typedef struct {
    logic [11:0] addr;
    logic [63:0] data;
    longint      due;
    longint      order;
  } fill_word_t;

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_BANK   = 2;

  fill_word_t  pending [PINS][$];
  fill_word_t  injected [$];
  fill_word_t  stale [$];
  logic [63:0] store [4096];
  int unsigned requested [PINS];
  int          allowance [PINS];
  int unsigned slices_done [PINS];
  logic [11:0] last_filled [PINS];
  bit          has_filled [PINS];
  bit          pin_stall [PINS];
  int          pin_allow [PINS];
  longint      request_order = 0;
  longint      fills_taken = 0;
  longint      requests_taken = 0;

  // Knobs
  int          lat_min = 4;
  int          lat_max = 4;
  int          req_ready_percent = 100;
  int          gap_percent = 0;
  int          fill_order = ORDER_OLDEST;
  int          batch = 0;
  int          ooo_percent = 0;
  int          dup_percent = 0;
  int          unrequested_percent = 0;
  logic [31:0] inject_pins = '1;
  longint      stall_until = 0;
  bit          keep_stale = 1'b0;
  int          forced_ooo_pin = -1;
  int          forced_ooo_slot = 0;

  // Offer in flight
  bit          offer_injected = 1'b0;
  int          offer_pin = -1;
  int          last_bank = 0;
  bit          batch_open = 1'b0;

  // Request handshake
  bit          request_held = 1'b0;
  bit          request_seen = 1'b0;
  logic [4:0]  held_pin = '0;
  logic [11:0] held_addr = '0;

  // Drop accounting
  longint      drop_events = 0;
  longint      drop_base_low = 0;
  longint      drop_base_high = 0;

  // Drop count of the last 64 core edges, for reads that overlap drops
  longint      drop_history [64];

  // Fill burst of the workload
  int          burst_state = 0;
  longint      burst_cycles = 0;
  longint      burst_words = 0;

  initial begin
    for (int p = 0; p < PINS; p++) begin
      requested[p]   = 0;
      allowance[p]   = 0;
      slices_done[p] = 0;
      last_filled[p] = '0;
      has_filled[p]  = 1'b0;
      pin_stall[p]   = 1'b0;
      pin_allow[p]   = -1;
    end
    for (int a = 0; a < 4096; a++) store[a] = '0;
    foreach (drop_history[i]) drop_history[i] = 0;
  end

  function automatic int unsigned slices_done_count(int p);
    return slices_done[p];
  endfunction

  function automatic bit forbidden(int p, logic [11:0] a);
    for (int i = 0; i < pending[p].size(); i++) begin
      if (pending[p][i].addr == a) return 1'b1;
    end
    if (allowance[p] > 0 && a == slot_addr(p, int'(requested[p] % SLOTS))) return 1'b1;
    if (req_valid === 1'b1 && req_addr == a) return 1'b1;
    return 1'b0;
  endfunction

  // An injected word is accepted only as the oldest open slot of its pin,
  // or with none open, as the slot of a request taken before it is checked
  function automatic bit could_match(int p, logic [11:0] a);
    if (pending[p].size() > 0) return pending[p][0].addr == a;
    if (allowance[p] > 0 && a == slot_addr(p, int'(requested[p] % SLOTS))) return 1'b1;
    return req_valid === 1'b1 && req_addr == a;
  endfunction

  // The forced slot is held back until the slot after it is requested, so
  // that the out-of-order word is offered whatever the request order
  function automatic bit pin_blocked(int p);
    if (pin_stall[p] || pin_allow[p] == 0) return 1'b1;
    if (p != forced_ooo_pin || pending[p].size() != 1) return 1'b0;
    return addr_slot(pending[p][0].addr) == forced_ooo_slot;
  endfunction

  task automatic controller_reset();
    if (keep_stale) begin
      for (int p = 0; p < PINS; p++) begin
        for (int i = 0; i < pending[p].size(); i++) stale.push_back(pending[p][i]);
      end
    end
    for (int p = 0; p < PINS; p++) begin
      pending[p].delete();
      requested[p]   = 0;
      allowance[p]   = 0;
      slices_done[p] = 0;
      has_filled[p]  = 1'b0;
    end
    injected.delete();
    fill_valid     <= 1'b0;
    offer_injected = 1'b0;
    offer_pin      = -1;
    batch_open     = 1'b0;
    request_held   = 1'b0;
    request_seen   = 1'b0;
    burst_state    = 0;
  endtask

  task automatic accept_request();
    fill_word_t  w;
    int          p;
    logic [11:0] expected;

    p = int'(req_pin);
    requests_taken++;
    if (addr_pin(req_addr) != p) begin
      fail($sformatf("request pin %0d with address %h of pin %0d", p, req_addr, addr_pin(req_addr)));
    end
    expected = slot_addr(p, int'(requested[p] % SLOTS));
    if (req_addr != expected) begin
      fail($sformatf("pin %0d requested %h (slot %0d), expected slot %0d", p, req_addr,
                     addr_slot(req_addr), requested[p] % SLOTS));
    end
    if (allowance[p] <= 0) begin
      fail($sformatf("pin %0d requested slot %0d beyond the slices of its run", p, addr_slot(req_addr)));
    end
    if (requested[p] + 1 > slices_consumed(p) + SLOTS + depth) begin
      fail($sformatf("pin %0d has %0d slots requested and %0d consumed", p, requested[p] + 1, slices_consumed(p)));
    end
    if (verbose) note($sformatf("request pin %0d slot %0d", p, addr_slot(req_addr)));
    w.addr  = req_addr;
    w.data  = streams.word(p, requested[p]);
    w.due   = core_edge + rand_range(lat_min, lat_max);
    w.order = request_order++;
    store[req_addr] = w.data;
    pending[p].push_back(w);
    requested[p]++;
    allowance[p]--;
  endtask

  task automatic fill_taken();
    int p;
    if (offer_injected) begin
      drop_events++;
      injected.pop_front();
    end else if (offer_pin >= 0) begin
      p = offer_pin;
      last_filled[p] = pending[p][0].addr;
      has_filled[p]  = 1'b1;
      pending[p].pop_front();
      if (pin_allow[p] > 0) pin_allow[p]--;
      fills_taken++;
    end
  endtask

  // Injected words are never the oldest open slot of their pin, so the
  // design must drop every one of them.
  task automatic maybe_inject();
    fill_word_t w;
    int         candidates[$];
    int         p;
    logic [11:0] a;

    if (injected.size() > 0) return;
    w.due   = core_edge;
    w.order = 0;
    w.data  = {rand32(), rand32()};

    if (forced_ooo_pin >= 0) begin
      p = forced_ooo_pin;
      if (pending[p].size() >= 2 && addr_slot(pending[p][0].addr) == forced_ooo_slot) begin
        w.addr = pending[p][1].addr;
        w.data = ~pending[p][1].data;
        injected.push_back(w);
        forced_ooo_pin = -1;
        note($sformatf("pin %0d: slot %0d offered ahead of slot %0d", p, forced_ooo_slot + 1, forced_ooo_slot));
        return;
      end
    end

    if (ooo_percent > 0 && chance(ooo_percent)) begin
      for (int q = 0; q < PINS; q++) begin
        if (inject_pins[q] && pending[q].size() >= 2) candidates.push_back(q);
      end
      if (candidates.size() > 0) begin
        p = candidates[rand32() % candidates.size()];
        w.addr = pending[p][1].addr;
        injected.push_back(w);
      end
      return;
    end

    if (dup_percent > 0 && chance(dup_percent)) begin
      for (int q = 0; q < PINS; q++) begin
        if (inject_pins[q] && has_filled[q] && !forbidden(q, last_filled[q])) candidates.push_back(q);
      end
      if (candidates.size() > 0) begin
        p = candidates[rand32() % candidates.size()];
        w.addr = last_filled[p];
        injected.push_back(w);
      end
      return;
    end

    if (unrequested_percent > 0 && chance(unrequested_percent)) begin
      for (int q = 0; q < PINS; q++) if (inject_pins[q]) candidates.push_back(q);
      if (candidates.size() == 0) return;
      p = candidates[rand32() % candidates.size()];
      a = slot_addr(p, int'(rand32() % SLOTS));
      if (!forbidden(p, a)) begin
        w.addr = a;
        injected.push_back(w);
      end
    end
  endtask

  task automatic offer(fill_word_t w, bit is_injected, int p);
    fill_valid     <= 1'b1;
    fill_addr      <= w.addr;
    fill_data      <= is_injected ? w.data : store[w.addr];
    offer_injected = is_injected;
    offer_pin      = p;
    last_bank      = addr_bank(w.addr);
  endtask

  task automatic choose_offer();
    int      candidates[$];
    int      pick;
    int      best;
    longint  oldest;
    int      distance;

    fill_valid     <= 1'b0;
    offer_injected = 1'b0;
    offer_pin      = -1;
    if (core_edge < stall_until) return;

    maybe_inject();
    if (injected.size() > 0 && injected[0].due <= core_edge) begin
      if (!could_match(addr_pin(injected[0].addr), injected[0].addr)) begin
        offer(injected[0], 1'b1, addr_pin(injected[0].addr));
        return;
      end
      injected.pop_front();
    end

    oldest = core_edge;
    for (int p = 0; p < PINS; p++) begin
      if (pending[p].size() > 0 && pending[p][0].due <= core_edge && !pin_blocked(p)) begin
        candidates.push_back(p);
        if (pending[p][0].due < oldest) oldest = pending[p][0].due;
      end
    end
    if (candidates.size() == 0) begin
      batch_open = 1'b0;
      return;
    end
    if (batch > 0 && !batch_open) begin
      if (candidates.size() < batch && core_edge - oldest < 48) return;
      batch_open = 1'b1;
    end
    if (gap_percent > 0 && chance(gap_percent)) return;

    pick = candidates[0];
    case (fill_order)
      ORDER_RANDOM: pick = candidates[rand32() % candidates.size()];
      ORDER_BANK: begin
        best = 99;
        foreach (candidates[i]) begin
          distance = (addr_bank(pending[candidates[i]][0].addr) - last_bank + BANKS) % BANKS;
          if (distance < best) begin
            best = distance;
            pick = candidates[i];
          end
        end
      end
      default: begin
        foreach (candidates[i]) begin
          if (pending[candidates[i]][0].order < pending[pick][0].order) pick = candidates[i];
        end
      end
    endcase
    offer(pending[pick][0], 1'b0, pick);
  endtask

  task automatic measure_burst();
    case (burst_state)
      1: begin
        if (fill_valid && fill_ready) begin
          burst_state  = 2;
          burst_cycles = 1;
          burst_words  = 1;
        end
      end
      2: begin
        if (fill_valid) begin
          burst_cycles++;
          if (fill_ready) burst_words++;
        end else begin
          burst_state = 3;
        end
      end
      default: ;
    endcase
  endtask

  // Ports that must be quiet from reset assertion until the synchronizer releases
  bit level_reported = 1'b0;

  task automatic check_reset_levels();
    string problem;
    if (!checks_on || scan_clocks || level_reported) return;
    problem = "";
    if (core_in_reset ? core_edge > reset_assert_edge : core_edge <= release_edge + 1) begin
      if (fill_ready !== 1'b0) problem = "fill_ready high in core reset";
      if (req_valid !== 1'b0) problem = "req_valid high in core reset";
    end else if (core_edge >= release_edge + 3) begin
      if (fill_ready !== 1'b1) problem = "fill_ready low outside core reset";
    end
    if (problem != "") begin
      fail($sformatf("%s (core edge %0d after the reset release)", problem, core_edge - release_edge));
      level_reported = 1'b1;
    end
  endtask

  task automatic check_request_protocol();
    if (request_held) begin
      if (req_valid !== 1'b1 || req_pin != held_pin || req_addr != held_addr) begin
        fail($sformatf("request for pin %0d at %h withdrawn or changed before it was taken", held_pin, held_addr));
      end
    end
    if (request_seen && req_valid === 1'b0 && (req_pin != held_pin || req_addr != held_addr)) begin
      fail($sformatf("idle request port changed from pin %0d at %h to pin %0d at %h", held_pin, held_addr,
                     req_pin, req_addr));
    end
    request_seen = 1'b1;
    request_held = (req_valid === 1'b1) && !req_ready;
    held_pin     = req_pin;
    held_addr    = req_addr;
  endtask

  always @(posedge clk_core) begin
    check_reset_levels();
    if (checks_on && !core_in_reset) begin
      if (core_edge > release_edge + 1) check_request_protocol();
      else request_seen = 1'b0;
      if (req_valid === 1'b1 && req_ready) accept_request();
      if (fill_valid && fill_ready === 1'b1) fill_taken();
      measure_burst();
      drop_history[core_edge % 64] = drop_events;
      if (!(fill_valid && fill_ready !== 1'b1)) choose_offer();
      req_ready <= chance(req_ready_percent);
    end else begin
      request_seen = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // AHB-Lite master and monitor
  // ------------------------------------------------------------------------
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic dp_sel = 1'b0;
  logic dp_transfer = 1'b0;
  logic dp_other = 1'b0;
  logic error_first = 1'b0;
  logic other_ready = 1'b1;
  int   fabric_reset_edges = 0;

  assign hready = dp_other ? other_ready : (dp_sel ? hreadyout : 1'b1);

  // Slave outputs move only on rising edges of the bus clock
  realtime hclk_rise_time = 0.0;
  bit      ahb_edge_reported = 1'b0;

  always @(posedge hclk) hclk_rise_time = $realtime;

  always @(hreadyout or hresp or hrdata) begin
    if (checks_on && hresetn && !ahb_edge_reported && $realtime != hclk_rise_time) begin
      fail("hreadyout, hresp or hrdata changed away from a rising bus clock edge");
      ahb_edge_reported = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edges++;
      if (checks_on && fabric_reset_edges > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("hreadyout low or hresp high in fabric reset");
      end
      dp_sel      <= 1'b0;
      dp_transfer <= 1'b0;
      dp_other    <= 1'b0;
      error_first <= 1'b0;
    end else begin
      fabric_reset_edges = 0;
      if (checks_on && dp_sel) begin
        if (!dp_transfer) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end else if (error_first) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1) fail("ERROR response not held for its second cycle");
        end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
          fail("ERROR response without its first cycle");
        end
      end
      error_first <= dp_sel && dp_transfer && hresp === 1'b1 && hreadyout === 1'b0;
      if (hready) begin
        dp_sel      <= hsel;
        dp_transfer <= hsel && htrans[1];
        dp_other    <= !hsel && htrans[1];
      end
    end
  end

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          timeout;
    longint      address_edge;
    longint      done_edge;
  } ahb_result_t;

  // Core edges of the address phase and the completion of the last transfer
  longint last_address_edge = 0;
  longint last_done_edge = 0;

  // Drives at the falling edge of the current hclk cycle and returns right
  // after the rising edge that ends the data phase. The bench drives every
  // AHB input at falling edges, so no input moves at a sampling edge.
  task automatic ahb_at_edge(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                             logic [1:0] trans, output ahb_result_t result);
    @(negedge hclk);
    ahb_from_negedge(write, addr, wdata, size, trans, result);
  endtask

  task automatic ahb_from_negedge(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                                  logic [1:0] trans, output ahb_result_t result);
    int n;
    result.data    = '0;
    result.error   = 1'b0;
    result.waits   = 0;
    result.timeout = 1'b0;
    result.address_edge = 0;
    result.done_edge    = 0;
    hsel   = 1'b1;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    htrans = trans;
    n = 0;
    do begin
      @(posedge hclk);
      n++;
    end while (hready !== 1'b1 && n < 200);
    if (n >= 200) fail($sformatf("AHB address phase to %h never accepted", addr));
    result.address_edge = core_edge;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    n = 0;
    do begin
      @(posedge hclk);
      n++;
    end while (hready !== 1'b1 && n < 200);
    result.waits = n - 1;
    if (n >= 200) begin
      result.timeout = 1'b1;
      fail($sformatf("AHB access to %h hangs", addr));
    end
    result.data       = hrdata;
    result.error      = (hresp === 1'b1);
    result.done_edge  = core_edge;
    last_address_edge = result.address_edge;
    last_done_edge    = result.done_edge;
    if (verbose) note($sformatf("AHB %s %h %h %s after %0d waits", write ? "write" : "read", addr,
                               write ? wdata : result.data, result.error ? "ERROR" : "OKAY", result.waits));
  endtask

  task automatic ahb(bit write, logic [31:0] addr, logic [31:0] wdata, output ahb_result_t result,
                     input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ);
    @(posedge hclk);
    ahb_at_edge(write, addr, wdata, size, trans, result);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    ahb_result_t r;
    ahb(1'b1, {20'h0, addr}, data, r);
    if (r.error) fail($sformatf("write of %h to %h answered ERROR", data, addr));
    else regs.write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t r;
    ahb(1'b0, {20'h0, addr}, '0, r);
    if (r.error) fail($sformatf("read of %h answered ERROR", addr));
    data = r.data;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("%s register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Helpers of the tests
  // ------------------------------------------------------------------------
  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  // Bounds a wait on a condition that the caller polls once per core cycle
  longint deadline = 0;

  task automatic start_deadline(int cycles);
    deadline = core_edge + cycles;
  endtask

  function automatic bit past_deadline(string what);
    if (core_edge < deadline) return 1'b0;
    fail($sformatf("gave up waiting for %s", what));
    return 1'b1;
  endfunction

  // Somewhere in the middle of a core cycle, away from both edges
  task automatic to_core_middle();
    @(posedge clk_core);
    #(period_ns * (0.15 + 0.6 * real'(rand32() % 1000) / 1000.0));
  endtask

  task automatic on_core_reset();
    core_in_reset     = 1'b1;
    level_reported    = 1'b0;
    reset_assert_edge = core_edge;
    core_resets++;
    controller_reset();
    streams.core_reset();
    regs.reset();
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]          = null;
      run_started[g]   = 1'b0;
      run_confirmed[g] = 1'b0;
      broken[g]        = 1'b0;
      in_wait[g]       = 1'b0;
      underrun_flag[g] = UFLAG_CLEAR;
      cycle_kind[g]    = CYCLE_IDLE;
    end
    for (int j = 0; j < FAIL_PINS; j++) begin
      fail_base_low[j]  = fail_events[j];
      fail_base_high[j] = fail_events[j];
    end
    fails.core_reset(core_edge);
    drop_base_low  = drop_events;
    drop_base_high = drop_events;
    window_start   = -1;
  endtask

  // Asserted at least 0.5 ns away from every core clock edge, because an
  // asynchronous reset on an edge races the edge in zero-delay simulation
  task automatic assert_core_reset();
    real phase;
    phase = $realtime - core_rise_time;
    if (phase < 0.5 || phase > period_ns - 0.5 || (phase > period_ns / 2.0 - 0.5 && phase < period_ns / 2.0 + 0.5)) #1.0;
    rst_core_n = 1'b0;
    on_core_reset();
  endtask

  task automatic release_core_reset();
    to_core_middle();
    end_core_reset();
  endtask

  // Released at least 0.5 ns away from every rising core edge, for the same race
  task automatic end_core_reset();
    real phase;
    phase = $realtime - core_rise_time;
    if (phase < 0.5 || phase > period_ns - 0.5) #1.0;
    rst_core_n     = 1'b1;
    release_edge   = core_edge + 1;
    origin_half    = release_edge + 2;
    origin_quarter = release_edge + 2;
    half_known     = 1'b1;
    quarter_known  = 1'b1;
    phase_reported = 1'b0;
    core_in_reset  = 1'b0;
  endtask

  // Polls ID until the fabric side answers OKAY again
  task automatic wait_ahb_ready(int tries = 40);
    ahb_result_t r;
    for (int i = 0; i < tries; i++) begin
      ahb(1'b0, {20'h0, ADDR_ID}, '0, r);
      if (!r.error) begin
        if (r.data !== regs.read(ADDR_ID)) fail($sformatf("ID reads %h", r.data));
        return;
      end
    end
    fail("fabric side still answers ERROR long after the core reset");
  endtask

  task automatic configure(int g, group_cfg_t c);
    write_reg(addr_shift_len(g), c.shift_len);
    write_reg(addr_loads(g), c.loads);
    write_reg(addr_capture(g), c.capture);
    for (int k = 0; k < 8; k++) write_reg(addr_chain_len(g, k), c.chain_len[k]);
  endtask

  // Core cycles left in a run, leaving out wait cycles
  function automatic longint cycles_left(int g);
    group_run r;
    r = runs[g];
    if (r == null) return 0;
    return (longint'(r.cfg.loads - r.load) * (r.cfg.shift_len + r.cfg.capture) - r.position) * group_period(g);
  endfunction

  // A group that ended a few core cycles ago can still be busy, and one
  // that ends while the write crosses may take the START
  function automatic bit start_unsure(logic [3:0] mask);
    for (int g = 0; g < GROUPS; g++) begin
      if (!mask[g]) continue;
      if (runs[g] == null && core_edge <= end_edge[g] + 30) return 1'b1;
      if (runs[g] != null && !broken[g] && cycles_left(g) < 64) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Arms the monitors of idle groups, then writes START
  task automatic start_groups(logic [3:0] mask);
    ahb_result_t   r;
    group_cfg_t    c;
    logic [3:0]    armed;
    int unsigned   saved[PINS];

    while (start_unsure(mask)) @(posedge clk_core);
    armed = '0;
    foreach (saved[p]) saved[p] = streams.next_slice[p];
    for (int g = 0; g < GROUPS; g++) begin
      if (!mask[g] || runs[g] != null) continue;
      c = regs.cfg(g);
      if (!run_starts(c)) continue;
      for (int k = 0; k < 8; k++) begin
        if (requested[8 * g + k] != streams.next_slice[8 * g + k]) begin
          fail($sformatf("pin %0d: %0d slices requested, %0d used by finished runs", 8 * g + k,
                         requested[8 * g + k], streams.next_slice[8 * g + k]));
        end
      end
      runs[g]           = new(g, c, streams);
      run_started[g]    = 1'b0;
      run_confirmed[g]  = 1'b0;
      idle_after_arm[g] = 0;
      broken[g]         = 1'b0;
      arm_edge[g]       = core_edge;
      for (int k = 0; k < 8; k++) allowance[8 * g + k] = slices_per_run(c, k);
      armed[g] = 1'b1;
    end
    ahb(1'b1, {20'h0, ADDR_CTRL}, {28'h0, mask}, r);
    for (int g = 0; g < GROUPS; g++) begin
      if (!armed[g]) continue;
      if (r.error) begin
        if (run_started[g]) fail($sformatf("group %0d started by a START answered ERROR", g));
        runs[g] = null;
        for (int k = 0; k < 8; k++) begin
          allowance[8 * g + k] = 0;
          streams.next_slice[8 * g + k] = saved[8 * g + k];
        end
      end else begin
        run_confirmed[g] = 1'b1;
      end
    end
  endtask

  task automatic finish_run(int g);
    if (verbose) note($sformatf("group %0d run ends", g));
    for (int k = 0; k < 8; k++) begin
      if (allowance[8 * g + k] != 0 && !broken[g]) begin
        group_error(g, $sformatf("pin %0d ended its run with %0d slices not requested", 8 * g + k, allowance[8 * g + k]));
      end
      allowance[8 * g + k] = 0;
      slices_done[8 * g + k] += slices_per_run(runs[g].cfg, k);
    end
    runs[g]        = null;
    run_started[g] = 1'b0;
    in_wait[g]     = 1'b0;
    end_edge[g]    = core_edge;
  endtask

  task automatic wait_idle(logic [3:0] mask, int max_cycles = 400000);
    int n;
    n = 0;
    while (n < max_cycles) begin
      bit busy;
      busy = 1'b0;
      for (int g = 0; g < GROUPS; g++) if (mask[g] && runs[g] != null && !broken[g]) busy = 1'b1;
      if (!busy) break;
      @(posedge clk_core);
      n++;
    end
    if (n >= max_cycles) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (mask[g] && runs[g] != null) begin
          group_error(g, $sformatf("run not finished (load %0d position %0d)", runs[g].load, runs[g].position));
          runs[g] = null;
        end
      end
    end
    wait_core(24);
  endtask

  // Counters against the counts sampled before and during the read
  task automatic check_fail_count(int j, output logic [31:0] data);
    int low;
    int high;
    read_reg(addr_fail_count(j), data);
    low  = fails.count_low(j, last_address_edge);
    high = fails.count_high(j, last_done_edge);
    if (data > high || data < low || data[31:16] != 0) begin
      fail($sformatf("FAIL_COUNT %0d reads %0d, expected %0d to %0d", j, data, low, high));
    end
  endtask

  task automatic check_fail_counts(logic [15:0] pins = '1);
    logic [31:0] data;
    for (int j = 0; j < FAIL_PINS; j++) begin
      if (pins[j]) check_fail_count(j, data);
    end
  endtask

  task automatic clear_fail_count(int j);
    longint previous;
    previous = fail_events[j];
    write_reg(addr_fail_count(j), 32'h0);
    fail_base_high[j] = previous;
    fail_base_low[j]  = fail_events[j];
    fails.cleared(j, last_address_edge, last_done_edge);
  endtask

  // STATUS.FAIL of one read against the counts before and during it
  function automatic void check_fail_field(logic [31:0] data, string what);
    logic [3:0] must;
    logic [3:0] may;
    must = fails.fail_must(last_address_edge);
    may  = fails.fail_may(last_done_edge);
    if ((data[STATUS_FAIL +: 4] & must) != must || (data[STATUS_FAIL +: 4] & ~may) != 0) begin
      fail($sformatf("%s STATUS.FAIL reads %b, expected %b (bits %b may be either)", what, data[STATUS_FAIL +: 4],
                     must, must ^ may));
    end
    if (fails.too_old) begin
      fail("a read outlasted the history of the fail model");
      fails.too_old = 1'b0;
    end
  endfunction

  // STATUS with the flags of idle groups and FAIL from the counters
  task automatic expect_status(logic [11:0] flags, string what);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if (data[31:16] != 0 || data[11:0] != flags) begin
      fail($sformatf("%s STATUS reads %h, expected %h in bits 31:16 and 11:0", what, data, {16'h0, 4'h0, flags}));
    end
    check_fail_field(data, what);
  endtask

  // Words taken in the last 16 core cycles before the read may not be
  // counted yet, and words taken during the read may be
  task automatic check_fill_drops();
    logic [31:0] data;
    int          low;
    int          high;
    longint      settled;
    settled = drop_history[(core_edge - 16) % 64];
    if (settled < drop_base_low) settled = drop_base_low;
    read_reg(ADDR_FILL_DROPS, data);
    low  = saturate(settled - drop_base_low);
    high = saturate(drop_events - drop_base_high);
    if (data > high || data < low || data[31:16] != 0) begin
      fail($sformatf("FILL_DROPS reads %0d, expected %0d to %0d", data, low, high));
    end
  endtask

  task automatic clear_fill_drops();
    longint previous;
    previous = drop_events;
    write_reg(ADDR_FILL_DROPS, 32'hFFFF_FFFF);
    drop_base_high = previous;
    drop_base_low  = drop_events;
  endtask

  // STATUS against the monitors, judged only where the answer is certain
  logic [31:0] last_status = '0;

  task automatic check_status(string what = "");
    logic [31:0] data;
    bit          busy_before[GROUPS];
    bit          idle_before[GROUPS];
    bit          waiting_before[GROUPS];
    bit          shifting_before[GROUPS];
    int          events_before[GROUPS];
    int          flag_before[GROUPS];
    longint      edge_before;

    edge_before = core_edge;
    for (int g = 0; g < GROUPS; g++) begin
      busy_before[g]     = confirmed_running(g);
      idle_before[g]     = runs[g] == null && core_edge > end_edge[g] + 24;
      waiting_before[g]  = in_wait[g] && core_edge > wait_start_edge[g] + 8;
      shifting_before[g] = shifting(g) && !in_wait[g];
      events_before[g]   = underrun_events[g];
      flag_before[g]     = underrun_flag[g];
    end
    read_reg(ADDR_STATUS, data);
    last_status = data;
    if (data[31:16] != 0) fail($sformatf("STATUS reads %h, unused bits set", data));
    check_fail_field(data, what);
    for (int g = 0; g < GROUPS; g++) begin
      bit busy_now;
      bit idle_now;
      busy_now = confirmed_running(g);
      idle_now = runs[g] == null;
      if (busy_before[g] && busy_now && !data[g]) fail($sformatf("%s STATUS.BUSY[%0d] low during a run", what, g));
      if (idle_before[g] && idle_now && data[g]) fail($sformatf("%s STATUS.BUSY[%0d] high with the group idle", what, g));
      if (waiting_before[g] && in_wait[g] && !data[8 + g]) fail($sformatf("%s STATUS.WAITING[%0d] low in wait cycles", what, g));
      if (idle_before[g] && idle_now && data[8 + g]) fail($sformatf("%s STATUS.WAITING[%0d] high with the group idle", what, g));
      if (shifting_before[g] && events_before[g] == underrun_events[g] && shifting(g) && !in_wait[g]
          && data[8 + g]) begin
        fail($sformatf("%s STATUS.WAITING[%0d] high while the group shifts", what, g));
      end
      if (flag_before[g] == UFLAG_SET && !data[4 + g]) fail($sformatf("%s STATUS.UNDERRUN[%0d] low after an underrun", what, g));
      if (flag_before[g] == UFLAG_CLEAR && events_before[g] == underrun_events[g] && data[4 + g]) begin
        fail($sformatf("%s STATUS.UNDERRUN[%0d] high without an underrun", what, g));
      end
    end
  endtask

  task automatic clear_underrun(logic [3:0] mask);
    int          events_before[GROUPS];
    ahb_result_t r;
    for (int g = 0; g < GROUPS; g++) events_before[g] = underrun_events[g];
    ahb(1'b1, {20'h0, ADDR_STATUS}, {24'h0, mask, 4'hF}, r);
    if (r.error) fail("STATUS write answered ERROR");
    for (int g = 0; g < GROUPS; g++) begin
      if (!mask[g]) continue;
      underrun_flag[g] = (events_before[g] == underrun_events[g] && !in_wait[g]) ? UFLAG_CLEAR : UFLAG_OPEN;
    end
  endtask

  // Every static register against the model
  task automatic check_config_regs();
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(addr_shift_len(g), regs.read(addr_shift_len(g)), "SHIFT_LEN");
      expect_reg(addr_loads(g), regs.read(addr_loads(g)), "LOADS");
      expect_reg(addr_capture(g), regs.read(addr_capture(g)), "CAPTURE");
      for (int k = 0; k < 8; k++) expect_reg(addr_chain_len(g, k), regs.read(addr_chain_len(g, k)), "CHAIN_LEN");
    end
  endtask

  function automatic group_cfg_t with_chains(group_cfg_t c, int l0, int l1, int l2, int l3, int l4, int l5,
                                            int l6, int l7);
    c.chain_len = '{l0, l1, l2, l3, l4, l5, l6, l7};
    return c;
  endfunction

  task automatic set_latency(int low, int high);
    lat_min = low;
    lat_max = high;
  endtask

  // Ends a check of the totals at a quiet point
  task automatic final_checks();
    wait_idle(4'hF);
    check_fail_counts();
    check_fill_drops();
    check_status("final");
  endtask

  // ------------------------------------------------------------------------
  // Bring-up
  // ------------------------------------------------------------------------
  task automatic bring_up();
    // Both resets fall after time zero, so that a random start sees an edge
    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    on_core_reset();
    reset_assert_edge = 2;
    wait_hclk(4);
    checks_on = 1'b1;
    wait_hclk(2);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_core(3);
    release_core_reset();
    learn_depth();
  endtask

  // The slice depth is taken from ID. A design read without the bench's
  // defines (as for mutants) keeps its default depth, so a difference from
  // the build define is reported but not failed.
  task automatic learn_depth();
    ahb_result_t r;
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, {20'h0, ADDR_ID}, '0, r);
      if (!r.error) break;
    end
    if (r.error) fail("fabric side still answers ERROR long after the core reset");
    if (r.data[31:8] !== {ID_CODE, ID_VERSION} || !(r.data[7:0] inside {8'd2, 8'd3})) begin
      fail($sformatf("ID reads %h", r.data));
    end else begin
      depth = int'(r.data[7:0]);
      regs.depth = depth;
      if (depth != BUILD_DEPTH) note($sformatf("ID gives SLICE_DEPTH %0d, the bench was built for %0d", depth, BUILD_DEPTH));
    end
  endtask

  // ------------------------------------------------------------------------
  // Test: registers
  // ------------------------------------------------------------------------
  task automatic test_registers();
    logic [11:0] unmapped[$];
    logic [31:0] patterns[3];
    logic [31:0] data;
    ahb_result_t r;
    group_cfg_t  c;

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    unmapped = '{12'h010, 12'h03C, 12'h04C, 12'h070, 12'h07C, 12'h0CC, 12'h13C, 12'h140,
                 12'h1FC, 12'h240, 12'h400, 12'hFFC};

    // Reset values
    note("reset values");
    expect_reg(ADDR_ID, {ID_CODE, ID_VERSION, 8'(depth)}, "ID");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS");
    check_config_regs();
    for (int j = 0; j < FAIL_PINS; j++) expect_reg(addr_fail_count(j), 32'h0, "FAIL_COUNT");

    // Widths of the configuration registers
    note("register widths");
    foreach (patterns[i]) begin
      for (int g = 0; g < GROUPS; g++) begin
        write_reg(addr_shift_len(g), patterns[i] ^ g);
        write_reg(addr_loads(g), patterns[i] ^ (g << 4));
        write_reg(addr_capture(g), patterns[i] ^ g);
        for (int k = 0; k < 8; k++) write_reg(addr_chain_len(g, k), patterns[i] ^ (k << 8) ^ g);
      end
      check_config_regs();
    end

    // Read-only and unmapped addresses
    note("ID, CTRL and unmapped addresses");
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, {ID_CODE, ID_VERSION, 8'(depth)}, "ID after a write");
    write_reg(ADDR_CTRL, 32'hFFFF_FFF0);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL");
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped");
    end
    check_config_regs();

    // Upper address bits are ignored
    note("address aliasing");
    ahb(1'b1, 32'hABCD_E000 | addr_loads(1), 32'h0000_1357, r);
    if (r.error) fail("aliased write answered ERROR");
    regs.write(addr_loads(1), 32'h1357);
    ahb(1'b0, 32'h1234_5000 | addr_loads(1), '0, r);
    if (r.error || r.data !== 32'h1357) fail($sformatf("aliased read gives %h", r.data));
    check_config_regs();

    // Transfer sizes other than a word
    note("ERROR on hsize");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb(1'b1, {20'h0, addr_shift_len(2)}, 32'h0000_0BAD, r, 3'(size));
      if (!r.error) fail($sformatf("write with hsize %0d answered OKAY", size));
      ahb(1'b0, {20'h0, addr_shift_len(2)}, '0, r, 3'(size));
      if (!r.error) fail($sformatf("read with hsize %0d answered OKAY", size));
    end
    check_config_regs();

    // IDLE and BUSY transfers
    note("IDLE and BUSY transfers");
    ahb(1'b1, {20'h0, addr_shift_len(3)}, 32'h0000_0BAD, r, 3'd2, HTRANS_IDLE);
    if (r.error || r.waits != 0) fail("IDLE transfer not a zero-wait OKAY");
    ahb(1'b1, {20'h0, addr_shift_len(3)}, 32'h0000_0BAD, r, 3'd2, HTRANS_BUSY);
    if (r.error || r.waits != 0) fail("BUSY transfer not a zero-wait OKAY");
    ahb(1'b1, {20'h0, ADDR_CTRL}, 32'h0000_000F, r, 3'd2, HTRANS_IDLE);
    check_config_regs();

    // Pipelined transfers and another slave's wait states
    note("pipelined transfers");
    pipelined_pair();
    check_config_regs();

    // Zero-length runs do nothing
    note("starts with SHIFT_LEN 0 or LOADS 0");
    c = cfg_uniform(0, 3, 2, 32);
    configure(0, c);
    c = cfg_uniform(64, 0, 2, 32);
    configure(1, c);
    start_groups(4'b0011);
    wait_core(400);
    check_status("zero-length start");
    if (requests_taken != 0) fail("zero-length runs requested slices");

    // A run of one slice per pin never underruns
    note("single-slice run");
    streams.mode = MASK_SOME;
    inject_percent = 30;
    c = cfg_uniform(32, 1, 15, 32);
    configure(2, c);
    start_groups(4'b0100);
    check_status("single-slice run");
    wait_idle(4'b0100);
    check_status("after single-slice run");
    expect_status(12'h0, "after single-slice run");
    if (fails.fail_must(core_edge) != 4'b0100) fail("single-slice run made no mismatch to show in STATUS.FAIL");
    check_fail_counts();
    for (int j = 8; j < 12; j++) clear_fail_count(j);
    check_fail_counts();

    // W1C on a clear flag and the drop counter
    note("STATUS and FILL_DROPS");
    clear_underrun(4'hF);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    inject_pins = 32'hFF00_0000;
    unrequested_percent = 100;
    wait_core(12);
    unrequested_percent = 0;
    wait_core(30);
    check_fill_drops();
    if (drop_events == 0) fail("no unrequested words were offered");
    clear_fill_drops();
    wait_core(30);
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after a write");

    // A clear while words are dropped in every cycle
    unrequested_percent = 100;
    wait_core(100);
    clear_fill_drops();
    wait_core(100);
    unrequested_percent = 0;
    wait_core(30);
    check_fill_drops();
    inject_pins = '1;
    test_mode_access();
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after test mode");
  endtask

  // Write, then a read of the same register in the data phase of the
  // write, then a transfer held behind another slave's wait states
  task automatic pipelined_pair();
    int n;

    @(negedge hclk);
    hsel = 1'b1; haddr = {20'h0, addr_chain_len(3, 7)}; hwrite = 1'b1; hsize = 3'd2; htrans = HTRANS_NONSEQ;
    @(posedge hclk);
    @(negedge hclk);
    hwdata = 32'h0000_6A6A;
    haddr = {20'h0, addr_chain_len(3, 7)}; hwrite = 1'b0;
    n = 0;
    do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
    if (hresp !== 1'b0) fail("pipelined write answered ERROR");
    regs.write(addr_chain_len(3, 7), 32'h6A6A);
    @(negedge hclk);
    hsel = 1'b0; htrans = HTRANS_IDLE;
    n = 0;
    do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
    if (hresp !== 1'b0 || hrdata !== 32'h0000_6A6A) fail($sformatf("read in the data phase of a write gives %h", hrdata));

    // Another slave holds hready low while our transfer waits in its address phase
    @(negedge hclk);
    hsel = 1'b0; haddr = 32'h8000_0000; hwrite = 1'b1; htrans = HTRANS_NONSEQ;
    @(posedge hclk);
    @(negedge hclk);
    other_ready = 1'b0;
    hsel = 1'b1; haddr = {20'h0, addr_chain_len(3, 6)}; hwrite = 1'b1; htrans = HTRANS_NONSEQ;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    other_ready = 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0; htrans = HTRANS_IDLE; hwdata = 32'h0000_0777;
    n = 0;
    do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
    if (hresp !== 1'b0) fail("transfer behind another slave answered ERROR");
    regs.write(addr_chain_len(3, 6), 32'h0777);
  endtask

  // Scan-test clocking: with test_mode high the fabric clock comes from
  // clk_core and the core reset synchronizer is bypassed. Streaming is not
  // specified in this mode, so only the register path is used.
  task automatic test_mode_access();
    int ready_edge;

    note("register access in test mode");
    to_core_middle();
    assert_core_reset();
    scan_clocks = 1'b1;
    test_mode = 1'b1;
    wait_core(4);
    to_core_middle();
    rst_core_n = 1'b1;
    ready_edge = -1;
    for (int n = 1; n <= 4; n++) begin
      @(posedge clk_core);
      if (fill_ready === 1'b1 && ready_edge < 0) ready_edge = n;
    end
    core_in_reset = 1'b0;
    if (ready_edge < 0 || ready_edge > 2) fail($sformatf("fill_ready rose %0d core edges after the reset in test mode", ready_edge));
    wait_ahb_ready();
    configure(1, with_chains(cfg_uniform(40, 2, 3, 0), 40, 33, 0, 1, 40, 7, 0, 32));
    check_config_regs();
    expect_reg(ADDR_STATUS, 32'h0, "STATUS in test mode");

    // Back to functional clocks
    to_core_middle();
    assert_core_reset();
    test_mode = 1'b0;
    wait_core(4);
    scan_clocks = 1'b0;
    release_core_reset();
    wait_ahb_ready();
    check_config_regs();
  endtask

  // Writes of ones to every other register and to every address one bit
  // away from CTRL, STATUS and FILL_DROPS leave the flags alone; counters
  // change only where the write clears them
  task automatic write_elsewhere();
    logic [11:0] targets[$];
    logic [11:0] a;
    int          g;
    int          k;

    for (int i = 0; i < GROUPS; i++) begin
      targets.push_back(addr_shift_len(i));
      targets.push_back(addr_loads(i));
      targets.push_back(addr_capture(i));
      for (int c = 0; c < 8; c++) targets.push_back(addr_chain_len(i, c));
    end
    foreach (targets[i]) write_reg(targets[i], 32'hFFFF_FFFF);
    targets.delete();
    for (int bit_index = 2; bit_index < 12; bit_index++) begin
      targets.push_back(ADDR_CTRL ^ (12'h1 << bit_index));
      targets.push_back(ADDR_STATUS ^ (12'h1 << bit_index));
      targets.push_back(ADDR_FILL_DROPS ^ (12'h1 << bit_index));
    end
    foreach (targets[i]) begin
      a = targets[i];
      case (decode(a, g, k))
        REG_CTRL, REG_STATUS: ;
        REG_FILL_DROPS: clear_fill_drops();
        REG_FAIL_COUNT: clear_fail_count(k);
        default: write_reg(a, 32'hFFFF_FFFF);
      endcase
    end
  endtask

  // ------------------------------------------------------------------------
  // Test: chains of unequal and odd lengths
  // ------------------------------------------------------------------------

  task automatic test_chains();
    group_cfg_t c[GROUPS];
    group_cfg_t next;

    set_latency(2, 30);
    fill_order = ORDER_RANDOM;
    req_ready_percent = 80;
    inject_percent = 10;

    c[0] = cfg_uniform(100, 4, 3, 0);
    c[0] = with_chains(c[0], 33, 0, 100, 120, 33, 1, 64, 0);
    c[1] = cfg_uniform(33, 7, 0, 33);
    c[2] = cfg_uniform(65, 3, 15, 0);
    c[2] = with_chains(c[2], 1, 31, 32, 65, 65, 40, 2, 33);
    c[3] = cfg_uniform(32, 5, 1, 0);
    c[3] = with_chains(c[3], 32, 17, 0, 5, 32, 0, 31, 16);
    for (int g = 0; g < GROUPS; g++) configure(g, c[g]);
    start_groups(4'hF);

    // Writes during a run wait for the next run, and a second START is ignored
    next = cfg_uniform(47, 3, 2, 0);
    next = with_chains(next, 47, 46, 1, 0, 47, 13, 0, 50);
    configure(0, next);
    start_groups(4'b0001);
    check_status("chains, first runs");
    wait_idle(4'hF);
    check_fail_counts();

    // Second runs start at bit 0 of the next slot
    c[1] = cfg_uniform(95, 2, 4, 0);
    c[1] = with_chains(c[1], 95, 33, 64, 2, 94, 95, 1, 31);
    c[2] = cfg_uniform(7, 9, 1, 7);
    c[3] = cfg_uniform(40, 3, 0, 0);
    c[3] = with_chains(c[3], 40, 39, 9, 41, 8, 40, 33, 0);
    for (int g = 1; g < GROUPS; g++) configure(g, c[g]);
    start_groups(4'hF);
    wait_idle(4'hF);

    // Third round with every group at once and no capture
    c[0] = cfg_uniform(33, 2, 0, 33);
    c[1] = cfg_uniform(1, 5, 1, 1);
    c[2] = cfg_uniform(129, 1, 0, 0);
    c[2] = with_chains(c[2], 129, 128, 97, 3, 129, 64, 65, 0);
    c[3] = cfg_uniform(2, 3, 15, 2);
    for (int g = 0; g < GROUPS; g++) configure(g, c[g]);
    start_groups(4'hF);
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: fail counting and saturation
  // ------------------------------------------------------------------------
  task automatic test_fails();
    group_cfg_t c;

    set_latency(2, 12);
    fill_order = ORDER_RANDOM;
    streams.mode = MASK_SOME;
    inject_percent = 25;

    // Mismatches with masks on every group
    c = cfg_uniform(200, 2, 1, 200);
    configure(0, c);
    c = cfg_uniform(97, 3, 0, 97);
    configure(2, c);
    c = cfg_uniform(64, 2, 2, 50);
    configure(3, c);
    start_groups(4'b1101);
    wait_idle(4'b1101);
    check_fail_counts();
    for (int j = 0; j < FAIL_PINS; j++) clear_fail_count(j);
    check_fail_counts();

    // Masked bits count nothing
    streams.mode = MASK_ALL;
    inject_percent = 100;
    c = cfg_uniform(64, 1, 0, 64);
    configure(3, c);
    start_groups(4'b1000);
    wait_idle(4'b1000);
    check_fail_counts();

    // Saturation, with a clear in the middle of the count on one pin, while
    // unrequested words saturate the drop counter
    note("saturation");
    streams.mode = MASK_NONE;
    inject_percent = 100;
    c = cfg_uniform(32784, 2, 0, 0);
    c = with_chains(c, 0, 0, 0, 0, 32784, 32784, 32784, 32784);
    configure(1, c);
    inject_pins = 32'h00FF_0000;
    unrequested_percent = 90;
    start_groups(4'b0010);
    wait_core(16384);
    clear_fill_drops();
    wait_core(49152);
    clear_fail_count(4);
    wait_idle(4'b0010);
    unrequested_percent = 0;
    wait_core(40);
    check_fail_counts();
    check_fill_drops();
    if (fail_events[5] - fail_base_low[5] <= COUNT_MAX) fail("saturation run too short for FAIL_COUNT");
    if (drop_events - drop_base_low <= COUNT_MAX) fail("too few dropped words to saturate FILL_DROPS");
    clear_fill_drops();
    inject_pins = '1;
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: underrun (review case 1)
  // ------------------------------------------------------------------------
  task automatic test_underrun();
    group_cfg_t c;

    set_latency(2, 8);
    inject_percent = 10;
    c = cfg_uniform(1024, 2, 3, 1024);
    configure(0, c);
    c = cfg_uniform(2048, 2, 2, 2048);
    configure(1, c);
    c = cfg_uniform(1024, 2, 1, 1024);
    configure(2, c);
    c = cfg_uniform(512, 2, 0, 512);
    configure(3, c);

    // A scan-in pin of group 1 and a scan-out pin of group 2 stop after a few slices
    pin_allow[8]  = 4;
    pin_allow[20] = 3;
    strict_no_underrun[0] = 1'b1;
    strict_no_underrun[3] = 1'b1;
    start_groups(4'hF);

    start_deadline(20000);
    while (!(in_wait[1] && shifting(1)) && !past_deadline("an underrun of group 1")) @(posedge clk_core);
    note("group 1 waits for pin 8");
    wait_core(1500);
    check_status("group 1 stalled");
    start_deadline(20000);
    while (!(in_wait[2] && shifting(2)) && !past_deadline("an underrun of group 2")) @(posedge clk_core);
    note("group 2 waits for pin 20");
    wait_core(1500);
    check_status("groups 1 and 2 stalled");
    pin_allow[8] = -1;
    wait_core(2500);
    check_status("group 2 stalled");
    pin_allow[20] = -1;
    wait_idle(4'hF);
    check_status("after the stalls");
    if (underrun_events[1] == 0 || underrun_events[2] == 0) fail("the stalls caused no underrun");
    write_elsewhere();
    check_status("after writes to other registers");
    check_fail_counts();
    clear_underrun(4'hF);
    check_status("after clearing UNDERRUN");

    // Runs held in wait cycles at their start
    note("groups 0 and 3 wait for their first slices");
    configure(0, cfg_uniform(64, 1, 1, 64));
    configure(3, cfg_uniform(64, 1, 1, 64));
    pin_allow[0]  = 0;
    pin_allow[24] = 0;
    start_groups(4'b1001);
    wait_core(2400);
    check_status("groups 0 and 3 held at their start");
    pin_allow[0]  = -1;
    pin_allow[24] = -1;
    wait_idle(4'b1001);
    strict_no_underrun[0] = 1'b0;
    strict_no_underrun[3] = 1'b0;
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: out-of-order, repeated and unrequested fill words (DR-8)
  // ------------------------------------------------------------------------
  task automatic test_fill_order();
    group_cfg_t c;

    set_latency(1, 40);
    fill_order = ORDER_RANDOM;
    req_ready_percent = 70;
    inject_percent = 5;
    ooo_percent = 4;
    dup_percent = 4;
    unrequested_percent = 4;
    forced_ooo_pin = 5;
    forced_ooo_slot = 40;

    c = cfg_uniform(700, 2, 2, 700);
    configure(0, c);
    c = cfg_uniform(300, 3, 1, 0);
    c = with_chains(c, 300, 33, 0, 299, 300, 0, 64, 1);
    configure(1, c);
    c = cfg_uniform(257, 2, 0, 257);
    configure(2, c);
    start_groups(4'b0111);
    wait_idle(4'b0111);
    if (forced_ooo_pin >= 0) fail("slot 41 of pin 5 was never offered ahead of slot 40");
    check_fill_drops();
    clear_fill_drops();

    c = cfg_uniform(400, 1, 0, 400);
    configure(3, c);
    start_groups(4'b1111);
    wait_idle(4'hF);
    ooo_percent = 0;
    dup_percent = 0;
    unrequested_percent = 0;
    if (drop_events < 20) fail("too few words were dropped to judge");
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset with fills outstanding (DR-9, review case 4)
  // ------------------------------------------------------------------------
  task automatic test_reset_fills();
    group_cfg_t c;
    int         stale_count;

    set_latency(2, 10);
    inject_percent = 5;

    // Pin 0 moves its slot pointer to 126
    c = cfg_uniform(4032, 1, 0, 0);
    c = with_chains(c, 4032, 0, 0, 0, 0, 0, 0, 0);
    configure(0, c);
    start_groups(4'b0001);
    wait_idle(4'b0001);
    if (requested[0] != 126) fail($sformatf("pin 0 requested %0d slices, expected 126", requested[0]));

    // Slots 126, 127, 0 and 1 are requested and held, with group 2 streaming
    c = cfg_uniform(128, 1, 1, 0);
    c = with_chains(c, 128, 0, 0, 0, 128, 0, 0, 0);
    configure(0, c);
    c = cfg_uniform(256, 4, 1, 256);
    configure(2, c);
    pin_stall[0] = 1'b1;
    keep_stale = 1'b1;
    start_groups(4'b0101);
    start_deadline(20000);
    while ((pending[0].size() != 4 || !shifting(2)) && !past_deadline("four held requests of pin 0")) @(posedge clk_core);
    wait_core(200);
    if (!shifting(2)) fail("group 2 not streaming at the reset");
    assert_core_reset();
    wait_core(rand_range(2, 9));
    release_core_reset();
    keep_stale = 1'b0;
    pin_stall[0] = 1'b0;
    stale_count = 0;
    foreach (stale[i]) if (addr_pin(stale[i].addr) == 0) stale_count++;
    if (stale_count != 4) fail($sformatf("%0d requests of pin 0 held at the reset, expected 4", stale_count));
    wait_ahb_ready();
    check_config_regs();
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the core reset");

    // Stale words after the reset, with no request open, are all dropped
    note("stale words of slots 126, 127, 0 and 1");
    foreach (stale[i]) begin
      stale[i].due = core_edge;
      injected.push_back(stale[i]);
    end
    stale.delete();
    start_deadline(5000);
    while (injected.size() != 0 && !past_deadline("the stale words")) @(posedge clk_core);
    wait_core(30);
    check_fill_drops();
    if (drop_events - drop_base_low < 4) fail("stale words were not offered");

    // A new pattern streams from slot 0; stale words of 126 and 127 arriving
    // now match no request
    c = cfg_uniform(128, 3, 1, 0);
    c = with_chains(c, 128, 0, 0, 0, 128, 0, 0, 0);
    configure(0, c);
    c = cfg_uniform(256, 2, 1, 256);
    configure(2, c);
    start_groups(4'b0101);
    start_deadline(20000);
    while (requested[0] < 2 && !past_deadline("requests of pin 0")) @(posedge clk_core);
    begin
      fill_word_t w;
      w.due   = core_edge;
      w.order = 0;
      w.addr  = slot_addr(0, 126);
      w.data  = 64'hDEAD_BEEF_0000_0126;
      injected.push_back(w);
      w.addr  = slot_addr(0, 127);
      w.data  = 64'hDEAD_BEEF_0000_0127;
      injected.push_back(w);
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset in each phase of an AHB handshake (DR-7, review case 5)
  // ------------------------------------------------------------------------
  task automatic start_traffic(int scale);
    configure(0, cfg_uniform(256 * scale, 4, 2, 256 * scale));
    configure(3, with_chains(cfg_uniform(96 * scale, 3, 1, 0), 96 * scale, 33, 0, 100, 96 * scale, 1, 64, 0));
    start_groups(4'b1001);
  endtask

  // Reset with exactly the given number of rising core edges inside it
  task automatic pulse_core_reset(int edges);
    assert_core_reset();
    repeat (edges - 1) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic check_after_core_reset();
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the core reset");
    check_fail_counts(16'hF00F);
    for (int g = 0; g < GROUPS; g++) if (runs[g] != null) fail("group armed across a core reset");
  endtask

  // Called at a rising bus edge. The write takes its address phase at the
  // next rising edge, and the core reset runs from assert_ns to release_ns
  // after the call. The core side cannot be ready again before that address
  // phase, so the write must be answered ERROR and change nothing.
  task automatic write_in_core_reset(logic [11:0] addr, logic [31:0] value, real assert_ns, real release_ns);
    ahb_result_t r;
    realtime     start;

    start = $realtime;
    fork
      ahb_at_edge(1'b1, {20'h0, addr}, value, 3'd2, HTRANS_NONSEQ, r);
      begin
        #(assert_ns);
        assert_core_reset();
        if (start + release_ns > $realtime) #(start + release_ns - $realtime);
        end_core_reset();
      end
    join
    if (!r.error) fail($sformatf("write to %h issued in a core reset answered OKAY", addr));
    wait_ahb_ready();
    expect_reg(addr, 32'h0, $sformatf("written in a core reset %0.1f to %0.1f ns after the bus edge before it,",
                                      assert_ns, release_ns));
  endtask

  // Time of the first rising core edge at or after a given time
  function automatic realtime core_edge_after(realtime t);
    longint edges;
    edges = longint'($ceil((t - core_rise_time) / period_ns));
    return core_rise_time + real'(edges) * period_ns;
  endfunction

  // The bridge raises its request one bus cycle after the address phase.
  // The reset ends so that the request rises between the last core edge
  // inside the reset and the first one after it, each at least 1 ns away.
  task automatic write_at_reset_release(logic [11:0] addr, logic [31:0] value);
    realtime request;
    realtime first_free;

    do begin
      @(posedge hclk);
      request    = $realtime + 2.0 * HCLK_NS;
      first_free = core_edge_after(request + 1.0);
    end while (first_free > request + period_ns - 1.0);
    note($sformatf("core reset ending as a write to %h crosses to the core clock", addr));
    write_in_core_reset(addr, value, 5.0, first_free - $realtime - 2.3 * period_ns);
  endtask

  task automatic test_core_reset();
    ahb_result_t r;
    ahb_result_t first;
    real         offset;
    int          length;
    bit          is_write;
    logic [31:0] value;

    set_latency(2, 16);
    fill_order = ORDER_RANDOM;
    inject_percent = 5;

    for (int i = 0; i < 16; i++) begin
      is_write = (i % 2 == 0);
      offset   = 1.7 + 9.6 * real'(i);
      length   = (i % 4 == 3) ? 12 : 2;
      value    = 32'h0000_A500 + i;

      // Reset landing at an offset from the address phase of an access
      start_traffic(1);
      write_reg(addr_shift_len(2), 32'h0000_0ACE);
      wait_core(rand_range(150, 400));
      note($sformatf("core reset of %0d cycles %0.1f ns after the address phase of a %s", length, offset,
                     is_write ? "write" : "read"));
      @(posedge hclk);
      fork
        ahb_at_edge(is_write, {20'h0, addr_shift_len(2)}, value, 3'd2, HTRANS_NONSEQ, r);
        begin
          @(posedge hclk);
          #(offset);
          pulse_core_reset(length);
        end
      join
      if (!is_write && !r.error && r.data !== 32'h0000_0ACE) begin
        fail($sformatf("read in flight at the core reset answered OKAY with %h", r.data));
      end
      wait_ahb_ready();
      expect_reg(addr_shift_len(2), 32'h0, "SHIFT_LEN written across the reset");
      wait_hclk(30);
      expect_reg(addr_shift_len(2), 32'h0, "SHIFT_LEN written across the reset, later");
      check_after_core_reset();

      // Reset alone in traffic, an access in the first cycle after it, and
      // ERROR while the core is held in reset
      start_traffic(1);
      wait_core(rand_range(150, 400));
      to_core_middle();
      length = rand_range(2, 20);
      note($sformatf("core reset of %0d cycles, access in the first cycle after it", length));
      assert_core_reset();
      if (length > 8) begin
        ahb(1'b0, {20'h0, ADDR_ID}, '0, r);
        if (!r.error) fail("read in core reset answered OKAY");
      end
      while (core_edge <= reset_assert_edge + length - 1) @(posedge clk_core);
      release_core_reset();
      ahb_at_edge(1'b1, {20'h0, addr_chain_len(2, 3)}, 32'h0000_0033, 3'd2, HTRANS_NONSEQ, first);
      if (!first.error) regs.write(addr_chain_len(2, 3), 32'h33);
      wait_ahb_ready();
      expect_reg(addr_chain_len(2, 3), first.error ? 32'h0 : 32'h33, "first access after the reset");
      check_after_core_reset();
      if (i % 4 == 0) check_config_regs();
    end

    // Short resets asserted just before the address phase of a write
    for (int i = 0; i < 2; i++) begin
      start_traffic(1);
      wait_core(rand_range(150, 400));
      write_at_reset_release(addr_chain_len(1, 2 + i), 32'h0000_C0DE ^ i);
      check_after_core_reset();
    end

    // Writes issued inside short core resets
    test_reset_access();

    start_traffic(2);
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: writes issued inside short core resets
  // ------------------------------------------------------------------------
  task automatic test_reset_access();
    real assert_ns;
    real release_ns;

    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 8; j++) begin
        assert_ns  = 1.0 + 4.0 * real'(i);
        release_ns = assert_ns + 1.3 + 3.0 * real'(j);
        wait_core(50);
        @(posedge hclk);
        write_in_core_reset(addr_shift_len(2), 32'h0000_0A00 + 16 * i + j, assert_ns, release_ns);
      end
    end
    check_after_core_reset();
  endtask

  // ------------------------------------------------------------------------
  // Test: fabric reset in mid-traffic (DR-6)
  // ------------------------------------------------------------------------
  task automatic test_fabric_reset();
    group_cfg_t  c;
    ahb_result_t r;
    logic [31:0] value;
    int          n;

    set_latency(2, 16);
    inject_percent = 5;
    c = cfg_uniform(3000, 2, 2, 3000);
    configure(0, c);
    c = cfg_uniform(2500, 2, 1, 2500);
    configure(1, c);
    c = cfg_uniform(1500, 2, 1, 1500);
    configure(2, c);
    c = cfg_uniform(1200, 2, 3, 1200);
    configure(3, c);
    start_groups(4'hF);
    wait_core(500);

    for (int i = 0; i < 10; i++) begin
      value = 32'h0000_0F00 + i;
      note($sformatf("fabric reset %0d hclk cycles after the address phase of a write", i % 5));

      // Write in flight, then hresetn for two or three cycles
      @(negedge hclk);
      hsel = 1'b1; haddr = {20'h0, addr_chain_len(i % 4, 7)}; hwrite = 1'b1; hsize = 3'd2; htrans = HTRANS_NONSEQ;
      n = 0;
      do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
      @(negedge hclk);
      hsel = 1'b0; htrans = HTRANS_IDLE; hwdata = value;
      repeat (i % 5) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (2 + i % 2) @(posedge hclk);

      // The first address phase after the reset is sampled
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_from_negedge(1'b1, {20'h0, addr_chain_len(i % 4, 6)}, value ^ 32'h55, 3'd2, HTRANS_NONSEQ, r);
      if (r.error) fail("first access after the fabric reset answered ERROR");
      else regs.write(addr_chain_len(i % 4, 6), value ^ 32'h55);
      ahb(1'b0, {20'h0, addr_chain_len(i % 4, 6)}, '0, r);
      if (r.error || r.data !== (value ^ 32'h55)) fail($sformatf("first write after the fabric reset reads back %h", r.data));

      // A write that reached the core side completes there
      ahb(1'b0, {20'h0, addr_chain_len(i % 4, 7)}, '0, r);
      if (r.data === value) begin
        regs.write(addr_chain_len(i % 4, 7), value);
      end else if (i % 5 >= 2) begin
        fail($sformatf("write in flight at the fabric reset lost (reads %h)", r.data));
      end else if (r.data !== regs.read(addr_chain_len(i % 4, 7))) begin
        fail($sformatf("write in flight at the fabric reset left %h", r.data));
      end
      wait_core(rand_range(100, 300));
      check_status("after a fabric reset");
    end
    check_config_regs();
    final_checks();
    check_config_regs();
  endtask

  // ------------------------------------------------------------------------
  // Test: bank coincidences (DR-1, and DR-10 at SLICE_DEPTH 3)
  // ------------------------------------------------------------------------
  task automatic wait_prefetch(logic [3:0] mask);
    bit done;
    do begin
      wait_core(16);
      done = 1'b1;
      for (int p = 0; p < PINS; p++) begin
        if (!mask[p / 8] || runs[p / 8] == null) continue;
        if (allowance[p] > 0 && requested[p] < SLOTS) done = 1'b0;
      end
      for (int p = 0; p < PINS; p++) if (pending[p].size() > 2) done = 1'b0;
      for (int g = 0; g < GROUPS; g++) if (mask[g] && !shifting(g)) done = 1'b0;
    end while (!done);
  endtask

  task automatic test_coincidence();
    set_latency(1, 24);
    fill_order = ORDER_BANK;
    batch = 12;
    inject_percent = 3;

    // Every pin starts at slot 0 together, so equal slot numbers meet
    configure(0, cfg_uniform(6144, 1, 0, 6144));
    configure(1, cfg_uniform(6144, 1, 0, 6144));
    configure(2, cfg_uniform(3072, 1, 0, 3072));
    configure(3, cfg_uniform(3072, 1, 0, 3072));
    start_groups(4'hF);
    wait_prefetch(4'hF);
    note("prefetch complete, underruns are errors from here");
    clear_underrun(4'hF);
    for (int g = 0; g < GROUPS; g++) strict_no_underrun[g] = 1'b1;
    wait_idle(4'hF);
    for (int g = 0; g < GROUPS; g++) strict_no_underrun[g] = 1'b0;
    check_status("after the coincidence runs");

    // Short runs that start together, with fills in bank order in bursts
    batch = 24;
    for (int round = 0; round < 3; round++) begin
      configure(0, cfg_uniform(96 + 32 * round, 2, 1, 96 + 32 * round));
      configure(1, cfg_uniform(96 + 32 * round, 2, 1, 96 + 32 * round));
      configure(2, cfg_uniform(64 + 32 * round, 2, 1, 64 + 32 * round));
      configure(3, cfg_uniform(64 + 32 * round, 2, 1, 64 + 32 * round));
      start_groups(4'hF);
      wait_idle(4'hF);
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: sustained workload and the two throughput figures
  // ------------------------------------------------------------------------
  task automatic test_workload();
    longint  remaining;
    longint  drain_start;
    real     drain;
    real     fill;
    realtime window_begin_ns;
    realtime window_end_ns;

    set_latency(8, 8);
    fill_order = ORDER_OLDEST;
    inject_percent = 2;
    streams.mode = MASK_SOME;

    configure(0, cfg_uniform(12288, 1, 0, 12288));
    configure(1, cfg_uniform(12288, 1, 0, 12288));
    configure(2, cfg_uniform(6144, 1, 0, 6144));
    configure(3, cfg_uniform(6144, 1, 0, 6144));
    start_groups(4'hF);
    wait_prefetch(4'hF);

    // The window opens on a quarter-rate rising edge
    while (cycle_position(2) != 0) @(posedge clk_core);
    for (int g = 0; g < GROUPS; g++) begin
      remaining = longint'(runs[g].cfg.shift_len - runs[g].position) * group_period(g);
      if (remaining < WINDOW + 64) fail($sformatf("group %0d has %0d core cycles left, too few for the window", g, remaining));
    end
    clear_underrun(4'hF);
    while (cycle_position(2) != 0) @(posedge clk_core);
    window_start    = core_edge;
    window_loads    = 0;
    window_waits    = 0;
    window_begin_ns = $realtime;
    note($sformatf("drain window opens at core edge %0d", window_start));

    // Controller stall, then a burst of at least 1,024 words
    wait_core(1024);
    stall_until = core_edge + 2900;
    wait_core(4);
    burst_state = 1;
    start_deadline(12000);
    while (burst_state != 3 && !past_deadline("the end of the fill burst")) @(posedge clk_core);
    if (burst_words < 1024) fail($sformatf("fill burst of %0d words, at least 1024 needed", burst_words));

    while (core_edge < window_start + WINDOW + 4) @(posedge clk_core);
    window_end_ns = $realtime;
    drain = real'(window_loads) * 1000.0 / real'(WINDOW);
    fill  = real'(burst_words) * 1000.0 / real'(burst_cycles);
    if (window_loads * 1000 % WINDOW == 0) $display("FIGURE drain_words_per_kcycle %0d", window_loads * 1000 / WINDOW);
    else $display("FIGURE drain_words_per_kcycle %0.2f", drain);
    if (burst_words == burst_cycles) $display("FIGURE fill_words_per_kcycle 1000");
    else $display("FIGURE fill_words_per_kcycle %0.2f", fill);
    $display("FIGURE drain_window_start_ns %0.0f", window_begin_ns);
    $display("FIGURE drain_window_end_ns %0.0f", window_end_ns);
    note($sformatf("%0d loads and %0d wait cycles in the window, burst of %0d words in %0d cycles",
                   window_loads, window_waits, burst_words, burst_cycles));
    if (window_loads * 1000 < 375 * WINDOW) fail("drain figure below 375 words per 1000 cycles");
    if (burst_words < burst_cycles) fail("fill figure below 1000 words per 1000 cycles");
    window_start = -1;
    check_status("after the window");
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: random configurations
  // ------------------------------------------------------------------------
  function automatic group_cfg_t random_cfg(int g);
    group_cfg_t c;
    c.shift_len = chance(20) ? rand_range(1, 40) : rand_range(30, 400);
    c.loads     = rand_range(1, 4);
    c.capture   = chance(30) ? 0 : rand_range(1, 15);
    for (int k = 0; k < 8; k++) begin
      case (rand32() % 6)
        0: c.chain_len[k] = 0;
        1: c.chain_len[k] = c.shift_len;
        2: c.chain_len[k] = c.shift_len + rand_range(1, 50);
        3: c.chain_len[k] = 32 * rand_range(1, 4);
        default: c.chain_len[k] = rand_range(1, c.shift_len);
      endcase
    end
    return c;
  endfunction

  task automatic test_random();
    logic [3:0] mask;
    longint     stop_edge;

    set_latency(rand_range(1, 6), rand_range(6, 60));
    fill_order = int'(rand32() % 3);
    batch = (fill_order == ORDER_BANK) ? rand_range(0, 16) : 0;
    req_ready_percent = rand_range(40, 100);
    gap_percent = rand_range(0, 30);
    inject_percent = rand_range(0, 20);
    ooo_percent = rand_range(0, 3);
    dup_percent = rand_range(0, 3);
    unrequested_percent = rand_range(0, 3);
    streams.mode = mask_mode_e'(rand32() % 2);
    note($sformatf("latency %0d to %0d, order %0d, req_ready %0d%%, gaps %0d%%, mismatches %0d%%",
                   lat_min, lat_max, fill_order, req_ready_percent, gap_percent, inject_percent));

    stop_edge = core_edge + 40000;
    while (core_edge < stop_edge) begin
      mask = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (runs[g] == null && core_edge > end_edge[g] + 30 && chance(60)) begin
          configure(g, random_cfg(g));
          mask[g] = 1'b1;
        end
      end
      if (chance(20)) mask = mask | 4'(rand32());
      if (mask != 0) start_groups(mask);
      case (rand32() % 8)
        0: check_status("random");
        1: stall_until = core_edge + rand_range(100, 1500);
        2: begin
          int p;
          p = int'(rand32() % PINS);
          pin_stall[p] = 1'b1;
          wait_core(rand_range(50, 800));
          pin_stall[p] = 1'b0;
        end
        3: clear_underrun(4'(rand32()));
        4: check_config_regs();
        default: wait_core(rand_range(20, 400));
      endcase
    end
    stall_until = 0;
    for (int p = 0; p < PINS; p++) pin_stall[p] = 1'b0;
    ooo_percent = 0;
    dup_percent = 0;
    unrequested_percent = 0;
    final_checks();
    check_config_regs();
  endtask

  // ------------------------------------------------------------------------
  // Tasks shared by the STATUS.FAIL tests
  // ------------------------------------------------------------------------
  // Scan-out pins of differing lengths, every one compared
  function automatic group_cfg_t status_cfg(int g, int scale);
    group_cfg_t c;
    int         len;
    len = ((g < 2) ? 256 : 128) * scale;
    c = cfg_uniform(len, 2, g + 1, 0);
    return with_chains(c, len, len - 3, 33, 0, len, len - 7, 64, 31 + g);
  endfunction

  // Every pin compared in every shift cycle, so one mismatch can be placed
  // on any sample edge of a run
  function automatic group_cfg_t full_cfg(int g, int half_len);
    int len;
    len = (g < 2) ? half_len : half_len / 2;
    return cfg_uniform(len, 1, 0, len);
  endfunction

  // FAIL of a read at a quiet point, where the counts leave one answer
  task automatic expect_fail_groups(logic [3:0] groups, string what);
    if (fails.fail_must(core_edge) != groups || fails.fail_may(core_edge) != groups) begin
      fail($sformatf("%s: the mismatches give FAIL %b to %b, the test needs %b", what, fails.fail_must(core_edge),
                     fails.fail_may(core_edge), groups));
    end
    check_status(what);
    if (last_status[STATUS_FAIL +: 4] !== groups) begin
      fail($sformatf("%s: STATUS.FAIL reads %b, expected %b", what, last_status[STATUS_FAIL +: 4], groups));
    end
  endtask

  // Polls STATUS after a core reset. The first read answered OKAY must show
  // every flag and FAIL cleared.
  task automatic first_status_after_reset(string what);
    ahb_result_t r;
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, {20'h0, ADDR_STATUS}, '0, r);
      if (!r.error) begin
        if (r.data !== 32'h0) fail($sformatf("%s: first STATUS answered OKAY reads %h", what, r.data));
        return;
      end
    end
    fail($sformatf("%s: fabric side still answers ERROR long after the core reset", what));
  endtask

  // Restarts the masked groups that are idle, with every pin compared
  task automatic keep_running(logic [3:0] mask, int half_len);
    logic [3:0] idle;
    idle = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (mask[g] && runs[g] == null) begin
        configure(g, full_cfg(g, half_len));
        idle[g] = 1'b1;
      end
    end
    if (idle == 0) return;
    start_groups(idle);
    start_deadline(4000);
    while (!past_deadline("groups shifting")) begin
      bit all;
      all = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (idle[g] && !shifting(g)) all = 1'b0;
      if (all) break;
      @(posedge clk_core);
    end
    wait_core(64);
  endtask

  // Waits for a mismatch on every masked group. A group can wait long for
  // its first slices while the pins below it prefetch.
  task automatic wait_counted(logic [3:0] mask);
    logic [3:0] counted;
    start_deadline(8000);
    do begin
      @(posedge clk_core);
      counted = fails.fail_must(core_edge);
    end while ((counted & mask) != mask && !past_deadline("a mismatch on every running group"));
  endtask

  // Core edges up to a later time, with the core clock running
  function automatic longint core_edge_at(realtime t);
    return core_edge + longint'($floor((t - core_rise_time) / period_ns));
  endfunction

  // Called at a falling bus edge. The access takes its address phase six
  // bus cycles later, and one mismatch of pin j is driven for the first
  // sample edge of its group at or after `offset` core edges from that
  // address phase. Returns the sample edge, or -1 where none was placed.
  task automatic access_with_mismatch(bit write, logic [11:0] addr, int j, int offset, output ahb_result_t r,
                                      output longint sample_edge);
    longint address_edge;
    longint origin;
    longint target;
    int     g;
    int     period;

    g = j / 4;
    period = group_period(g);
    address_edge = core_edge_at($realtime + 6.5 * HCLK_NS);
    origin = group_origin(g);
    target = address_edge + offset;
    sample_edge = -1;
    if (target >= origin) begin
      sample_edge = origin + (target - origin + period - 1) / period * period;
      if (sample_edge - period <= core_edge) sample_edge = -1;
    end
    mismatch_hit[j]  = 1'b0;
    mismatch_edge[j] = sample_edge;
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    ahb_from_negedge(write, {20'h0, addr}, '0, 3'd2, HTRANS_NONSEQ, r);
    if (r.address_edge != address_edge) begin
      note($sformatf("address phase at core edge %0d, %0d expected", r.address_edge, address_edge));
    end
    while (core_edge <= sample_edge + 1) @(posedge clk_core);
    mismatch_edge[j] = -1;
    if (!mismatch_hit[j]) sample_edge = -1;
  endtask

  // Outcomes of the placed mismatches by their core edge from the address phase
  localparam int TALLY_MIN = -14;
  localparam int TALLY_MAX = 28;
  int tally_seen [TALLY_MAX - TALLY_MIN + 1];
  int tally_trials [TALLY_MAX - TALLY_MIN + 1];

  function automatic void tally_clear();
    foreach (tally_seen[i]) begin
      tally_seen[i]   = 0;
      tally_trials[i] = 0;
    end
  endfunction

  function automatic void tally_add(longint distance, bit seen);
    if (distance < TALLY_MIN || distance > TALLY_MAX) return;
    tally_trials[distance - TALLY_MIN]++;
    if (seen) tally_seen[distance - TALLY_MIN]++;
  endfunction

  function automatic void tally_print(string what);
    string line;
    line = "";
    foreach (tally_trials[i]) begin
      if (tally_trials[i] > 0) line = {line, $sformatf(" %0d:%0d/%0d", i + TALLY_MIN, tally_seen[i], tally_trials[i])};
    end
    note($sformatf("%s, core edges from the address phase: seen/trials%s", what, line));
  endfunction

  // ------------------------------------------------------------------------
  // Test: STATUS.FAIL of each group
  // ------------------------------------------------------------------------
  task automatic test_fail_status();
    logic [15:0] pins;

    set_latency(2, 12);
    fill_order = ORDER_RANDOM;
    streams.mode = MASK_SOME;
    inject_percent = 20;

    // Each group failing alone while the others stream clean, on all its
    // scan-out pins or on one of them
    for (int g = 0; g < GROUPS; g++) begin
      pins = (g % 2 == 0) ? (16'hF << (4 * g)) : (16'h1 << (4 * g + g));
      note($sformatf("group %0d fails alone, pins %b", g, pins));
      mismatch_pins = pins;
      for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
      start_groups(4'hF);
      repeat (3) begin
        wait_core(rand_range(100, 300));
        check_status($sformatf("group %0d failing, mid-run", g));
      end
      wait_idle(4'hF);
      expect_fail_groups(4'b1 << g, $sformatf("group %0d failed alone", g));
      check_fail_counts();
      for (int j = 4 * g; j < 4 * g + 4; j++) clear_fail_count(j);
      expect_fail_groups(4'b0, $sformatf("group %0d cleared", g));
    end

    // Every group failing, then two at a time
    note("all groups fail");
    mismatch_pins = '1;
    for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
    start_groups(4'hF);
    repeat (3) begin
      wait_core(rand_range(100, 300));
      check_status("all groups failing, mid-run");
    end
    wait_idle(4'hF);
    expect_fail_groups(4'hF, "all groups failed");
    check_fail_counts();
    for (int j = 0; j < FAIL_PINS; j++) clear_fail_count(j);
    expect_fail_groups(4'h0, "all groups cleared");

    note("groups 1 and 2 fail");
    mismatch_pins = 16'h0FF0;
    for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
    start_groups(4'hF);
    wait_idle(4'hF);
    expect_fail_groups(4'b0110, "groups 1 and 2 failed");
    check_fail_counts();
    mismatch_pins = '1;
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: STATUS.FAIL as the counters are cleared one pin at a time
  // ------------------------------------------------------------------------
  task automatic test_fail_clear();
    logic [15:0] nonzero;
    int          order [GROUPS][4];
    int          group_order [GROUPS];
    int          bit_index;
    int          budget [FAIL_PINS];
    ahb_result_t r;

    set_latency(2, 10);
    fill_order = ORDER_RANDOM;
    streams.mode = MASK_NONE;
    inject_percent = 100;
    mismatch_pins = '1;

    for (int round = 0; round < 4; round++) begin
      // Counts of a single bit each, so that the last pin of a group holds
      // FAIL through one counter bit. In odd rounds one pin of each group
      // stays at 0, in round 3 the last one cleared.
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) begin
          order[g][i] = 4 * g + (i + round + g) % 4;
          bit_index = (4 * g + 3 * round + 5 * i) % ((g < 2) ? 12 : 11);
          budget[order[g][i]] = 1 << bit_index;
        end
        if (round % 2 == 1) budget[order[g][round == 3 ? 3 : 1]] = 0;
        group_order[g] = (g + round) % GROUPS;
      end
      for (int j = 0; j < FAIL_PINS; j++) mismatch_budget[j] = budget[j];
      note($sformatf("round %0d of single-bit counts", round));
      for (int g = 0; g < GROUPS; g++) configure(g, full_cfg(g, 2048));
      start_groups(4'hF);
      wait_idle(4'hF);
      for (int j = 0; j < FAIL_PINS; j++) begin
        if (fails.count_low(j, core_edge) != budget[j]) begin
          fail($sformatf("pin %0d was driven %0d mismatches, the test needs %0d", j, fails.count_low(j, core_edge),
                         budget[j]));
        end
      end
      check_fail_counts();
      nonzero = '0;
      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = budget[j] != 0;
      expect_fail_groups(fail_summary(nonzero), "single-bit counts");

      // Writes to STATUS.FAIL are ignored
      if (round % 2 == 0) begin
        ahb(1'b1, {20'h0, ADDR_STATUS}, 32'hFFFF_F000, r);
        if (r.error) fail("STATUS write answered ERROR");
        expect_fail_groups(fail_summary(nonzero), "after a write of ones to STATUS.FAIL");
        check_fail_counts();
      end

      // One pin at a time, the groups interleaved
      for (int i = 0; i < 4; i++) begin
        for (int n = 0; n < GROUPS; n++) begin
          int g;
          int j;
          g = (group_order[n] + i) % GROUPS;
          j = order[g][i];
          clear_fail_count(j);
          nonzero[j] = 1'b0;
          expect_fail_groups(fail_summary(nonzero), $sformatf("round %0d, FAIL_COUNT %0d cleared", round, j));
          check_fail_counts(16'h1 << j);
        end
      end
    end
    for (int j = 0; j < FAIL_PINS; j++) mismatch_budget[j] = -1;

    // Clears of an idle group's pins while the other groups count
    streams.mode = MASK_SOME;
    for (int target = 0; target < GROUPS; target += 3) begin
      note($sformatf("group %0d cleared while the others count", target));
      inject_percent = 30;
      mismatch_pins = 16'hF << (4 * target);
      configure(target, status_cfg(target, 1));
      start_groups(4'b1 << target);
      wait_idle(4'b1 << target);
      inject_percent = 10;
      mismatch_pins = ~(16'hF << (4 * target));
      for (int g = 0; g < GROUPS; g++) if (g != target) configure(g, status_cfg(g, 4));
      start_groups(~(4'b1 << target));
      wait_counted(~(4'b1 << target));
      for (int j = 4 * target; j < 4 * target + 4; j++) begin
        if (fails.count_low(j, core_edge) == 0) fail($sformatf("pin %0d made no mismatch before the clears", j));
      end
      for (int k = 0; k < 4; k++) begin
        clear_fail_count(4 * target + (k + 1) % 4);
        check_status($sformatf("group %0d pin %0d cleared", target, (k + 1) % 4));
        if (last_status[STATUS_FAIL + target] !== (k < 3)) begin
          fail($sformatf("STATUS.FAIL[%0d] reads %b after %0d of its pins were cleared", target,
                         last_status[STATUS_FAIL + target], k + 1));
        end
        if ((last_status[STATUS_FAIL +: 4] | (4'b1 << target)) !== 4'hF) begin
          fail($sformatf("STATUS.FAIL reads %b with every other group counting", last_status[STATUS_FAIL +: 4]));
        end
      end
      wait_idle(4'hF);
      check_fail_counts();
    end
    mismatch_pins = '1;
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: counts that meet a clear or a STATUS read
  // ------------------------------------------------------------------------
  task automatic test_status_coincidence();
    ahb_result_t r;
    logic [31:0] data;
    longint      sample_edge;
    int          pins [2];
    int          placed;

    set_latency(2, 8);
    fill_order = ORDER_OLDEST;
    streams.mode = MASK_NONE;
    inject_percent = 0;
    mismatch_pins = '1;
    pins = '{1, 10};

    // One mismatch placed at each core edge around a STATUS read of its
    // group, which holds no other count
    placed = 0;
    foreach (pins[n]) begin
      int j;
      int g;
      j = pins[n];
      g = j / 4;
      tally_clear();
      for (int offset = TALLY_MIN + 1; offset <= 16; offset++) begin
        keep_running(4'b0101, 1024);
        @(negedge hclk);
        access_with_mismatch(1'b0, ADDR_STATUS, j, offset, r, sample_edge);
        if (r.error) fail("STATUS read answered ERROR");
        check_fail_field(r.data, $sformatf("read with a mismatch %0d core edges after its address phase,", offset));
        if (sample_edge >= 0) begin
          placed++;
          tally_add(sample_edge - r.address_edge, r.data[STATUS_FAIL + g]);
          wait_core(8);
          expect_fail_groups(4'b1 << g, "after the placed mismatch");
          clear_fail_count(j);
          expect_fail_groups(4'b0, "after its clear");
        end
      end
      tally_print($sformatf("STATUS.FAIL reads with one mismatch of pin %0d", j));
    end
    if (placed < 40) fail($sformatf("only %0d mismatches were placed around STATUS reads", placed));

    // One mismatch placed at each core edge around a clear of its pin
    placed = 0;
    foreach (pins[n]) begin
      int j;
      int g;
      j = pins[n];
      g = j / 4;
      tally_clear();
      for (int offset = TALLY_MIN + 1; offset <= 16; offset++) begin
        keep_running(4'b0101, 1024);
        @(negedge hclk);
        access_with_mismatch(1'b1, addr_fail_count(j), j, offset, r, sample_edge);
        if (r.error) begin
          fail("FAIL_COUNT write answered ERROR");
        end else begin
          fail_base_high[j] = fail_events[j];
          fail_base_low[j]  = fail_events[j];
          fails.cleared(j, r.address_edge, r.done_edge);
        end
        wait_core(8);
        check_fail_count(j, data);
        check_status($sformatf("after a clear with a mismatch %0d core edges from its address phase,", offset));
        if (last_status[STATUS_FAIL + g] !== (data != 0)) begin
          fail($sformatf("STATUS.FAIL[%0d] reads %b with FAIL_COUNT %0d at %0d", g, last_status[STATUS_FAIL + g], j, data));
        end
        if (sample_edge >= 0) begin
          placed++;
          tally_add(sample_edge - r.address_edge, data != 0);
        end
        if (data != 0) clear_fail_count(j);
      end
      tally_print($sformatf("FAIL_COUNT %0d after a clear with one mismatch", j));
    end
    if (placed < 40) fail($sformatf("only %0d mismatches were placed around clears", placed));

    // Clears and reads of a pin that counts in every shift cycle, so that
    // many clears meet a count
    foreach (pins[n]) begin
      int j;
      int g;
      j = pins[n];
      g = j / 4;
      note($sformatf("clears of pin %0d while it counts in every shift cycle", j));
      keep_running(4'b0101, 1024);
      mismatch_pins = 16'h1 << j;
      inject_percent = 100;
      for (int i = 0; i < 24; i++) begin
        wait_core(rand_range(0, 7));
        clear_fail_count(j);
        if (i % 2 == 0) begin
          check_fail_count(j, data);
        end else begin
          check_status("pin counting after a clear");
        end
        keep_running(4'b0101, 1024);
      end
      inject_percent = 0;
      wait_core(16);
      check_fail_counts(16'h1 << j);
      check_status("after the counting pin stopped");
      clear_fail_count(j);
      expect_fail_groups(4'b0, "after the counting pin was cleared");
    end

    // Back-to-back STATUS reads and clears while every group counts
    note("STATUS reads while every group counts");
    wait_idle(4'hF);
    mismatch_pins = '1;
    streams.mode = MASK_SOME;
    inject_percent = 1;
    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 4));
    start_groups(4'hF);
    for (int i = 0; i < 60; i++) begin
      if (chance(25)) clear_fail_count(int'(rand32() % FAIL_PINS));
      check_status("reads while counting");
    end
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset alone with the groups failing
  // ------------------------------------------------------------------------
  task automatic test_status_core_reset();
    ahb_result_t r;
    int          length;
    real         lead;
    realtime     release_time;
    realtime     address_time;

    set_latency(2, 12);
    fill_order = ORDER_RANDOM;
    streams.mode = MASK_SOME;
    inject_percent = 10;
    mismatch_pins = '1;

    for (int i = 0; i < 8; i++) begin
      for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 4));
      start_groups(4'hF);
      wait_core(rand_range(300, 700));
      check_status("before the core reset");
      if (last_status[STATUS_FAIL +: 4] == 4'h0) fail("no group had failed before the core reset");
      length = rand_range(2, 16);
      lead   = 2.0 + 0.9 * real'(i);
      note($sformatf("core reset of %0d cycles, released %0.1f ns before a STATUS address phase", length, lead));

      // The reset ends inside the bus cycle whose closing edge takes the
      // STATUS address phase
      to_core_middle();
      assert_core_reset();
      while (core_edge <= reset_assert_edge + length - 1) @(posedge clk_core);
      @(negedge hclk);
      fork
        ahb_from_negedge(1'b0, {20'h0, ADDR_STATUS}, '0, 3'd2, HTRANS_NONSEQ, r);
        begin
          #(HCLK_NS / 2.0 - lead);
          end_core_reset();
          release_time = $realtime;
        end
        begin
          @(posedge hclk);
          address_time = $realtime;
        end
      join
      if (release_time >= address_time) fail("core reset released after the address phase it should precede");
      if (!r.error) fail($sformatf("STATUS read in the first bus cycle after the core reset answered OKAY with %h", r.data));
      first_status_after_reset("core reset alone");
      check_fail_counts();
      expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the core reset");
      for (int g = 0; g < GROUPS; g++) if (runs[g] != null) fail("group armed across a core reset");
      if (i % 4 == 3) check_config_regs();
    end

    // Counting resumes after the last reset
    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 1));
    start_groups(4'hF);
    wait_idle(4'hF);
    expect_fail_groups(4'hF, "after a run that follows the core resets");
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: fabric reset alone with the groups failing
  // ------------------------------------------------------------------------
  task automatic test_status_fabric_reset();
    ahb_result_t r;
    int          n;
    int          failing;

    set_latency(2, 16);
    fill_order = ORDER_RANDOM;
    streams.mode = MASK_SOME;
    inject_percent = 5;
    mismatch_pins = '1;
    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 16));
    start_groups(4'hF);
    wait_core(400);

    failing = 0;
    for (int i = 0; i < 10; i++) begin
      note($sformatf("fabric reset of %0d cycles%s", 2 + i % 2, (i % 2 == 1) ? " with a STATUS read in flight" : ""));
      if (i == 5) clear_fail_count(0);

      // A STATUS read in flight in odd rounds
      @(negedge hclk);
      if (i % 2 == 1) begin
        hsel = 1'b1; haddr = {20'h0, ADDR_STATUS}; hwrite = 1'b0; hsize = 3'd2; htrans = HTRANS_NONSEQ;
        n = 0;
        do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
        @(negedge hclk);
        hsel = 1'b0; htrans = HTRANS_IDLE;
        repeat (i % 4) @(posedge hclk);
        @(negedge hclk);
      end
      hresetn = 1'b0;
      repeat (2 + i % 2) @(posedge hclk);

      // The address phase in the first cycle after the release is taken
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_from_negedge(1'b0, {20'h0, ADDR_STATUS}, '0, 3'd2, HTRANS_NONSEQ, r);
      if (r.error) begin
        fail("STATUS read in the first bus cycle after the fabric reset answered ERROR");
      end else begin
        if (r.data[31:16] != 0) fail($sformatf("STATUS reads %h, unused bits set", r.data));
        check_fail_field(r.data, "first read after the fabric reset,");
        if (r.data[STATUS_FAIL +: 4] != 0) failing++;
      end
      check_fail_counts();
      check_status("after the fabric reset");
      wait_core(rand_range(100, 300));
    end
    if (failing < 8) fail($sformatf("only %0d reads after a fabric reset saw a failing group", failing));
    wait_idle(4'hF);
    expect_fail_groups(4'hF, "after the fabric resets");
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset in scan test
  // ------------------------------------------------------------------------
  task automatic stop_core_clock();
    core_stop = 1'b1;
    wait (core_stopped);
  endtask

  task automatic start_core_clock();
    core_stop = 1'b0;
    wait (!core_stopped);
  endtask

  // Ports that hold their core-reset values with the clock stopped
  function automatic void check_reset_ports(bit ready, string when);
    string problem;
    problem = "";
    if (fill_ready !== ready) problem = {problem, $sformatf(" fill_ready %b", fill_ready)};
    if (req_valid !== 1'b0) problem = {problem, $sformatf(" req_valid %b", req_valid)};
    if (req_pin !== 5'd0 || req_addr !== 12'd0) problem = {problem, $sformatf(" req_pin %0d req_addr %h", req_pin, req_addr)};
    for (int g = 0; g < GROUPS; g++) begin
      if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0 || se_w[g] !== 1'b0 || sclk_w[g] !== 1'b0) begin
        problem = {problem, $sformatf(" group %0d stim %h stim_oe %h se %b sclk %b", g, stim_w[g], oe_w[g], se_w[g], sclk_w[g])};
      end
    end
    if (problem != "") fail($sformatf("%s:%s", when, problem));
  endfunction

  // The tester's sequence: clock stopped low, test_mode 1 with test_se 0, a
  // pulse on rst_core_n, test-mode cycles, clock stopped again and
  // test_mode back to 0. test_mode moves only with hclk low as well, so
  // that the fabric clock mux makes no edge.
  task automatic scan_core_reset(int test_cycles);
    stop_core_clock();
    @(negedge fabric_clock);
    #1.0;
    scan_clocks = 1'b1;
    test_se     = 1'b0;
    test_mode   = 1'b1;
    #(1.0 + 0.1 * real'(rand32() % 40));

    rst_core_n = 1'b0;
    on_core_reset();
    #0.5;
    check_reset_ports(1'b0, "scan reset asserted");
    #(2.0 + 0.1 * real'(rand32() % 200));
    check_reset_ports(1'b0, "scan reset held");
    rst_core_n = 1'b1;
    #0.5;
    check_reset_ports(1'b1, "scan reset released");
    #(1.0 + 0.1 * real'(rand32() % 100));
    check_reset_ports(1'b1, "scan reset released, before the next core edge");
    release_edge  = core_edge + 1;
    core_in_reset = 1'b0;

    start_core_clock();
    for (int n = 0; n < test_cycles; n++) begin
      #(period_ns / 4.0);
      check_reset_ports(1'b1, $sformatf("test-mode core cycle %0d after the scan reset, clock high", n + 1));
      @(negedge clk_core);
      #(period_ns / 4.0);
      check_reset_ports(1'b1, $sformatf("test-mode core cycle %0d after the scan reset, clock low", n + 1));
      @(posedge clk_core);
    end

    stop_core_clock();
    @(negedge fabric_clock);
    #1.0;
    test_mode    = 1'b0;
    forget_phase();
    release_edge = core_edge - 8;
    scan_clocks  = 1'b0;
    #1.0;
    start_core_clock();
  endtask

  // Bits of a pin used so far in the current run, or -1 without a run
  function automatic int run_bits(int g, int k);
    if (runs[g] == null) return -1;
    return int'(runs[g].bits_used[k]);
  endfunction

  // Waits for the next core edge at which pin 8g, and with it every pin of
  // a group whose chains equal SHIFT_LEN, starts a slice
  task automatic next_slice_start(int g);
    int bits;
    bits = run_bits(g, 0);
    start_deadline(2000);
    while (run_bits(g, 0) >= 0 && (run_bits(g, 0) == bits || run_bits(g, 0) % SLICE_BITS != 1)
           && !past_deadline("a slice start")) @(posedge clk_core);
  endtask

  task automatic test_scan_reset();
    localparam int TRIALS = 32;
    longint boundary;
    int     group;
    int     offset;

    set_latency(2, 8);
    fill_order = ORDER_OLDEST;
    req_ready_percent = 100;
    streams.mode = MASK_SOME;
    inject_percent = 5;
    mismatch_pins = '1;

    // Each trial stops the clock a few core cycles after the pins of group
    // 2 or 3 start a slice, one to eight slices into the run. The eight pins
    // of a group lie in eight different banks and move one bank further with
    // each slice, so the trials put the refill reads of every bank in
    // flight at the pulse. The stop follows the third core edge of a
    // quarter-rate cycle, which is not a half-rate edge, with every request
    // taken: across a pulse that no clock edge separates, the design's own
    // assertions compare values from before the pulse with those after it,
    // and at a half-rate edge or with a request waiting they would fail.
    for (int trial = 0; trial <= TRIALS; trial++) begin
      for (int g = 0; g < GROUPS; g++) configure(g, full_cfg(g, 1024));
      if (trial == TRIALS) begin
        start_groups(4'hF);
        break;
      end

      // Quarter-rate groups first, so that every group streams soon
      start_groups(4'b1100);
      start_deadline(4000);
      while (!(shifting(2) && shifting(3)) && !past_deadline("groups 2 and 3 streaming")) @(posedge clk_core);
      start_groups(4'b0011);
      start_deadline(4000);
      while (!(shifting(0) && shifting(1)) && !past_deadline("groups 0 and 1 streaming")) @(posedge clk_core);

      group  = 2 + trial % 2;
      offset = 6 + 4 * (trial / 16);
      for (int n = 0; n <= (trial / 2) % 8; n++) next_slice_start(group);
      boundary = core_edge;
      while (core_edge < boundary + offset || (core_edge - origin_quarter) % 4 != 3) @(posedge clk_core);
      for (int g = 0; g < GROUPS; g++) if (!shifting(g)) fail($sformatf("group %0d not streaming at the scan reset", g));
      if (trial % 8 == 0) note($sformatf("scan reset trial %0d", trial));
      scan_core_reset(rand_range(3, 16));

      // Functional again: the next run is configured over the bus and
      // checked on every port
      first_status_after_reset("scan reset");
      check_fail_counts(16'h1 << (trial % FAIL_PINS));
      if (trial % 8 == 7) begin
        check_fail_counts();
        check_config_regs();
        expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the scan reset");
      end
    end
    wait_idle(4'hF);
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Processes of the release 1.2 tests
  // ------------------------------------------------------------------------
  // Each of these tests runs in an initial block of its own. The simulator
  // inlines every task call into the process that makes it, and one process
  // holding every test compiles far more slowly than several smaller ones.
  int separate_test = 0;
  bit separate_done = 1'b0;

  task automatic run_separately(int number);
    separate_done = 1'b0;
    separate_test = number;
    wait (separate_done);
  endtask

  task automatic separate_end();
    separate_test = 0;
    separate_done = 1'b1;
  endtask

  initial forever begin
    wait (separate_test == 1);
    test_fail_status();
    separate_end();
  end

  initial forever begin
    wait (separate_test == 2);
    test_fail_clear();
    separate_end();
  end

  initial forever begin
    wait (separate_test == 3);
    test_status_coincidence();
    separate_end();
  end

  initial forever begin
    wait (separate_test == 4);
    test_status_core_reset();
    separate_end();
  end

  initial forever begin
    wait (separate_test == 5);
    test_status_fabric_reset();
    separate_end();
  end

  initial forever begin
    wait (separate_test == 6);
    test_scan_reset();
    separate_end();
  end

  // ------------------------------------------------------------------------
  // Several tests in one run
  // ------------------------------------------------------------------------
  // +test= may name several tests, separated by commas. Each one after the
  // first starts from both resets, with the knobs of a fresh run.
  string test_list[$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic next_test();
    wait_idle(4'hF);
    set_latency(4, 4);
    req_ready_percent   = 100;
    gap_percent         = 0;
    fill_order          = ORDER_OLDEST;
    batch               = 0;
    ooo_percent         = 0;
    dup_percent         = 0;
    unrequested_percent = 0;
    inject_pins         = '1;
    inject_percent      = 0;
    stall_until         = 0;
    keep_stale          = 1'b0;
    forced_ooo_pin      = -1;
    forced_ooo_slot     = 0;
    streams.mode        = MASK_SOME;
    mismatch_pins       = '1;
    stale.delete();
    for (int p = 0; p < PINS; p++) begin
      pin_stall[p] = 1'b0;
      pin_allow[p] = -1;
    end
    for (int g = 0; g < GROUPS; g++) strict_no_underrun[g] = 1'b0;
    for (int j = 0; j < FAIL_PINS; j++) begin
      mismatch_budget[j] = -1;
      mismatch_edge[j]   = -1;
    end

    to_core_middle();
    assert_core_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_core(3);
    release_core_reset();
    wait_ahb_ready();
  endtask

  // ------------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    verbose = $test$plusargs("verbose");
    rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) rng = 1;
    streams = new(seed);
    split_tests(test_name);
    watchdog_ns = 0.0;
    foreach (test_list[i]) watchdog_ns += (test_list[i] == "fails") ? 3.0e6 : 1.5e6;
    options_read = 1'b1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    bring_up();
    foreach (test_list[i]) begin
      if (i > 0) next_test();
      case (test_list[i])
        "registers":           test_registers();
        "chains":              test_chains();
        "fails":               test_fails();
        "underrun":            test_underrun();
        "fill_order":          test_fill_order();
        "reset_fills":         test_reset_fills();
        "core_reset":          test_core_reset();
        "reset_access":        test_reset_access();
        "fabric_reset":        test_fabric_reset();
        "coincidence":         test_coincidence();
        "workload":            test_workload();
        "random":              test_random();
        "fail_status":         run_separately(1);
        "fail_clear":          run_separately(2);
        "status_coincidence":  run_separately(3);
        "status_core_reset":   run_separately(4);
        "status_fabric_reset": run_separately(5);
        "scan_reset":          run_separately(6);
        default:               fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end

    $display("FIGURE cycles %0d", core_edge);
    $display("%0d fill words, %0d requests, %0d dropped words, %0d core resets", fills_taken, requests_taken,
             drop_events, core_resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (options_read);
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
