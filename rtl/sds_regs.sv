// ==========================================================================
// sds_regs.sv : configuration, status and counter registers
// ==========================================================================

module sds_regs #(
  parameter int SLICE_DEPTH = 2
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  test_se,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic [3:0]            start,
  output logic [3:0][15:0]      shift_len,
  output logic [3:0][15:0]      loads,
  output logic [3:0][3:0]       capture,
  output logic [3:0][7:0][15:0] chain_len,
  input  logic [3:0]            busy,
  input  logic [3:0]            waiting,
  input  logic [3:0]            underrun_set,
  input  logic                  fill_drop,
  output logic [15:0]           fail_clear,
  input  logic [15:0][15:0]     fail_count
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] FILL_DROPS_ADDR = 12'h00C;
  localparam logic [11:0] GROUP_BASE      = 12'h040;
  localparam logic [11:0] GROUP_STRIDE    = 12'h040;
  localparam logic [11:0] SHIFT_LEN_OFF   = 12'h000;
  localparam logic [11:0] LOADS_OFF       = 12'h004;
  localparam logic [11:0] CAPTURE_OFF     = 12'h008;
  localparam logic [11:0] CHAIN_LEN_OFF   = 12'h010;
  localparam logic [11:0] FAIL_COUNT_BASE = 12'h200;

  localparam logic [31:0] ID_VALUE = {16'h4E4B, 8'd2, 8'(SLICE_DEPTH)};

  // Byte lanes below a word are ignored
  logic [11:0] word_addr;
  logic        write_strobe;

  assign word_addr    = {reg_addr[11:2], 2'b00};
  assign write_strobe = reg_valid & reg_write;

  // --------------------------------------------------------------------------
  // Group configuration
  // --------------------------------------------------------------------------

  // Each configuration word loads only when it is written, so a clock gate
  // per word takes the place of its load enable.
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam logic [11:0] BASE = 12'(GROUP_BASE + GROUP_STRIDE * g);

    sds_regs_word #(.WIDTH(16)) u_shift_len (
      .clk_core    (clk_core),
      .core_rst_n  (core_rst_n),
      .test_se     (test_se),
      .load        (write_strobe && word_addr == 12'(BASE + SHIFT_LEN_OFF)),
      .data        (reg_wdata[15:0]),
      .q           (shift_len[g])
    );

    sds_regs_word #(.WIDTH(16)) u_loads (
      .clk_core    (clk_core),
      .core_rst_n  (core_rst_n),
      .test_se     (test_se),
      .load        (write_strobe && word_addr == 12'(BASE + LOADS_OFF)),
      .data        (reg_wdata[15:0]),
      .q           (loads[g])
    );

    sds_regs_word #(.WIDTH(4)) u_capture (
      .clk_core    (clk_core),
      .core_rst_n  (core_rst_n),
      .test_se     (test_se),
      .load        (write_strobe && word_addr == 12'(BASE + CAPTURE_OFF)),
      .data        (reg_wdata[3:0]),
      .q           (capture[g])
    );

    for (genvar k = 0; k < 8; k++) begin : g_chain
      sds_regs_word #(.WIDTH(16)) u_chain_len (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .test_se     (test_se),
        .load        (write_strobe && word_addr == 12'(BASE + CHAIN_LEN_OFF + 4 * k)),
        .data        (reg_wdata[15:0]),
        .q           (chain_len[g][k])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Control pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start      <= '0;
      fail_clear <= '0;
    end else begin
      start <= '0;
      if (write_strobe && word_addr == CTRL_ADDR) begin
        start <= reg_wdata[3:0];
      end
      for (int j = 0; j < 16; j++) begin
        fail_clear[j] <= write_strobe && (word_addr == 12'(FAIL_COUNT_BASE + 4 * j));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and fill drops
  // --------------------------------------------------------------------------

  logic [3:0]  underrun_q;
  logic [3:0]  underrun_clear;
  logic [15:0] fill_drops_q;

  assign underrun_clear = (write_strobe && word_addr == STATUS_ADDR) ? reg_wdata[7:4] : 4'b0;

  // A new underrun in the cycle of its W1C write keeps the bit set
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underrun_q <= '0;
    end else begin
      underrun_q <= (underrun_q & ~underrun_clear) | underrun_set;
    end
  end

  logic fill_drops_clear;
  logic fill_drops_load;
  logic fill_drops_clk;

  assign fill_drops_clear = write_strobe && word_addr == FILL_DROPS_ADDR;
  assign fill_drops_load  = fill_drops_clear || (fill_drop && fill_drops_q != 16'hFFFF);

  sds_clkgate u_fill_drops_gate (
    .clk         (clk_core),
    .enable      (fill_drops_load),
    .test_enable (test_se),
    .gclk        (fill_drops_clk)
  );

  always_ff @(posedge fill_drops_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_drops_q <= '0;
    end else if (fill_drops_clear) begin
      fill_drops_q <= '0;
    end else begin
      fill_drops_q <= fill_drops_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Group fail summary
  // --------------------------------------------------------------------------

  logic [3:0] group_fail;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_fail[g] = |{fail_count[4 * g], fail_count[4 * g + 1], fail_count[4 * g + 2], fail_count[4 * g + 3]};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [5:0] block;
  logic [3:0] offset;
  logic [1:0] group;
  logic [2:0] chain;

  assign block  = reg_addr[11:6];
  assign offset = reg_addr[5:2];
  assign group  = 2'(block - 6'd1);
  assign chain  = 3'(offset - 4'd4);

  always_comb begin
    reg_rdata = '0;
    case (block)
      6'd0: begin
        case (offset)
          4'd0: reg_rdata = ID_VALUE;
          4'd2: reg_rdata = {16'b0, group_fail, waiting, underrun_q, busy};
          4'd3: reg_rdata = {16'b0, fill_drops_q};
          default: reg_rdata = '0;
        endcase
      end
      6'd1, 6'd2, 6'd3, 6'd4: begin
        case (offset)
          4'd0: reg_rdata = {16'b0, shift_len[group]};
          4'd1: reg_rdata = {16'b0, loads[group]};
          4'd2: reg_rdata = {28'b0, capture[group]};
          4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: reg_rdata = {16'b0, chain_len[group][chain]};
          default: reg_rdata = '0;
        endcase
      end
      6'd8: reg_rdata = {16'b0, fail_count[offset]};
      default: reg_rdata = '0;
    endcase
  end

endmodule

