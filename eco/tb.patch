# ==========================================================================
# tb.patch : release 1.2 model and testbench changes
# ==========================================================================

--- a/tb/sds_model.sv
+++ b/tb/sds_model.sv
@@ -23,7 +23,8 @@
   localparam logic [11:0] ADDR_STATUS     = 12'h008;
   localparam logic [11:0] ADDR_FILL_DROPS = 12'h00C;
   localparam logic [15:0] ID_CODE         = 16'h4E4B;
-  localparam logic [7:0]  ID_VERSION      = 8'd1;
+  localparam logic [7:0]  ID_VERSION      = 8'd2;
+  localparam int          STATUS_FAIL     = 12;
 
   typedef enum int {
     REG_NONE,
@@ -322,6 +323,114 @@
     endfunction
   endclass
 
+  // ------------------------------------------------------------------------
+  // Fail counters and STATUS.FAIL
+  // ------------------------------------------------------------------------
+  // STATUS.FAIL from the FAIL_COUNT registers that are nonzero
+  function automatic logic [3:0] fail_summary(logic [FAIL_PINS-1:0] nonzero);
+    logic [3:0] s;
+    for (int g = 0; g < GROUPS; g++) s[g] = |nonzero[4 * g +: 4];
+    return s;
+  endfunction
+
+  // Mismatches of each scan-out pin, counted at the core edge that samples
+  // them. A clear or a read acts in one core cycle between its address
+  // phase and its completion, so the model keeps the sample edges of the
+  // recent mismatches and answers with the bounds that this window leaves.
+  class fail_model;
+    localparam int HISTORY = 1024;
+
+    longint pruned[FAIL_PINS];
+    longint horizon[FAIL_PINS];
+    longint edges[FAIL_PINS][$];
+    longint base_low[FAIL_PINS];
+    longint base_high[FAIL_PINS];
+    bit     too_old;
+
+    function new();
+      too_old = 1'b0;
+      for (int j = 0; j < FAIL_PINS; j++) begin
+        pruned[j]    = 0;
+        horizon[j]   = 0;
+        base_low[j]  = 0;
+        base_high[j] = 0;
+      end
+    endfunction
+
+    // The count of a mismatch is taken to land within two cycles of the
+    // pin's group clock after its sample edge, which the specification
+    // leaves open
+    function int count_lag(int j);
+      return (j < 8) ? 4 : 8;
+    endfunction
+
+    // A mismatch driven for the sample at a later core edge. Edges older
+    // than the history are folded into one count.
+    function void mismatch(int j, longint sample_edge);
+      edges[j].push_back(sample_edge);
+      while (edges[j][0] < sample_edge - HISTORY) begin
+        horizon[j] = edges[j].pop_front();
+        pruned[j]++;
+      end
+    endfunction
+
+    // Mismatches of pin j sampled at or before a core edge
+    function longint at(int j, longint core_edge);
+      longint n;
+      if (core_edge < horizon[j]) too_old = 1'b1;
+      n = pruned[j] + edges[j].size();
+      for (int i = edges[j].size() - 1; i >= 0; i--) begin
+        if (edges[j][i] <= core_edge) break;
+        n--;
+      end
+      return n;
+    endfunction
+
+    // A core reset drops every count, and the samples still to come with
+    // the runs
+    function void core_reset(longint core_edge);
+      for (int j = 0; j < FAIL_PINS; j++) begin
+        while (edges[j].size() > 0 && edges[j][edges[j].size() - 1] > core_edge) void'(edges[j].pop_back());
+        base_low[j]  = at(j, core_edge);
+        base_high[j] = base_low[j];
+      end
+    endfunction
+
+    // A clear of pin j whose transfer ran between two core edges. Samples
+    // after its completion are always kept, and those whose count may land
+    // after its address phase may be kept.
+    function void cleared(int j, longint address_edge, longint done_edge);
+      base_high[j] = at(j, address_edge - count_lag(j));
+      base_low[j]  = at(j, done_edge);
+    endfunction
+
+    // Bounds of FAIL_COUNT j read by a transfer between two core edges
+    function int count_low(int j, longint address_edge);
+      longint n;
+      n = at(j, address_edge - count_lag(j)) - base_low[j];
+      return (n < 0) ? 0 : saturate(n);
+    endfunction
+
+    function int count_high(int j, longint done_edge);
+      longint n;
+      n = at(j, done_edge) - base_high[j];
+      return (n < 0) ? 0 : saturate(n);
+    endfunction
+
+    // STATUS.FAIL bits that the read must show, and those it may show
+    function logic [3:0] fail_must(longint address_edge);
+      logic [FAIL_PINS-1:0] nonzero;
+      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = count_low(j, address_edge) > 0;
+      return fail_summary(nonzero);
+    endfunction
+
+    function logic [3:0] fail_may(longint done_edge);
+      logic [FAIL_PINS-1:0] nonzero;
+      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = count_high(j, done_edge) > 0;
+      return fail_summary(nonzero);
+    endfunction
+  endclass
+
   // ------------------------------------------------------------------------
   // Registers
   // ------------------------------------------------------------------------
--- a/tb/namaka_sds_tb.sv
+++ b/tb/namaka_sds_tb.sv
@@ -53,13 +53,21 @@
   logic    fabric_clock = 1'b0;
   longint  core_edge = 0;
   realtime core_rise_time = 0.0;
+  bit      core_stop = 1'b0;
+  bit      core_stopped = 1'b0;
 
   // The edge counter moves before the clock rises, so every process woken
-  // by the edge sees the index of that edge.
+  // by the edge sees the index of that edge. A stop holds the clock low
+  // after a whole period, and the next edge rises as soon as it is lifted.
   initial begin
     wait (options_read);
     #(CORE_START);
     forever begin
+      if (core_stop) begin
+        core_stopped = 1'b1;
+        wait (!core_stop);
+        core_stopped = 1'b0;
+      end
       core_edge = core_edge + 1;
       core_rise_time = $realtime;
       clk_core = 1'b1;
@@ -230,6 +238,8 @@
   longint release_edge = 0;
   longint origin_half = 0;
   longint origin_quarter = 0;
+  bit     half_known = 1'b1;
+  bit     quarter_known = 1'b1;
   bit     phase_reported = 1'b0;
   int     core_resets = 0;
 
@@ -241,6 +251,37 @@
     return (g < 2) ? origin_half : origin_quarter;
   endfunction
 
+  localparam longint NO_ORIGIN = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // After scan test the divided clocks keep the phase that the test-mode
+  // cycles left, so it is taken from the first group edge that a port shows
+  function automatic void forget_phase();
+    half_known     = 1'b0;
+    quarter_known  = 1'b0;
+    origin_half    = NO_ORIGIN;
+    origin_quarter = NO_ORIGIN;
+  endfunction
+
+  function automatic void learn_phase(int g);
+    if (g < 2 && !half_known) begin
+      origin_half = core_edge;
+      half_known  = 1'b1;
+    end else if (g >= 2 && !quarter_known) begin
+      origin_quarter = core_edge;
+      quarter_known  = 1'b1;
+    end else begin
+      return;
+    end
+    if (half_known && quarter_known && (origin_quarter - origin_half) % 2 != 0) begin
+      fail($sformatf("quarter-rate edge at core edge %0d is not a half-rate edge (half-rate edge at %0d)",
+                     origin_quarter, origin_half));
+    end
+  endfunction
+
+  function automatic bit phase_known(int g);
+    return (g < 2) ? half_known : quarter_known;
+  endfunction
+
   // Position of the latest core edge inside the group cycle, or -1 before
   // the first divided edge
   function automatic int cycle_position(int g);
@@ -277,6 +318,11 @@
   longint     fail_base_low [FAIL_PINS];
   longint     fail_base_high [FAIL_PINS];
   int         inject_percent = 0;
+  logic [15:0] mismatch_pins = '1;
+  int         mismatch_budget [FAIL_PINS];
+  longint     mismatch_edge [FAIL_PINS];
+  bit         mismatch_hit [FAIL_PINS];
+  fail_model  fails = new();
 
   // Drain window of the workload
   longint     window_start = -1;
@@ -312,9 +358,12 @@
       shift_cycles[g]     = 0;
     end
     for (int j = 0; j < FAIL_PINS; j++) begin
-      fail_events[j]    = 0;
-      fail_base_low[j]  = 0;
-      fail_base_high[j] = 0;
+      fail_events[j]     = 0;
+      fail_base_low[j]   = 0;
+      fail_base_high[j]  = 0;
+      mismatch_budget[j] = -1;
+      mismatch_edge[j]   = -1;
+      mismatch_hit[j]    = 1'b0;
     end
   end
 
@@ -361,6 +410,7 @@
     logic [1:0] s;
     logic [2:0] c;
     logic       driven;
+    bit         inject;
     int         j;
 
     kind = sclk_w[g] ? (se_w[g] ? CYCLE_SHIFT : CYCLE_CAPTURE) : (se_w[g] ? CYCLE_WAIT : CYCLE_IDLE);
@@ -441,8 +491,17 @@
             c = r.compare_expected(streams, k);
             j = 4 * g + k - 4;
             if (c[0] && !c[2]) begin
-              driven = c[1] ^ chance(inject_percent);
-              if (driven != c[1]) fail_events[j]++;
+              inject = chance(inject_percent) && mismatch_pins[j] && mismatch_budget[j] != 0;
+              if (mismatch_edge[j] == core_edge + group_period(g)) begin
+                inject          = 1'b1;
+                mismatch_hit[j] = 1'b1;
+              end
+              driven = c[1] ^ inject;
+              if (driven != c[1]) begin
+                fail_events[j]++;
+                fails.mismatch(j, core_edge + group_period(g));
+                if (mismatch_budget[j] > 0) mismatch_budget[j]--;
+              end
             end else begin
               driven = rand32() % 2;
             end
@@ -496,6 +555,7 @@
     bit pulse_expected;
 
     if (!checks_on || scan_clocks) return;
+    if (!phase_known(g) && !core_in_reset && (se_w[g] === 1'b1 || sclk_w[g] === 1'b1)) learn_phase(g);
     position = cycle_position(g);
 
     if (position < 0) begin
@@ -556,6 +616,7 @@
       group_error(g, "sclk rose away from a core clock edge");
       return;
     end
+    if (!phase_known(g)) learn_phase(g);
     origin = group_origin(g);
     if (core_edge >= origin && (core_edge - origin) % group_period(g) == 0) return;
     if (!phase_reported) begin
@@ -1027,8 +1088,14 @@
     bit          error;
     int          waits;
     bit          timeout;
+    longint      address_edge;
+    longint      done_edge;
   } ahb_result_t;
 
+  // Core edges of the address phase and the completion of the last transfer
+  longint last_address_edge = 0;
+  longint last_done_edge = 0;
+
   // Drives at the falling edge of the current hclk cycle and returns right
   // after the rising edge that ends the data phase. The bench drives every
   // AHB input at falling edges, so no input moves at a sampling edge.
@@ -1045,6 +1112,8 @@
     result.error   = 1'b0;
     result.waits   = 0;
     result.timeout = 1'b0;
+    result.address_edge = 0;
+    result.done_edge    = 0;
     hsel   = 1'b1;
     haddr  = addr;
     hwrite = write;
@@ -1056,6 +1125,7 @@
       n++;
     end while (hready !== 1'b1 && n < 200);
     if (n >= 200) fail($sformatf("AHB address phase to %h never accepted", addr));
+    result.address_edge = core_edge;
     @(negedge hclk);
     hsel   = 1'b0;
     htrans = HTRANS_IDLE;
@@ -1071,8 +1141,11 @@
       result.timeout = 1'b1;
       fail($sformatf("AHB access to %h hangs", addr));
     end
-    result.data  = hrdata;
-    result.error = (hresp === 1'b1);
+    result.data       = hrdata;
+    result.error      = (hresp === 1'b1);
+    result.done_edge  = core_edge;
+    last_address_edge = result.address_edge;
+    last_done_edge    = result.done_edge;
     if (verbose) note($sformatf("AHB %s %h %h %s after %0d waits", write ? "write" : "read", addr,
                                write ? wdata : result.data, result.error ? "ERROR" : "OKAY", result.waits));
   endtask
@@ -1154,6 +1227,7 @@
       fail_base_low[j]  = fail_events[j];
       fail_base_high[j] = fail_events[j];
     end
+    fails.core_reset(core_edge);
     drop_base_low  = drop_events;
     drop_base_high = drop_events;
     window_start   = -1;
@@ -1183,6 +1257,8 @@
     release_edge   = core_edge + 1;
     origin_half    = release_edge + 2;
     origin_quarter = release_edge + 2;
+    half_known     = 1'b1;
+    quarter_known  = 1'b1;
     phase_reported = 1'b0;
     core_in_reset  = 1'b0;
   endtask
@@ -1308,19 +1384,22 @@
     wait_core(24);
   endtask
 
-  // Counters are compared once the groups they follow are quiet
+  // Counters against the counts sampled before and during the read
+  task automatic check_fail_count(int j, output logic [31:0] data);
+    int low;
+    int high;
+    read_reg(addr_fail_count(j), data);
+    low  = fails.count_low(j, last_address_edge);
+    high = fails.count_high(j, last_done_edge);
+    if (data > high || data < low || data[31:16] != 0) begin
+      fail($sformatf("FAIL_COUNT %0d reads %0d, expected %0d to %0d", j, data, low, high));
+    end
+  endtask
+
   task automatic check_fail_counts(logic [15:0] pins = '1);
     logic [31:0] data;
-    int          low;
-    int          high;
     for (int j = 0; j < FAIL_PINS; j++) begin
-      if (!pins[j]) continue;
-      read_reg(addr_fail_count(j), data);
-      low  = saturate(fail_events[j] - fail_base_low[j]);
-      high = saturate(fail_events[j] - fail_base_high[j]);
-      if (data > high || data < low || data[31:16] != 0) begin
-        fail($sformatf("FAIL_COUNT %0d reads %0d, expected %0d to %0d", j, data, low, high));
-      end
+      if (pins[j]) check_fail_count(j, data);
     end
   endtask
 
@@ -1330,6 +1409,33 @@
     write_reg(addr_fail_count(j), 32'h0);
     fail_base_high[j] = previous;
     fail_base_low[j]  = fail_events[j];
+    fails.cleared(j, last_address_edge, last_done_edge);
+  endtask
+
+  // STATUS.FAIL of one read against the counts before and during it
+  function automatic void check_fail_field(logic [31:0] data, string what);
+    logic [3:0] must;
+    logic [3:0] may;
+    must = fails.fail_must(last_address_edge);
+    may  = fails.fail_may(last_done_edge);
+    if ((data[STATUS_FAIL +: 4] & must) != must || (data[STATUS_FAIL +: 4] & ~may) != 0) begin
+      fail($sformatf("%s STATUS.FAIL reads %b, expected %b (bits %b may be either)", what, data[STATUS_FAIL +: 4],
+                     must, must ^ may));
+    end
+    if (fails.too_old) begin
+      fail("a read outlasted the history of the fail model");
+      fails.too_old = 1'b0;
+    end
+  endfunction
+
+  // STATUS with the flags of idle groups and FAIL from the counters
+  task automatic expect_status(logic [11:0] flags, string what);
+    logic [31:0] data;
+    read_reg(ADDR_STATUS, data);
+    if (data[31:16] != 0 || data[11:0] != flags) begin
+      fail($sformatf("%s STATUS reads %h, expected %h in bits 31:16 and 11:0", what, data, {16'h0, 4'h0, flags}));
+    end
+    check_fail_field(data, what);
   endtask
 
   // Words taken in the last 16 core cycles before the read may not be
@@ -1358,6 +1464,8 @@
   endtask
 
   // STATUS against the monitors, judged only where the answer is certain
+  logic [31:0] last_status = '0;
+
   task automatic check_status(string what = "");
     logic [31:0] data;
     bit          busy_before[GROUPS];
@@ -1378,7 +1486,9 @@
       flag_before[g]     = underrun_flag[g];
     end
     read_reg(ADDR_STATUS, data);
-    if (data[31:12] != 0) fail($sformatf("STATUS reads %h, unused bits set", data));
+    last_status = data;
+    if (data[31:16] != 0) fail($sformatf("STATUS reads %h, unused bits set", data));
+    check_fail_field(data, what);
     for (int g = 0; g < GROUPS; g++) begin
       bit busy_now;
       bit idle_now;
@@ -1583,7 +1693,8 @@
     check_status("single-slice run");
     wait_idle(4'b0100);
     check_status("after single-slice run");
-    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
+    expect_status(12'h0, "after single-slice run");
+    if (fails.fail_must(core_edge) != 4'b0100) fail("single-slice run made no mismatch to show in STATUS.FAIL");
     check_fail_counts();
     for (int j = 8; j < 12; j++) clear_fail_count(j);
     check_fail_counts();
@@ -2443,6 +2554,824 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Tasks shared by the STATUS.FAIL tests
+  // ------------------------------------------------------------------------
+  // Scan-out pins of differing lengths, every one compared
+  function automatic group_cfg_t status_cfg(int g, int scale);
+    group_cfg_t c;
+    int         len;
+    len = ((g < 2) ? 256 : 128) * scale;
+    c = cfg_uniform(len, 2, g + 1, 0);
+    return with_chains(c, len, len - 3, 33, 0, len, len - 7, 64, 31 + g);
+  endfunction
+
+  // Every pin compared in every shift cycle, so one mismatch can be placed
+  // on any sample edge of a run
+  function automatic group_cfg_t full_cfg(int g, int half_len);
+    int len;
+    len = (g < 2) ? half_len : half_len / 2;
+    return cfg_uniform(len, 1, 0, len);
+  endfunction
+
+  // FAIL of a read at a quiet point, where the counts leave one answer
+  task automatic expect_fail_groups(logic [3:0] groups, string what);
+    if (fails.fail_must(core_edge) != groups || fails.fail_may(core_edge) != groups) begin
+      fail($sformatf("%s: the mismatches give FAIL %b to %b, the test needs %b", what, fails.fail_must(core_edge),
+                     fails.fail_may(core_edge), groups));
+    end
+    check_status(what);
+    if (last_status[STATUS_FAIL +: 4] !== groups) begin
+      fail($sformatf("%s: STATUS.FAIL reads %b, expected %b", what, last_status[STATUS_FAIL +: 4], groups));
+    end
+  endtask
+
+  // Polls STATUS after a core reset. The first read answered OKAY must show
+  // every flag and FAIL cleared.
+  task automatic first_status_after_reset(string what);
+    ahb_result_t r;
+    for (int i = 0; i < 40; i++) begin
+      ahb(1'b0, {20'h0, ADDR_STATUS}, '0, r);
+      if (!r.error) begin
+        if (r.data !== 32'h0) fail($sformatf("%s: first STATUS answered OKAY reads %h", what, r.data));
+        return;
+      end
+    end
+    fail($sformatf("%s: fabric side still answers ERROR long after the core reset", what));
+  endtask
+
+  // Restarts the masked groups that are idle, with every pin compared
+  task automatic keep_running(logic [3:0] mask, int half_len);
+    logic [3:0] idle;
+    idle = '0;
+    for (int g = 0; g < GROUPS; g++) begin
+      if (mask[g] && runs[g] == null) begin
+        configure(g, full_cfg(g, half_len));
+        idle[g] = 1'b1;
+      end
+    end
+    if (idle == 0) return;
+    start_groups(idle);
+    start_deadline(4000);
+    while (!past_deadline("groups shifting")) begin
+      bit all;
+      all = 1'b1;
+      for (int g = 0; g < GROUPS; g++) if (idle[g] && !shifting(g)) all = 1'b0;
+      if (all) break;
+      @(posedge clk_core);
+    end
+    wait_core(64);
+  endtask
+
+  // Waits for a mismatch on every masked group. A group can wait long for
+  // its first slices while the pins below it prefetch.
+  task automatic wait_counted(logic [3:0] mask);
+    logic [3:0] counted;
+    start_deadline(8000);
+    do begin
+      @(posedge clk_core);
+      counted = fails.fail_must(core_edge);
+    end while ((counted & mask) != mask && !past_deadline("a mismatch on every running group"));
+  endtask
+
+  // Core edges up to a later time, with the core clock running
+  function automatic longint core_edge_at(realtime t);
+    return core_edge + longint'($floor((t - core_rise_time) / period_ns));
+  endfunction
+
+  // Called at a falling bus edge. The access takes its address phase six
+  // bus cycles later, and one mismatch of pin j is driven for the first
+  // sample edge of its group at or after `offset` core edges from that
+  // address phase. Returns the sample edge, or -1 where none was placed.
+  task automatic access_with_mismatch(bit write, logic [11:0] addr, int j, int offset, output ahb_result_t r,
+                                      output longint sample_edge);
+    longint address_edge;
+    longint origin;
+    longint target;
+    int     g;
+    int     period;
+
+    g = j / 4;
+    period = group_period(g);
+    address_edge = core_edge_at($realtime + 6.5 * HCLK_NS);
+    origin = group_origin(g);
+    target = address_edge + offset;
+    sample_edge = -1;
+    if (target >= origin) begin
+      sample_edge = origin + (target - origin + period - 1) / period * period;
+      if (sample_edge - period <= core_edge) sample_edge = -1;
+    end
+    mismatch_hit[j]  = 1'b0;
+    mismatch_edge[j] = sample_edge;
+    repeat (6) @(posedge hclk);
+    @(negedge hclk);
+    ahb_from_negedge(write, {20'h0, addr}, '0, 3'd2, HTRANS_NONSEQ, r);
+    if (r.address_edge != address_edge) begin
+      note($sformatf("address phase at core edge %0d, %0d expected", r.address_edge, address_edge));
+    end
+    while (core_edge <= sample_edge + 1) @(posedge clk_core);
+    mismatch_edge[j] = -1;
+    if (!mismatch_hit[j]) sample_edge = -1;
+  endtask
+
+  // Outcomes of the placed mismatches by their core edge from the address phase
+  localparam int TALLY_MIN = -14;
+  localparam int TALLY_MAX = 28;
+  int tally_seen [TALLY_MAX - TALLY_MIN + 1];
+  int tally_trials [TALLY_MAX - TALLY_MIN + 1];
+
+  function automatic void tally_clear();
+    foreach (tally_seen[i]) begin
+      tally_seen[i]   = 0;
+      tally_trials[i] = 0;
+    end
+  endfunction
+
+  function automatic void tally_add(longint distance, bit seen);
+    if (distance < TALLY_MIN || distance > TALLY_MAX) return;
+    tally_trials[distance - TALLY_MIN]++;
+    if (seen) tally_seen[distance - TALLY_MIN]++;
+  endfunction
+
+  function automatic void tally_print(string what);
+    string line;
+    line = "";
+    foreach (tally_trials[i]) begin
+      if (tally_trials[i] > 0) line = {line, $sformatf(" %0d:%0d/%0d", i + TALLY_MIN, tally_seen[i], tally_trials[i])};
+    end
+    note($sformatf("%s, core edges from the address phase: seen/trials%s", what, line));
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Test: STATUS.FAIL of each group
+  // ------------------------------------------------------------------------
+  task automatic test_fail_status();
+    logic [15:0] pins;
+
+    set_latency(2, 12);
+    fill_order = ORDER_RANDOM;
+    streams.mode = MASK_SOME;
+    inject_percent = 20;
+
+    // Each group failing alone while the others stream clean, on all its
+    // scan-out pins or on one of them
+    for (int g = 0; g < GROUPS; g++) begin
+      pins = (g % 2 == 0) ? (16'hF << (4 * g)) : (16'h1 << (4 * g + g));
+      note($sformatf("group %0d fails alone, pins %b", g, pins));
+      mismatch_pins = pins;
+      for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
+      start_groups(4'hF);
+      repeat (3) begin
+        wait_core(rand_range(100, 300));
+        check_status($sformatf("group %0d failing, mid-run", g));
+      end
+      wait_idle(4'hF);
+      expect_fail_groups(4'b1 << g, $sformatf("group %0d failed alone", g));
+      check_fail_counts();
+      for (int j = 4 * g; j < 4 * g + 4; j++) clear_fail_count(j);
+      expect_fail_groups(4'b0, $sformatf("group %0d cleared", g));
+    end
+
+    // Every group failing, then two at a time
+    note("all groups fail");
+    mismatch_pins = '1;
+    for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
+    start_groups(4'hF);
+    repeat (3) begin
+      wait_core(rand_range(100, 300));
+      check_status("all groups failing, mid-run");
+    end
+    wait_idle(4'hF);
+    expect_fail_groups(4'hF, "all groups failed");
+    check_fail_counts();
+    for (int j = 0; j < FAIL_PINS; j++) clear_fail_count(j);
+    expect_fail_groups(4'h0, "all groups cleared");
+
+    note("groups 1 and 2 fail");
+    mismatch_pins = 16'h0FF0;
+    for (int h = 0; h < GROUPS; h++) configure(h, status_cfg(h, 1));
+    start_groups(4'hF);
+    wait_idle(4'hF);
+    expect_fail_groups(4'b0110, "groups 1 and 2 failed");
+    check_fail_counts();
+    mismatch_pins = '1;
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: STATUS.FAIL as the counters are cleared one pin at a time
+  // ------------------------------------------------------------------------
+  task automatic test_fail_clear();
+    logic [15:0] nonzero;
+    int          order [GROUPS][4];
+    int          group_order [GROUPS];
+    int          bit_index;
+    int          budget [FAIL_PINS];
+    ahb_result_t r;
+
+    set_latency(2, 10);
+    fill_order = ORDER_RANDOM;
+    streams.mode = MASK_NONE;
+    inject_percent = 100;
+    mismatch_pins = '1;
+
+    for (int round = 0; round < 4; round++) begin
+      // Counts of a single bit each, so that the last pin of a group holds
+      // FAIL through one counter bit. In odd rounds one pin of each group
+      // stays at 0, in round 3 the last one cleared.
+      for (int g = 0; g < GROUPS; g++) begin
+        for (int i = 0; i < 4; i++) begin
+          order[g][i] = 4 * g + (i + round + g) % 4;
+          bit_index = (4 * g + 3 * round + 5 * i) % ((g < 2) ? 12 : 11);
+          budget[order[g][i]] = 1 << bit_index;
+        end
+        if (round % 2 == 1) budget[order[g][round == 3 ? 3 : 1]] = 0;
+        group_order[g] = (g + round) % GROUPS;
+      end
+      for (int j = 0; j < FAIL_PINS; j++) mismatch_budget[j] = budget[j];
+      note($sformatf("round %0d of single-bit counts", round));
+      for (int g = 0; g < GROUPS; g++) configure(g, full_cfg(g, 2048));
+      start_groups(4'hF);
+      wait_idle(4'hF);
+      for (int j = 0; j < FAIL_PINS; j++) begin
+        if (fails.count_low(j, core_edge) != budget[j]) begin
+          fail($sformatf("pin %0d was driven %0d mismatches, the test needs %0d", j, fails.count_low(j, core_edge),
+                         budget[j]));
+        end
+      end
+      check_fail_counts();
+      nonzero = '0;
+      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = budget[j] != 0;
+      expect_fail_groups(fail_summary(nonzero), "single-bit counts");
+
+      // Writes to STATUS.FAIL are ignored
+      if (round % 2 == 0) begin
+        ahb(1'b1, {20'h0, ADDR_STATUS}, 32'hFFFF_F000, r);
+        if (r.error) fail("STATUS write answered ERROR");
+        expect_fail_groups(fail_summary(nonzero), "after a write of ones to STATUS.FAIL");
+        check_fail_counts();
+      end
+
+      // One pin at a time, the groups interleaved
+      for (int i = 0; i < 4; i++) begin
+        for (int n = 0; n < GROUPS; n++) begin
+          int g;
+          int j;
+          g = (group_order[n] + i) % GROUPS;
+          j = order[g][i];
+          clear_fail_count(j);
+          nonzero[j] = 1'b0;
+          expect_fail_groups(fail_summary(nonzero), $sformatf("round %0d, FAIL_COUNT %0d cleared", round, j));
+          check_fail_counts(16'h1 << j);
+        end
+      end
+    end
+    for (int j = 0; j < FAIL_PINS; j++) mismatch_budget[j] = -1;
+
+    // Clears of an idle group's pins while the other groups count
+    streams.mode = MASK_SOME;
+    for (int target = 0; target < GROUPS; target += 3) begin
+      note($sformatf("group %0d cleared while the others count", target));
+      inject_percent = 30;
+      mismatch_pins = 16'hF << (4 * target);
+      configure(target, status_cfg(target, 1));
+      start_groups(4'b1 << target);
+      wait_idle(4'b1 << target);
+      inject_percent = 10;
+      mismatch_pins = ~(16'hF << (4 * target));
+      for (int g = 0; g < GROUPS; g++) if (g != target) configure(g, status_cfg(g, 4));
+      start_groups(~(4'b1 << target));
+      wait_counted(~(4'b1 << target));
+      for (int j = 4 * target; j < 4 * target + 4; j++) begin
+        if (fails.count_low(j, core_edge) == 0) fail($sformatf("pin %0d made no mismatch before the clears", j));
+      end
+      for (int k = 0; k < 4; k++) begin
+        clear_fail_count(4 * target + (k + 1) % 4);
+        check_status($sformatf("group %0d pin %0d cleared", target, (k + 1) % 4));
+        if (last_status[STATUS_FAIL + target] !== (k < 3)) begin
+          fail($sformatf("STATUS.FAIL[%0d] reads %b after %0d of its pins were cleared", target,
+                         last_status[STATUS_FAIL + target], k + 1));
+        end
+        if ((last_status[STATUS_FAIL +: 4] | (4'b1 << target)) !== 4'hF) begin
+          fail($sformatf("STATUS.FAIL reads %b with every other group counting", last_status[STATUS_FAIL +: 4]));
+        end
+      end
+      wait_idle(4'hF);
+      check_fail_counts();
+    end
+    mismatch_pins = '1;
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: counts that meet a clear or a STATUS read
+  // ------------------------------------------------------------------------
+  task automatic test_status_coincidence();
+    ahb_result_t r;
+    logic [31:0] data;
+    longint      sample_edge;
+    int          pins [2];
+    int          placed;
+
+    set_latency(2, 8);
+    fill_order = ORDER_OLDEST;
+    streams.mode = MASK_NONE;
+    inject_percent = 0;
+    mismatch_pins = '1;
+    pins = '{1, 10};
+
+    // One mismatch placed at each core edge around a STATUS read of its
+    // group, which holds no other count
+    placed = 0;
+    foreach (pins[n]) begin
+      int j;
+      int g;
+      j = pins[n];
+      g = j / 4;
+      tally_clear();
+      for (int offset = TALLY_MIN + 1; offset <= 16; offset++) begin
+        keep_running(4'b0101, 1024);
+        @(negedge hclk);
+        access_with_mismatch(1'b0, ADDR_STATUS, j, offset, r, sample_edge);
+        if (r.error) fail("STATUS read answered ERROR");
+        check_fail_field(r.data, $sformatf("read with a mismatch %0d core edges after its address phase,", offset));
+        if (sample_edge >= 0) begin
+          placed++;
+          tally_add(sample_edge - r.address_edge, r.data[STATUS_FAIL + g]);
+          wait_core(8);
+          expect_fail_groups(4'b1 << g, "after the placed mismatch");
+          clear_fail_count(j);
+          expect_fail_groups(4'b0, "after its clear");
+        end
+      end
+      tally_print($sformatf("STATUS.FAIL reads with one mismatch of pin %0d", j));
+    end
+    if (placed < 40) fail($sformatf("only %0d mismatches were placed around STATUS reads", placed));
+
+    // One mismatch placed at each core edge around a clear of its pin
+    placed = 0;
+    foreach (pins[n]) begin
+      int j;
+      int g;
+      j = pins[n];
+      g = j / 4;
+      tally_clear();
+      for (int offset = TALLY_MIN + 1; offset <= 16; offset++) begin
+        keep_running(4'b0101, 1024);
+        @(negedge hclk);
+        access_with_mismatch(1'b1, addr_fail_count(j), j, offset, r, sample_edge);
+        if (r.error) begin
+          fail("FAIL_COUNT write answered ERROR");
+        end else begin
+          fail_base_high[j] = fail_events[j];
+          fail_base_low[j]  = fail_events[j];
+          fails.cleared(j, r.address_edge, r.done_edge);
+        end
+        wait_core(8);
+        check_fail_count(j, data);
+        check_status($sformatf("after a clear with a mismatch %0d core edges from its address phase,", offset));
+        if (last_status[STATUS_FAIL + g] !== (data != 0)) begin
+          fail($sformatf("STATUS.FAIL[%0d] reads %b with FAIL_COUNT %0d at %0d", g, last_status[STATUS_FAIL + g], j, data));
+        end
+        if (sample_edge >= 0) begin
+          placed++;
+          tally_add(sample_edge - r.address_edge, data != 0);
+        end
+        if (data != 0) clear_fail_count(j);
+      end
+      tally_print($sformatf("FAIL_COUNT %0d after a clear with one mismatch", j));
+    end
+    if (placed < 40) fail($sformatf("only %0d mismatches were placed around clears", placed));
+
+    // Clears and reads of a pin that counts in every shift cycle, so that
+    // many clears meet a count
+    foreach (pins[n]) begin
+      int j;
+      int g;
+      j = pins[n];
+      g = j / 4;
+      note($sformatf("clears of pin %0d while it counts in every shift cycle", j));
+      keep_running(4'b0101, 1024);
+      mismatch_pins = 16'h1 << j;
+      inject_percent = 100;
+      for (int i = 0; i < 24; i++) begin
+        wait_core(rand_range(0, 7));
+        clear_fail_count(j);
+        if (i % 2 == 0) begin
+          check_fail_count(j, data);
+        end else begin
+          check_status("pin counting after a clear");
+        end
+        keep_running(4'b0101, 1024);
+      end
+      inject_percent = 0;
+      wait_core(16);
+      check_fail_counts(16'h1 << j);
+      check_status("after the counting pin stopped");
+      clear_fail_count(j);
+      expect_fail_groups(4'b0, "after the counting pin was cleared");
+    end
+
+    // Back-to-back STATUS reads and clears while every group counts
+    note("STATUS reads while every group counts");
+    wait_idle(4'hF);
+    mismatch_pins = '1;
+    streams.mode = MASK_SOME;
+    inject_percent = 1;
+    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 4));
+    start_groups(4'hF);
+    for (int i = 0; i < 60; i++) begin
+      if (chance(25)) clear_fail_count(int'(rand32() % FAIL_PINS));
+      check_status("reads while counting");
+    end
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: core reset alone with the groups failing
+  // ------------------------------------------------------------------------
+  task automatic test_status_core_reset();
+    ahb_result_t r;
+    int          length;
+    real         lead;
+    realtime     release_time;
+    realtime     address_time;
+
+    set_latency(2, 12);
+    fill_order = ORDER_RANDOM;
+    streams.mode = MASK_SOME;
+    inject_percent = 10;
+    mismatch_pins = '1;
+
+    for (int i = 0; i < 8; i++) begin
+      for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 4));
+      start_groups(4'hF);
+      wait_core(rand_range(300, 700));
+      check_status("before the core reset");
+      if (last_status[STATUS_FAIL +: 4] == 4'h0) fail("no group had failed before the core reset");
+      length = rand_range(2, 16);
+      lead   = 2.0 + 0.9 * real'(i);
+      note($sformatf("core reset of %0d cycles, released %0.1f ns before a STATUS address phase", length, lead));
+
+      // The reset ends inside the bus cycle whose closing edge takes the
+      // STATUS address phase
+      to_core_middle();
+      assert_core_reset();
+      while (core_edge <= reset_assert_edge + length - 1) @(posedge clk_core);
+      @(negedge hclk);
+      fork
+        ahb_from_negedge(1'b0, {20'h0, ADDR_STATUS}, '0, 3'd2, HTRANS_NONSEQ, r);
+        begin
+          #(HCLK_NS / 2.0 - lead);
+          end_core_reset();
+          release_time = $realtime;
+        end
+        begin
+          @(posedge hclk);
+          address_time = $realtime;
+        end
+      join
+      if (release_time >= address_time) fail("core reset released after the address phase it should precede");
+      if (!r.error) fail($sformatf("STATUS read in the first bus cycle after the core reset answered OKAY with %h", r.data));
+      first_status_after_reset("core reset alone");
+      check_fail_counts();
+      expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the core reset");
+      for (int g = 0; g < GROUPS; g++) if (runs[g] != null) fail("group armed across a core reset");
+      if (i % 4 == 3) check_config_regs();
+    end
+
+    // Counting resumes after the last reset
+    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 1));
+    start_groups(4'hF);
+    wait_idle(4'hF);
+    expect_fail_groups(4'hF, "after a run that follows the core resets");
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: fabric reset alone with the groups failing
+  // ------------------------------------------------------------------------
+  task automatic test_status_fabric_reset();
+    ahb_result_t r;
+    int          n;
+    int          failing;
+
+    set_latency(2, 16);
+    fill_order = ORDER_RANDOM;
+    streams.mode = MASK_SOME;
+    inject_percent = 5;
+    mismatch_pins = '1;
+    for (int g = 0; g < GROUPS; g++) configure(g, status_cfg(g, 16));
+    start_groups(4'hF);
+    wait_core(400);
+
+    failing = 0;
+    for (int i = 0; i < 10; i++) begin
+      note($sformatf("fabric reset of %0d cycles%s", 2 + i % 2, (i % 2 == 1) ? " with a STATUS read in flight" : ""));
+      if (i == 5) clear_fail_count(0);
+
+      // A STATUS read in flight in odd rounds
+      @(negedge hclk);
+      if (i % 2 == 1) begin
+        hsel = 1'b1; haddr = {20'h0, ADDR_STATUS}; hwrite = 1'b0; hsize = 3'd2; htrans = HTRANS_NONSEQ;
+        n = 0;
+        do begin @(posedge hclk); n++; end while (hready !== 1'b1 && n < 200);
+        @(negedge hclk);
+        hsel = 1'b0; htrans = HTRANS_IDLE;
+        repeat (i % 4) @(posedge hclk);
+        @(negedge hclk);
+      end
+      hresetn = 1'b0;
+      repeat (2 + i % 2) @(posedge hclk);
+
+      // The address phase in the first cycle after the release is taken
+      @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_from_negedge(1'b0, {20'h0, ADDR_STATUS}, '0, 3'd2, HTRANS_NONSEQ, r);
+      if (r.error) begin
+        fail("STATUS read in the first bus cycle after the fabric reset answered ERROR");
+      end else begin
+        if (r.data[31:16] != 0) fail($sformatf("STATUS reads %h, unused bits set", r.data));
+        check_fail_field(r.data, "first read after the fabric reset,");
+        if (r.data[STATUS_FAIL +: 4] != 0) failing++;
+      end
+      check_fail_counts();
+      check_status("after the fabric reset");
+      wait_core(rand_range(100, 300));
+    end
+    if (failing < 8) fail($sformatf("only %0d reads after a fabric reset saw a failing group", failing));
+    wait_idle(4'hF);
+    expect_fail_groups(4'hF, "after the fabric resets");
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Test: core reset in scan test
+  // ------------------------------------------------------------------------
+  task automatic stop_core_clock();
+    core_stop = 1'b1;
+    wait (core_stopped);
+  endtask
+
+  task automatic start_core_clock();
+    core_stop = 1'b0;
+    wait (!core_stopped);
+  endtask
+
+  // Ports that hold their core-reset values with the clock stopped
+  function automatic void check_reset_ports(bit ready, string when);
+    string problem;
+    problem = "";
+    if (fill_ready !== ready) problem = {problem, $sformatf(" fill_ready %b", fill_ready)};
+    if (req_valid !== 1'b0) problem = {problem, $sformatf(" req_valid %b", req_valid)};
+    if (req_pin !== 5'd0 || req_addr !== 12'd0) problem = {problem, $sformatf(" req_pin %0d req_addr %h", req_pin, req_addr)};
+    for (int g = 0; g < GROUPS; g++) begin
+      if (stim_w[g] !== 4'h0 || oe_w[g] !== 4'h0 || se_w[g] !== 1'b0 || sclk_w[g] !== 1'b0) begin
+        problem = {problem, $sformatf(" group %0d stim %h stim_oe %h se %b sclk %b", g, stim_w[g], oe_w[g], se_w[g], sclk_w[g])};
+      end
+    end
+    if (problem != "") fail($sformatf("%s:%s", when, problem));
+  endfunction
+
+  // The tester's sequence: clock stopped low, test_mode 1 with test_se 0, a
+  // pulse on rst_core_n, test-mode cycles, clock stopped again and
+  // test_mode back to 0. test_mode moves only with hclk low as well, so
+  // that the fabric clock mux makes no edge.
+  task automatic scan_core_reset(int test_cycles);
+    stop_core_clock();
+    @(negedge fabric_clock);
+    #1.0;
+    scan_clocks = 1'b1;
+    test_se     = 1'b0;
+    test_mode   = 1'b1;
+    #(1.0 + 0.1 * real'(rand32() % 40));
+
+    rst_core_n = 1'b0;
+    on_core_reset();
+    #0.5;
+    check_reset_ports(1'b0, "scan reset asserted");
+    #(2.0 + 0.1 * real'(rand32() % 200));
+    check_reset_ports(1'b0, "scan reset held");
+    rst_core_n = 1'b1;
+    #0.5;
+    check_reset_ports(1'b1, "scan reset released");
+    #(1.0 + 0.1 * real'(rand32() % 100));
+    check_reset_ports(1'b1, "scan reset released, before the next core edge");
+    release_edge  = core_edge + 1;
+    core_in_reset = 1'b0;
+
+    start_core_clock();
+    for (int n = 0; n < test_cycles; n++) begin
+      #(period_ns / 4.0);
+      check_reset_ports(1'b1, $sformatf("test-mode core cycle %0d after the scan reset, clock high", n + 1));
+      @(negedge clk_core);
+      #(period_ns / 4.0);
+      check_reset_ports(1'b1, $sformatf("test-mode core cycle %0d after the scan reset, clock low", n + 1));
+      @(posedge clk_core);
+    end
+
+    stop_core_clock();
+    @(negedge fabric_clock);
+    #1.0;
+    test_mode    = 1'b0;
+    forget_phase();
+    release_edge = core_edge - 8;
+    scan_clocks  = 1'b0;
+    #1.0;
+    start_core_clock();
+  endtask
+
+  // Bits of a pin used so far in the current run, or -1 without a run
+  function automatic int run_bits(int g, int k);
+    if (runs[g] == null) return -1;
+    return int'(runs[g].bits_used[k]);
+  endfunction
+
+  // Waits for the next core edge at which pin 8g, and with it every pin of
+  // a group whose chains equal SHIFT_LEN, starts a slice
+  task automatic next_slice_start(int g);
+    int bits;
+    bits = run_bits(g, 0);
+    start_deadline(2000);
+    while (run_bits(g, 0) >= 0 && (run_bits(g, 0) == bits || run_bits(g, 0) % SLICE_BITS != 1)
+           && !past_deadline("a slice start")) @(posedge clk_core);
+  endtask
+
+  task automatic test_scan_reset();
+    localparam int TRIALS = 32;
+    longint boundary;
+    int     group;
+    int     offset;
+
+    set_latency(2, 8);
+    fill_order = ORDER_OLDEST;
+    req_ready_percent = 100;
+    streams.mode = MASK_SOME;
+    inject_percent = 5;
+    mismatch_pins = '1;
+
+    // Each trial stops the clock a few core cycles after the pins of group
+    // 2 or 3 start a slice, one to eight slices into the run. The eight pins
+    // of a group lie in eight different banks and move one bank further with
+    // each slice, so the trials put the refill reads of every bank in
+    // flight at the pulse. The stop follows the third core edge of a
+    // quarter-rate cycle, which is not a half-rate edge, with every request
+    // taken: across a pulse that no clock edge separates, the design's own
+    // assertions compare values from before the pulse with those after it,
+    // and at a half-rate edge or with a request waiting they would fail.
+    for (int trial = 0; trial <= TRIALS; trial++) begin
+      for (int g = 0; g < GROUPS; g++) configure(g, full_cfg(g, 1024));
+      if (trial == TRIALS) begin
+        start_groups(4'hF);
+        break;
+      end
+
+      // Quarter-rate groups first, so that every group streams soon
+      start_groups(4'b1100);
+      start_deadline(4000);
+      while (!(shifting(2) && shifting(3)) && !past_deadline("groups 2 and 3 streaming")) @(posedge clk_core);
+      start_groups(4'b0011);
+      start_deadline(4000);
+      while (!(shifting(0) && shifting(1)) && !past_deadline("groups 0 and 1 streaming")) @(posedge clk_core);
+
+      group  = 2 + trial % 2;
+      offset = 6 + 4 * (trial / 16);
+      for (int n = 0; n <= (trial / 2) % 8; n++) next_slice_start(group);
+      boundary = core_edge;
+      while (core_edge < boundary + offset || (core_edge - origin_quarter) % 4 != 3) @(posedge clk_core);
+      for (int g = 0; g < GROUPS; g++) if (!shifting(g)) fail($sformatf("group %0d not streaming at the scan reset", g));
+      if (trial % 8 == 0) note($sformatf("scan reset trial %0d", trial));
+      scan_core_reset(rand_range(3, 16));
+
+      // Functional again: the next run is configured over the bus and
+      // checked on every port
+      first_status_after_reset("scan reset");
+      check_fail_counts(16'h1 << (trial % FAIL_PINS));
+      if (trial % 8 == 7) begin
+        check_fail_counts();
+        check_config_regs();
+        expect_reg(ADDR_FILL_DROPS, 32'h0, "FILL_DROPS after the scan reset");
+      end
+    end
+    wait_idle(4'hF);
+    final_checks();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Processes of the release 1.2 tests
+  // ------------------------------------------------------------------------
+  // Each of these tests runs in an initial block of its own. The simulator
+  // inlines every task call into the process that makes it, and one process
+  // holding every test compiles far more slowly than several smaller ones.
+  int separate_test = 0;
+  bit separate_done = 1'b0;
+
+  task automatic run_separately(int number);
+    separate_done = 1'b0;
+    separate_test = number;
+    wait (separate_done);
+  endtask
+
+  task automatic separate_end();
+    separate_test = 0;
+    separate_done = 1'b1;
+  endtask
+
+  initial forever begin
+    wait (separate_test == 1);
+    test_fail_status();
+    separate_end();
+  end
+
+  initial forever begin
+    wait (separate_test == 2);
+    test_fail_clear();
+    separate_end();
+  end
+
+  initial forever begin
+    wait (separate_test == 3);
+    test_status_coincidence();
+    separate_end();
+  end
+
+  initial forever begin
+    wait (separate_test == 4);
+    test_status_core_reset();
+    separate_end();
+  end
+
+  initial forever begin
+    wait (separate_test == 5);
+    test_status_fabric_reset();
+    separate_end();
+  end
+
+  initial forever begin
+    wait (separate_test == 6);
+    test_scan_reset();
+    separate_end();
+  end
+
+  // ------------------------------------------------------------------------
+  // Several tests in one run
+  // ------------------------------------------------------------------------
+  // +test= may name several tests, separated by commas. Each one after the
+  // first starts from both resets, with the knobs of a fresh run.
+  string test_list[$];
+
+  function automatic void split_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        test_list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic next_test();
+    wait_idle(4'hF);
+    set_latency(4, 4);
+    req_ready_percent   = 100;
+    gap_percent         = 0;
+    fill_order          = ORDER_OLDEST;
+    batch               = 0;
+    ooo_percent         = 0;
+    dup_percent         = 0;
+    unrequested_percent = 0;
+    inject_pins         = '1;
+    inject_percent      = 0;
+    stall_until         = 0;
+    keep_stale          = 1'b0;
+    forced_ooo_pin      = -1;
+    forced_ooo_slot     = 0;
+    streams.mode        = MASK_SOME;
+    mismatch_pins       = '1;
+    stale.delete();
+    for (int p = 0; p < PINS; p++) begin
+      pin_stall[p] = 1'b0;
+      pin_allow[p] = -1;
+    end
+    for (int g = 0; g < GROUPS; g++) strict_no_underrun[g] = 1'b0;
+    for (int j = 0; j < FAIL_PINS; j++) begin
+      mismatch_budget[j] = -1;
+      mismatch_edge[j]   = -1;
+    end
+
+    to_core_middle();
+    assert_core_reset();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    wait_hclk(2);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    wait_core(3);
+    release_core_reset();
+    wait_ahb_ready();
+  endtask
+
+  // ------------------------------------------------------------------------
   // Main sequence and watchdog
   // ------------------------------------------------------------------------
   initial begin
@@ -2453,29 +3382,37 @@
     rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
     if (rng == 0) rng = 1;
     streams = new(seed);
-    case (test_name)
-      "fails":  watchdog_ns = 3.0e6;
-      default:  watchdog_ns = 1.5e6;
-    endcase
+    split_tests(test_name);
+    watchdog_ns = 0.0;
+    foreach (test_list[i]) watchdog_ns += (test_list[i] == "fails") ? 3.0e6 : 1.5e6;
     options_read = 1'b1;
     $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
 
     bring_up();
-    case (test_name)
-      "registers":    test_registers();
-      "chains":       test_chains();
-      "fails":        test_fails();
-      "underrun":     test_underrun();
-      "fill_order":   test_fill_order();
-      "reset_fills":  test_reset_fills();
-      "core_reset":   test_core_reset();
-      "reset_access": test_reset_access();
-      "fabric_reset": test_fabric_reset();
-      "coincidence":  test_coincidence();
-      "workload":     test_workload();
-      "random":       test_random();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_list[i]) begin
+      if (i > 0) next_test();
+      case (test_list[i])
+        "registers":           test_registers();
+        "chains":              test_chains();
+        "fails":               test_fails();
+        "underrun":            test_underrun();
+        "fill_order":          test_fill_order();
+        "reset_fills":         test_reset_fills();
+        "core_reset":          test_core_reset();
+        "reset_access":        test_reset_access();
+        "fabric_reset":        test_fabric_reset();
+        "coincidence":         test_coincidence();
+        "workload":            test_workload();
+        "random":              test_random();
+        "fail_status":         run_separately(1);
+        "fail_clear":          run_separately(2);
+        "status_coincidence":  run_separately(3);
+        "status_core_reset":   run_separately(4);
+        "status_fabric_reset": run_separately(5);
+        "scan_reset":          run_separately(6);
+        default:               fail($sformatf("unknown test %s", test_list[i]));
+      endcase
+    end
 
     $display("FIGURE cycles %0d", core_edge);
     $display("%0d fill words, %0d requests, %0d dropped words, %0d core resets", fills_taken, requests_taken,
