# ==========================================================================
# macros.tcl : SRAM columns with shared pin channels
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap_up {value grid} {
  expr {int(ceil(double($value) / $grid)) * $grid}
}

# ==========================================================================
# SRAMs
# ==========================================================================

# Banks 0 to 3 form the west column and banks 4 to 7 the centre column,
# each from the south.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set number 0
    regexp {u_bank(\d+)} [$inst getName] -> number
    lappend banks [list $number [$inst getName] $inst]
  }
}
set banks [lsort -integer -index 0 [lsort -index 1 $banks]]
if {[llength $banks] != 8} {
  error "macros.tcl: expected 8 SRAMs, found [llength $banks]"
}

set master [[lindex $banks 0 2] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

# ==========================================================================
# Columns
# ==========================================================================

set fill_strip [expr {round(60.0  * $dbu)}]
set column_gap [expr {round(100.0 * $dbu)}]
set channel    [expr {round(110.0 * $dbu)}]
set north_band [expr {10 * $row_height}]

# Lower SRAMs are mirrored so that each pair faces its channel. The pairs
# stand back to back at the first row boundary that leaves 1.8 um between
# them, because the kit's n-well spacing rule NW.b1 bars a narrower gap
# between the two SRAMs' wells.
set well_space   [expr {round(1.8 * $dbu)}]
set pair_pitch   [snap_up [expr {$height + $channel}] $row_height]
set back_to_back [snap_up [expr {$pair_pitch + $height + $well_space}] $row_height]
set slot_y       [list 0 $pair_pitch $back_to_back [expr {$back_to_back + $pair_pitch}]]
set slot_orient  {MX R0 MX R0}
set column_top   [expr {[lindex $slot_y 3] + $height}]

set west_x   [expr {[$core xMin] + [snap_up $fill_strip $site_width]}]
set centre_x [expr {$west_x + [snap_up [expr {$width + $column_gap}] $site_width]}]
set column_x [list $west_x $centre_x]

set base_y [expr {[$core yMax] - $north_band - $column_top}]
set base_y [expr {[$core yMin] + ($base_y - [$core yMin]) / $row_height * $row_height}]

# ==========================================================================
# Fit
# ==========================================================================

if {$base_y < [$core yMin]} {
  error "macros.tcl: the SRAM columns need [expr {$column_top / $dbu}] um of core height"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] \
      && $centre_x + $width > [$box xMin] && $base_y + $column_top > [$box yMin]} {
    error "macros.tcl: the centre column reaches into the keep-out"
  }
}

puts [format "Macros: channels %.2f um, column gap %.2f um, east strip %.2f um" \
  [expr {($pair_pitch - $height) / double($dbu)}] \
  [expr {($centre_x - $west_x - $width) / double($dbu)}] \
  [expr {([$core xMax] - $centre_x - $width) / double($dbu)}]]

# ==========================================================================
# Placement
# ==========================================================================

set index 0
foreach bank $banks {
  set inst   [lindex $bank 2]
  set x      [lindex $column_x [expr {$index / 4}]]
  set y      [expr {$base_y + [lindex $slot_y [expr {$index % 4}]]}]
  set orient [lindex $slot_orient [expr {$index % 4}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts [format "Macro %-28s %s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}

# ==========================================================================
# Halos and blockages
# ==========================================================================

# One row is kept clear along each pin edge for the pin escapes
foreach bank $banks {
  set inst [lindex $bank 2]
  set box  [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $row_height}] [$box xMax] [$box yMin]
  }
}

# The gap between the columns carries the read data out of the west
# channels, so the global placer is kept out of it.
set gap [odb::dbBlockage_create $block [expr {$west_x + $width}] $base_y $centre_x [expr {$base_y + $column_top}]]
$gap setSoft
