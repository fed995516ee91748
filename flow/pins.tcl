# ==========================================================================
# pins.tcl : port edges by interface
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# The keep-out is the hard blockage in the northeast corner of the die
set keepout_x $width
set keepout_y $height
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_x [expr {[$box xMin] / double($dbu)}]
    set keepout_y [expr {[$box yMin] / double($dbu)}]
  }
}

set placed {}
proc ports {args} {
  upvar placed placed
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lappend placed {*}$names
  return $names
}

# ==========================================================================
# West: fill and request ports
# ==========================================================================

set_io_pin_constraint -region left:* -pin_names [ports fill_* req_*]

# ==========================================================================
# South: AHB-Lite, clocks and resets
# ==========================================================================

# The bridge and registers sit in the south-east, beside these ports
set south_x [expr {$width / 2}]
set_io_pin_constraint -region bottom:$south_x-$width \
  -pin_names [ports h* clk_core rst_core_n]

# ==========================================================================
# East: scan groups below the keep-out
# ==========================================================================

# Each group sits in the middle of its quarter of the edge below the
# keep-out, g0 southmost, so that the placer stacks the groups in that order
# behind their ports. The forwarded clock stands among the outputs.
set band   [expr {$keepout_y / 4}]
set window 20.0
for {set group 0} {$group < 4} {incr group} {
  set middle [expr {($group + 0.5) * $band}]
  set pins   [ports g${group}_*]
  set order  {}
  foreach pattern {resp stim_oe se sclk stim} {
    foreach pin [lsort -dictionary $pins] {
      if {[regexp "^g${group}_${pattern}(\\\[|$)" $pin]} {
        lappend order $pin
      }
    }
  }
  set_io_pin_constraint -region right:[expr {$middle - $window}]-[expr {$middle + $window}] -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $order
}

# ==========================================================================
# North: scan test
# ==========================================================================

set_io_pin_constraint -region top:0-$keepout_x -pin_names [ports test_*]

# ==========================================================================
# Coverage
# ==========================================================================

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] has no edge"
  }
}

# ==========================================================================
# Places of an earlier release
# ==========================================================================

# A base-layer revision places each port where FIXED_PINS_LEF has it, on
# the edges above.
if {[info exists ::env(FIXED_PINS_LEF)] && $::env(FIXED_PINS_LEF) ne ""} {
  source [file join $::env(FLOW_DIR) fixed_pins.tcl]
}
