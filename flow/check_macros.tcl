# ==========================================================================
# check_macros.tcl : stop on a macro placed out of rule
# ==========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set faults {}

# Each macro is fixed inside the core, on the manufacturing grid, without
# a quarter turn, and clear of the others.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if {[llength $macros] == 0} {
  lappend faults "no macro is placed"
}

foreach fault $faults {
  puts "Macro check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] macro placement faults"
}
puts "Macro check: [llength $macros] macros fixed inside the core, on grid and apart"
