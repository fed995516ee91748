# ==========================================================================
# views.tcl : hand-off views of the routed block, one corner and mode
# ==========================================================================

# The flow passes one corner in CORNERS, so that this session holds that
# corner's libraries alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)
set names  {slow slow_1p08V_125C fast fast_1p32V_m40C}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The functional session of each corner extracts, and the scan session
# after it reads the same SPEF.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/spef/[dict get $names $corner].spef
}
read_spef $views/spef/[dict get $names $corner].spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The model's constraints leave out set_driving_cell, which would count the
# slow library's port driver into every arc. The functional model keeps its
# old name, and the scan model is named after its mode.
#
# The writer leaves the derate out of delay arcs and clock tree paths, and
# keeps hold arcs that a false path between clocks removes. The hand-off
# script (scripts/handoff.py) corrects both from the block's constraints.
set ::clock_tree_built 1
read_sdc $views/sdc/model_$mode.sdc
set_propagated_clock [all_clocks]
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model $views/$model.lib

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------

if {$corner eq "slow" && $mode eq "func"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

  # The keep-out's routing obstructions are taken out of this session, since
  # the abstract would carry them as a TopMetal2 obstruction over the whole
  # block. Each layer in use is then blocked over the outline less the
  # keep-out, which the writer cannot leave open, so that the top can place
  # and reach the fuse bank there.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "views.tcl: no keep-out blockage at the northeast corner"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set left   [expr {[$keepout xMin] / double($dbu)}]
  set bottom [expr {[$keepout yMin] / double($dbu)}]
  set file [open $views/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x1 == 0 && $y1 == 0 && abs($x2 - $width) < 1e-6 && abs($y2 - $height) < 1e-6} {
      lappend out [format "%sRECT  0 0 %g %g ;" $indent $width $bottom]
      lappend out [format "%sRECT  0 %g %g %g ;" $indent $bottom $left $height]
    } else {
      lappend out $line
    }
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $out \n]
  close $file
}
