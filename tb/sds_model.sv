// ==========================================================================
// sds_model.sv : reference model of Namaka-SDS streams and registers
// ==========================================================================

package sds_model;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int GROUPS     = 4;
  localparam int PINS       = 32;
  localparam int SLOTS      = 128;
  localparam int BANKS      = 8;
  localparam int SLICE_BITS = 32;
  localparam int FAIL_PINS  = 16;
  localparam int COUNT_MAX  = 16'hFFFF;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_FILL_DROPS = 12'h00C;
  localparam logic [15:0] ID_CODE         = 16'h4E4B;
  localparam logic [7:0]  ID_VERSION      = 8'd2;
  localparam int          STATUS_FAIL     = 12;

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_FILL_DROPS,
    REG_SHIFT_LEN,
    REG_LOADS,
    REG_CAPTURE,
    REG_CHAIN_LEN,
    REG_FAIL_COUNT
  } reg_kind_e;

  function automatic logic [11:0] addr_shift_len(int g);
    return 12'(12'h040 + 12'h040 * g);
  endfunction

  function automatic logic [11:0] addr_loads(int g);
    return 12'(12'h044 + 12'h040 * g);
  endfunction

  function automatic logic [11:0] addr_capture(int g);
    return 12'(12'h048 + 12'h040 * g);
  endfunction

  function automatic logic [11:0] addr_chain_len(int g, int k);
    return 12'(12'h050 + 12'h040 * g + 4 * k);
  endfunction

  function automatic logic [11:0] addr_fail_count(int j);
    return 12'(12'h200 + 4 * j);
  endfunction

  // Register kind, group or pin index and word index of an address
  function automatic reg_kind_e decode(logic [11:0] a, output int g, output int k);
    int offset;
    g = 0;
    k = 0;
    if (a[1:0] != 2'b00) return REG_NONE;
    if (a == ADDR_ID) return REG_ID;
    if (a == ADDR_CTRL) return REG_CTRL;
    if (a == ADDR_STATUS) return REG_STATUS;
    if (a == ADDR_FILL_DROPS) return REG_FILL_DROPS;
    if (a >= 12'h040 && a < 12'h140) begin
      g = (int'(a) - 'h040) / 'h40;
      offset = (int'(a) - 'h040) % 'h40;
      if (offset == 'h00) return REG_SHIFT_LEN;
      if (offset == 'h04) return REG_LOADS;
      if (offset == 'h08) return REG_CAPTURE;
      if (offset >= 'h10 && offset < 'h30) begin
        k = (offset - 'h10) / 4;
        return REG_CHAIN_LEN;
      end
      return REG_NONE;
    end
    if (a >= 12'h200 && a < 12'h240) begin
      k = (int'(a) - 'h200) / 4;
      return REG_FAIL_COUNT;
    end
    return REG_NONE;
  endfunction

  // ------------------------------------------------------------------------
  // Slot map
  // ------------------------------------------------------------------------
  function automatic logic [11:0] slot_addr(int pin, int slot);
    logic [8:0] row;
    logic [2:0] bank;
    row  = 9'(16 * pin + slot / 8);
    bank = 3'((slot + pin) % BANKS);
    return {row, bank};
  endfunction

  function automatic int addr_pin(logic [11:0] a);
    return int'(a[11:7]);
  endfunction

  function automatic int addr_slot(logic [11:0] a);
    logic [2:0] low;
    low = a[2:0] - 3'(a[11:7]);
    return int'({a[6:3], low});
  endfunction

  function automatic int addr_bank(logic [11:0] a);
    return int'(a[2:0]);
  endfunction

  // ------------------------------------------------------------------------
  // Slice contents
  // ------------------------------------------------------------------------
  // Mask and drive-enable density of the generated slices
  typedef enum int {
    MASK_SOME,
    MASK_NONE,
    MASK_ALL
  } mask_mode_e;

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Slice n of a pin since the last core reset, in one pattern epoch
  function automatic logic [63:0] slice_word(int unsigned seed, int unsigned epoch, int pin,
                                             int unsigned n, mask_mode_e mode);
    logic [63:0] a;
    logic [63:0] b;
    logic [31:0] upper;
    a = mix64({seed, epoch} ^ {32'(pin), n});
    b = mix64(a ^ 64'h5851_F42D_4C95_7F2D);
    if (pin % 8 < 4) begin
      upper = a[63:32] | b[63:32];
    end else begin
      case (mode)
        MASK_NONE: upper = '0;
        MASK_ALL:  upper = '1;
        default:   upper = a[63:32] & b[63:32];
      endcase
    end
    return {upper, a[31:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Group configuration
  // ------------------------------------------------------------------------
  typedef struct {
    int shift_len;
    int loads;
    int capture;
    int chain_len[8];
  } group_cfg_t;

  function automatic group_cfg_t cfg_uniform(int shift_len, int loads, int capture, int chain_len);
    group_cfg_t c;
    c.shift_len = shift_len;
    c.loads     = loads;
    c.capture   = capture;
    for (int k = 0; k < 8; k++) c.chain_len[k] = chain_len;
    return c;
  endfunction

  function automatic int effective_len(group_cfg_t c, int k);
    return (c.chain_len[k] > c.shift_len) ? c.shift_len : c.chain_len[k];
  endfunction

  function automatic bit run_starts(group_cfg_t c);
    return (c.shift_len != 0) && (c.loads != 0);
  endfunction

  function automatic int slices_per_run(group_cfg_t c, int k);
    if (!run_starts(c)) return 0;
    return (effective_len(c, k) * c.loads + SLICE_BITS - 1) / SLICE_BITS;
  endfunction

  // A pin uses a stream bit in shift cycle c of a load
  function automatic bit uses_bit(group_cfg_t c, int k, int cycle);
    int len;
    len = effective_len(c, k);
    if (len == 0 || cycle >= c.shift_len) return 1'b0;
    if (k < 4) return cycle >= c.shift_len - len;
    return cycle < len;
  endfunction

  function automatic int saturate(longint count);
    return (count > COUNT_MAX) ? COUNT_MAX : int'(count);
  endfunction

  // ------------------------------------------------------------------------
  // Pin streams
  // ------------------------------------------------------------------------
  // Slices are numbered per pin from the last core reset. A run of a pin
  // takes the next slices_per_run of them; its bit j is bit j mod 32 of
  // slice first + j / 32.
  class stream_model;
    int unsigned seed;
    int unsigned epoch;
    mask_mode_e  mode;
    int unsigned next_slice[PINS];

    function new(int unsigned seed);
      this.seed  = seed;
      this.epoch = 0;
      this.mode  = MASK_SOME;
      foreach (next_slice[p]) next_slice[p] = 0;
    endfunction

    function void core_reset();
      epoch++;
      foreach (next_slice[p]) next_slice[p] = 0;
    endfunction

    function logic [63:0] word(int pin, int unsigned n);
      return slice_word(seed, epoch, pin, n, mode);
    endfunction

    // Claims the slices of a run of pin p and returns the first of them
    function int unsigned claim(int pin, int count);
      claim = next_slice[pin];
      next_slice[pin] += count;
    endfunction

    // {enable or mask, data} of bit j of a run
    function logic [1:0] stream_bit(int pin, int unsigned first, int unsigned j);
      logic [63:0] w;
      w = word(pin, first + j / SLICE_BITS);
      return {w[32 + j % SLICE_BITS], w[j % SLICE_BITS]};
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Run of one group
  // ------------------------------------------------------------------------
  typedef enum int {
    CYCLE_IDLE,
    CYCLE_WAIT,
    CYCLE_SHIFT,
    CYCLE_CAPTURE
  } cycle_e;

  class group_run;
    int          g;
    group_cfg_t  cfg;
    int unsigned first[8];
    int unsigned bits_used[8];
    int          load;
    int          position;
    bit          shifted;

    function new(int g, group_cfg_t cfg, stream_model streams);
      this.g        = g;
      this.cfg      = cfg;
      this.load     = 0;
      this.position = 0;
      this.shifted  = 1'b0;
      for (int k = 0; k < 8; k++) begin
        first[k]     = streams.claim(8 * g + k, slices_per_run(cfg, k));
        bits_used[k] = 0;
      end
    endfunction

    function bit done();
      return load >= cfg.loads || !run_starts(cfg);
    endfunction

    function cycle_e next_cycle();
      if (done()) return CYCLE_IDLE;
      return (position < cfg.shift_len) ? CYCLE_SHIFT : CYCLE_CAPTURE;
    endfunction

    // Some pin uses a stream bit in the coming shift cycle
    function bit needs_bit();
      if (next_cycle() != CYCLE_SHIFT) return 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (uses_bit(cfg, k, position)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // {drive enable, stimulus} of scan-in pin k in the coming shift cycle
    function logic [1:0] stim_expected(stream_model streams, int k);
      int len;
      len = effective_len(cfg, k);
      if (len == 0) return 2'b00;
      if (!uses_bit(cfg, k, position)) return 2'b10;
      return streams.stream_bit(8 * g + k, first[k], bits_used[k]);
    endfunction

    // {mask, expected, compared} of scan-out pin k in the coming shift cycle
    function logic [2:0] compare_expected(stream_model streams, int k);
      logic [1:0] b;
      if (!uses_bit(cfg, k, position)) return 3'b100;
      b = streams.stream_bit(8 * g + k, first[k], bits_used[k]);
      return {b, 1'b1};
    endfunction

    // Slices whose first bit has been used, per pin
    function int unsigned slices_started(int k);
      return (bits_used[k] + SLICE_BITS - 1) / SLICE_BITS;
    endfunction

    function void advance();
      if (next_cycle() == CYCLE_SHIFT) begin
        for (int k = 0; k < 8; k++) begin
          if (uses_bit(cfg, k, position)) bits_used[k]++;
        end
        shifted = 1'b1;
      end
      position++;
      if (position >= cfg.shift_len + cfg.capture) begin
        position = 0;
        load++;
      end
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Fail counters and STATUS.FAIL
  // ------------------------------------------------------------------------
  // STATUS.FAIL from the FAIL_COUNT registers that are nonzero
  function automatic logic [3:0] fail_summary(logic [FAIL_PINS-1:0] nonzero);
    logic [3:0] s;
    for (int g = 0; g < GROUPS; g++) s[g] = |nonzero[4 * g +: 4];
    return s;
  endfunction

  // Mismatches of each scan-out pin, counted at the core edge that samples
  // them. A clear or a read acts in one core cycle between its address
  // phase and its completion, so the model keeps the sample edges of the
  // recent mismatches and answers with the bounds that this window leaves.
  class fail_model;
    localparam int HISTORY = 1024;

    longint pruned[FAIL_PINS];
    longint horizon[FAIL_PINS];
    longint edges[FAIL_PINS][$];
    longint base_low[FAIL_PINS];
    longint base_high[FAIL_PINS];
    bit     too_old;

    function new();
      too_old = 1'b0;
      for (int j = 0; j < FAIL_PINS; j++) begin
        pruned[j]    = 0;
        horizon[j]   = 0;
        base_low[j]  = 0;
        base_high[j] = 0;
      end
    endfunction

    // The count of a mismatch is taken to land within two cycles of the
    // pin's group clock after its sample edge, which the specification
    // leaves open
    function int count_lag(int j);
      return (j < 8) ? 4 : 8;
    endfunction

    // A mismatch driven for the sample at a later core edge. Edges older
    // than the history are folded into one count.
    function void mismatch(int j, longint sample_edge);
      edges[j].push_back(sample_edge);
      while (edges[j][0] < sample_edge - HISTORY) begin
        horizon[j] = edges[j].pop_front();
        pruned[j]++;
      end
    endfunction

    // Mismatches of pin j sampled at or before a core edge
    function longint at(int j, longint core_edge);
      longint n;
      if (core_edge < horizon[j]) too_old = 1'b1;
      n = pruned[j] + edges[j].size();
      for (int i = edges[j].size() - 1; i >= 0; i--) begin
        if (edges[j][i] <= core_edge) break;
        n--;
      end
      return n;
    endfunction

    // A core reset drops every count, and the samples still to come with
    // the runs
    function void core_reset(longint core_edge);
      for (int j = 0; j < FAIL_PINS; j++) begin
        while (edges[j].size() > 0 && edges[j][edges[j].size() - 1] > core_edge) void'(edges[j].pop_back());
        base_low[j]  = at(j, core_edge);
        base_high[j] = base_low[j];
      end
    endfunction

    // A clear of pin j whose transfer ran between two core edges. Samples
    // after its completion are always kept, and those whose count may land
    // after its address phase may be kept.
    function void cleared(int j, longint address_edge, longint done_edge);
      base_high[j] = at(j, address_edge - count_lag(j));
      base_low[j]  = at(j, done_edge);
    endfunction

    // Bounds of FAIL_COUNT j read by a transfer between two core edges
    function int count_low(int j, longint address_edge);
      longint n;
      n = at(j, address_edge - count_lag(j)) - base_low[j];
      return (n < 0) ? 0 : saturate(n);
    endfunction

    function int count_high(int j, longint done_edge);
      longint n;
      n = at(j, done_edge) - base_high[j];
      return (n < 0) ? 0 : saturate(n);
    endfunction

    // STATUS.FAIL bits that the read must show, and those it may show
    function logic [3:0] fail_must(longint address_edge);
      logic [FAIL_PINS-1:0] nonzero;
      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = count_low(j, address_edge) > 0;
      return fail_summary(nonzero);
    endfunction

    function logic [3:0] fail_may(longint done_edge);
      logic [FAIL_PINS-1:0] nonzero;
      for (int j = 0; j < FAIL_PINS; j++) nonzero[j] = count_high(j, done_edge) > 0;
      return fail_summary(nonzero);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  // Configuration registers and the read value of every address whose
  // contents do not move by themselves
  class reg_model;
    int          depth;
    logic [15:0] shift_len[GROUPS];
    logic [15:0] loads[GROUPS];
    logic [3:0]  capture[GROUPS];
    logic [15:0] chain_len[GROUPS][8];

    function new(int depth);
      this.depth = depth;
      reset();
    endfunction

    function void reset();
      for (int g = 0; g < GROUPS; g++) begin
        shift_len[g] = '0;
        loads[g]     = '0;
        capture[g]   = '0;
        for (int k = 0; k < 8; k++) chain_len[g][k] = '0;
      end
    endfunction

    function void write(logic [11:0] a, logic [31:0] d);
      int g;
      int k;
      case (decode(a, g, k))
        REG_SHIFT_LEN: shift_len[g] = d[15:0];
        REG_LOADS:     loads[g] = d[15:0];
        REG_CAPTURE:   capture[g] = d[3:0];
        REG_CHAIN_LEN: chain_len[g][k] = d[15:0];
        default: ;
      endcase
    endfunction

    // Value read from a static register; dynamic registers are left to the caller
    function bit is_static(logic [11:0] a);
      int g;
      int k;
      reg_kind_e kind;
      kind = decode(a, g, k);
      return !(kind inside {REG_STATUS, REG_FILL_DROPS, REG_FAIL_COUNT});
    endfunction

    function logic [31:0] read(logic [11:0] a);
      int g;
      int k;
      case (decode(a, g, k))
        REG_ID:        return {ID_CODE, ID_VERSION, 8'(depth)};
        REG_SHIFT_LEN: return {16'h0, shift_len[g]};
        REG_LOADS:     return {16'h0, loads[g]};
        REG_CAPTURE:   return {28'h0, capture[g]};
        REG_CHAIN_LEN: return {16'h0, chain_len[g][k]};
        default:       return '0;
      endcase
    endfunction

    function group_cfg_t cfg(int g);
      group_cfg_t c;
      c.shift_len = int'(shift_len[g]);
      c.loads     = int'(loads[g]);
      c.capture   = int'(capture[g]);
      for (int k = 0; k < 8; k++) c.chain_len[k] = int'(chain_len[g][k]);
      return c;
    endfunction
  endclass

endpackage
