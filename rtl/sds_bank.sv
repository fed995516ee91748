// ==========================================================================
// sds_bank.sv : bank channel registers around one SRAM
// ==========================================================================

module sds_bank
  import sds_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  test_se,

  // Write from the fill unit
  input  logic                  write_enable,
  input  logic [ROW_BITS-1:0]   write_row,
  input  logic [SLICE_BITS-1:0] write_data,

  // Read grant from the scheduler
  input  read_tag_t             grant_tag,
  input  logic [ROW_BITS-1:0]   grant_row,

  // Read data to the crossbar
  output read_tag_t             read_tag,
  output logic [SLICE_BITS-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Address and write registers
  // --------------------------------------------------------------------------

  logic                  enable_q;
  logic                  write_q;
  logic                  read_q;
  logic [ROW_BITS-1:0]   addr_q;
  logic [SLICE_BITS-1:0] wdata_q;
  read_tag_t             access_tag_q;
  read_tag_t             sram_tag_q;
  read_tag_t             data_tag_q;
  logic                  wdata_clk;
  logic                  rdata_clk;
  logic [SLICE_BITS-1:0] sram_rdata;

  // The scheduler never grants a bank that a write takes in the same cycle
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q     <= 1'b0;
      write_q      <= 1'b0;
      read_q       <= 1'b0;
      addr_q       <= '0;
      access_tag_q <= '0;
      sram_tag_q   <= '0;
      data_tag_q   <= '0;
    end else begin
      enable_q     <= write_enable | grant_tag.valid;
      write_q      <= write_enable;
      read_q       <= grant_tag.valid & ~write_enable;
      addr_q       <= write_enable ? write_row : grant_row;
      access_tag_q <= write_enable ? '0 : grant_tag;
      sram_tag_q   <= access_tag_q;
      data_tag_q   <= sram_tag_q;
    end
  end

  sds_clkgate u_wdata_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (test_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= write_data;
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  sds_sram_512x64 u_sram (
    .clk   (clk_core),
    .enable (enable_q),
    .write (write_q),
    .read  (read_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read-data register
  // --------------------------------------------------------------------------

  sds_clkgate u_rdata_gate (
    .clk         (clk_core),
    .enable      (sram_tag_q.valid),
    .test_enable (test_se),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= sram_rdata;
  end

  assign read_tag = data_tag_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Scan shift opens every clock gate, so the core state is arbitrary from
  // the first shift edge to the next core reset, and these checks are off
  // from then. The counters drive nothing and are removed by synthesis.
  int unsigned shift_edges          = 0;
  int unsigned shift_edges_at_reset = 0;
  logic        scan_shifted;

  always @(posedge clk_core) begin
    if (test_se && core_rst_n) begin
      shift_edges <= shift_edges + 1;
    end
  end

  always @(negedge core_rst_n) begin
    shift_edges_at_reset <= shift_edges;
  end

  assign scan_shifted = test_se || (shift_edges != shift_edges_at_reset);

  a_write_read_apart : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
    !(write_enable && grant_tag.valid)
  );

endmodule
