# ==========================================================================
# clock_cells.tcl : keep the clock wrapper cells through repair
# ==========================================================================

# The shift-mode taps are plain delay gates, which buffer removal would
# otherwise take out, and the clock muxes and gates must keep their cells
# and drives for the tree to be built around them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {/u_\w+_(tap|mux|gate)/u_cell$} $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no clock wrapper cell found"
}
puts "Clock cells: $kept wrapper cells kept"
