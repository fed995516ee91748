// ==========================================================================
// scan_reset_tb.sv : core resets in scan test at every core phase
// ==========================================================================

`timescale 1ns/1ps

module scan_reset_tb;
  import sds_model::*;

  localparam real        HCLK_NS       = 20.0;
  localparam real        HCLK_START    = 3.17;
  localparam real        CORE_START    = 1.3;
  localparam int         MAX_ERRORS    = 20;
  localparam int         TRIALS        = 16;
  localparam int         SHIFT_LEN     = 64;
  localparam int         SHORT_LOADS   = 2;
  localparam int         LATENCY       = 4;
  localparam int         DROPS         = 2;
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // The interrupted runs are long enough that every pin keeps requesting
  // up to its limit of slots ahead, so the request port is busy at the stop
  localparam int         LONG_LOADS    = 256;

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

  // The edge counter moves before the clock rises, so a process woken by
  // the edge sees its index. A stop holds the clock low after a whole
  // period.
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

  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [7:0]  test_so;
  wire         hclk_port;

  // The hclk port is held low in scan test, where the fabric side runs on
  // the core clock, and the bus is idle there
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
  reg_model    regs = new(2);
  group_run    runs [GROUPS];
  bit          checks_on = 1'b0;
  bit          scan_phase = 1'b0;
  bit          quarter_known = 1'b0;
  longint      quarter_origin = 0;
  int          slice_ends [GROUPS];
  longint      slice_end_edge [GROUPS];
  bit          first_compare [FAIL_PINS];
  int          mismatches [FAIL_PINS];
  int          inject_percent = 3;

  // Position of a core edge in the quarter-rate cycle, 0 at its rising edge
  function automatic int position(longint e);
    return int'(((e - quarter_origin) % 4 + 4) % 4);
  endfunction

  // A handle is never tested and used in one expression, because both
  // sides of || may be evaluated
  function automatic bit ended(group_run r);
    if (r == null) return 1'b1;
    return r.done();
  endfunction

  // ------------------------------------------------------------------------
  // Group monitors
  // ------------------------------------------------------------------------
  // The ports are sampled at the falling edge of sclk, and the response for
  // the sample that ends the cycle is driven there
  task automatic sclk_fell(int g);
    group_run   r;
    logic [1:0] s;
    logic [2:0] c;
    logic [3:0] drive;
    int         j;
    bit         inject;

    // The pulse cut short when test_mode takes the group clock low
    if (scan_phase || !checks_on) return;
    r = runs[g];
    drive = 4'(rand32());
    if (ended(r)) begin
      fail($sformatf("group %0d: sclk pulse without a run", g));
    end else if (se_w[g] === 1'b0) begin
      if (r.next_cycle() != CYCLE_CAPTURE) fail($sformatf("group %0d: capture cycle at shift %0d", g, r.position));
      if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0) fail($sformatf("group %0d: stim %h stim_oe %h in a capture cycle", g, stim_w[g], oe_w[g]));
      r.advance();
    end else begin
      if (r.next_cycle() != CYCLE_SHIFT) fail($sformatf("group %0d: shift cycle at capture position %0d", g, r.position));
      for (int k = 0; k < 4; k++) begin
        s = r.stim_expected(streams, k);
        if (stim_w[g][k] !== s[0] || oe_w[g][k] !== s[1]) begin
          fail($sformatf("group %0d pin %0d: stim %b stim_oe %b at bit %0d of the run, expected %b %b",
                         g, k, stim_w[g][k], oe_w[g][k], r.bits_used[k], s[0], s[1]));
        end
      end
      for (int k = 4; k < 8; k++) begin
        c = r.compare_expected(streams, k);
        j = 4 * g + k - 4;
        if (c[0] && !c[2]) begin
          inject = first_compare[j] || chance(inject_percent);
          first_compare[j] = 1'b0;
          drive[k - 4] = c[1] ^ inject;
          if (inject) mismatches[j]++;
        end
      end
      if (r.bits_used[0] % SLICE_BITS == SLICE_BITS - 1) begin
        slice_ends[g]++;
        slice_end_edge[g] = core_edge;
      end
      r.advance();
    end
    resp_drive[g] <= drive;
  endtask

  // A forwarded clock rises only with the core clock, and a quarter-rate
  // edge is a half-rate edge
  task automatic sclk_rose(int g);
    if (!checks_on) return;
    if (scan_phase) begin
      fail($sformatf("group %0d: sclk rose in scan test", g));
      return;
    end
    if ($realtime != core_rise_time) fail($sformatf("group %0d: sclk rose away from a core edge", g));
    if (g >= 2) begin
      quarter_origin = core_edge;
      quarter_known  = 1'b1;
    end else if (quarter_known && position(core_edge) % 2 != 0) begin
      fail($sformatf("group %0d: half-rate edge at quarter-rate position %0d", g, position(core_edge)));
    end
  endtask

  always @(negedge g0_sclk) sclk_fell(0);
  always @(negedge g1_sclk) sclk_fell(1);
  always @(negedge g2_sclk) sclk_fell(2);
  always @(negedge g3_sclk) sclk_fell(3);
  always @(posedge g0_sclk) sclk_rose(0);
  always @(posedge g1_sclk) sclk_rose(1);
  always @(posedge g2_sclk) sclk_rose(2);
  always @(posedge g3_sclk) sclk_rose(3);

  // ------------------------------------------------------------------------
  // Pattern-memory controller
  // ------------------------------------------------------------------------
  typedef struct {
    logic [11:0] addr;
    logic [63:0] data;
    longint      due;
    int          pin;
  } fill_word_t;

  fill_word_t  pending [$];
  int unsigned requested [PINS];
  int          allowance [PINS];
  logic [11:0] last_filled [PINS];
  bit          has_filled [PINS];
  int          held_slice [PINS];
  int          drops_wanted = 0;
  int          drops_taken = 0;
  bit          offer_dropped = 1'b0;
  int          offer_index = -1;
  longint      ready_low_from = -1;

  // Request held with req_ready low at the last edge
  bit          request_waiting = 1'b0;
  logic [4:0]  waiting_pin = '0;
  logic [11:0] waiting_addr = '0;

  task automatic controller_reset();
    pending.delete();
    for (int p = 0; p < PINS; p++) begin
      requested[p]  = 0;
      allowance[p]  = 0;
      has_filled[p] = 1'b0;
      held_slice[p] = -1;
    end
    drops_wanted    = 0;
    drops_taken     = 0;
    offer_dropped   = 1'b0;
    offer_index     = -1;
    request_waiting = 1'b0;
    ready_low_from  = -1;
    fill_valid      <= 1'b0;
  endtask

  task automatic take_request();
    fill_word_t w;
    int         p;
    p = int'(req_pin);
    if (req_addr != slot_addr(p, int'(requested[p] % SLOTS))) begin
      fail($sformatf("pin %0d requested %h, expected slot %0d", p, req_addr, requested[p] % SLOTS));
    end
    if (allowance[p] <= 0) fail($sformatf("pin %0d requested more slices than its runs use", p));
    w.addr = req_addr;
    w.data = streams.word(p, requested[p]);
    w.due  = core_edge + LATENCY;
    w.pin  = p;
    pending.push_back(w);
    requested[p]++;
    allowance[p]--;
  endtask

  // A word is held back while its slice is the pin's held slice
  function automatic bit word_held(fill_word_t w);
    return held_slice[w.pin] >= 0 && addr_slot(w.addr) == held_slice[w.pin] % SLOTS;
  endfunction

  // Words go out in request order, except a held one, which later words of
  // other pins pass. A dropped word repeats the pin's last filled address.
  task automatic choose_offer();
    int p;
    bit blocked;
    fill_valid    <= 1'b0;
    offer_dropped = 1'b0;
    offer_index   = -1;
    if (drops_wanted > 0) begin
      p = int'(rand32() % PINS);
      if (has_filled[p]) begin
        fill_valid    <= 1'b1;
        fill_addr     <= last_filled[p];
        fill_data     <= {rand32(), rand32()};
        offer_dropped = 1'b1;
        return;
      end
    end
    for (int i = 0; i < pending.size() && pending[i].due <= core_edge; i++) begin
      blocked = word_held(pending[i]);
      for (int m = 0; m < i; m++) if (pending[m].pin == pending[i].pin) blocked = 1'b1;
      if (!blocked) begin
        offer_index = i;
        break;
      end
    end
    if (offer_index < 0) return;
    fill_valid <= 1'b1;
    fill_addr  <= pending[offer_index].addr;
    fill_data  <= pending[offer_index].data;
  endtask

  always @(posedge clk_core) begin
    if (!scan_phase && rst_core_n) begin
      if (request_waiting && (req_valid !== 1'b1 || req_pin !== waiting_pin || req_addr !== waiting_addr)) begin
        fail($sformatf("request of pin %0d at %h withdrawn or changed before it was taken", waiting_pin, waiting_addr));
      end
      request_waiting = req_valid === 1'b1 && req_ready !== 1'b1;
      waiting_pin     = req_pin;
      waiting_addr    = req_addr;
      if (req_valid === 1'b1 && req_ready === 1'b1) take_request();
      if (fill_valid && fill_ready === 1'b1) begin
        if (offer_dropped) begin
          drops_wanted--;
          drops_taken++;
        end else if (offer_index >= 0) begin
          last_filled[pending[offer_index].pin] = pending[offer_index].addr;
          has_filled[pending[offer_index].pin]  = 1'b1;
          pending.delete(offer_index);
        end
      end
    end
  end

  always @(negedge clk_core) begin
    if (!scan_phase && rst_core_n) begin
      req_ready <= !(ready_low_from >= 0 && core_edge >= ready_low_from);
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
    error = hresp === 1'b1;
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

  // The core side answers ERROR until it has armed after its reset
  task automatic wait_ahb_ready();
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, ADDR_ID, '0, data, error);
      if (!error) begin
        if (data !== regs.read(ADDR_ID)) fail($sformatf("ID reads %h", data));
        return;
      end
    end
    fail("the bus still answers ERROR long after the core reset");
  endtask

  // ID gives the slice depth of the build
  task automatic learn_depth();
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, ADDR_ID, '0, data, error);
      if (!error) break;
    end
    if (error || data[31:8] !== {ID_CODE, ID_VERSION} || !(data[7:0] inside {8'd2, 8'd3})) begin
      fail($sformatf("ID reads %h%s", data, error ? " with ERROR" : ""));
    end else begin
      regs.depth = int'(data[7:0]);
    end
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------
  function automatic group_cfg_t trial_cfg(int loads);
    return cfg_uniform(SHIFT_LEN, loads, 1, SHIFT_LEN);
  endfunction

  task automatic configure(int g, group_cfg_t c);
    write_reg(addr_shift_len(g), c.shift_len);
    write_reg(addr_loads(g), c.loads);
    write_reg(addr_capture(g), c.capture);
    for (int k = 0; k < 8; k++) write_reg(addr_chain_len(g, k), c.chain_len[k]);
  endtask

  // The runs are made before the write, since no group moves before START
  // has crossed
  task automatic start_all();
    for (int g = 0; g < GROUPS; g++) begin
      runs[g] = new(g, regs.cfg(g), streams);
      for (int k = 0; k < 8; k++) allowance[8 * g + k] += slices_per_run(regs.cfg(g), k);
      slice_ends[g] = 0;
    end
    for (int j = 0; j < FAIL_PINS; j++) first_compare[j] = 1'b1;
    write_reg(ADDR_CTRL, 32'hF);
  endtask

  task automatic wait_runs_done();
    longint deadline;
    bit     done;
    deadline = core_edge + 4000;
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int g = 0; g < GROUPS; g++) if (!ended(runs[g])) done = 1'b0;
    end while (!done && core_edge < deadline);
    if (!done) fail("runs did not end");
    repeat (8) @(posedge clk_core);
  endtask

  function automatic logic [31:0] status_word(logic [3:0] busy, logic [3:0] underrun, logic [3:0] fail_groups);
    return {16'h0, fail_groups, 4'h0, underrun, busy};
  endfunction

  // A complete run of every group, with one underrun each and two dropped
  // words, then every counter and STATUS against the model
  task automatic transfer(string what);
    logic [FAIL_PINS-1:0] nonzero;
    for (int g = 0; g < GROUPS; g++) configure(g, trial_cfg(SHORT_LOADS));
    for (int g = 0; g < GROUPS; g++) held_slice[8 * g] = int'(streams.next_slice[8 * g]) + 2;
    drops_wanted = DROPS;
    start_all();

    // The third slice of each group's pin 0 waits until its second is used
    for (int g = 0; g < GROUPS; g++) begin
      longint deadline;
      deadline = core_edge + 3000;
      while (runs[g].bits_used[0] < 2 * SLICE_BITS && core_edge < deadline) @(posedge clk_core);
      repeat (8) @(posedge clk_core);
      held_slice[8 * g] = -1;
    end
    wait_runs_done();

    for (int p = 0; p < PINS; p++) begin
      if (requested[p] != streams.next_slice[p]) begin
        fail($sformatf("%s: pin %0d requested %0d slices, its runs use %0d", what, p, requested[p], streams.next_slice[p]));
      end
    end
    for (int j = 0; j < FAIL_PINS; j++) begin
      nonzero[j] = mismatches[j] > 0;
      expect_reg(addr_fail_count(j), mismatches[j], $sformatf("%s: FAIL_COUNT %0d", what, j));
    end
    expect_reg(ADDR_STATUS, status_word(4'h0, 4'hF, fail_summary(nonzero)), {what, ": STATUS"});
    expect_reg(ADDR_FILL_DROPS, drops_taken, {what, ": FILL_DROPS"});
  endtask

  // ------------------------------------------------------------------------
  // Core reset in scan test
  // ------------------------------------------------------------------------
  task automatic stop_core_clock();
    core_stop = 1'b1;
    wait (core_stopped);
  endtask

  task automatic start_core_clock();
    core_stop = 1'b0;
    wait (!core_stopped);
  endtask

  // Ports that hold their core-reset values, fill_ready aside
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

  task automatic model_reset();
    controller_reset();
    streams.core_reset();
    regs.reset();
    for (int g = 0; g < GROUPS; g++) runs[g] = null;
    foreach (mismatches[j]) mismatches[j] = 0;
    quarter_known = 1'b0;
  endtask

  // Clock stopped low, test_mode 1 with test_se 0, a pulse on rst_core_n,
  // some test-mode cycles, the clock stopped again and test_mode back to 0.
  // test_mode moves with hclk low, so the fabric clock mux makes no edge.
  task automatic scan_core_reset(int test_cycles);
    stop_core_clock();
    @(negedge fabric_clock);
    #1.0;
    scan_phase = 1'b1;
    test_mode  = 1'b1;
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

    if (test_cycles > 0) start_core_clock();
    for (int n = 0; n < test_cycles; n++) begin
      #(period_ns / 4.0);
      check_reset_ports(1'b1, $sformatf("test-mode cycle %0d, clock high", n + 1));
      @(negedge clk_core);
      #(period_ns / 4.0);
      check_reset_ports(1'b1, $sformatf("test-mode cycle %0d, clock low", n + 1));
      if (n + 1 < test_cycles) @(posedge clk_core);
    end
    if (test_cycles > 0) stop_core_clock();

    @(negedge fabric_clock);
    #1.0;
    test_mode  = 1'b0;
    scan_phase = 1'b0;
    #1.0;
    start_core_clock();
  endtask

  // After the pulse: the state of a functional core reset, read over the bus
  task automatic check_after_reset(string what);
    wait_ahb_ready();
    expect_reg(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    expect_reg(ADDR_FILL_DROPS, 32'h0, {what, ": FILL_DROPS"});
    for (int j = 0; j < FAIL_PINS; j++) expect_reg(addr_fail_count(j), 32'h0, $sformatf("%s: FAIL_COUNT %0d", what, j));
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(addr_shift_len(g), 32'h0, $sformatf("%s: SHIFT_LEN %0d", what, g));
      expect_reg(addr_loads(g), 32'h0, $sformatf("%s: LOADS %0d", what, g));
      expect_reg(addr_capture(g), 32'h0, $sformatf("%s: CAPTURE %0d", what, g));
      for (int k = 0; k < 8; k++) expect_reg(addr_chain_len(g, k), 32'h0, $sformatf("%s: CHAIN_LEN %0d.%0d", what, g, k));
    end
    check_reset_ports(1'b1, {what, ", functional again"});
  endtask

  // Trial t stops the clock at quarter-rate position t mod 4, two to eleven
  // core edges after the start of the last bit of a group 0 slice. The
  // eight pins of group 0 then each need a slice, so half-rate lanes 0 and
  // 1 hold read requests and banks carry their reads. req_ready is low from
  // there on, so a request waits on the port as well.
  task automatic scan_reset_trial(int t);
    longint deadline;
    longint stop_edge;
    int     target;
    int     offset;
    int     slice_end;
    bit     shifting;
    string  what;

    what   = $sformatf("trial %0d", t);
    target = t % 4;
    offset = 2 + 2 * (t / 4);
    for (int g = 0; g < GROUPS; g++) write_reg(addr_loads(g), LONG_LOADS);
    start_all();

    // The groups get their slice counts one after another, so the last
    // one streams several hundred core cycles after the first
    deadline = core_edge + 4000;
    do begin
      @(posedge clk_core);
      shifting = quarter_known;
      for (int g = 0; g < GROUPS; g++) if (runs[g].bits_used[0] == 0) shifting = 1'b0;
    end while (!shifting && core_edge < deadline);
    slice_end = slice_ends[0] + 1 + t % 3;
    while (slice_ends[0] < slice_end && core_edge < deadline) @(posedge clk_core);
    if (core_edge >= deadline) fail({what, ": the groups never streamed together"});
    for (int g = 0; g < GROUPS; g++) if (ended(runs[g])) fail($sformatf("%s: group %0d ended its run", what, g));

    ready_low_from = core_edge;
    stop_edge = slice_end_edge[0] + offset;
    while (stop_edge <= core_edge || position(stop_edge) != target) stop_edge++;
    while (core_edge < stop_edge) @(posedge clk_core);
    #(period_ns / 4.0);
    if (req_valid !== 1'b1 || req_ready !== 1'b0) fail({what, ": no request waiting at the stop"});
    note($sformatf("%s: stop after quarter-rate position %0d, %0d edges after a group 0 slice end",
                   what, target, stop_edge - slice_end_edge[0]));
    scan_core_reset((5 * t) % 13);
    check_after_reset(what);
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
    for (int g = 0; g < GROUPS; g++) begin
      runs[g]       = null;
      resp_drive[g] = '0;
    end
    options_read = 1'b1;
    $display("scan reset bench, seed %0d, core period %0.3f ns", seed, period_ns);

    // Both resets, functional
    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    model_reset();
    repeat (4) @(posedge fabric_clock);
    checks_on = 1'b1;
    @(negedge fabric_clock);
    hresetn = 1'b1;
    repeat (3) @(posedge clk_core);
    #(period_ns / 2.0);
    rst_core_n = 1'b1;
    learn_depth();

    // Half of the trials launch each group three times, so that its run
    // toggle is 1 at the pulse
    for (int t = 0; t < TRIALS; t++) begin
      transfer($sformatf("transfer before trial %0d", t));
      if ((t / 4) % 2 == 1) transfer($sformatf("second transfer before trial %0d", t));
      scan_reset_trial(t);
    end
    transfer("transfer after the last trial");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    wait (options_read);
    #(2.0e6);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
