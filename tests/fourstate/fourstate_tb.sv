// ==========================================================================
// fourstate_tb.sv : four-state reset and divided-edge check
// ==========================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_NS = 8.51;
  localparam real HCLK_NS = 20.0;

  // --------------------------------------------------------------------------
  // Ports, all unknown at the start
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_core_n;
  logic        hclk;
  logic        hresetn;
  logic        fill_valid;
  logic        fill_ready;
  logic [11:0] fill_addr;
  logic [63:0] fill_data;
  logic        req_valid;
  logic        req_ready;
  logic [4:0]  req_pin;
  logic [11:0] req_addr;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [3:0]  g0_stim;
  logic [3:0]  g0_stim_oe;
  logic [3:0]  g0_resp;
  logic        g0_se;
  logic        g0_sclk;
  logic [3:0]  g1_stim;
  logic [3:0]  g1_stim_oe;
  logic [3:0]  g1_resp;
  logic        g1_se;
  logic        g1_sclk;
  logic [3:0]  g2_stim;
  logic [3:0]  g2_stim_oe;
  logic [3:0]  g2_resp;
  logic        g2_se;
  logic        g2_sclk;
  logic [3:0]  g3_stim;
  logic [3:0]  g3_stim_oe;
  logic [3:0]  g3_resp;
  logic        g3_se;
  logic        g3_sclk;
  logic        test_mode;
  logic        test_se;
  logic [7:0]  test_si;
  logic [7:0]  test_so;

  namaka_sds dut (.*);

  // A single slave on the bus
  assign hready = hreadyout;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #(2.0 * CORE_NS);
    clk_core = 1'b0;
    forever begin
      #(CORE_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(1.37 * HCLK_NS);
    hclk = 1'b0;
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // --------------------------------------------------------------------------
  // Result keeping
  // --------------------------------------------------------------------------

  int errors;
  int reported;

  task automatic fail(input string message);
    errors++;
    if (reported < 12) begin
      reported++;
      $display("fourstate: %0.2f ns: %s", $realtime, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  bit checks_on;

  logic [52:0] controls;

  assign controls = {fill_ready, req_valid, req_pin, req_addr, hreadyout, hresp,
                     g0_se, g0_sclk, g0_stim_oe, g1_se, g1_sclk, g1_stim_oe,
                     g2_se, g2_sclk, g2_stim_oe, g3_se, g3_sclk, g3_stim_oe, test_so};

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(fill_ready)) names = {names, " fill_ready"};
    if ($isunknown(req_valid)) names = {names, " req_valid"};
    if ($isunknown(req_pin)) names = {names, " req_pin"};
    if ($isunknown(req_addr)) names = {names, " req_addr"};
    if ($isunknown(hreadyout)) names = {names, " hreadyout"};
    if ($isunknown(hresp)) names = {names, " hresp"};
    if ($isunknown({g0_se, g0_sclk, g0_stim_oe})) names = {names, " g0_se/sclk/stim_oe"};
    if ($isunknown({g1_se, g1_sclk, g1_stim_oe})) names = {names, " g1_se/sclk/stim_oe"};
    if ($isunknown({g2_se, g2_sclk, g2_stim_oe})) names = {names, " g2_se/sclk/stim_oe"};
    if ($isunknown({g3_se, g3_sclk, g3_stim_oe})) names = {names, " g3_se/sclk/stim_oe"};
    for (int c = 0; c < 8; c++) begin
      if ($isunknown(test_so[c])) names = {names, $sformatf(" test_so[%0d]", c)};
    end
    return names;
  endfunction

  // A value is judged 1 ps after it changes, so that only a settled X counts.
  // An unknown output counts again only when the set of unknown outputs
  // changes, so that one stuck output does not hide the others.
  string unknown_before;

  task automatic judge_controls();
    string names;
    #0.001;
    names = checks_on ? unknown_names() : "";
    if (names != "" && names != unknown_before) begin
      fail({"unknown control output:", names});
    end
    unknown_before = names;
  endtask

  always @(controls or checks_on) begin
    fork
      judge_controls();
    join_none
  end

  // --------------------------------------------------------------------------
  // Divided clocks
  // --------------------------------------------------------------------------

  // A gate netlist is flat, so its run names the clock mux outputs and the
  // reset pin of a divider register in fourstate_probes.svh.
`ifdef FOURSTATE_PROBES
  `include "fourstate_probes.svh"
`else
  `define FOURSTATE_HALF_CLK    dut.u_clkrst.half_clk
  `define FOURSTATE_QUARTER_CLK dut.u_clkrst.quarter_clk
  `define FOURSTATE_CORE_RST_N  dut.u_clkrst.core_rst_n
`endif

  logic half_clk;
  logic quarter_clk;
  logic core_rst_n;

  assign half_clk    = `FOURSTATE_HALF_CLK;
  assign quarter_clk = `FOURSTATE_QUARTER_CLK;
  assign core_rst_n  = `FOURSTATE_CORE_RST_N;

  realtime half_rise_time;
  realtime quarter_rise_time;
  bit      quarter_pending;
  bit      first_edge_pending;
  int      half_rises;
  int      quarter_rises;
  int      sclk_rises [4];

  task automatic judge_clocks();
    #0.001;
    if (checks_on && $isunknown({half_clk, quarter_clk, core_rst_n})) begin
      fail("unknown divided clock or core reset");
    end
    if (checks_on && core_rst_n === 1'b0 && (half_clk !== 1'b0 || quarter_clk !== 1'b0)) begin
      fail("divided clock high in core reset");
    end
  endtask

  always @(half_clk or quarter_clk or core_rst_n or checks_on) begin
    fork
      judge_clocks();
    join_none
  end

  always @(posedge half_clk) begin
    half_rise_time = $realtime;
    if (checks_on && core_rst_n === 1'b1) begin
      half_rises++;
    end
  end

  always @(posedge quarter_clk) begin
    quarter_rise_time = $realtime;
    if (checks_on && core_rst_n === 1'b1) begin
      quarter_rises++;
      quarter_pending = 1'b1;
    end
  end

  // Both clocks are settled half a core cycle after their edges
  always @(negedge clk_core) begin
    if (quarter_pending && half_rise_time != quarter_rise_time) begin
      fail($sformatf("quarter-rate rise at %0.2f ns is not on a half-rate rise", quarter_rise_time));
    end
    quarter_pending = 1'b0;
    if (first_edge_pending && half_rises > 0) begin
      if (quarter_rises == 0 || quarter_rise_time != half_rise_time) begin
        fail("the first divided edge after reset does not raise both clocks");
      end
      first_edge_pending = 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    first_edge_pending = 1'b1;
    half_rises         = 0;
    quarter_rises      = 0;
  end

  // Forwarded clocks rise only with their group clock
  realtime sclk_rise_time [4];
  bit      sclk_pending [4];

  always @(posedge g0_sclk) begin
    sclk_rise_time[0] = $realtime;
    sclk_pending[0]   = checks_on && core_rst_n === 1'b1;
  end

  always @(posedge g1_sclk) begin
    sclk_rise_time[1] = $realtime;
    sclk_pending[1]   = checks_on && core_rst_n === 1'b1;
  end

  always @(posedge g2_sclk) begin
    sclk_rise_time[2] = $realtime;
    sclk_pending[2]   = checks_on && core_rst_n === 1'b1;
  end

  always @(posedge g3_sclk) begin
    sclk_rise_time[3] = $realtime;
    sclk_pending[3]   = checks_on && core_rst_n === 1'b1;
  end

  always @(negedge clk_core) begin
    for (int g = 0; g < 4; g++) begin
      if (sclk_pending[g]) begin
        sclk_rises[g]++;
        if (sclk_rise_time[g] != (g < 2 ? half_rise_time : quarter_rise_time)) begin
          fail($sformatf("g%0d_sclk rises at %0.2f ns off its group clock edge", g, sclk_rise_time[g]));
        end
      end
      sclk_pending[g] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pattern-memory controller
  // --------------------------------------------------------------------------

  bit          traffic_on;
  logic [11:0] requested [$];
  int          requests_taken;
  int          fills_taken;

  always @(posedge clk_core) begin
    if (traffic_on) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        requested.push_back(req_addr);
        requests_taken++;
      end
      if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
        void'(requested.pop_front());
        fills_taken++;
      end
      #1.0;
      if (requested.size() > 0) begin
        fill_valid = 1'b1;
        fill_addr  = requested[0];
        fill_data  = {32'hFFFF_FFFF, 20'h5A5A5, requested[0]};
      end else begin
        fill_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // One transfer, repeated while the bridge answers ERROR
  task automatic ahb_access(input logic [11:0] addr, input logic write, input logic [31:0] data,
                            output logic [31:0] read_data);
    int tries;
    int waits;
    tries = 0;
    do begin
      @(posedge hclk);
      #1.0;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = {20'b0, addr};
      hwrite = write;
      hsize  = 3'b010;
      @(posedge hclk);
      #1.0;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      waits  = 0;
      while (hreadyout !== 1'b1 && waits < 200) begin
        @(posedge hclk);
        #1.0;
        waits++;
      end
      tries++;
    end while (hresp !== 1'b0 && tries < 40);
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      fail($sformatf("access to %h never answered OKAY", addr));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(addr, 1'b1, data, ignored);
  endtask

  // One scan-in and one scan-out pin of group g, each with chain length n
  task automatic configure_group(input int g, input int n, input int load_count);
    logic [11:0] base;
    base = 12'h040 + 12'(g * 'h40);
    ahb_write(base + 12'h000, n);
    ahb_write(base + 12'h004, load_count);
    ahb_write(base + 12'h008, 1);
    ahb_write(base + 12'h010, n);
    ahb_write(base + 12'h020, n);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic quiet_inputs();
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    req_ready  = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = '0;
    g0_resp    = '0;
    g1_resp    = '0;
    g2_resp    = '0;
    g3_resp    = '0;
    test_mode  = 1'b0;
    test_se    = 1'b0;
    test_si    = '0;
  endtask

  logic [31:0] id_value;

  initial begin
    // Design and inputs start unknown. Both resets are applied before the
    // clocks start, because assertions judge unknown state at clock edges.
    #3.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    quiet_inputs();

    // Both resets act asynchronously, so the checks start right away
    #0.1;
    checks_on = 1'b1;

    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (3) @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    traffic_on = 1'b1;

    // Groups 0 (half rate) and 2 (quarter rate) stream while the rest idle
    configure_group(0, 40, 2);
    configure_group(2, 24, 1);
    ahb_write(12'h004, 32'h5);

    // Core reset alone in mid-traffic, once group 2 shifts
    for (int cycle = 0; cycle < 1500 && sclk_rises[2] < 6; cycle++) begin
      @(posedge clk_core);
    end
    #3.1;
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1.9;
    rst_core_n = 1'b1;
    repeat (60) @(posedge clk_core);

    // Fabric reset alone, then a read in the first cycle after it
    configure_group(0, 40, 1);
    ahb_write(12'h004, 32'h1);
    repeat (40) @(posedge clk_core);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    ahb_access(12'h000, 1'b0, 32'h0, id_value);
    if (id_value[31:16] !== 16'h4E4B) begin
      fail($sformatf("ID read after the fabric reset gave %h", id_value));
    end
    repeat (200) @(posedge clk_core);

    if (quarter_rises < 20 || half_rises < 2 * quarter_rises - 2) begin
      fail($sformatf("divided clocks barely ran: %0d half-rate and %0d quarter-rate rises", half_rises, quarter_rises));
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS %0d core cycles, %0d half-rate and %0d quarter-rate rises since the last reset, sclk rises %0d/%0d/%0d/%0d, %0d requests, %0d fills",
               int'($realtime / CORE_NS), half_rises, quarter_rises, sclk_rises[0], sclk_rises[1], sclk_rises[2], sclk_rises[3],
               requests_taken, fills_taken);
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FOURSTATE FAIL watchdog");
    $error("four-state check hung");
    $finish;
  end

endmodule
