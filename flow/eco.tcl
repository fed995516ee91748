# ==========================================================================
# eco.tcl : repair of the routed design on extracted wires
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/modes.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc worst_ns {side} {
  expr {[sta::worst_slack_cmd $side] * 1e9}
}

# --------------------------------------------------------------------------
# Violations left by routing
# --------------------------------------------------------------------------

set setup_ns [worst_ns max]
set hold_ns  [worst_ns min]
puts [format "Routed design: setup %.3f ns, hold %.3f ns over both modes and corners" $setup_ns $hold_ns]

# --------------------------------------------------------------------------
# Repair round
# --------------------------------------------------------------------------

# Only the cells that the repair adds or resizes, and the nets on them, are
# placed and routed again. The fill goes back in afterwards.
if {$setup_ns < 0 || $hold_ns < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts [format "Repaired design: setup %.3f ns, hold %.3f ns" [worst_ns max] [worst_ns min]]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
