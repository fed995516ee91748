// ==========================================================================
// fill_burst_tb.sv : drain rate under bank-clustered and held-back fills
// ==========================================================================

`timescale 1ns/1ps

module fill_burst_tb;
  import sds_model::*;

`ifdef SDS_SLICE_DEPTH
  localparam int BUILD_DEPTH = `SDS_SLICE_DEPTH;
`else
  localparam int BUILD_DEPTH = 2;
`endif

  localparam real        HCLK_NS       = 20.0;
  localparam real        HCLK_START    = 3.17;
  localparam real        CORE_START    = 1.3;
  localparam int         MAX_ERRORS    = 40;
  localparam int         SHIFT_LEN     = 9000;
  localparam int         SETTLE        = 3000;
  localparam int         STALL_START   = 1000;
  localparam int         STALL_MARGIN  = 8;
  localparam int         LATENCY_MIN   = 1;
  localparam int         LATENCY_MAX   = 40;
  localparam int         SEND_MIN      = 200;
  localparam int         SEND_MAX      = 800;
  localparam int         STALL_MIN     = 20;
  localparam int         STALL_MAX     = 300;
  localparam int         STATUS_PERIOD = 1024;
  localparam int         MISMATCH_PPM  = 2000;
  localparam int         LONE_LEN      = 4096;
  localparam int         RELEASE_MIN   = 1;
  localparam int         RELEASE_MAX   = 16;
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // The window is 94 quarter-rate slice periods of 128 core cycles, so a
  // run without wait cycles counts exactly 375 slices per 1000 core cycles
  // whatever the phase of the groups. A window of 12,000 cycles would read
  // 374.7 or 375.3 without a wait.
  localparam int         WINDOW        = 94 * 128;

  // ------------------------------------------------------------------------
  // Run options and random numbers
  // ------------------------------------------------------------------------
  string       test_name = "fill_burst";
  int unsigned seed = 1;
  real         period_ns = 8.51;
  bit          options_read = 1'b0;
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

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic    clk_core = 1'b0;
  logic    hclk = 1'b0;
  longint  core_edge = 0;
  realtime core_rise_time = 0.0;

  // The edge counter moves before the clock rises, so a process woken by
  // the edge sees its index
  initial begin
    wait (options_read);
    #(CORE_START);
    forever begin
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
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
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
  logic        req_ready = 1'b1;
  logic [4:0]  req_pin;
  logic [11:0] req_addr;

  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic [3:0]  g0_stim, g1_stim, g2_stim, g3_stim;
  logic [3:0]  g0_stim_oe, g1_stim_oe, g2_stim_oe, g3_stim_oe;
  logic        g0_se, g1_se, g2_se, g3_se;
  logic        g0_sclk, g1_sclk, g2_sclk, g3_sclk;
  logic [3:0]  resp_drive [GROUPS];
  logic [7:0]  test_so;

  namaka_sds dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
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
    .hready     (hreadyout),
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
    .test_mode  (1'b0),
    .test_se    (1'b0),
    .test_si    (8'h00),
    .test_so    (test_so)
  );

  logic [3:0] stim_w [GROUPS];
  logic [3:0] oe_w [GROUPS];
  logic       se_w [GROUPS];
  logic       sclk_w [GROUPS];

  assign stim_w = '{g0_stim, g1_stim, g2_stim, g3_stim};
  assign oe_w   = '{g0_stim_oe, g1_stim_oe, g2_stim_oe, g3_stim_oe};
  assign se_w   = '{g0_se, g1_se, g2_se, g3_se};
  assign sclk_w = '{g0_sclk, g1_sclk, g2_sclk, g3_sclk};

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
  group_run    runs [GROUPS];
  bit          checks_on = 1'b0;
  int          mismatches [FAIL_PINS];

  // Divided-clock phase, taken from the first forwarded-clock edge of each rate
  bit          half_known = 1'b0;
  bit          quarter_known = 1'b0;
  longint      half_origin = 0;
  longint      quarter_origin = 0;

  // Group cycles
  longint      rise_edge [GROUPS];
  longint      first_shift_edge [GROUPS];
  bit          idle_reported [GROUPS];
  longint      wait_cycles [GROUPS];
  longint      wait_spells [GROUPS];
  longint      last_wait_edge [GROUPS];

  // Drain window
  longint      window_start = -1;
  longint      window_loads = 0;
  longint      window_waits = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]             = null;
      resp_drive[g]       = '0;
      rise_edge[g]        = -1;
      first_shift_edge[g] = -1;
      idle_reported[g]    = 1'b0;
      wait_cycles[g]      = 0;
      wait_spells[g]      = 0;
      last_wait_edge[g]   = -1;
    end
    foreach (mismatches[j]) mismatches[j] = 0;
  end

  function automatic int group_period(int g);
    return (g < 2) ? 2 : 4;
  endfunction

  function automatic bit phase_known(int g);
    return (g < 2) ? half_known : quarter_known;
  endfunction

  function automatic int cycle_position(int g);
    longint origin;
    origin = (g < 2) ? half_origin : quarter_origin;
    return int'(((core_edge - origin) % group_period(g) + group_period(g)) % group_period(g));
  endfunction

  // A handle is never tested and used in one expression, because both
  // sides of || may be evaluated
  function automatic bit ended(group_run r);
    if (r == null) return 1'b1;
    return r.done();
  endfunction

  function automatic bit shifted(int g);
    if (runs[g] == null) return 1'b0;
    return runs[g].shifted;
  endfunction

  function automatic bit in_window(longint e);
    return window_start >= 0 && e >= window_start && e < window_start + WINDOW;
  endfunction

  // ------------------------------------------------------------------------
  // Group monitors
  // ------------------------------------------------------------------------
  // A forwarded clock rises only with the core clock, on an edge of its
  // divided clock, and a quarter-rate edge is a half-rate edge
  task automatic sclk_rose(int g);
    if (!checks_on) return;
    if ($realtime != core_rise_time) fail($sformatf("group %0d: sclk rose away from a core edge", g));
    rise_edge[g] = core_edge;
    if (!phase_known(g)) begin
      if (g < 2) begin
        half_origin = core_edge;
        half_known  = 1'b1;
      end else begin
        quarter_origin = core_edge;
        quarter_known  = 1'b1;
      end
      if (half_known && quarter_known && (quarter_origin - half_origin) % 2 != 0) begin
        fail($sformatf("quarter-rate edge at core edge %0d is not a half-rate edge", quarter_origin));
      end
    end else if (cycle_position(g) != 0) begin
      fail($sformatf("group %0d: sclk rose at core edge %0d, off its divided clock", g, core_edge));
    end
  endtask

  // Wait and idle cycles show no pulse, so they are classified at the core
  // falling edge that follows the start of each group cycle
  task automatic classify(int g);
    group_run r;
    if (!checks_on || !phase_known(g) || cycle_position(g) != 0 || sclk_w[g] === 1'b1) return;
    r = runs[g];
    if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0) begin
      fail($sformatf("group %0d: stim %h stim_oe %h without a pulse", g, stim_w[g], oe_w[g]));
    end
    if (se_w[g] === 1'b1) begin
      if (ended(r)) begin
        fail($sformatf("group %0d: wait cycle without a run", g));
      end else if (r.shifted) begin
        if (wait_spells[g] == 0) begin
          fail($sformatf("group %0d: wait cycle at shift %0d of %0d, core edge %0d", g, r.position, r.cfg.shift_len,
                         core_edge));
        end
        if (last_wait_edge[g] != core_edge - group_period(g)) wait_spells[g]++;
        last_wait_edge[g] = core_edge;
        wait_cycles[g]++;
        if (in_window(core_edge)) window_waits++;
      end
    end else if (se_w[g] === 1'b0) begin
      if (!ended(r) && r.shifted && !idle_reported[g]) begin
        fail($sformatf("group %0d: idle at shift %0d of %0d", g, r.position, r.cfg.shift_len));
        idle_reported[g] = 1'b1;
      end
    end else begin
      fail($sformatf("group %0d: se is %b", g, se_w[g]));
    end
  endtask

  always @(negedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) classify(g);
  end

  // The ports are sampled at the falling edge of sclk, and the response for
  // the sample that ends the cycle is driven there. Compared bits carry the
  // expected value but for a few counted mismatches, and the others random
  // values.
  task automatic sclk_fell(int g);
    group_run   r;
    logic [1:0] s;
    logic [2:0] c;
    logic [3:0] drive;
    int         j;
    bit         inject;

    if (!checks_on) return;
    r = runs[g];
    drive = 4'(rand32());
    if (ended(r)) begin
      fail($sformatf("group %0d: sclk pulse without a run", g));
    end else if (se_w[g] !== 1'b1) begin
      fail($sformatf("group %0d: pulse with se %b at shift %0d, CAPTURE is 0", g, se_w[g], r.position));
    end else if (r.next_cycle() != CYCLE_SHIFT) begin
      fail($sformatf("group %0d: shift cycle at capture position %0d", g, r.position));
    end else begin
      for (int k = 0; k < 4; k++) begin
        s = r.stim_expected(streams, k);
        if (stim_w[g][k] !== s[0] || oe_w[g][k] !== s[1]) begin
          fail($sformatf("group %0d pin %0d: stim %b stim_oe %b at bit %0d, expected %b %b",
                         g, k, stim_w[g][k], oe_w[g][k], r.bits_used[k], s[0], s[1]));
        end
      end
      for (int k = 4; k < 8; k++) begin
        c = r.compare_expected(streams, k);
        j = 4 * g + k - 4;
        if (c[0] && !c[2]) begin
          inject = (rand32() % 1000000) < MISMATCH_PPM;
          drive[k - 4] = c[1] ^ inject;
          if (inject) mismatches[j]++;
        end
      end
      if (!r.shifted) first_shift_edge[g] = rise_edge[g];
      if (in_window(rise_edge[g])) begin
        for (int k = 0; k < 8; k++) begin
          if (uses_bit(r.cfg, k, r.position) && r.bits_used[k] % SLICE_BITS == 0) window_loads++;
        end
      end
      r.advance();
    end
    resp_drive[g] <= drive;
  endtask

  always @(posedge g0_sclk) sclk_rose(0);
  always @(posedge g1_sclk) sclk_rose(1);
  always @(posedge g2_sclk) sclk_rose(2);
  always @(posedge g3_sclk) sclk_rose(3);
  always @(negedge g0_sclk) sclk_fell(0);
  always @(negedge g1_sclk) sclk_fell(1);
  always @(negedge g2_sclk) sclk_fell(2);
  always @(negedge g3_sclk) sclk_fell(3);

  // ------------------------------------------------------------------------
  // Pattern-memory controller
  // ------------------------------------------------------------------------
  // Every request is taken at once and its word is ready 1 to 40 core
  // cycles later. Each pin's words go out in request order. Among the ready
  // words the oldest on the bank of the last word sent goes first, then the
  // oldest on the next bank up, so words arrive clustered by bank, most of
  // all after a stall.
  typedef struct {
    logic [11:0] addr;
    logic [63:0] data;
    longint      due;
    longint      order;
    int unsigned slice;
    bit          released;
  } fill_word_t;

  fill_word_t  pending [PINS][$];
  int unsigned requested [PINS];
  int          allowance [PINS];
  longint      request_order = 0;
  int          offer_pin = -1;
  int          last_bank = 0;
  longint      stall_from = 0;
  longint      stall_until = 0;
  longint      stall_start = -1;
  bit          hold_back = 1'b0;

  // Statistics of the fill stream
  longint      fills_taken = 0;
  longint      stalls = 0;
  longint      streak = 0;
  longint      longest_streak = 0;
  int          least_margin = SLOTS;

  initial begin
    for (int p = 0; p < PINS; p++) begin
      requested[p] = 0;
      allowance[p] = 0;
    end
  end

  task automatic take_request();
    fill_word_t w;
    int         p;
    p = int'(req_pin);
    if (addr_pin(req_addr) != p) fail($sformatf("request pin %0d with address %h of pin %0d", p, req_addr, addr_pin(req_addr)));
    if (req_addr != slot_addr(p, int'(requested[p] % SLOTS))) begin
      fail($sformatf("pin %0d requested slot %0d, expected slot %0d", p, addr_slot(req_addr), requested[p] % SLOTS));
    end
    if (allowance[p] <= 0) fail($sformatf("pin %0d requested more slices than its run uses", p));
    w.addr     = req_addr;
    w.data     = streams.word(p, requested[p]);
    w.due      = core_edge + rand_range(LATENCY_MIN, LATENCY_MAX);
    w.order    = request_order++;
    w.slice    = requested[p];
    w.released = !hold_back;
    pending[p].push_back(w);
    requested[p]++;
    allowance[p]--;
  endtask

  // Filled slices not yet started, over the pins with words still to come.
  // A stall of 300 cycles uses fewer than five slices of a half-rate pin.
  function automatic void check_margin();
    int filled;
    for (int p = 0; p < PINS; p++) begin
      if (runs[p / 8] == null || allowance[p] + pending[p].size() == 0) continue;
      filled = int'(requested[p]) - pending[p].size() - int'(runs[p / 8].slices_started(p % 8));
      if (filled < least_margin) least_margin = filled;
      if (filled < STALL_MARGIN) fail($sformatf("stall with pin %0d holding %0d filled slices", p, filled));
    end
  endfunction

  // With hold_back set, a word waits until the slice SLICE_DEPTH - 1
  // before it has started to shift, which frees a holding entry, and is
  // then sent 1 to 16 cycles later. Each read of a lone pin then starts at
  // a random phase of the half-rate window. Reads that follow a parallel
  // load would all come at one phase.
  task automatic release_words();
    group_run r;
    int       k;
    longint   due;
    for (int p = 0; p < PINS; p++) begin
      if (pending[p].size() == 0 || pending[p][0].released) continue;
      r = runs[p / 8];
      k = p % 8;
      if (r == null || pending[p][0].slice + 2 > r.first[k] + r.slices_started(k) + regs.depth) continue;
      due = core_edge + rand_range(RELEASE_MIN, RELEASE_MAX);
      if (pending[p][0].due < due) pending[p][0].due = due;
      pending[p][0].released = 1'b1;
    end
  endtask

  task automatic choose_offer();
    int pick;
    int best;
    int distance;

    fill_valid <= 1'b0;
    offer_pin = -1;

    // Stalls start some time after every group has shifted, and each one
    // needs every pin to hold enough filled slices to shift through it, so
    // that a wait cycle is the design's own and not the controller's
    if (stall_start >= 0 && core_edge >= stall_start) begin
      if (core_edge >= stall_until) begin
        stall_from  = core_edge + rand_range(SEND_MIN, SEND_MAX);
        stall_until = stall_from + rand_range(STALL_MIN, STALL_MAX);
      end
      if (core_edge == stall_from) begin
        stalls++;
        check_margin();
      end
      if (core_edge >= stall_from) return;
    end

    pick = -1;
    best = BANKS;
    for (int p = 0; p < PINS; p++) begin
      if (pending[p].size() == 0 || !pending[p][0].released || pending[p][0].due > core_edge) continue;
      distance = (addr_bank(pending[p][0].addr) - last_bank + BANKS) % BANKS;
      if (distance < best || (distance == best && pending[p][0].order < pending[pick][0].order)) begin
        best = distance;
        pick = p;
      end
    end
    if (pick < 0) return;

    streak = (best == 0) ? streak + 1 : 1;
    if (streak > longest_streak) longest_streak = streak;
    offer_pin  = pick;
    last_bank  = addr_bank(pending[pick][0].addr);
    fill_valid <= 1'b1;
    fill_addr  <= pending[pick][0].addr;
    fill_data  <= pending[pick][0].data;
  endtask

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n) begin
      if (fill_valid && fill_ready === 1'b1 && offer_pin >= 0) begin
        void'(pending[offer_pin].pop_front());
        fills_taken++;
      end else if (fill_valid && fill_ready !== 1'b1) begin
        fail("fill_ready low outside core reset");
      end
      if (req_valid === 1'b1 && req_ready) take_request();
      if (hold_back) release_words();
      choose_offer();
    end
  end

  // ------------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------------
  // Inputs move at falling hclk edges. Returns after the rising edge that
  // ends the data phase.
  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error);
    int n;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = {20'h0, addr};
    hwrite = write;
    hsize  = 3'd2;
    htrans = HTRANS_NONSEQ;
    n = 0;
    do begin
      @(posedge hclk);
      n++;
    end while (hreadyout !== 1'b1 && n < 100);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    n = 0;
    do begin
      @(posedge hclk);
      n++;
    end while (hreadyout !== 1'b1 && n < 100);
    if (n >= 100) fail($sformatf("AHB access to %h hangs", addr));
    rdata = hrdata;
    error = hresp !== 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("write of %h to %h answered ERROR", data, addr));
    regs.write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Steps of the test
  // ------------------------------------------------------------------------
  task automatic bring_up();
    logic [31:0] data;
    bit          error;
    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    repeat (4) @(posedge hclk);
    checks_on = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge clk_core);
    #(period_ns / 2.0);
    rst_core_n = 1'b1;

    // ID gives the slice depth of the build
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, ADDR_ID, '0, data, error);
      if (!error) break;
    end
    if (error || data[31:8] !== {ID_CODE, ID_VERSION} || !(data[7:0] inside {8'd2, 8'd3})) begin
      fail($sformatf("ID reads %h%s", data, error ? " with ERROR" : ""));
    end else begin
      regs.depth = int'(data[7:0]);
      if (regs.depth != BUILD_DEPTH) note($sformatf("ID gives SLICE_DEPTH %0d, the bench was built for %0d", regs.depth, BUILD_DEPTH));
    end
  endtask

  // The runs are made before the write, since no group moves before START
  // has crossed
  task automatic start_all(int shift_len, logic [7:0] active);
    for (int g = 0; g < GROUPS; g++) begin
      write_reg(addr_shift_len(g), shift_len);
      write_reg(addr_loads(g), 1);
      write_reg(addr_capture(g), 0);
      for (int k = 0; k < 8; k++) write_reg(addr_chain_len(g, k), active[k] ? shift_len : 0);
    end
    for (int g = 0; g < GROUPS; g++) begin
      runs[g] = new(g, regs.cfg(g), streams);
      for (int k = 0; k < 8; k++) allowance[8 * g + k] = slices_per_run(regs.cfg(g), k);
    end
    write_reg(ADDR_CTRL, 32'hF);
  endtask

  // WAITING may lag the first shift by a few group cycles, and UNDERRUN is
  // never set by the wait cycles before it
  bit status_reported = 1'b0;

  task automatic poll_status();
    logic [31:0] data;
    longint      address_edge;
    bit          waiting;
    address_edge = core_edge;
    read_reg(ADDR_STATUS, data);
    waiting = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (data[8 + g] === 1'b1 && first_shift_edge[g] >= 0 && first_shift_edge[g] < address_edge - 64 && !ended(runs[g])) begin
        waiting = 1'b1;
      end
    end
    if ((data[7:4] !== 4'h0 || waiting) && !status_reported) begin
      fail($sformatf("STATUS reads %h at core edge %0d, UNDERRUN or WAITING set after the groups started shifting",
                     data, address_edge));
      status_reported = 1'b1;
    end
  endtask

  task automatic wait_until(longint target_edge);
    longint next_poll;
    next_poll = core_edge + STATUS_PERIOD;
    while (core_edge < target_edge) begin
      if (core_edge >= next_poll) begin
        poll_status();
        next_poll = core_edge + STATUS_PERIOD;
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // The quarter-rate runs take four core cycles a shift
  task automatic wait_runs_end(int shift_len);
    longint deadline;
    longint next_poll;
    bit     all_ended;
    deadline = core_edge + 4 * shift_len + 4000;
    next_poll = core_edge + STATUS_PERIOD;
    do begin
      repeat (64) @(posedge clk_core);
      if (core_edge >= next_poll) begin
        poll_status();
        next_poll = core_edge + STATUS_PERIOD;
      end
      all_ended = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (!ended(runs[g])) all_ended = 1'b0;
    end while (!all_ended && core_edge < deadline);
    if (!all_ended) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!ended(runs[g])) fail($sformatf("runs did not end: group %0d at shift %0d of %0d, core edge %0d", g,
                                            runs[g].position, runs[g].cfg.shift_len, core_edge));
      end
    end
    repeat (64) @(posedge clk_core);
  endtask

  task automatic check_totals();
    logic [15:0] nonzero;
    for (int p = 0; p < PINS; p++) begin
      if (requested[p] != streams.next_slice[p] || pending[p].size() != 0) begin
        fail($sformatf("pin %0d requested %0d slices with %0d not filled, its run uses %0d", p, requested[p],
                       pending[p].size(), streams.next_slice[p]));
      end
    end
    for (int j = 0; j < FAIL_PINS; j++) begin
      nonzero[j] = mismatches[j] > 0;
      expect_reg(addr_fail_count(j), saturate(mismatches[j]), $sformatf("FAIL_COUNT %0d", j));
    end
    expect_reg(ADDR_STATUS, {16'h0, fail_summary(nonzero), 12'h000}, "STATUS after the runs");
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS");
  endtask

  task automatic test_fill_burst();
    longint      deadline;
    longint      last_start;
    longint      total_waits;
    int          least_ahead;
    bit          all_shifting;
    real         drain;

    start_all(SHIFT_LEN, 8'hFF);

    // Every group streaming
    deadline = core_edge + 4000;
    do begin
      @(posedge clk_core);
      all_shifting = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (first_shift_edge[g] < 0) all_shifting = 1'b0;
    end while (!all_shifting && core_edge < deadline);
    if (!all_shifting) begin
      fail("the groups never streamed together");
      return;
    end
    last_start = 0;
    for (int g = 0; g < GROUPS; g++) if (first_shift_edge[g] > last_start) last_start = first_shift_edge[g];
    note($sformatf("first shifts at core edges %0d %0d %0d %0d", first_shift_edge[0], first_shift_edge[1],
                   first_shift_edge[2], first_shift_edge[3]));
    stall_start = last_start + STALL_START;

    // Drain window
    wait_until(last_start + SETTLE);
    least_ahead = SLOTS;
    for (int p = 0; p < PINS; p++) begin
      if (int'(requested[p] - runs[p / 8].slices_started(p % 8)) < least_ahead) begin
        least_ahead = int'(requested[p] - runs[p / 8].slices_started(p % 8));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (runs[g].position + (WINDOW + 64) / group_period(g) > SHIFT_LEN) fail($sformatf("group %0d ends inside the window", g));
    end
    window_start = core_edge;
    note($sformatf("window of %0d core cycles opens at core edge %0d, every pin %0d or more slices requested ahead",
                   WINDOW, window_start, least_ahead));
    wait_until(window_start + WINDOW + 8);
    drain = real'(window_loads) * 1000.0 / real'(WINDOW);
    if (window_loads * 1000 % WINDOW == 0) $display("FIGURE drain_slices_per_kcycle %0d", window_loads * 1000 / WINDOW);
    else $display("FIGURE drain_slices_per_kcycle %0.2f", drain);
    $display("FIGURE wait_cycles_in_window %0d", window_waits);
    if (window_loads * 1000 < 375 * WINDOW) begin
      fail($sformatf("%0d slices in %0d core cycles, %0.2f per 1000, below 375", window_loads, WINDOW, drain));
    end

    wait_runs_end(SHIFT_LEN);

    total_waits = 0;
    for (int g = 0; g < GROUPS; g++) total_waits += wait_cycles[g];
    $display("FIGURE wait_cycles %0d", total_waits);
    note($sformatf("wait cycles after the first shift by group: %0d %0d %0d %0d, in %0d %0d %0d %0d spells",
                   wait_cycles[0], wait_cycles[1], wait_cycles[2], wait_cycles[3],
                   wait_spells[0], wait_spells[1], wait_spells[2], wait_spells[3]));
    note($sformatf("%0d fill words, %0d stalls with %0d or more filled slices on every pin, longest run of words on one bank %0d",
                   fills_taken, stalls, least_margin, longest_streak));

    check_totals();
  endtask

  // One scan-in and one scan-out pin in each group (pins 0 and 4), so each
  // lane has a single pin to read from. The controller holds every word
  // back until its slice can be read.
  task automatic test_lone_pin();
    longint deadline;
    int     injected;
    bit     all_shifting;

    hold_back = 1'b1;
    start_all(LONE_LEN, 8'h11);

    deadline = core_edge + 4000;
    do begin
      @(posedge clk_core);
      all_shifting = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (first_shift_edge[g] < 0) all_shifting = 1'b0;
    end while (!all_shifting && core_edge < deadline);
    for (int g = 0; g < GROUPS; g++) begin
      if (first_shift_edge[g] < 0) fail($sformatf("group %0d: no shift by core edge %0d", g, core_edge));
    end
    note($sformatf("first shifts at core edges %0d %0d %0d %0d", first_shift_edge[0], first_shift_edge[1],
                   first_shift_edge[2], first_shift_edge[3]));

    wait_runs_end(LONE_LEN);
    injected = 0;
    foreach (mismatches[j]) injected += mismatches[j];
    note($sformatf("wait cycles after the first shift by group: %0d %0d %0d %0d, %0d fill words, %0d mismatches driven",
                   wait_cycles[0], wait_cycles[1], wait_cycles[2], wait_cycles[3], fills_taken, injected));
    check_totals();
  endtask

  // ------------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "fill_burst";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) rng = 1;
    streams = new(seed);
    options_read = 1'b1;
    $display("fill burst bench, test %s, seed %0d, SLICE_DEPTH %0d, core period %0.3f ns", test_name, seed, BUILD_DEPTH,
             period_ns);

    bring_up();
    if (test_name == "fill_burst") test_fill_burst();
    else if (test_name == "lone_pin") test_lone_pin();
    else fail($sformatf("unknown test %s", test_name));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Room for the quarter-rate runs and their start
  initial begin
    wait (options_read);
    #(60000.0 * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
