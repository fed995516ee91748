// ==========================================================================
// sds_sched.sv : run launch, slot accounting, requests and bank reads
// ==========================================================================

module sds_sched
  import sds_pkg::*;
#(
  parameter int SLICE_DEPTH = 2
) (
  input  logic                                                    clk_core,
  input  logic                                                    core_rst_n,
  input  logic                                                    half_phase,
  input  logic                                                    quarter_phase,
  input  logic                                                    test_se,

  // Register file
  input  logic [NUM_GROUPS-1:0]                                   start,
  input  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     shift_len,
  input  logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     loads,
  input  logic [NUM_GROUPS-1:0][CAPTURE_BITS-1:0]                 capture,
  input  logic [NUM_GROUPS-1:0][PINS_PER_GROUP-1:0][LEN_BITS-1:0] chain_len,
  output logic [NUM_GROUPS-1:0]                                   busy,
  output logic [NUM_GROUPS-1:0]                                   waiting,
  output logic [NUM_GROUPS-1:0]                                   underrun_set,

  // Request port
  output logic                                                    req_valid,
  input  logic                                                    req_ready,
  output logic [PIN_BITS-1:0]                                     req_pin,
  output logic [ADDR_BITS-1:0]                                    req_addr,

  // Slot pointers shared with the fill unit
  output logic [NUM_PINS-1:0][SLOT_BITS-1:0]                      request_ptr,
  input  logic [NUM_PINS-1:0][SLOT_BITS-1:0]                      fill_ptr,
  input  logic                                                    write_next,
  input  logic [BANK_BITS-1:0]                                    write_next_bank,

  // Bank reads
  output read_tag_t [NUM_BANKS-1:0]                               grant_tag,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]                      grant_row,

  // Run commands and configuration copies to the groups
  output logic [NUM_GROUPS-1:0]                                   run_toggle,
  output logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     run_shift_len,
  output logic [NUM_GROUPS-1:0][LEN_BITS-1:0]                     run_loads,
  output logic [NUM_GROUPS-1:0][CAPTURE_BITS-1:0]                 run_capture,
  output logic [NUM_GROUPS-1:0][PINS_PER_GROUP-1:0][LEN_BITS-1:0] run_chain_len,

  // Group state, from divided-clock registers
  input  logic [NUM_GROUPS-1:0]                                   group_toggle,
  input  logic [NUM_GROUPS-1:0]                                   group_busy,
  input  logic [NUM_GROUPS-1:0]                                   group_waiting,
  input  logic [NUM_GROUPS-1:0]                                   group_underrun,
  input  logic [NUM_PINS-1:0]                                     slice_loaded
);

  localparam int HOLD_ENTRIES = SLICE_DEPTH - 1;
  localparam int HALF_LANES   = 2 * HALF_GROUPS;

  // Request register and the count update behind it
  logic                 req_valid_q;
  logic [PIN_BITS-1:0]  req_pin_q;
  logic [SLOT_BITS-1:0] req_slot_q;
  logic                 req_take;
  logic                 update_valid_q;
  logic [PIN_BITS-1:0]  update_pin_q;
  logic                 count_valid_q;

  // --------------------------------------------------------------------------
  // Phase enables
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0] group_phase;
  logic [NUM_PINS-1:0]   pin_phase;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_phase[g] = (g < HALF_GROUPS) ? half_phase : quarter_phase;
    end
    for (int p = 0; p < NUM_PINS; p++) begin
      pin_phase[p] = group_phase[p / PINS_PER_GROUP];
    end
  end

  // Core cycle number modulo 4, counted from the quarter-rate phase
  logic [1:0] cycle_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_q <= 2'd0;
    end else if (quarter_phase) begin
      cycle_q <= 2'd1;
    end else begin
      cycle_q <= cycle_q + 2'd1;
    end
  end

  // A grant in this cycle loads its holding register READ_LATENCY edges
  // later. That edge must not be a rising edge of the group clock, so each
  // lane may be granted only in the cycles that this window leaves open.
  logic [1:0] arrival_cycle;
  logic       half_window;
  logic       quarter_window;

  assign arrival_cycle  = cycle_q + 2'(READ_LATENCY);
  assign half_window    = arrival_cycle[0];
  assign quarter_window = (arrival_cycle != 2'd0);

  // --------------------------------------------------------------------------
  // Group state, taken once per group cycle
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0] group_toggle_seen_q;
  logic [NUM_GROUPS-1:0] group_busy_seen_q;
  logic [NUM_GROUPS-1:0] group_waiting_seen_q;
  logic [NUM_GROUPS-1:0] underrun_set_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_toggle_seen_q  <= '0;
      group_busy_seen_q    <= '0;
      group_waiting_seen_q <= '0;
      underrun_set_q       <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (group_phase[g]) begin
          group_toggle_seen_q[g]  <= group_toggle[g];
          group_busy_seen_q[g]    <= group_busy[g];
          group_waiting_seen_q[g] <= group_waiting[g];
        end
        underrun_set_q[g] <= group_underrun[g] & group_phase[g];
      end
    end
  end

  assign waiting      = group_waiting_seen_q;
  assign underrun_set = underrun_set_q;

  // --------------------------------------------------------------------------
  // Run launch and configuration copy
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0] launch_pending_q;
  logic [NUM_GROUPS-1:0] multiply_pending_q;
  logic [NUM_GROUPS-1:0] multiply_busy;
  logic [NUM_GROUPS-1:0] start_accepted;
  logic [NUM_GROUPS-1:0] launch;

  logic                  multiply_active_q;
  logic [1:0]            multiply_group_q;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      multiply_busy[g]  = multiply_pending_q[g] | (multiply_active_q & (multiply_group_q == 2'(g)));
      busy[g]           = launch_pending_q[g]
                        | (run_toggle[g] ^ group_toggle_seen_q[g])
                        | group_busy_seen_q[g]
                        | multiply_busy[g];
      start_accepted[g] = start[g] & ~busy[g] & (shift_len[g] != '0) & (loads[g] != '0);
      launch[g]         = (start_accepted[g] | launch_pending_q[g]) & ~group_phase[g];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_pending_q <= '0;
    end else begin
      launch_pending_q <= (start_accepted | launch_pending_q) & group_phase;
    end
  end

  // Copies change only at edges that are not group clock edges. A
  // CHAIN_LEN above SHIFT_LEN is copied as written: the groups treat it as
  // SHIFT_LEN by their window compares, and the multiplier takes the lesser.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_copy
    logic                                      copy_clk;
    logic                                      toggle_q;
    logic [LEN_BITS-1:0]                       shift_len_q;
    logic [LEN_BITS-1:0]                       loads_q;
    logic [CAPTURE_BITS-1:0]                   capture_q;
    logic [PINS_PER_GROUP-1:0][LEN_BITS-1:0]   chain_len_q;

    sds_clkgate u_copy_gate (
      .clk         (clk_core),
      .enable      (launch[g]),
      .test_enable (test_se),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        toggle_q    <= 1'b0;
        shift_len_q <= '0;
        loads_q     <= '0;
        capture_q   <= '0;
        chain_len_q <= '0;
      end else begin
        toggle_q    <= ~toggle_q;
        shift_len_q <= shift_len[g];
        loads_q     <= loads[g];
        capture_q   <= capture[g];
        chain_len_q <= chain_len[g];
      end
    end

    assign run_toggle[g]    = toggle_q;
    assign run_shift_len[g] = shift_len_q;
    assign run_loads[g]     = loads_q;
    assign run_capture[g]   = capture_q;
    assign run_chain_len[g] = chain_len_q;
  end

  // --------------------------------------------------------------------------
  // Slices per run
  // --------------------------------------------------------------------------

  // One shift-and-add multiplier serves every group in turn. Each pin of a
  // launched group gets ceil(CHAIN_LEN x LOADS / 32) slices. Step 0 takes
  // CHAIN_LEN as at most SHIFT_LEN. Each of the 16 bits of LOADS then takes
  // two steps, the low byte of the sum and the high byte with its carry, so
  // the adder is eight bits wide. Step 33 writes, so a pin takes 34 cycles.
  // The high word starts at 31, which the right shifts add to the product,
  // so the round-up needs no incrementer.
  localparam logic [5:0] MULTIPLY_LAST = 6'd33;

  logic [2:0]             multiply_pin_q;
  logic [5:0]             multiply_step_q;
  logic [LEN_BITS-1:0]    multiplicand_q;
  logic [LEN_BITS-1:0]    multiplicand_limit_q;
  logic [LEN_BITS-1:0]    product_high_q;
  logic [LEN_BITS-1:0]    product_low_q;
  logic [7:0]             low_sum_q;
  logic                   low_carry_q;

  logic                   multiply_start;
  logic                   multiply_done;
  logic                   multiply_write;
  logic [1:0]             multiply_next_group;
  logic [1:0]             setup_group;
  logic [2:0]             setup_pin;
  logic [LEN_BITS-1:0]    addend;
  logic [8:0]             low_sum;
  logic [8:0]             high_sum;
  logic [LEN_BITS:0]      partial_sum;
  logic [REMAIN_BITS-1:0] slice_count;
  logic [PIN_BITS-1:0]    multiply_pin_index;

  always_comb begin
    multiply_next_group = 2'd0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (multiply_pending_q[g]) begin
        multiply_next_group = 2'(g);
      end
    end
  end

  assign multiply_start     = ~multiply_active_q & (|multiply_pending_q);
  assign multiply_done      = multiply_active_q & (multiply_step_q == MULTIPLY_LAST);
  assign multiply_write     = multiply_done & ~req_valid_q & ~update_valid_q & ~count_valid_q;
  assign setup_group        = multiply_start ? multiply_next_group : multiply_group_q;
  assign setup_pin          = multiply_start ? 3'd0 : (multiply_pin_q + 3'd1);
  assign addend             = product_low_q[0] ? multiplicand_q : '0;
  assign low_sum            = {1'b0, product_high_q[7:0]} + {1'b0, addend[7:0]};
  assign high_sum           = {1'b0, product_high_q[15:8]} + {1'b0, addend[15:8]} + 9'(low_carry_q);
  assign partial_sum        = {high_sum, low_sum_q};
  assign slice_count        = {product_high_q, product_low_q[LEN_BITS-1:5]};
  assign multiply_pin_index = {multiply_group_q, multiply_pin_q};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      multiply_pending_q   <= '0;
      multiply_active_q    <= 1'b0;
      multiply_group_q     <= 2'd0;
      multiply_pin_q       <= 3'd0;
      multiply_step_q      <= 6'd0;
      multiplicand_q       <= '0;
      multiplicand_limit_q <= '0;
      product_high_q       <= '0;
      product_low_q        <= '0;
      low_sum_q            <= '0;
      low_carry_q          <= 1'b0;
    end else begin
      multiply_pending_q <= (multiply_pending_q | launch)
                          & ~(multiply_start ? (4'b0001 << multiply_next_group) : 4'b0000);

      if (multiply_start || multiply_write) begin
        multiply_group_q     <= setup_group;
        multiply_pin_q       <= setup_pin;
        multiply_step_q      <= 6'd0;
        multiplicand_q       <= run_chain_len[setup_group][setup_pin];
        multiplicand_limit_q <= run_shift_len[setup_group];
        product_high_q       <= LEN_BITS'(31);
        product_low_q        <= run_loads[setup_group];
      end else if (multiply_active_q && !multiply_done) begin
        multiply_step_q <= multiply_step_q + 6'd1;
        if (multiply_step_q == 6'd0) begin
          if (multiplicand_limit_q < multiplicand_q) begin
            multiplicand_q <= multiplicand_limit_q;
          end
        end else if (multiply_step_q[0]) begin
          low_sum_q   <= low_sum[7:0];
          low_carry_q <= low_sum[8];
        end else begin
          product_high_q <= partial_sum[LEN_BITS:1];
          product_low_q  <= {partial_sum[0], product_low_q[LEN_BITS-1:1]};
        end
      end

      if (multiply_start) begin
        multiply_active_q <= 1'b1;
      end else if (multiply_write && multiply_pin_q == 3'd7) begin
        multiply_active_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot accounting
  // --------------------------------------------------------------------------

  // Per pin: slots requested (request_ptr_q), slots granted for reading
  // (read_ptr_q), slices granted and not yet in the shift register (held_q)
  // and slices still to request in this run (remaining). Fill pointers live
  // in the fill unit.
  logic [NUM_PINS-1:0][SLOT_BITS-1:0]   request_ptr_q;
  logic [NUM_PINS-1:0][SLOT_BITS-1:0]   read_ptr_q;
  logic [NUM_PINS-1:0][1:0]             held_q;
  logic [NUM_PINS-1:0][REMAIN_BITS-1:0] remaining;
  logic [NUM_PINS-1:0]                  wanted;

  logic [NUM_PINS-1:0]                  slice_taken;
  logic [NUM_PINS-1:0]                  request_taken;
  logic [NUM_PINS-1:0]                  read_granted;
  logic [NUM_PINS-1:0]                  read_ok;

  logic [NUM_LANES-1:0]                 lane_valid_q;
  logic [NUM_LANES-1:0][1:0]            lane_pin_q;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]  lane_slot_q;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]  lane_bank_q;
  logic [NUM_LANES-1:0]                 lane_granted;

  assign req_take = req_valid_q & req_ready;

  always_comb begin
    for (int p = 0; p < NUM_PINS; p++) begin
      slice_taken[p]   = slice_loaded[p] & pin_phase[p];
      request_taken[p] = req_take & (req_pin_q == PIN_BITS'(p));
      read_granted[p]  = lane_granted[p / PINS_PER_LANE] & (lane_pin_q[p / PINS_PER_LANE] == 2'(p % PINS_PER_LANE));
      read_ok[p]       = (read_ptr_q[p] != fill_ptr[p]) & (held_q[p] < 2'(HOLD_ENTRIES));
    end
  end

  // Each pointer takes a value shared by several pins, so a clock gate per
  // pin stands in for the load enable.
  for (genvar p = 0; p < NUM_PINS; p++) begin : g_pointer
    logic                 request_clk;
    logic                 read_clk;
    logic [SLOT_BITS-1:0] request_q;
    logic [SLOT_BITS-1:0] read_q;

    sds_clkgate u_request_gate (
      .clk         (clk_core),
      .enable      (request_taken[p]),
      .test_enable (test_se),
      .gclk        (request_clk)
    );

    sds_clkgate u_read_gate (
      .clk         (clk_core),
      .enable      (read_granted[p]),
      .test_enable (test_se),
      .gclk        (read_clk)
    );

    always_ff @(posedge request_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        request_q <= '0;
      end else begin
        request_q <= req_slot_q + SLOT_BITS'(1);
      end
    end

    always_ff @(posedge read_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_q <= '0;
      end else begin
        read_q <= lane_slot_q[p / PINS_PER_LANE] + SLOT_BITS'(1);
      end
    end

    assign request_ptr_q[p] = request_q;
    assign read_ptr_q[p]    = read_q;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PINS; p++) begin
        if (read_granted[p] && !slice_taken[p]) begin
          held_q[p] <= held_q[p] + 2'd1;
        end else if (slice_taken[p] && !read_granted[p]) begin
          held_q[p] <= held_q[p] - 2'd1;
        end
      end
    end
  end

  // The count of a taken pin is read in the cycle after the take, counted
  // down in the next and written in the one after; the pin is kept from the
  // request port until then. One write value serves every pin, so the
  // multiplier writes only while no request is held or being counted, and
  // while its write waits no new request is raised.
  logic [REMAIN_BITS-1:0] update_count_q;
  logic [PIN_BITS-1:0]    count_pin_q;
  logic [REMAIN_BITS-1:0] count_next_q;
  logic                   count_wanted_q;
  logic [REMAIN_BITS-1:0] remaining_write;
  logic                   wanted_write;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_valid_q <= 1'b0;
      update_pin_q   <= '0;
      update_count_q <= '0;
      count_valid_q  <= 1'b0;
      count_pin_q    <= '0;
      count_next_q   <= '0;
      count_wanted_q <= 1'b0;
    end else begin
      update_valid_q <= req_take;
      update_pin_q   <= req_pin_q;
      update_count_q <= remaining[req_pin_q];
      count_valid_q  <= update_valid_q;
      count_pin_q    <= update_pin_q;
      count_next_q   <= update_count_q - REMAIN_BITS'(1);
      count_wanted_q <= (update_count_q != REMAIN_BITS'(1));
    end
  end

  assign remaining_write = multiply_write ? slice_count : count_next_q;
  assign wanted_write    = multiply_write ? (slice_count != '0) : count_wanted_q;

  for (genvar p = 0; p < NUM_PINS; p++) begin : g_remaining
    logic                   remaining_load;
    logic                   remaining_clk;
    logic [REMAIN_BITS-1:0] remaining_q;
    logic                   wanted_q;

    assign remaining_load = (multiply_write & (multiply_pin_index == PIN_BITS'(p)))
                          | (count_valid_q & (count_pin_q == PIN_BITS'(p)));

    sds_clkgate u_remaining_gate (
      .clk         (clk_core),
      .enable      (remaining_load),
      .test_enable (test_se),
      .gclk        (remaining_clk)
    );

    always_ff @(posedge remaining_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        remaining_q <= '0;
        wanted_q    <= 1'b0;
      end else begin
        remaining_q <= remaining_write;
        wanted_q    <= wanted_write;
      end
    end

    assign remaining[p] = remaining_q;
    assign wanted[p]    = wanted_q;
  end

  assign request_ptr = request_ptr_q;

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  // Eligibility is registered, so the round robin starts from a register.
  // It leaves out the pin being loaded into the request register, the pin
  // held there and the pin whose count is being written, because their
  // pointers and counts are not yet up to date. Requests stop
  // REQUEST_LIMIT slots ahead of the shift register, counted from the read
  // pointer and the largest number of held slices.
  localparam int REQUEST_AHEAD = REQUEST_LIMIT - HOLD_ENTRIES;

  logic [NUM_PINS-1:0][SLOT_BITS-1:0] request_ahead;
  logic [NUM_PINS-1:0]                request_ok_q;
  logic [NUM_PINS-1:0]                request_busy;
  logic [NUM_PINS-1:0]                request_upper_q;
  logic [PIN_BITS-1:0]                request_pick;
  logic                               request_any;
  logic                               request_load;

  always_comb begin
    for (int p = 0; p < NUM_PINS; p++) begin
      request_ahead[p] = request_ptr_q[p] - read_ptr_q[p];
      request_busy[p]  = (req_valid_q & (req_pin_q == PIN_BITS'(p)))
                       | (update_valid_q & (update_pin_q == PIN_BITS'(p)))
                       | (count_valid_q & (count_pin_q == PIN_BITS'(p)))
                       | (request_load & request_any & (request_pick == PIN_BITS'(p)));
    end
  end

  // Round robin: the lowest candidate above the pin in the request
  // register, else the lowest. The mask of pins above it is registered.
  always_comb begin
    logic [NUM_PINS-1:0] upper_candidates;
    logic                upper_any;
    logic [PIN_BITS-1:0] upper_pick;
    logic [PIN_BITS-1:0] lower_pick;

    upper_candidates = request_ok_q & request_upper_q;
    upper_any        = |upper_candidates;
    upper_pick       = '0;
    lower_pick       = '0;
    for (int p = NUM_PINS - 1; p >= 0; p--) begin
      if (upper_candidates[p]) begin
        upper_pick = PIN_BITS'(p);
      end
      if (request_ok_q[p]) begin
        lower_pick = PIN_BITS'(p);
      end
    end
    request_any  = |request_ok_q;
    request_pick = upper_any ? upper_pick : lower_pick;
  end

  assign request_load = ~req_valid_q | req_take;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_ok_q    <= '0;
      request_upper_q <= '0;
      req_valid_q     <= 1'b0;
      req_pin_q       <= '0;
      req_slot_q      <= '0;
      req_addr        <= '0;
    end else begin
      for (int p = 0; p < NUM_PINS; p++) begin
        request_ok_q[p]    <= wanted[p] & (request_ahead[p] < SLOT_BITS'(REQUEST_AHEAD)) & ~request_busy[p];
        request_upper_q[p] <= (PIN_BITS'(p) > req_pin_q);
      end
      if (request_load) begin
        req_valid_q <= request_any & ~multiply_done;
        if (request_any && !multiply_done) begin
          req_pin_q  <= request_pick;
          req_slot_q <= request_ptr_q[request_pick];
          req_addr   <= slot_address(request_pick, request_ptr_q[request_pick]);
        end
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_pin   = req_pin_q;

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------

  // Each lane holds one read request (pin, slot, bank). A request that is
  // refused in its window, because its bank is being written or goes to a
  // lower lane, gives way to the lane's next pin with a slice to read;
  // otherwise a bank written many cycles in a row would hold back the
  // lane's other pins. The next request is chosen round robin among the
  // lane's other pins.
  logic [NUM_LANES-1:0][1:0]           lane_last_q;
  logic [NUM_LANES-1:0]                lane_pick_valid;
  logic [NUM_LANES-1:0][1:0]           lane_pick;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0] lane_pick_slot;
  logic [NUM_LANES-1:0][BANK_BITS-1:0] lane_pick_bank;
  logic [NUM_LANES-1:0]                lane_window;
  logic [NUM_LANES-1:0]                lane_refused;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [PINS_PER_LANE-1:0] candidates;
      logic [PINS_PER_LANE-1:0] upper;
      logic [1:0]               upper_pick;
      logic [1:0]               lower_pick;
      logic [PIN_BITS-1:0]      pin;

      for (int i = 0; i < PINS_PER_LANE; i++) begin
        candidates[i] = read_ok[l * PINS_PER_LANE + i] & ~(lane_valid_q[l] & (lane_pin_q[l] == 2'(i)));
        upper[i]      = candidates[i] & (2'(i) > lane_last_q[l]);
      end
      upper_pick = '0;
      lower_pick = '0;
      for (int i = PINS_PER_LANE - 1; i >= 0; i--) begin
        if (upper[i]) begin
          upper_pick = 2'(i);
        end
        if (candidates[i]) begin
          lower_pick = 2'(i);
        end
      end
      lane_pick_valid[l] = |candidates;
      lane_pick[l]       = (|upper) ? upper_pick : lower_pick;
      pin                = PIN_BITS'(l * PINS_PER_LANE) | PIN_BITS'(lane_pick[l]);
      lane_pick_slot[l]  = read_ptr_q[pin];
      lane_pick_bank[l]  = lane_pick_slot[l][BANK_BITS-1:0] + pin[BANK_BITS-1:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid_q <= '0;
      lane_pin_q   <= '0;
      lane_slot_q  <= '0;
      lane_bank_q  <= '0;
      lane_last_q  <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!lane_valid_q[l] || lane_granted[l] || (lane_refused[l] && lane_pick_valid[l])) begin
          lane_valid_q[l] <= lane_pick_valid[l];
          if (lane_pick_valid[l]) begin
            lane_pin_q[l]  <= lane_pick[l];
            lane_slot_q[l] <= lane_pick_slot[l];
            lane_bank_q[l] <= lane_pick_bank[l];
            lane_last_q[l] <= lane_pick[l];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  // The fill word now in the fill input register writes its bank in the
  // same cycle as a read granted now would, so that bank is closed: writes
  // have priority and the losing lane tries its next pin.
  //
  // Among lanes that want one bank, half-rate lanes (0 to 3) win over
  // quarter-rate lanes (4 to 7), because at equal buffer state a half-rate
  // pin runs dry in half the time: this is the earliest deadline. Within a
  // rate the lower lane wins. That cannot starve a lane, since each lane
  // holds one request and a pin needs a slice only every 64 core cycles.
  logic [NUM_LANES-1:0] lane_request;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_window[l]  = (l < HALF_LANES) ? half_window : quarter_window;
      lane_request[l] = lane_valid_q[l]
                      & lane_window[l]
                      & ~(write_next & (write_next_bank == lane_bank_q[l]));
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_granted[l] = lane_request[l];
      for (int m = 0; m < l; m++) begin
        if (lane_request[m] && (lane_bank_q[m] == lane_bank_q[l])) begin
          lane_granted[l] = 1'b0;
        end
      end
      lane_refused[l] = lane_valid_q[l] & lane_window[l] & ~lane_granted[l];
    end
  end

  read_tag_t [NUM_BANKS-1:0]          grant_tag_next;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] grant_row_next;

  // At most one lane wins a bank, so the fields can be ORed together
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_tag_next[b] = '0;
      grant_row_next[b] = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_granted[l] && (lane_bank_q[l] == BANK_BITS'(b))) begin
          grant_tag_next[b].valid = 1'b1;
          grant_tag_next[b].lane  = grant_tag_next[b].lane | 3'(l);
          grant_tag_next[b].pin   = grant_tag_next[b].pin | lane_pin_q[l];
          grant_tag_next[b].entry = grant_tag_next[b].entry | ((HOLD_ENTRIES > 1) ? lane_slot_q[l][0] : 1'b0);
          grant_row_next[b]       = grant_row_next[b]
                                  | {3'(l), lane_pin_q[l], lane_slot_q[l][SLOT_BITS-1:BANK_BITS]};
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_tag <= '0;
      grant_row <= '0;
    end else begin
      grant_tag <= grant_tag_next;
      grant_row <= grant_row_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A scan-test reset pulse can fall between two core edges with core_rst_n
  // high at both, which a disable iff evaluated only at the clock misses.
  // The checks that look one edge back skip the edge after a reset
  // assertion. These counters drive nothing and are removed by synthesis.
  int unsigned resets_asserted = 0;
  int unsigned resets_at_edge  = 0;
  logic        reset_since_edge;

  always @(negedge core_rst_n) begin
    resets_asserted <= resets_asserted + 1;
  end

  always @(posedge clk_core) begin
    resets_at_edge <= resets_asserted;
  end

  assign reset_since_edge = (resets_asserted != resets_at_edge);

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

  a_cycle_half : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
    half_phase == ~cycle_q[0]
  );

  a_cycle_quarter : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
    quarter_phase == (cycle_q == 2'd0)
  );

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_phase_rule
    if (g < HALF_GROUPS) begin : g_half
      a_run_toggle : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        half_phase |=> reset_since_edge || $stable(run_toggle[g])
      );
      a_run_shift_len : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        half_phase |=> reset_since_edge || $stable(run_shift_len[g])
      );
      a_run_loads : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        half_phase |=> reset_since_edge || $stable(run_loads[g])
      );
      a_run_capture : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        half_phase |=> reset_since_edge || $stable(run_capture[g])
      );
      a_run_chain_len : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        half_phase |=> reset_since_edge || $stable(run_chain_len[g])
      );
    end else begin : g_quarter
      a_run_toggle : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        quarter_phase |=> reset_since_edge || $stable(run_toggle[g])
      );
      a_run_shift_len : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        quarter_phase |=> reset_since_edge || $stable(run_shift_len[g])
      );
      a_run_loads : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        quarter_phase |=> reset_since_edge || $stable(run_loads[g])
      );
      a_run_capture : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        quarter_phase |=> reset_since_edge || $stable(run_capture[g])
      );
      a_run_chain_len : assert property (
        @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
        quarter_phase |=> reset_since_edge || $stable(run_chain_len[g])
      );
    end
  end

  for (genvar p = 0; p < NUM_PINS; p++) begin : g_pin_checks
    a_held_bound : assert property (
      @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
      held_q[p] <= 2'(HOLD_ENTRIES)
    );
    a_request_bound : assert property (
      @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
      (request_ahead[p] + SLOT_BITS'(held_q[p])) <= SLOT_BITS'(REQUEST_LIMIT)
    );
  end

  a_request_stable : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || scan_shifted)
    req_valid_q && !req_ready
      |=> reset_since_edge || (req_valid_q && $stable(req_pin_q) && $stable(req_addr))
  );

endmodule
