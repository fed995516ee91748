// ==========================================================================
// fail_saturation_tb.sv : fail counters counted up to saturation
// ==========================================================================

`timescale 1ns/1ps

module fail_saturation_tb;
  import sds_model::*;

  localparam real HCLK_NS      = 20.0;
  localparam real HCLK_START   = 3.17;
  localparam real CORE_START   = 1.3;
  localparam int  FILL_LATENCY = 4;
  localparam int  SETTLE       = 24;
  localparam int  MAX_ERRORS   = 40;

  // Scan-out pins that expect ones in every bit, the others zeros
  localparam logic [15:0] EXPECT_ONES = 16'h5A3C;

  // ------------------------------------------------------------------------
  // Options and reporting
  // ------------------------------------------------------------------------
  string test_name = "saturation";
  real   period_ns = 8.51;
  bit    options_read = 1'b0;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void stop(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, run stopped", errors);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic   clk_core = 1'b0;
  logic   hclk = 1'b0;
  longint core_edge = 0;

  initial begin
    wait (options_read);
    #(CORE_START);
    forever begin
      core_edge = core_edge + 1;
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
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .g0_stim    (g0_stim),
    .g0_stim_oe (g0_stim_oe),
    .g0_resp    (~EXPECT_ONES[3:0]),
    .g0_se      (g0_se),
    .g0_sclk    (g0_sclk),
    .g1_stim    (g1_stim),
    .g1_stim_oe (g1_stim_oe),
    .g1_resp    (~EXPECT_ONES[7:4]),
    .g1_se      (g1_se),
    .g1_sclk    (g1_sclk),
    .g2_stim    (g2_stim),
    .g2_stim_oe (g2_stim_oe),
    .g2_resp    (~EXPECT_ONES[11:8]),
    .g2_se      (g2_se),
    .g2_sclk    (g2_sclk),
    .g3_stim    (g3_stim),
    .g3_stim_oe (g3_stim_oe),
    .g3_resp    (~EXPECT_ONES[15:12]),
    .g3_se      (g3_se),
    .g3_sclk    (g3_sclk),
    .test_mode  (1'b0),
    .test_se    (1'b0),
    .test_si    (8'h00),
    .test_so    (test_so)
  );

  // ------------------------------------------------------------------------
  // Group monitors
  // ------------------------------------------------------------------------
  // Every pulse of a run is a shift cycle, because CAPTURE stays 0. The
  // scan-in pins have CHAIN_LEN 0, so they drive 0 with the drive off.
  longint shifts [GROUPS];

  initial foreach (shifts[g]) shifts[g] = 0;

  task automatic sclk_fall(int g, logic se, logic [3:0] stim, logic [3:0] stim_oe);
    if (se !== 1'b1) fail($sformatf("group %0d: sclk pulse with se %b", g, se));
    if (stim !== 4'h0 || stim_oe !== 4'h0) begin
      fail($sformatf("group %0d: stim %h stim_oe %h with no scan-in chain", g, stim, stim_oe));
    end
    shifts[g]++;
  endtask

  always @(negedge g0_sclk) sclk_fall(0, g0_se, g0_stim, g0_stim_oe);
  always @(negedge g1_sclk) sclk_fall(1, g1_se, g1_stim, g1_stim_oe);
  always @(negedge g2_sclk) sclk_fall(2, g2_se, g2_stim, g2_stim_oe);
  always @(negedge g3_sclk) sclk_fall(3, g3_se, g3_stim, g3_stim_oe);

  // ------------------------------------------------------------------------
  // Pattern-memory controller
  // ------------------------------------------------------------------------
  // Every request is answered in request order after a fixed latency. A
  // slice of scan-out pin j expects all ones or all zeros and masks nothing.
  typedef struct {
    logic [11:0] addr;
    longint      due;
  } request_t;

  request_t    open_requests [$];
  int unsigned requested [PINS];
  int unsigned slices_expected [PINS];

  initial begin
    foreach (requested[p]) begin
      requested[p]       = 0;
      slices_expected[p] = 0;
    end
  end

  function automatic logic [63:0] slice_of(int p);
    int j;
    j = 4 * (p / 8) + p % 8 - 4;
    return {32'h0, {32{EXPECT_ONES[j]}}};
  endfunction

  task automatic take_request();
    request_t r;
    int       p;
    p = int'(req_pin);
    if (p % 8 < 4) fail($sformatf("request for scan-in pin %0d, whose CHAIN_LEN is 0", p));
    if (addr_pin(req_addr) != p) fail($sformatf("request pin %0d with address %h of pin %0d", p, req_addr, addr_pin(req_addr)));
    if (req_addr != slot_addr(p, int'(requested[p] % SLOTS))) begin
      fail($sformatf("pin %0d requested slot %0d, expected slot %0d", p, addr_slot(req_addr), requested[p] % SLOTS));
    end
    requested[p]++;
    r.addr = req_addr;
    r.due  = core_edge + FILL_LATENCY;
    open_requests.push_back(r);
  endtask

  always @(posedge clk_core) begin
    if (fill_valid && fill_ready === 1'b1) open_requests.pop_front();
    if (req_valid === 1'b1 && req_ready) take_request();
    if (open_requests.size() > 0 && open_requests[0].due <= core_edge) begin
      fill_valid <= 1'b1;
      fill_addr  <= open_requests[0].addr;
      fill_data  <= slice_of(addr_pin(open_requests[0].addr));
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------------
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn) data_phase <= 1'b0;
    else if (hready) data_phase <= hsel && htrans[1];
  end

  // Inputs move at falling edges, so none changes at a sampling edge
  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error);
    int n;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = {20'h0, addr};
    hwrite = write;
    hsize  = 3'd2;
    htrans = HTRANS_NONSEQ;
    do @(posedge hclk); while (hready !== 1'b1);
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
    if (n >= 200) fail($sformatf("AHB access to %h hangs", addr));
    rdata = hrdata;
    error = hresp !== 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  // ------------------------------------------------------------------------
  // Steps of the test
  // ------------------------------------------------------------------------
  int expected_count = 0;

  task automatic bring_up();
    logic [31:0] data;
    bit          error;
    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      ahb(1'b0, ADDR_ID, '0, data, error);
      if (!error) break;
    end
    if (error) fail("fabric side still answers ERROR long after the core reset");
    else if (data[31:8] !== {ID_CODE, ID_VERSION}) fail($sformatf("ID reads %h", data));
  endtask

  // The shift cycles are counted first, because BUSY may not have risen
  // yet when the START write completes
  task automatic wait_run(longint target [GROUPS], longint max_cycles);
    logic [31:0] status;
    longint      deadline;
    bit          shifting;
    deadline = core_edge + max_cycles;
    do begin
      @(posedge clk_core);
      shifting = 1'b0;
      for (int g = 0; g < GROUPS; g++) if (shifts[g] < target[g]) shifting = 1'b1;
      if (core_edge > deadline) stop("groups still shifting long after the run should have ended");
    end while (shifting);
    do begin
      read_reg(ADDR_STATUS, status);
      if (core_edge > deadline) stop($sformatf("STATUS reads %h long after the run should have ended", status));
    end while (status[3:0] != 4'h0);
    repeat (SETTLE) @(posedge clk_core);
  endtask

  // One run of every group, with count compared shift cycles on each
  // scan-out pin and a mismatch in each of them
  task automatic run_fails(int count);
    longint target [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      write_reg(addr_shift_len(g), count);
      target[g] = shifts[g] + count;
      for (int k = 4; k < 8; k++) slices_expected[8 * g + k] += (count + SLICE_BITS - 1) / SLICE_BITS;
    end
    write_reg(ADDR_CTRL, 32'hF);
    wait_run(target, 4 * longint'(count) + 2000);
    for (int g = 0; g < GROUPS; g++) begin
      if (shifts[g] != target[g]) begin
        fail($sformatf("group %0d shifted %0d cycles, expected %0d", g, shifts[g] - target[g] + count, count));
      end
    end
    for (int p = 0; p < PINS; p++) begin
      if (requested[p] != slices_expected[p]) begin
        fail($sformatf("pin %0d requested %0d slices, expected %0d", p, requested[p], slices_expected[p]));
      end
    end
    expected_count = saturate(longint'(expected_count) + count);
  endtask

  task automatic check_counts(string what);
    logic [31:0] data;
    int          errors_before;
    errors_before = errors;
    for (int j = 0; j < FAIL_PINS; j++) begin
      read_reg(addr_fail_count(j), data);
      if (data !== 32'(expected_count)) begin
        fail($sformatf("%s: FAIL_COUNT %0d reads %h, expected %h", what, j, data, expected_count));
      end
    end
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_FAIL +: 4] !== ((expected_count != 0) ? 4'hF : 4'h0) || data[3:0] !== 4'h0) begin
      fail($sformatf("%s: STATUS reads %h with every FAIL_COUNT at %h", what, data, expected_count));
    end
    if (errors == errors_before) note($sformatf("%s: every FAIL_COUNT at %h", what, expected_count));
  endtask

  // CHAIN_LEN above SHIFT_LEN acts as SHIFT_LEN, so a run sets SHIFT_LEN alone
  task automatic test_saturation();
    check_counts("after reset");
    for (int g = 0; g < GROUPS; g++) begin
      write_reg(addr_loads(g), 1);
      for (int k = 4; k < 8; k++) write_reg(addr_chain_len(g, k), 16'hFFFF);
    end

    // Up to the saturation value
    run_fails(16'h5555);
    check_counts("low count");
    run_fails(16'h5555);
    check_counts("middle count");
    run_fails(16'hFFBE - 16'hAAAA);
    check_counts("below 0xFFBF");
    run_fails(1);
    check_counts("at 0xFFBF");
    run_fails(1);
    check_counts("past 0xFFBF");
    run_fails(16'hFFFE - 16'hFFC0);
    check_counts("one below saturation");
    run_fails(1);
    check_counts("saturated");

    // Held at saturation
    run_fails(1);
    check_counts("one fail past saturation");
    run_fails(64);
    check_counts("further fails past saturation");

    // Clear and count again
    for (int j = 0; j < FAIL_PINS; j++) write_reg(addr_fail_count(j), 32'hFFFF_FFFF);
    expected_count = 0;
    check_counts("cleared");
    run_fails(37);
    check_counts("counting again");
  endtask

  // ------------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "saturation";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    options_read = 1'b1;
    $display("test %s, core period %0.3f ns", test_name, period_ns);

    bring_up();
    if (test_name == "saturation") test_saturation();
    else fail($sformatf("unknown test %s", test_name));

    $display("%0d core cycles, %0d shift cycles in group 3", core_edge, shifts[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Room for 66,000 quarter-rate cycles and the register accesses
  initial begin
    wait (options_read);
    #(320000.0 * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
