# ==========================================================================
# check_spares.tcl : spare cells and their ties after a repair step
# ==========================================================================

set block  [ord::get_db_block]
set record [odb::dbStringProperty_find $block spare_cells]
if {$record eq "NULL"} {
  error "the database holds no record of its spare cells"
}

# Each recorded spare keeps its master and fixed place, a tie keeps its
# net, and every other input stays on a tie net of at most eight loads.
set spare_faults {}
set spare_count  0
foreach {name master} [$record getValue] {
  incr spare_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_faults "$name removed"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend spare_faults "$name changed from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend spare_faults "$name [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* $master] && $net eq "NULL"} {
      lappend spare_faults "$name drives no net"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend spare_faults "$name/$pin not tied"
    } elseif {[llength [$net getITerms]] > 9} {
      lappend spare_faults "$name/$pin on a tie net of [expr {[llength [$net getITerms]] - 1}] loads"
    }
  }
}

if {[llength $spare_faults] > 0} {
  error "[llength $spare_faults] faults in the spare cells: [lrange $spare_faults 0 5]"
}
puts "Spares: all $spare_count recorded spare cells kept in place with their ties"
