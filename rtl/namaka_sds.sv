// ==========================================================================
// namaka_sds.sv : Namaka-SDS scan-test data streamer top level
// ==========================================================================

`include "sds_defines.svh"

module namaka_sds
  import sds_pkg::*;
#(
  parameter int SLICE_DEPTH = `SDS_SLICE_DEPTH
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Fill port
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [11:0] fill_addr,
  input  logic [63:0] fill_data,

  // Request port
  output logic        req_valid,
  input  logic        req_ready,
  output logic [4:0]  req_pin,
  output logic [11:0] req_addr,

  // AHB-Lite
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Scan group 0
  output logic [3:0]  g0_stim,
  output logic [3:0]  g0_stim_oe,
  input  logic [3:0]  g0_resp,
  output logic        g0_se,
  output logic        g0_sclk,

  // Scan group 1
  output logic [3:0]  g1_stim,
  output logic [3:0]  g1_stim_oe,
  input  logic [3:0]  g1_resp,
  output logic        g1_se,
  output logic        g1_sclk,

  // Scan group 2
  output logic [3:0]  g2_stim,
  output logic [3:0]  g2_stim_oe,
  input  logic [3:0]  g2_resp,
  output logic        g2_se,
  output logic        g2_sclk,

  // Scan group 3
  output logic [3:0]  g3_stim,
  output logic [3:0]  g3_stim_oe,
  input  logic [3:0]  g3_resp,
  output logic        g3_se,
  output logic        g3_sclk,

  // Test
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so
);

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic half_clk;
  logic quarter_clk;
  logic fabric_clk;
  logic half_phase;
  logic quarter_phase;

  sds_clkrst u_clkrst (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .fabric_clk    (fabric_clk),
    .half_phase    (half_phase),
    .quarter_phase (quarter_phase)
  );

  // --------------------------------------------------------------------------
  // Register path
  // --------------------------------------------------------------------------

  logic                                                    reg_valid;
  logic                                                    reg_write;
  logic [11:0]                                             reg_addr;
  logic [31:0]                                             reg_wdata;
  logic [31:0]                                             reg_rdata;
  logic [NUM_GROUPS-1:0]                                   start;
  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     shift_len;
  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     loads;
  logic [NUM_GROUPS-1:0][CAPTURE_BITS-1:0]                 capture;
  logic [NUM_GROUPS-1:0][PINS_PER_GROUP-1:0][LEN_BITS-1:0] chain_len;
  logic [NUM_GROUPS-1:0]                                   busy;
  logic [NUM_GROUPS-1:0]                                   waiting;
  logic [NUM_GROUPS-1:0]                                   underrun_set;
  logic                                                    fill_drop;
  logic [15:0]                                             fail_clear;
  logic [15:0][15:0]                                       fail_count;
  logic [15:0]                                             fail;

  sds_ahb u_ahb (
    .fabric_clk (fabric_clk),
    .hresetn    (hresetn),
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
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  sds_regs #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_regs (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .start        (start),
    .shift_len    (shift_len),
    .loads        (loads),
    .capture      (capture),
    .chain_len    (chain_len),
    .busy         (busy),
    .waiting      (waiting),
    .underrun_set (underrun_set),
    .fill_drop    (fill_drop),
    .fail_clear   (fail_clear),
    .fail_count   (fail_count)
  );

  sds_failcnt u_failcnt (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .test_se       (test_se),
    .fail          (fail),
    .half_phase    (half_phase),
    .quarter_phase (quarter_phase),
    .clear         (fail_clear),
    .count         (fail_count)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [NUM_PINS-1:0][SLOT_BITS-1:0]                      request_ptr;
  logic [NUM_PINS-1:0][SLOT_BITS-1:0]                      fill_ptr;
  logic                                                    write_next;
  logic [BANK_BITS-1:0]                                    write_next_bank;
  read_tag_t [NUM_BANKS-1:0]                               grant_tag;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]                      grant_row;
  logic [NUM_GROUPS-1:0]                                   run_toggle;
  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     run_shift_len;
  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     run_loads;
  logic [NUM_GROUPS-1:0][CAPTURE_BITS-1:0]                 run_capture;
  logic [NUM_GROUPS-1:0][PINS_PER_GROUP-1:0][LEN_BITS-1:0] run_chain_len;
  logic [NUM_GROUPS-1:0]                                   group_toggle;
  logic [NUM_GROUPS-1:0]                                   group_busy;
  logic [NUM_GROUPS-1:0]                                   group_waiting;
  logic [NUM_GROUPS-1:0]                                   group_underrun;
  logic [NUM_GROUPS-1:0][PINS_PER_GROUP-1:0]               slice_loaded;

  sds_sched #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_sched (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .half_phase      (half_phase),
    .quarter_phase   (quarter_phase),
    .test_se         (test_se),
    .start           (start),
    .shift_len       (shift_len),
    .loads           (loads),
    .capture         (capture),
    .chain_len       (chain_len),
    .busy            (busy),
    .waiting         (waiting),
    .underrun_set    (underrun_set),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_pin         (req_pin),
    .req_addr        (req_addr),
    .request_ptr     (request_ptr),
    .fill_ptr        (fill_ptr),
    .write_next      (write_next),
    .write_next_bank (write_next_bank),
    .grant_tag       (grant_tag),
    .grant_row       (grant_row),
    .run_toggle      (run_toggle),
    .run_shift_len   (run_shift_len),
    .run_loads       (run_loads),
    .run_capture     (run_capture),
    .run_chain_len   (run_chain_len),
    .group_toggle    (group_toggle),
    .group_busy      (group_busy),
    .group_waiting   (group_waiting),
    .group_underrun  (group_underrun),
    .slice_loaded    (slice_loaded)
  );

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]  write_enable;
  logic [ROW_BITS-1:0]   write_row;
  logic [SLICE_BITS-1:0] write_data;

  // The port takes a word in every cycle outside core reset
  assign fill_ready = core_rst_n;

  sds_fill u_fill (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_se         (test_se),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .request_ptr     (request_ptr),
    .fill_ptr        (fill_ptr),
    .write_next      (write_next),
    .write_next_bank (write_next_bank),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_data      (write_data),
    .fill_drop       (fill_drop)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  read_tag_t [NUM_BANKS-1:0]            read_tag;
  logic [NUM_BANKS-1:0][SLICE_BITS-1:0] read_data;

  sds_bank u_bank0 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[0]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[0]),
    .grant_row    (grant_row[0]),
    .read_tag     (read_tag[0]),
    .read_data    (read_data[0])
  );

  sds_bank u_bank1 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[1]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[1]),
    .grant_row    (grant_row[1]),
    .read_tag     (read_tag[1]),
    .read_data    (read_data[1])
  );

  sds_bank u_bank2 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[2]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[2]),
    .grant_row    (grant_row[2]),
    .read_tag     (read_tag[2]),
    .read_data    (read_data[2])
  );

  sds_bank u_bank3 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[3]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[3]),
    .grant_row    (grant_row[3]),
    .read_tag     (read_tag[3]),
    .read_data    (read_data[3])
  );

  sds_bank u_bank4 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[4]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[4]),
    .grant_row    (grant_row[4]),
    .read_tag     (read_tag[4]),
    .read_data    (read_data[4])
  );

  sds_bank u_bank5 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[5]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[5]),
    .grant_row    (grant_row[5]),
    .read_tag     (read_tag[5]),
    .read_data    (read_data[5])
  );

  sds_bank u_bank6 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[6]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[6]),
    .grant_row    (grant_row[6]),
    .read_tag     (read_tag[6]),
    .read_data    (read_data[6])
  );

  sds_bank u_bank7 (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .test_se      (test_se),
    .write_enable (write_enable[7]),
    .write_row    (write_row),
    .write_data   (write_data),
    .grant_tag    (grant_tag[7]),
    .grant_row    (grant_row[7]),
    .read_tag     (read_tag[7]),
    .read_data    (read_data[7])
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]                 lane_valid;
  logic [NUM_LANES-1:0][1:0]            lane_pin;
  logic [NUM_LANES-1:0]                 lane_entry;
  logic [NUM_LANES-1:0][SLICE_BITS-1:0] lane_data;

  sds_xbar u_xbar (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_se    (test_se),
    .read_tag   (read_tag),
    .read_data  (read_data),
    .lane_valid (lane_valid),
    .lane_pin   (lane_pin),
    .lane_entry (lane_entry),
    .lane_data  (lane_data)
  );

  // --------------------------------------------------------------------------
  // Scan groups
  // --------------------------------------------------------------------------

  // Groups 0 and 1 run on the half-rate clock, groups 2 and 3 on the
  // quarter-rate clock. Group g takes lane 2g for its scan-in pins and lane
  // 2g+1 for its scan-out pins.
  logic [NUM_GROUPS-1:0][PINS_PER_LANE-1:0] group_stim;
  logic [NUM_GROUPS-1:0][PINS_PER_LANE-1:0] group_stim_oe;
  logic [NUM_GROUPS-1:0][PINS_PER_LANE-1:0] group_resp;
  logic [NUM_GROUPS-1:0]                    group_se;
  logic [NUM_GROUPS-1:0]                    group_sclk;
  logic [NUM_GROUPS-1:0][PINS_PER_LANE-1:0] group_fail;

  assign group_resp = {g3_resp, g2_resp, g1_resp, g0_resp};

  sds_group #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_group0 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .group_clk       (half_clk),
    .phase           (half_phase),
    .test_se         (test_se),
    .run_toggle      (run_toggle[0]),
    .shift_len       (run_shift_len[0]),
    .loads           (run_loads[0]),
    .capture         (run_capture[0]),
    .chain_len       (run_chain_len[0]),
    .group_toggle    (group_toggle[0]),
    .group_busy      (group_busy[0]),
    .group_waiting   (group_waiting[0]),
    .group_underrun  (group_underrun[0]),
    .slice_loaded    (slice_loaded[0]),
    .stim_lane_valid (lane_valid[0]),
    .stim_lane_pin   (lane_pin[0]),
    .stim_lane_entry (lane_entry[0]),
    .stim_lane_data  (lane_data[0]),
    .resp_lane_valid (lane_valid[1]),
    .resp_lane_pin   (lane_pin[1]),
    .resp_lane_entry (lane_entry[1]),
    .resp_lane_data  (lane_data[1]),
    .stim            (group_stim[0]),
    .stim_oe         (group_stim_oe[0]),
    .resp            (group_resp[0]),
    .se              (group_se[0]),
    .sclk            (group_sclk[0]),
    .fail            (group_fail[0])
  );

  sds_group #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_group1 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .group_clk       (half_clk),
    .phase           (half_phase),
    .test_se         (test_se),
    .run_toggle      (run_toggle[1]),
    .shift_len       (run_shift_len[1]),
    .loads           (run_loads[1]),
    .capture         (run_capture[1]),
    .chain_len       (run_chain_len[1]),
    .group_toggle    (group_toggle[1]),
    .group_busy      (group_busy[1]),
    .group_waiting   (group_waiting[1]),
    .group_underrun  (group_underrun[1]),
    .slice_loaded    (slice_loaded[1]),
    .stim_lane_valid (lane_valid[2]),
    .stim_lane_pin   (lane_pin[2]),
    .stim_lane_entry (lane_entry[2]),
    .stim_lane_data  (lane_data[2]),
    .resp_lane_valid (lane_valid[3]),
    .resp_lane_pin   (lane_pin[3]),
    .resp_lane_entry (lane_entry[3]),
    .resp_lane_data  (lane_data[3]),
    .stim            (group_stim[1]),
    .stim_oe         (group_stim_oe[1]),
    .resp            (group_resp[1]),
    .se              (group_se[1]),
    .sclk            (group_sclk[1]),
    .fail            (group_fail[1])
  );

  sds_group #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_group2 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .group_clk       (quarter_clk),
    .phase           (quarter_phase),
    .test_se         (test_se),
    .run_toggle      (run_toggle[2]),
    .shift_len       (run_shift_len[2]),
    .loads           (run_loads[2]),
    .capture         (run_capture[2]),
    .chain_len       (run_chain_len[2]),
    .group_toggle    (group_toggle[2]),
    .group_busy      (group_busy[2]),
    .group_waiting   (group_waiting[2]),
    .group_underrun  (group_underrun[2]),
    .slice_loaded    (slice_loaded[2]),
    .stim_lane_valid (lane_valid[4]),
    .stim_lane_pin   (lane_pin[4]),
    .stim_lane_entry (lane_entry[4]),
    .stim_lane_data  (lane_data[4]),
    .resp_lane_valid (lane_valid[5]),
    .resp_lane_pin   (lane_pin[5]),
    .resp_lane_entry (lane_entry[5]),
    .resp_lane_data  (lane_data[5]),
    .stim            (group_stim[2]),
    .stim_oe         (group_stim_oe[2]),
    .resp            (group_resp[2]),
    .se              (group_se[2]),
    .sclk            (group_sclk[2]),
    .fail            (group_fail[2])
  );

  sds_group #(
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_group3 (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .group_clk       (quarter_clk),
    .phase           (quarter_phase),
    .test_se         (test_se),
    .run_toggle      (run_toggle[3]),
    .shift_len       (run_shift_len[3]),
    .loads           (run_loads[3]),
    .capture         (run_capture[3]),
    .chain_len       (run_chain_len[3]),
    .group_toggle    (group_toggle[3]),
    .group_busy      (group_busy[3]),
    .group_waiting   (group_waiting[3]),
    .group_underrun  (group_underrun[3]),
    .slice_loaded    (slice_loaded[3]),
    .stim_lane_valid (lane_valid[6]),
    .stim_lane_pin   (lane_pin[6]),
    .stim_lane_entry (lane_entry[6]),
    .stim_lane_data  (lane_data[6]),
    .resp_lane_valid (lane_valid[7]),
    .resp_lane_pin   (lane_pin[7]),
    .resp_lane_entry (lane_entry[7]),
    .resp_lane_data  (lane_data[7]),
    .stim            (group_stim[3]),
    .stim_oe         (group_stim_oe[3]),
    .resp            (group_resp[3]),
    .se              (group_se[3]),
    .sclk            (group_sclk[3]),
    .fail            (group_fail[3])
  );

  assign fail = group_fail;

  assign g0_stim    = group_stim[0];
  assign g0_stim_oe = group_stim_oe[0];
  assign g0_se      = group_se[0];
  assign g0_sclk    = group_sclk[0];

  assign g1_stim    = group_stim[1];
  assign g1_stim_oe = group_stim_oe[1];
  assign g1_se      = group_se[1];
  assign g1_sclk    = group_sclk[1];

  assign g2_stim    = group_stim[2];
  assign g2_stim_oe = group_stim_oe[2];
  assign g2_se      = group_se[2];
  assign g2_sclk    = group_sclk[2];

  assign g3_stim    = group_stim[3];
  assign g3_stim_oe = group_stim_oe[3];
  assign g3_se      = group_se[3];
  assign g3_sclk    = group_sclk[3];

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout, which replaces these ties
  logic unused_test_si;

  assign unused_test_si = ^test_si;
  assign test_so        = '0;

endmodule
