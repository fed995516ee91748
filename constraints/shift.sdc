# ==========================================================================
# shift.sdc : namaka_sds scan-test constraints
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

# In scan test every tree hangs from clk_core through the bypass muxes, so
# one clock and its undivided copies time shift, and capture between all
# trees including the fabric side, with setup and hold.
create_clock -name core_clk -period 40.0 [get_ports clk_core]

# group trees, on the bypass mux outputs
# The muxes pass clk_core undivided in scan test. The group ports are timed
# against their own tree, as in functional mode, because the group trees
# run about 1.2 ns ahead of the mean core arrival, and port budgets counted
# from core_clk made hold repair pad every group output.
create_generated_clock -name half_clk -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_clkrst/u_half_mux/u_cell/X]
create_generated_clock -name quarter_clk -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_clkrst/u_quarter_mux/u_cell/X]

# forwarded
create_generated_clock -name g0_sclk -source [get_pins u_clkrst/u_half_mux/u_cell/X] \
    -master_clock half_clk -divide_by 1 [get_ports g0_sclk]
create_generated_clock -name g1_sclk -source [get_pins u_clkrst/u_half_mux/u_cell/X] \
    -master_clock half_clk -divide_by 1 [get_ports g1_sclk]
create_generated_clock -name g2_sclk -source [get_pins u_clkrst/u_quarter_mux/u_cell/X] \
    -master_clock quarter_clk -divide_by 1 [get_ports g2_sclk]
create_generated_clock -name g3_sclk -source [get_pins u_clkrst/u_quarter_mux/u_cell/X] \
    -master_clock quarter_clk -divide_by 1 [get_ports g3_sclk]

# uncertainty
set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# test_mode selects the core taps at the clock muxes and bypasses the core
# reset synchronizer. test_se stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# The mux data arcs are unconditional in the library, so the held select
# alone leaves the divider outputs and hclk on the trees. Cut the functional
# input of every clock mux in scan test.
set_disable_timing -from A0 -to X [get_cells {u_clkrst/u_half_mux/u_cell u_clkrst/u_quarter_mux/u_cell u_clkrst/u_fabric_mux/u_cell}]

# ==========================================================================
# Variation and design rules
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout     8      [current_design]
set_max_transition 2.5074 [current_design]

# ==========================================================================
# Port environment
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set core [at_mean_arrival core_clk]

# ==========================================================================
# Scan ports
# ==========================================================================

# A quarter of the shift period each way, from the tester through the ASIC
# top's repeaters. The core reset is a plain timed input in scan test.
set scan_inputs  [get_ports {test_si[*] test_se rst_core_n}]
set scan_outputs [get_ports {test_so[*]}]

set_input_delay  {*}$core -max 10.0 $scan_inputs
set_input_delay  {*}$core -min 0.0  $scan_inputs
set_output_delay {*}$core -max 10.0 $scan_outputs
set_output_delay {*}$core -min 0.0  $scan_outputs

# ==========================================================================
# Fill and request ports
# ==========================================================================

set stream_inputs  [get_ports {fill_valid fill_addr[*] fill_data[*] req_ready}]
set stream_outputs [get_ports {fill_ready req_valid req_pin[*] req_addr[*]}]

set_input_delay  {*}$core -max 3.4 $stream_inputs
set_input_delay  {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.8 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# ==========================================================================
# AHB-Lite ports
# ==========================================================================

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay  {*}$core -max 10.0 $bus_inputs
set_input_delay  {*}$core -min 0.0  $bus_inputs
set_output_delay {*}$core -max 10.0 $bus_outputs
set_output_delay {*}$core -min 0.0  $bus_outputs

# ==========================================================================
# Group ports (half_clk for groups 0 and 1, quarter_clk for 2 and 3)
# ==========================================================================

set half [at_mean_arrival half_clk]

set half_inputs  [get_ports {g0_resp[*] g1_resp[*]}]
set half_outputs [get_ports {g0_stim[*] g0_stim_oe[*] g0_se g1_stim[*] g1_stim_oe[*] g1_se}]

set_input_delay  {*}$half -max 8.5 $half_inputs
set_input_delay  {*}$half -min 0.0 $half_inputs
set_output_delay {*}$half -max 7.7 $half_outputs
set_output_delay {*}$half -min 0.0 $half_outputs

set quarter [at_mean_arrival quarter_clk]

set quarter_inputs  [get_ports {g2_resp[*] g3_resp[*]}]
set quarter_outputs [get_ports {g2_stim[*] g2_stim_oe[*] g2_se g3_stim[*] g3_stim_oe[*] g3_se}]

set_input_delay  {*}$quarter -max 17.0 $quarter_inputs
set_input_delay  {*}$quarter -min 0.0  $quarter_inputs
set_output_delay {*}$quarter -max 15.3 $quarter_outputs
set_output_delay {*}$quarter -min 0.0  $quarter_outputs
