// ==========================================================================
// sds_pkg.sv : streamer sizes and shared constants
// ==========================================================================

package sds_pkg;

  // --------------------------------------------------------------------------
  // Pins, groups, banks and lanes
  // --------------------------------------------------------------------------

  localparam int NUM_GROUPS     = 4;
  localparam int PINS_PER_GROUP = 8;
  localparam int NUM_PINS       = 32;
  localparam int NUM_BANKS      = 8;
  localparam int NUM_LANES      = 8;
  localparam int PINS_PER_LANE  = 4;
  localparam int HALF_GROUPS    = 2;

  // --------------------------------------------------------------------------
  // Slots and addresses
  // --------------------------------------------------------------------------

  localparam int SLOT_BITS = 7;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS  = 9;
  localparam int ADDR_BITS = 12;
  localparam int PIN_BITS  = 5;

  // Requested and not yet loaded into the shift register; the slice in the
  // shift register makes the 128th.
  localparam int REQUEST_LIMIT = 127;

  // --------------------------------------------------------------------------
  // Slices and run configuration
  // --------------------------------------------------------------------------

  localparam int SLICE_BITS   = 64;
  localparam int SLICE_SHIFTS = 32;
  localparam int LEN_BITS     = 16;
  localparam int CAPTURE_BITS = 4;
  localparam int COUNT_BITS   = 6;

  // ceil(65535 x 65535 / 32) slices fit in 27 bits
  localparam int REMAIN_BITS = 27;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Core edges from the grant register to the holding register load
  localparam int READ_LATENCY = 5;

  // Tag that travels with a bank read: destination lane, pin within the
  // lane and holding entry
  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [1:0] pin;
    logic       entry;
  } read_tag_t;

  // --------------------------------------------------------------------------
  // Slot address map
  // --------------------------------------------------------------------------

  // Slot s of pin p lies in bank (s + p) mod 8, row 16p + s div 8
  function automatic logic [ADDR_BITS-1:0] slot_address(
    input logic [PIN_BITS-1:0]  pin,
    input logic [SLOT_BITS-1:0] slot
  );
    logic [BANK_BITS-1:0] bank;
    bank = slot[BANK_BITS-1:0] + pin[BANK_BITS-1:0];
    return {pin, slot[SLOT_BITS-1:BANK_BITS], bank};
  endfunction

endpackage
