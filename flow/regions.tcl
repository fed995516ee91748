# ==========================================================================
# regions.tcl : crossbar selects in the east strip
# ==========================================================================

# Left to itself the placer pulls two thirds of the crossbar's 8:1 selects
# into the centre column's lower pin channel, so that all eight banks' read
# data crowd through its mouths (1,139 nets against about 800 tracks). The
# selects are kept in the east strip beside the lane registers, as the
# floorplan intends. The region holds for global placement only and is
# removed before legalization. Wider regions for the groups and the
# scheduler spread their cells evenly over the whole region and lost 1.3 ns.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}
}

# Non-register cells in the fan-in of the given pins. A cone that reaches a
# port also names the top cell, which has no instance.
proc cone {pins} {
  set cells {}
  foreach cell [get_fanin -to $pins -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc data_inputs {pattern} {
  get_pins -of_objects [get_cells -quiet $pattern] -filter "direction == input && lib_pin_name != CLK"
}

# --------------------------------------------------------------------------
# Members
# --------------------------------------------------------------------------

# The east strip takes the crossbar's lane registers and selects. The banks'
# own cones stay free, and so does all else.
proc unit_cells {pattern {claimed {}}} {
  set cells {}
  foreach inst [cone [data_inputs $pattern]] {
    if {![dict exists $claimed $inst]} {
      lappend cells $inst
    }
  }
  foreach cell [get_cells -quiet $pattern] {
    lappend cells [sta::sta_to_db_inst $cell]
  }
  lsort -unique $cells
}

set banks [dict create]
set sram_inputs [get_pins -of_objects [get_cells -quiet u_bank*/u_sram/u_cell] -filter "direction == input"]
foreach inst [cone [concat [data_inputs u_bank*] $sram_inputs]] {
  dict set banks $inst 1
}

set east [unit_cells u_xbar/* $banks]
if {[llength $east] == 0} {
  error "no crossbar cell found"
}

# The strip starts at the east edge of the SRAM columns
set columns_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set columns_east [expr {max($columns_east, [[$inst getBBox] xMax])}]
  }
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

proc region {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# The strip ends below the keep-out in the northeast corner
set strip_top [$core yMax]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}

# The selects keep 80 um clear of the columns, so that the read data of all
# four channels can spread out of the channel mouths before they meet.
set select_west [expr {$columns_east + round(80.0 * $dbu)}]
region east_strip [list [list $select_west [$core yMin] [$core xMax] $strip_top]] $east

puts "Regions: [llength $east] crossbar cells east of x = [expr {$select_west / double($dbu)}] um"
