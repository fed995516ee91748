# ==========================================================================
# move_group.tcl : placed copy with group 2 moved out of its area
# ==========================================================================

read_db $::env(FLOORPLAN_DAMAGE_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_group2\\?/} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 800 * $dbu}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "move_group.tcl: no cell of group 2"
}
puts "Moved $moved cells of group 2 800 um west"
write_db $::env(FLOORPLAN_DAMAGE_DB)
