// ==========================================================================
// scan_flush_tb.sv : scan shift through all eight chains
// ==========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS   = 8;
  localparam real SHIFT_NS = 40.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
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

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  // The fabric reset clears the bridge flops directly, with no test bypass,
  // so it is held released or those flops would break their chains.
  initial begin
    test_mode  = 1'b1;
    test_se    = 1'b1;
    test_si    = '0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    hclk       = 1'b0;
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    req_ready  = 1'b0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = '0;
    hwrite     = 1'b0;
    hsize      = '0;
    hwdata     = '0;
    hready     = 1'b1;
    g0_resp    = '0;
    g1_resp    = '0;
    g2_resp    = '0;
    g3_resp    = '0;
  end

  always #(SHIFT_NS / 2.0) clk_core = ~clk_core;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Chain lengths as traced in the netlist. A chain whose trace failed gets
  // zero, and the marker alone then gives its length.
  int traced [CHAINS];
  int limit;
  int seed;

  initial begin
    string name;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 4096;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, traced[c])) begin
        traced[c] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Zeros for the flush, one marker bit, then a PRBS of its own per chain.
  // The shift runs long enough to empty the PRBS out of the longest chain.
  int marker_cycle;
  int cycles;

  bit stimulus [CHAINS][];
  bit response [CHAINS][];

  function automatic bit prbs_step(ref logic [30:0] state);
    bit next;
    next  = state[30] ^ state[27];
    state = {state[29:0], next};
    return next;
  endfunction

  task automatic build_stimulus();
    logic [30:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[cycles];
      response[c] = new[cycles];
      state = 31'(seed * 7919 + c * 104729 + 1);
      if (state == '0) begin
        state = 31'h1;
      end
      for (int t = 0; t < cycles; t++) begin
        if (t < marker_cycle) begin
          stimulus[c][t] = 1'b0;
        end else if (t == marker_cycle) begin
          stimulus[c][t] = 1'b1;
        end else begin
          stimulus[c][t] = prbs_step(state);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // The outputs are read and the inputs driven on the falling edge, half a
  // period away from every shift edge. A bit driven in cycle t then reaches
  // test_so in cycle t + length.
  int unknown_cycles;

  // Unknowns can only be counted in a four-state simulator. In two states
  // the flops start random, so an unflushed bit shows as a miss instead.
  task automatic shift();
    unknown_cycles = 0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      if ($isunknown(test_so)) begin
        unknown_cycles++;
      end
      for (int c = 0; c < CHAINS; c++) begin
        response[c][t] = test_so[c];
        test_si[c]     = stimulus[c][t];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  int measured [CHAINS];
  int errors;

  task automatic check_chain(int c);
    int length;
    int misses;
    int first_miss;

    measured[c] = 0;
    for (int t = marker_cycle + 1; t <= marker_cycle + limit && t < cycles; t++) begin
      if (response[c][t]) begin
        measured[c] = t - marker_cycle;
        break;
      end
    end

    length = traced[c] > 0 ? traced[c] : measured[c];
    if (measured[c] == 0) begin
      $display("chain %0d: FAIL no marker at test_so[%0d] within %0d shifts", c, c, limit);
      errors++;
    end else if (traced[c] > 0 && measured[c] != traced[c]) begin
      $display("chain %0d: FAIL marker after %0d shifts, netlist traces %0d flops", c, measured[c], traced[c]);
      errors++;
    end
    if (length == 0) begin
      return;
    end

    misses     = 0;
    first_miss = -1;
    for (int t = length; t < cycles; t++) begin
      if (response[c][t] !== stimulus[c][t - length]) begin
        if (first_miss < 0) begin
          first_miss = t - length;
        end
        misses++;
      end
    end
    if (misses > 0) begin
      $display("chain %0d: FAIL %0d of %0d bits differ after %0d shifts, first at input bit %0d",
               c, misses, cycles - length, length, first_miss);
      errors++;
    end else begin
      $display("chain %0d: %0d shifts, %0d bits delivered", c, length, cycles - length);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #1;
    marker_cycle = limit + 8;
    cycles       = marker_cycle + 1 + 2 * limit;
    build_stimulus();

    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    repeat (2) @(negedge clk_core);

    shift();

    errors = 0;
    if (unknown_cycles > 0) begin
      $display("test_so: FAIL unknown in %0d cycles", unknown_cycles);
      errors++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end

    $write("MEASURED");
    for (int c = 0; c < CHAINS; c++) begin
      $write(" %0d", measured[c]);
    end
    $write("\n");
    $display("%s %0d shifts, %0d errors", errors == 0 ? "PASS" : "FAIL", cycles, errors);
    $finish;
  end

endmodule
