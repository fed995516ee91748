# ==========================================================================
# func.sdc : namaka_sds functional-mode constraints
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

# core
create_clock -name core_clk -period 8.51 [get_ports clk_core]

# divided, on the bypass mux outputs
# The divider registers themselves carry no clock, because a generated clock
# on a register output stops the tree builder. The mux select is held by the
# case analysis below, so the source latency runs through the divider.
create_generated_clock -name half_clk -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clkrst/u_half_mux/u_cell/X]
create_generated_clock -name quarter_clk -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clkrst/u_quarter_mux/u_cell/X]

# fabric
create_clock -name fabric_clk -period 20.0 [get_ports hclk]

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
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5106 [get_clocks {half_clk g0_sclk g1_sclk}]
set_clock_uncertainty -setup 1.0212 [get_clocks {quarter_clk g2_sclk g3_sclk}]
set_clock_uncertainty -setup 0.6    [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05   [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# The mux data arcs are unconditional in the library, so the held select
# alone leaves core_clk running through the test input of every clock mux
# onto the divided and fabric trees. Cut that input in functional mode.
set_disable_timing -from A1 -to X [get_cells {u_clkrst/u_half_mux/u_cell u_clkrst/u_quarter_mux/u_cell u_clkrst/u_fabric_mux/u_cell}]

# Functional use holds the test inputs low. test_mode selects the divider and
# hclk at the clock muxes and the synchronized core reset.
set_case_analysis 0 [get_ports test_mode]

# The scan enable is low in functional use, so capture takes the D inputs.
set_case_analysis 0 [get_ports test_se]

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

# ==========================================================================
# Fill and request ports (core_clk)
# ==========================================================================

set core [at_mean_arrival core_clk]

set stream_inputs  [get_ports {fill_valid fill_addr[*] fill_data[*] req_ready}]
set stream_outputs [get_ports {fill_ready req_valid req_pin[*] req_addr[*]}]

set_input_delay  {*}$core -max 3.4 $stream_inputs
set_input_delay  {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.8 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# ==========================================================================
# Scan ports (core_clk)
# ==========================================================================

# The shift paths are timed in functional mode too, because the scan flops
# check SCD whatever SCE holds. A quarter of the core period each way.
set_input_delay  {*}$core -max 2.13 [get_ports {test_si[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {test_si[*]}]
set_output_delay {*}$core -max 2.13 [get_ports {test_so[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {test_so[*]}]

# ==========================================================================
# AHB-Lite ports (fabric_clk)
# ==========================================================================

set fabric [at_mean_arrival fabric_clk]

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]

# hresetn is synchronous to hclk, so recovery and removal are timed from it.
set_input_delay  {*}$fabric -max 10.0 $bus_inputs
set_input_delay  {*}$fabric -min 0.0  $bus_inputs
set_output_delay {*}$fabric -max 10.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0  $bus_outputs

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

# ==========================================================================
# Core reset
# ==========================================================================

# rst_core_n is asynchronous and reaches only the reset synchronizer here.
# Its release is retimed there, so the path is bounded at one core period
# (8.51 ns) to keep the assertion prompt, and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ==========================================================================
# Core and divided clocks
# ==========================================================================

# No exception stands between core_clk and half_clk or quarter_clk. A core
# register that feeds a divided register changes only at core edges that are
# not divided rising edges, and the fail bits are counted only at the core
# edge that ends a group cycle, so every such path is a single core cycle.

# ==========================================================================
# Fabric crossing
# ==========================================================================

# Only the AHB bridge crosses, through two-stage synchronizers and registers
# held for the whole handshake. A held word is read at least two edges of the
# receiving clock after its qualifying level reaches the first synchronizer
# stage, so bounding every crossing path to one period of the faster clock
# (8.51 ns) settles it with a cycle to spare.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The synchronizers and the held registers make hold across the crossing
# meaningless, so it is not checked in either direction.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
