# ==========================================================================
# remove_spares.tcl : placed copy without the spares of group 2's area
# ==========================================================================

read_db $::env(FLOORPLAN_DAMAGE_SOURCE)
set block [ord::get_db_block]

set spares {}
set nets   {}
foreach inst [$block getInsts] {
  if {[string match spare_group2_* [$inst getName]]} {
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
}
if {[llength $spares] == 0} {
  error "remove_spares.tcl: no spare cell in group 2's area"
}

# The spares and their tie nets are kept, so they are released first
set nets [lsort -unique $nets]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $spares {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Removed [llength $spares] spare cells from group 2's area"
write_db $::env(FLOORPLAN_DAMAGE_DB)
