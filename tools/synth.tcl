# ==========================================================================
# synth.tcl : gate-level synthesis at the slow corner
# ==========================================================================

set out_dir $::env(SYNTH_DIR)
set top     $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The standard cells come first, so that they set the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set rtl_options {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}

# Flattened names keep the slash, so that the constraints and the layout
# scripts name a cell as u_clkrst/u_half_mux/u_cell in every tool.
set_flatten_separator /
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Constant, equal and complementary registers stay until the outline is
# frozen, because the sign-off RTL check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Constraints and synthesis
# --------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

set cells     [get_cells *]
set buffers   [get_cells -filter {is_buffer == true}]
set macros    [get_cells -filter {is_macro == true}]
set registers [all_registers -cells -edge_triggered]

set cell_area 0.0
foreach cell $cells {
  if {![get_property $cell is_macro]} {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set standard [expr {[llength $cells] - [llength $macros]}]
set flops    [expr {[llength $registers] - [llength $macros]}]

set summary [open $out_dir/cells.txt w]
puts $summary [format "%-24s %s"   parameters             $::env(SYNTH_PARAMETERS)]
puts $summary [format "%-24s %d"   standard_cells         $standard]
puts $summary [format "%-24s %d"   buffers                [llength $buffers]]
puts $summary [format "%-24s %d"   cells_without_buffers  [expr {$standard - [llength $buffers]}]]
puts $summary [format "%-24s %d"   flip_flops             $flops]
puts $summary [format "%-24s %d"   macros                 [llength $macros]]
puts $summary [format "%-24s %.0f" standard_cell_area_um2 $cell_area]
close $summary
