// ==========================================================================
// sds_ahb.sv : AHB-Lite slave and register-clock handshake
// ==========================================================================

module sds_ahb (
  input  logic        fabric_clk,
  input  logic        hresetn,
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
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  // State codes are {hresp, ~hreadyout}, so both outputs come straight from
  // the state register.
  typedef enum logic [1:0] {
    IDLE      = 2'b00,
    PENDING   = 2'b01,
    ERROR     = 2'b11,
    ERROR_END = 2'b10
  } state_t;

  state_t state_q;

  logic        request_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [11:0] cross_addr_q;
  logic        cross_write_q;
  logic [31:0] cross_wdata_q;
  logic [31:0] hrdata_q;

  logic        acknowledge_sync;
  logic        ready_sync;
  logic        acknowledge_q;
  logic        armed_q;
  logic [31:0] read_q;

  logic        transfer;
  logic        size_ok;

  assign transfer = hsel & htrans[1] & hready;
  assign size_ok  = (hsize == 3'b010);

  // Both fabric synchronizers reset to 1. After a fabric reset the fabric
  // then raises no request and moves no crossing register until it has
  // really sampled the acknowledge low, and a fabric reset alone does not
  // turn the core side's ready into an ERROR answer.
  sds_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (hresetn),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  sds_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (fabric_clk),
    .rst_n (hresetn),
    .d     (armed_q),
    .q     (ready_sync)
  );

  // Slave state and request level
  always_ff @(posedge fabric_clk or negedge hresetn) begin
    if (!hresetn) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE, ERROR_END: begin
          if (transfer && size_ok && ready_sync) begin
            state_q <= PENDING;
          end else if (transfer) begin
            state_q <= ERROR;
          end else begin
            state_q <= IDLE;
          end
        end
        PENDING: begin
          if (request_q && acknowledge_sync) begin
            state_q   <= IDLE;
            request_q <= 1'b0;
          end else if (!ready_sync) begin
            state_q   <= ERROR;
            request_q <= 1'b0;
          end else if (!request_q && !acknowledge_sync) begin
            request_q <= 1'b1;
          end
        end
        ERROR: begin
          state_q <= ERROR_END;
        end
      endcase
    end
  end

  assign hreadyout = ~state_q[0];
  assign hresp     = state_q[1];

  // Address phase
  always_ff @(posedge fabric_clk) begin
    if (transfer && hreadyout) begin
      addr_q  <= haddr[11:0];
      write_q <= hwrite;
    end
  end

  // Crossing registers, held while the request is high
  always_ff @(posedge fabric_clk) begin
    if (state_q == PENDING && !request_q && !acknowledge_sync && ready_sync) begin
      cross_addr_q  <= addr_q;
      cross_write_q <= write_q;
      cross_wdata_q <= hwdata;
    end
  end

  // Read data, taken once the acknowledge is seen
  always_ff @(posedge fabric_clk) begin
    if (state_q == PENDING && request_q && acknowledge_sync && !cross_write_q) begin
      hrdata_q <= read_q;
    end
  end

  assign hrdata = hrdata_q;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_sync;

  // Resets to the request-high value. A request that was high before a core
  // reset then never looks like a fresh one, and only a low level really
  // sampled from the fabric arms the core side.
  sds_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Quiet time after a core reset. The fabric side learns of a core reset
  // from the ready level, up to three hclk edges (60 ns) late, and can raise
  // a request in that time, which it then answers ERROR. The core side
  // therefore arms only on a low request seen once QUIET_CYCLES core cycles
  // (102 ns) have passed since its reset, when such a request has been
  // dropped.
  localparam int QUIET_CYCLES = 12;

  logic [3:0] quiet_count_q;
  logic       quiet;

  assign quiet = (quiet_count_q == 4'(QUIET_CYCLES));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_count_q <= '0;
    end else if (!quiet) begin
      quiet_count_q <= quiet_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q       <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (quiet && !request_sync) begin
        armed_q <= 1'b1;
      end
      if (reg_valid) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign reg_valid = armed_q & request_sync & ~acknowledge_q;
  assign reg_write = cross_write_q;
  assign reg_addr  = cross_addr_q;
  assign reg_wdata = cross_wdata_q;

  // Not reset, so that a core reset after the acknowledge cannot change the
  // data that the fabric side is about to return.
  always_ff @(posedge clk_core) begin
    if (reg_valid && !reg_write) begin
      read_q <= reg_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks of each side start at its first reset, because simulation may
  // start the registers in any state. These flags drive nothing and are
  // removed by synthesis.
  bit fabric_checks_on = 1'b0;
  bit core_checks_on   = 1'b0;

  always @(posedge fabric_clk) begin
    if (!hresetn) begin
      fabric_checks_on <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_checks_on <= 1'b1;
    end
  end

  a_error_two_cycles : assert property (
    @(posedge fabric_clk) disable iff (!hresetn || !fabric_checks_on)
    (hresp && !hreadyout) |=> (hresp && hreadyout)
  );

  a_error_starts_low : assert property (
    @(posedge fabric_clk) disable iff (!hresetn || !fabric_checks_on)
    (hresp && hreadyout) |-> $past(hresp && !hreadyout)
  );

  a_idle_okay : assert property (
    @(posedge fabric_clk) disable iff (!hresetn || !fabric_checks_on)
    (hreadyout && hsel && hready && !htrans[1]) |=> (hreadyout && !hresp)
  );

  a_request_after_acknowledge_low : assert property (
    @(posedge fabric_clk) disable iff (!hresetn || !fabric_checks_on)
    (!request_q && acknowledge_sync) |=> !request_q
  );

  a_crossing_data_held : assert property (
    @(posedge fabric_clk) disable iff (!hresetn || !fabric_checks_on)
    (request_q && $past(request_q)) |-> $stable(cross_addr_q) && $stable(cross_write_q) && $stable(cross_wdata_q)
  );

  a_strobe_one_cycle : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !core_checks_on)
    reg_valid |=> !reg_valid
  );

endmodule
