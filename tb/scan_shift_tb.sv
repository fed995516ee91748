// ==========================================================================
// scan_shift_tb.sv : scan shift, scan-test reset and a functional run
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  import sds_model::*;

`ifdef SDS_SLICE_DEPTH
  localparam int BUILD_DEPTH = `SDS_SLICE_DEPTH;
`else
  localparam int BUILD_DEPTH = 2;
`endif

  localparam real        HCLK_NS       = 20.0;
  localparam real        HCLK_START    = 3.17;
  localparam real        CORE_START    = 1.3;
  localparam real        SHIFT_NS      = 40.0;
  localparam int         MAX_ERRORS    = 40;
  localparam int         IDLE_CYCLES   = 10;
  localparam int         SHIFT_CYCLES  = 300;
  localparam int         LATENCY_MIN   = 2;
  localparam int         LATENCY_MAX   = 8;
  localparam int         MISMATCH_PPM  = 30000;
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ------------------------------------------------------------------------
  // Run options and random numbers
  // ------------------------------------------------------------------------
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
  logic    fabric_clock = 1'b0;
  longint  core_edge = 0;
  realtime core_rise_time = 0.0;
  real     core_period = SHIFT_NS;
  bit      core_stop = 1'b1;
  bit      core_stopped = 1'b0;

  // The edge counter moves before the clock rises, so a process woken by
  // the edge sees its index. The clock starts stopped, and a stop holds it
  // low after a whole period.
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
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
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

  logic        test_mode = 1'b1;
  logic        test_se = 1'b0;
  logic [7:0]  test_si = '0;
  logic [7:0]  test_so;
  wire         hclk_port;

  // The hclk port is held low in scan test, where the fabric side runs on
  // the core clock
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
    .test_mode  (test_mode),
    .test_se    (test_se),
    .test_si    (test_si),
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
  bit          scan_phase = 1'b1;
  int          mismatches [FAIL_PINS];

  // Divided-clock phase, taken from the first forwarded-clock edge of each
  // rate, since the test-mode cycles leave the dividers in any state
  bit          half_known = 1'b0;
  bit          quarter_known = 1'b0;
  longint      half_origin = 0;
  longint      quarter_origin = 0;

  bit          idle_reported [GROUPS];
  int          underrun_waits [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]           = null;
      resp_drive[g]     = '0;
      idle_reported[g]  = 1'b0;
      underrun_waits[g] = 0;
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

  // ------------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------------
  // No chain is stitched in the RTL, so test_so stays 0 in every mode
  bit so_reported = 1'b0;

  function automatic void check_scan_out(string when);
    if (test_so !== 8'h00 && !so_reported) begin
      fail($sformatf("test_so is %b %s", test_so, when));
      so_reported = 1'b1;
    end
  endfunction

  always @(test_so) if (checks_on) check_scan_out("after a change");

  always @(negedge clk_core) begin
    if (checks_on) check_scan_out(test_se ? "in scan shift" : "with test_se 0");
  end

  // Ports that hold their core-reset values, fill_ready aside. After a run
  // the idle request port holds its last request instead.
  function automatic void check_reset_ports(bit ready, string when, bit after_reset = 1'b1);
    string problem;
    problem = "";
    if (fill_ready !== ready) problem = {problem, $sformatf(" fill_ready %b", fill_ready)};
    if (req_valid !== 1'b0) problem = {problem, $sformatf(" req_valid %b", req_valid)};
    if (after_reset && (req_pin !== 5'd0 || req_addr !== 12'd0)) begin
      problem = {problem, $sformatf(" req_pin %0d req_addr %h", req_pin, req_addr)};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0 || se_w[g] !== 1'b0 || sclk_w[g] !== 1'b0) begin
        problem = {problem, $sformatf(" group %0d stim %h stim_oe %h se %b sclk %b", g, stim_w[g], oe_w[g], se_w[g], sclk_w[g])};
      end
    end
    if (problem != "") fail($sformatf("%s:%s", when, problem));
  endfunction

  // ------------------------------------------------------------------------
  // Group monitors
  // ------------------------------------------------------------------------
  // A forwarded clock rises only with the core clock, on an edge of its
  // divided clock, and a quarter-rate edge is a half-rate edge
  task automatic sclk_rose(int g);
    if (!checks_on || scan_phase) return;
    if ($realtime != core_rise_time) fail($sformatf("group %0d: sclk rose away from a core edge", g));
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
  // falling edge that follows the start of each group cycle. A wait after
  // the first shift of a run is an underrun.
  task automatic classify(int g);
    group_run r;
    if (!checks_on || scan_phase || !phase_known(g) || cycle_position(g) != 0 || sclk_w[g] === 1'b1) return;
    r = runs[g];
    if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0) begin
      fail($sformatf("group %0d: stim %h stim_oe %h without a pulse", g, stim_w[g], oe_w[g]));
    end
    if (se_w[g] === 1'b1) begin
      if (ended(r)) fail($sformatf("group %0d: wait cycle without a run", g));
      else if (r.next_cycle() != CYCLE_SHIFT) fail($sformatf("group %0d: wait cycle inside the capture cycles", g));
      else if (r.shifted) underrun_waits[g]++;
    end else if (se_w[g] === 1'b0) begin
      if (!ended(r) && r.shifted && !idle_reported[g]) begin
        fail($sformatf("group %0d: idle in load %0d at position %0d", g, r.load, r.position));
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
  // expected value but for some counted mismatches, and the others random
  // values.
  task automatic sclk_fell(int g);
    group_run   r;
    logic [1:0] s;
    logic [2:0] c;
    logic [3:0] drive;
    int         j;
    bit         inject;

    if (!checks_on || scan_phase) return;
    r = runs[g];
    drive = 4'(rand32());
    if (ended(r)) begin
      fail($sformatf("group %0d: sclk pulse without a run", g));
    end else if (se_w[g] === 1'b0) begin
      if (r.next_cycle() != CYCLE_CAPTURE) fail($sformatf("group %0d: capture cycle at shift %0d", g, r.position));
      if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0) fail($sformatf("group %0d: stim %h stim_oe %h in a capture cycle", g, stim_w[g], oe_w[g]));
      r.advance();
    end else if (se_w[g] !== 1'b1) begin
      fail($sformatf("group %0d: pulse with se %b", g, se_w[g]));
    end else if (r.next_cycle() != CYCLE_SHIFT) begin
      fail($sformatf("group %0d: shift cycle at capture position %0d", g, r.position));
    end else begin
      for (int k = 0; k < 4; k++) begin
        s = r.stim_expected(streams, k);
        if (stim_w[g][k] !== s[0] || oe_w[g][k] !== s[1]) begin
          fail($sformatf("group %0d pin %0d: stim %b stim_oe %b in load %0d at shift %0d, expected %b %b",
                         g, k, stim_w[g][k], oe_w[g][k], r.load, r.position, s[0], s[1]));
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
  // Every request is taken at once and answered in request order after 2
  // to 8 core cycles. The controller sleeps in scan test.
  typedef struct {
    logic [11:0] addr;
    logic [63:0] data;
    longint      due;
  } fill_word_t;

  fill_word_t  pending [$];
  int unsigned requested [PINS];
  int          allowance [PINS];
  bit          offered = 1'b0;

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
    w.addr = req_addr;
    w.data = streams.word(p, requested[p]);
    w.due  = core_edge + rand_range(LATENCY_MIN, LATENCY_MAX);
    pending.push_back(w);
    requested[p]++;
    allowance[p]--;
  endtask

  always @(posedge clk_core) begin
    if (checks_on && !scan_phase && rst_core_n) begin
      if (offered && fill_ready === 1'b1) void'(pending.pop_front());
      if (req_valid === 1'b1 && req_ready) take_request();
      offered = pending.size() > 0 && pending[0].due <= core_edge;
      fill_valid <= offered;
      if (offered) begin
        fill_addr <= pending[0].addr;
        fill_data <= pending[0].data;
      end
      req_ready <= 1'b1;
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
    @(negedge fabric_clock);
    hsel   = 1'b1;
    haddr  = {20'h0, addr};
    hwrite = write;
    hsize  = 3'd2;
    htrans = HTRANS_NONSEQ;
    n = 0;
    do begin
      @(posedge fabric_clock);
      n++;
    end while (hreadyout !== 1'b1 && n < 100);
    @(negedge fabric_clock);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    n = 0;
    do begin
      @(posedge fabric_clock);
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

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    bit          error;
    ahb(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of %s answered ERROR", what));
    else if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Scan test
  // ------------------------------------------------------------------------
  task automatic stop_core_clock();
    core_stop = 1'b1;
    wait (core_stopped);
  endtask

  task automatic start_core_clock();
    core_stop = 1'b0;
    wait (!core_stopped);
  endtask

  // Test-mode cycles with test_se 0 and the ports quiet, checked in both
  // halves of each cycle
  task automatic quiet_cycles(int count, string what);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      check_reset_ports(1'b1, $sformatf("%s, cycle %0d, clock high", what, n + 1));
      @(negedge clk_core);
      #(core_period / 4.0);
      check_reset_ports(1'b1, $sformatf("%s, cycle %0d, clock low", what, n + 1));
    end
  endtask

  // Power-up in test mode: core reset with the clock stopped, then idle
  // cycles at the shift rate. The fabric side is cleared by the same cycles.
  // Both resets fall after time zero, so that a random start sees an edge.
  task automatic power_up();
    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #(CORE_START + 4.0);
    checks_on = 1'b1;
    check_reset_ports(1'b0, "power-up reset");
    #(10.0 + 0.1 * real'(rand32() % 100));
    rst_core_n = 1'b1;
    #0.5;
    check_reset_ports(1'b1, "power-up reset released");
    start_core_clock();
    quiet_cycles(IDLE_CYCLES, "test mode after power-up");
    hresetn = 1'b1;
  endtask

  // test_se and test_si move in the low half of the clock, away from both
  // edges, or while it is stopped
  task automatic scan_shift();
    note($sformatf("scan shift of %0d cycles", SHIFT_CYCLES));
    if (core_stopped) begin
      test_se = 1'b1;
      test_si = 8'(rand32());
      start_core_clock();
    end else begin
      @(negedge clk_core);
      #(core_period / 4.0);
      test_se = 1'b1;
      test_si = 8'(rand32());
    end
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge clk_core);
      #(core_period / 4.0);
      test_si = 8'(rand32());
    end
    stop_core_clock();
    #(core_period / 4.0);
    test_se = 1'b0;
    test_si = '0;
  endtask

  // The controller drops its requests with the core reset, and slices are
  // numbered from it
  task automatic model_reset();
    pending.delete();
    for (int p = 0; p < PINS; p++) begin
      requested[p] = 0;
      allowance[p] = 0;
    end
    offered    = 1'b0;
    fill_valid = 1'b0;
    req_ready  = 1'b0;
    streams.core_reset();
    regs.reset();
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]           = null;
      idle_reported[g]  = 1'b0;
      underrun_waits[g] = 0;
    end
    foreach (mismatches[j]) mismatches[j] = 0;
    half_known    = 1'b0;
    quarter_known = 1'b0;
  endtask

  // Clock stopped low and test_mode raised with hclk low, in the middle of
  // a run. The pulse that test_mode cuts short on a forwarded clock is not
  // judged.
  task automatic enter_scan_test();
    stop_core_clock();
    @(negedge fabric_clock);
    #1.0;
    scan_phase  = 1'b1;
    fill_valid  = 1'b0;
    req_ready   = 1'b0;
    test_mode   = 1'b1;
    core_period = SHIFT_NS;
    #1.0;
  endtask

  // Pulse on rst_core_n with the clock stopped low and test_se 0, a few
  // test-mode cycles, the clock stopped again and test_mode back to 0.
  // The synchronizer needs two core edges after the pulse to stay released
  // once test_mode falls. test_mode moves with hclk low, so the fabric
  // clock mux makes no edge.
  task automatic scan_core_reset(int test_cycles);
    #(1.0 + 0.1 * real'(rand32() % 40));
    rst_core_n = 1'b0;
    model_reset();
    #0.5;
    check_reset_ports(1'b0, "scan reset asserted");
    #(2.0 + 0.1 * real'(rand32() % 200));
    check_reset_ports(1'b0, "scan reset held");
    rst_core_n = 1'b1;
    #0.5;
    check_reset_ports(1'b1, "scan reset released, before the next core edge");

    start_core_clock();
    quiet_cycles(test_cycles, "test mode after the scan reset");
    stop_core_clock();

    @(negedge fabric_clock);
    #1.0;
    test_mode   = 1'b0;
    scan_phase  = 1'b0;
    core_period = period_ns;
    #1.0;
    start_core_clock();
  endtask

  // Fabric reset, since scan shift leaves the fabric side in any state,
  // then every register at its reset value
  task automatic functional_start();
    logic [31:0] data;
    bit          error;
    @(negedge fabric_clock);
    hresetn = 1'b0;
    repeat (4) @(posedge fabric_clock);
    @(negedge fabric_clock);
    hresetn = 1'b1;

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
    check_reset_ports(1'b1, "functional after the scan reset");

    expect_reg(ADDR_STATUS, 32'h0, "STATUS after the scan reset");
    expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the scan reset");
    for (int j = 0; j < FAIL_PINS; j++) expect_reg(addr_fail_count(j), 32'h0, $sformatf("FAIL_COUNT %0d after the scan reset", j));
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(addr_shift_len(g), 32'h0, $sformatf("SHIFT_LEN %0d after the scan reset", g));
      expect_reg(addr_loads(g), 32'h0, $sformatf("LOADS %0d after the scan reset", g));
      expect_reg(addr_capture(g), 32'h0, $sformatf("CAPTURE %0d after the scan reset", g));
      for (int k = 0; k < 8; k++) expect_reg(addr_chain_len(g, k), 32'h0, $sformatf("CHAIN_LEN %0d.%0d after the scan reset", g, k));
    end
  endtask

  // ------------------------------------------------------------------------
  // Functional run
  // ------------------------------------------------------------------------
  // Short runs with padded, unpadded, empty and oversized chains
  function automatic group_cfg_t run_cfg(int g, int loads);
    group_cfg_t c;
    int         length;
    length = 37 + 21 * g;
    c = cfg_uniform(length, loads, 1 + g % 3, length);
    c.chain_len[1] = 33;
    c.chain_len[2] = 0;
    c.chain_len[3] = length + 40;
    c.chain_len[5] = 7 + g;
    c.chain_len[6] = 32;
    c.chain_len[7] = 0;
    return c;
  endfunction

  // The runs are made before the START write, since no group moves before
  // it has crossed
  task automatic start_runs(int loads);
    group_cfg_t c;
    for (int g = 0; g < GROUPS; g++) begin
      c = run_cfg(g, loads);
      write_reg(addr_shift_len(g), c.shift_len);
      write_reg(addr_loads(g), c.loads);
      write_reg(addr_capture(g), c.capture);
      for (int k = 0; k < 8; k++) write_reg(addr_chain_len(g, k), c.chain_len[k]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(addr_shift_len(g), regs.read(addr_shift_len(g)), $sformatf("SHIFT_LEN %0d", g));
      expect_reg(addr_capture(g), regs.read(addr_capture(g)), $sformatf("CAPTURE %0d", g));
      expect_reg(addr_chain_len(g, 3), regs.read(addr_chain_len(g, 3)), $sformatf("CHAIN_LEN %0d.3", g));
    end
    for (int g = 0; g < GROUPS; g++) begin
      runs[g] = new(g, regs.cfg(g), streams);
      for (int k = 0; k < 8; k++) allowance[8 * g + k] = slices_per_run(regs.cfg(g), k);
    end
    write_reg(ADDR_CTRL, 32'hF);
  endtask

  // Every group some slices into its run
  task automatic wait_streaming(int slices);
    longint deadline;
    bit     streaming;
    deadline = core_edge + 4000;
    do begin
      @(posedge clk_core);
      streaming = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        if (ended(runs[g]) || runs[g].slices_started(0) < slices) streaming = 1'b0;
      end
    end while (!streaming && core_edge < deadline);
    if (!streaming) fail("the groups never streamed together");
  endtask

  // Runs to their end, then requests, counters and STATUS against the model
  task automatic finish_runs(string what);
    longint               deadline;
    bit                   done;
    logic [FAIL_PINS-1:0] nonzero;
    logic [3:0]           underrun;

    deadline = core_edge + 6000;
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (!ended(runs[g])) done = 1'b0;
    end while (!done && core_edge < deadline);
    if (!done) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!ended(runs[g])) fail($sformatf("%s: group %0d stopped in load %0d at position %0d", what, g, runs[g].load, runs[g].position));
      end
    end
    repeat (32) @(posedge clk_core);

    for (int p = 0; p < PINS; p++) begin
      if (requested[p] != streams.next_slice[p] || allowance[p] != 0) begin
        fail($sformatf("%s: pin %0d requested %0d slices, its run uses %0d", what, p, requested[p], streams.next_slice[p]));
      end
    end
    if (pending.size() != 0) fail($sformatf("%s: %0d requests not filled at the end", what, pending.size()));
    for (int j = 0; j < FAIL_PINS; j++) begin
      nonzero[j] = mismatches[j] > 0;
      expect_reg(addr_fail_count(j), mismatches[j], $sformatf("%s: FAIL_COUNT %0d", what, j));
    end
    for (int g = 0; g < GROUPS; g++) underrun[g] = underrun_waits[g] > 0;
    expect_reg(ADDR_STATUS, {16'h0, fail_summary(nonzero), 4'h0, underrun, 4'h0}, {what, ": STATUS"});
    expect_reg(ADDR_FILL_DROPS, 32'h0, {what, ": FILL_DROPS"});
    check_reset_ports(1'b1, {what, ", after its end"}, 1'b0);
    note($sformatf("%s done, %0d mismatches counted, underrun waits %0d %0d %0d %0d", what,
                   mismatches.sum(), underrun_waits[0], underrun_waits[1], underrun_waits[2], underrun_waits[3]));
  endtask

  // ------------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) rng = 1;
    streams = new(seed);
    options_read = 1'b1;
    $display("scan shift bench, seed %0d, SLICE_DEPTH %0d, core period %0.3f ns", seed, BUILD_DEPTH, period_ns);

    // Scan test from power-up, then a run
    power_up();
    scan_shift();
    scan_core_reset(rand_range(2, 9));
    functional_start();
    start_runs(2);
    finish_runs("run after the first scan test");

    // Scan test entered in the middle of a run, with slices in the pin
    // buffers and on the lanes, then another run
    start_runs(40);
    wait_streaming(3);
    enter_scan_test();
    scan_shift();
    scan_core_reset(rand_range(2, 9));
    functional_start();
    start_runs(2);
    finish_runs("run after the second scan test");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (options_read);
    #(1.0e6);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
