# ==========================================================================
# views.tcl : hand-off views of the routed block, one corner
# ==========================================================================

# The flow passes one corner in CORNERS, so that this session holds that
# corner's libraries alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set names  {slow slow_1p08V_125C fast fast_1p32V_m40C}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/spef/[dict get $names $corner].spef
read_spef $views/spef/[dict get $names $corner].spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The model's constraints leave out set_driving_cell, which would count the
# slow library's port driver into every arc.
set ::clock_tree_built 1
read_sdc $views/sdc/model_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
