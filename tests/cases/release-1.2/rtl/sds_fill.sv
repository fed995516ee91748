// ==========================================================================
// sds_fill.sv : fill port, slot check and bank write steering
// ==========================================================================

module sds_fill
  import sds_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                core_rst_n,
  input  logic                                test_se,

  // Fill port
  input  logic                                fill_valid,
  input  logic [ADDR_BITS-1:0]                fill_addr,
  input  logic [SLICE_BITS-1:0]               fill_data,

  // Slot pointers
  input  logic [NUM_PINS-1:0][SLOT_BITS-1:0]  request_ptr,
  output logic [NUM_PINS-1:0][SLOT_BITS-1:0]  fill_ptr,

  // Bank closed to reads in this cycle
  output logic                                write_next,
  output logic [BANK_BITS-1:0]                write_next_bank,

  // Bank writes
  output logic [NUM_BANKS-1:0]                write_enable,
  output logic [ROW_BITS-1:0]                 write_row,
  output logic [SLICE_BITS-1:0]               write_data,

  output logic                                fill_drop
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // fill_ready is the core reset itself, so every offered word is taken
  logic                  input_valid_q;
  logic [ADDR_BITS-1:0]  input_addr_q;
  logic [SLICE_BITS-1:0] input_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid_q <= 1'b0;
      input_addr_q  <= '0;
    end else begin
      input_valid_q <= fill_valid;
      input_addr_q  <= fill_addr;
    end
  end

  always_ff @(posedge clk_core) begin
    input_data_q <= fill_data;
  end

  assign write_next      = input_valid_q;
  assign write_next_bank = input_addr_q[BANK_BITS-1:0];

  // --------------------------------------------------------------------------
  // Slot check
  // --------------------------------------------------------------------------

  logic [PIN_BITS-1:0]  pin;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] expected_slot;
  logic                 outstanding;
  logic                 accept;

  assign pin           = input_addr_q[ADDR_BITS-1:ADDR_BITS-PIN_BITS];
  assign slot          = {input_addr_q[SLOT_BITS-1:BANK_BITS], input_addr_q[BANK_BITS-1:0] - pin[BANK_BITS-1:0]};
  assign expected_slot = fill_ptr[pin];
  assign outstanding   = (expected_slot != request_ptr[pin]);
  assign accept        = input_valid_q & outstanding & (slot == expected_slot);

  // A clock gate per pin stands in for the load enable of its pointer. An
  // accepted word carries the expected slot, so the next one is counted
  // from the word's own address.
  for (genvar p = 0; p < NUM_PINS; p++) begin : g_pointer
    logic                 pointer_clk;
    logic [SLOT_BITS-1:0] pointer_q;

    sds_clkgate u_pointer_gate (
      .clk         (clk_core),
      .enable      (accept & (pin == PIN_BITS'(p))),
      .test_enable (test_se),
      .gclk        (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= slot + SLOT_BITS'(1);
      end
    end

    assign fill_ptr[p] = pointer_q;
  end

  // --------------------------------------------------------------------------
  // Write steering
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable <= '0;
      write_row    <= '0;
      fill_drop    <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_enable[b] <= accept & (input_addr_q[BANK_BITS-1:0] == BANK_BITS'(b));
      end
      write_row <= input_addr_q[ADDR_BITS-1:BANK_BITS];
      fill_drop <= input_valid_q & ~accept;
    end
  end

  always_ff @(posedge clk_core) begin
    write_data <= input_data_q;
  end

endmodule
