// ==========================================================================
// sds_xbar.sv : bank read data to lane registers
// ==========================================================================

module sds_xbar
  import sds_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  core_rst_n,
  input  logic                                  test_se,

  // Bank read-data registers
  input  read_tag_t [NUM_BANKS-1:0]             read_tag,
  input  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]  read_data,

  // Lane registers
  output logic [NUM_LANES-1:0]                  lane_valid,
  output logic [NUM_LANES-1:0][1:0]             lane_pin,
  output logic [NUM_LANES-1:0]                  lane_entry,
  output logic [NUM_LANES-1:0][SLICE_BITS-1:0]  lane_data
);

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------

  // A lane is granted at most once a cycle and every read takes the same
  // number of cycles, so at most one bank carries each lane's tag.
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]  select;
  logic [NUM_LANES-1:0]                 lane_load;
  logic [NUM_LANES-1:0][1:0]            pin_next;
  logic [NUM_LANES-1:0]                 entry_next;
  logic [NUM_LANES-1:0][SLICE_BITS-1:0] data_next;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      pin_next[l]   = '0;
      entry_next[l] = 1'b0;
      data_next[l]  = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        select[l][b]  = read_tag[b].valid & (read_tag[b].lane == 3'(l));
        pin_next[l]   = pin_next[l] | (select[l][b] ? read_tag[b].pin : 2'd0);
        entry_next[l] = entry_next[l] | (select[l][b] & read_tag[b].entry);
        data_next[l]  = data_next[l] | (select[l][b] ? read_data[b] : '0);
      end
      lane_load[l] = |select[l];
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
      lane_pin   <= '0;
      lane_entry <= '0;
    end else begin
      lane_valid <= lane_load;
      lane_pin   <= pin_next;
      lane_entry <= entry_next;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic                  lane_clk;
    logic [SLICE_BITS-1:0] data_q;

    sds_clkgate u_lane_gate (
      .clk         (clk_core),
      .enable      (lane_load[l]),
      .test_enable (test_se),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= data_next[l];
    end

    assign lane_data[l] = data_q;
  end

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

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_checks
    a_one_bank_per_lane : assert property (
      @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
      $onehot0(select[l])
    );
  end

endmodule
