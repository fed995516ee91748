# ==========================================================================
# fixed_pins.tcl : every port where an earlier release's abstract has it
# ==========================================================================

# A base-layer revision keeps the ports of the release before it, so that
# the ASIC top takes it unchanged. Each port's shape is read from that
# release's abstract and placed fixed, and the pin placer then has nothing
# left to move.
set lef_path $::env(FIXED_PINS_LEF)
set stream [open $lef_path]
set pin   ""
set layer ""
set shapes [dict create]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && $line eq "END $pin"} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^USE (POWER|GROUND) ;$} $line]} {
    dict unset shapes $pin
    set pin ""
  } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;$} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
    if {[dict exists $shapes $pin]} {
      error "port $pin has more than one shape in $lef_path"
    }
    dict set shapes $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $stream

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort [dict keys $shapes]]} {
  error "the ports differ from those of $lef_path"
}
foreach name $ports {
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Fixed pins: [llength $ports] ports placed as in [file tail $lef_path]"
