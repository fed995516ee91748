# ==========================================================================
# post_cts.tcl : timing repair on the built clock trees
# ==========================================================================

# Port budgets count from the mean arrival of the tree at the port
# registers, which the constraints can find only once the tree stands, so
# both constraint files are read again here (modes.tcl). The flow has
# dropped SDC_FILE by now, so their paths come under names of their own.

# --------------------------------------------------------------------------
# Clock network held
# --------------------------------------------------------------------------

# Timing repair treats the nets behind the clock gates as its own. Every
# clock net and its driver are kept as the tree builder left them.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
  }
  incr held
}
puts "Clock network: $held nets held"

# --------------------------------------------------------------------------
# Both modes at both corners
# --------------------------------------------------------------------------

source $::env(FLOW_DIR)/modes.tcl

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Hold repair on placement estimates padded the SRAM inputs with two
# delay cells where the routed block needs one, so with POST_CTS_HOLD = 0
# hold is left to the routed repair, which works on extracted wires at each
# corner.
estimate_parasitics -placement
repair_design_helper
if {[info exists ::env(POST_CTS_HOLD)] && !$::env(POST_CTS_HOLD)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

source $::env(FLOW_DIR)/check_spares.tcl

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
