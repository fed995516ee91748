# ==========================================================================
# regions.tcl : unit regions for global placement
# ==========================================================================

# A group shares about 205 nets with the scheduler and 140 with its lanes,
# against 14 with its ports, so the placer left to itself puts the groups
# between the scheduler and the crossbar, and the spare rows above the
# SRAMs and in the channels take the rest. Each unit with a planned place
# therefore gets an inclusive region, which the placer also keeps every
# other cell out of. The regions hold for global placement only and are
# removed before legalization (release_regions.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Members
# --------------------------------------------------------------------------

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc unit_of {name} {
  if {[regexp {^(u_group\d|u_bank\d|u_[a-z]+)} $name -> unit]} {
    return $unit
  }
  return ""
}

# Each register belongs to the unit in its name, and each other cell to the
# one unit whose register inputs it reaches. Cells that reach several units
# belong to none.
set reaches [dict create]
set owners  [dict create]
set cones   [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  dict set owners $inst $unit
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      lappend queue [$iterm getNet]
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {$net eq "NULL" || [dict exists $reaches $unit $net]} {
      continue
    }
    dict set reaches $unit $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[is_register $cell] || [[$cell getMaster] getType] ne "CORE"} {
        continue
      }
      dict lappend cones $cell $unit
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
}

set members [dict create]
dict for {inst unit} $owners {
  dict lappend members $unit $inst
}
dict for {cell units} $cones {
  set units [lsort -unique $units]
  if {[llength $units] == 1} {
    dict lappend members [lindex $units 0] $cell
  }
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# --------------------------------------------------------------------------
# East strip
# --------------------------------------------------------------------------

# The strip starts at the east edge of the SRAM columns and ends below the
# keep-out in the northeast corner.
set columns_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set columns_east [expr {max($columns_east, [[$inst getBBox] xMax])}]
  }
}
set strip_top [$core yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}

proc region {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Groups 0 to 3 are stacked from the south, each in a quarter of the strip's
# height beside its own ports. Each area reaches in from the east edge as
# far as its cells need at 55% density, which leaves room for the tree,
# repair and hold cells that come later.
set group_density 0.55
set band [expr {($strip_top - [$core yMin]) / 4}]
set groups_west [$core xMax]
for {set group 0} {$group < 4} {incr group} {
  set cells [dict get $members u_group$group]
  set area  [cell_area $cells]
  set width [expr {round($area / $group_density / ($band / double($dbu)) * $dbu)}]
  set west  [expr {[$core xMax] - $width}]
  set south [expr {[$core yMin] + $group * $band}]
  set north [expr {$group == 3 ? $strip_top : $south + $band}]
  region group$group [list [list $west $south [$core xMax] $north]] $cells
  set groups_west [expr {min($groups_west, $west)}]
  puts [format "Regions: group %d, %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" \
    $group [llength $cells] $area [expr {$west / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {$south / double($dbu)}] [expr {$north / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Crossbar
# --------------------------------------------------------------------------

# The selects keep 80 um clear of the columns, so that the read data of all
# four channels can spread out of the channel mouths before they meet.
set select_west [expr {$columns_east + round(80.0 * $dbu)}]
set cells [dict get $members u_xbar]
if {[llength $cells] == 0} {
  error "no crossbar cell found"
}
region crossbar [list [list $select_west [$core yMin] $groups_west $strip_top]] $cells
puts [format "Regions: crossbar, %d cells, %.0f um2, x %.1f to %.1f um" [llength $cells] [cell_area $cells] \
  [expr {$select_west / double($dbu)}] [expr {$groups_west / double($dbu)}]]

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# Each pin channel is kept for the cells of the two banks that face it, so
# that the read data has its tracks. A lower SRAM is mirrored with its pins
# up, and its partner is the next SRAM above it in the same column.
set srams {}
set columns_west  [$core xMax]
set columns_south [$core yMax]
set columns_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank(\d)} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend srams [list $bank [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set columns_west  [expr {min($columns_west, [$box xMin])}]
    set columns_south [expr {min($columns_south, [$box yMin])}]
    set columns_north [expr {max($columns_north, [$box yMax])}]
  }
}
foreach lower $srams {
  lassign $lower bank orient west south east north
  if {$orient ne "MX"} {
    continue
  }
  set partner ""
  foreach upper [lsort -integer -index 3 $srams] {
    if {[lindex $upper 2] == $west && [lindex $upper 3] > $north} {
      set partner $upper
      break
    }
  }
  if {$partner eq "" || [lindex $partner 1] ne "R0"} {
    error "no SRAM faces bank $bank across a channel"
  }
  set cells [concat [dict get $members u_bank$bank] [dict get $members u_bank[lindex $partner 0]]]
  region channel$bank [list [list $west $north $east [lindex $partner 3]]] $cells
  puts [format "Regions: channel of banks %d and %d, %d cells, %.0f um2" \
    $bank [lindex $partner 0] [llength $cells] [cell_area $cells]]
}

# The rows above the columns and the channel mouths are kept clear by a
# region without members.
region clear [list [list $columns_west $columns_north $columns_east [$core yMax]] \
  [list $columns_east $columns_south $select_west $strip_top]] {}

# --------------------------------------------------------------------------
# Fill strip
# --------------------------------------------------------------------------

set cells [dict get $members u_fill]
region fill [list [list [$core xMin] [$core yMin] $columns_west [$core yMax]]] $cells
puts [format "Regions: fill, %d cells, %.0f um2" [llength $cells] [cell_area $cells]]

# --------------------------------------------------------------------------
# Row under the keep-out
# --------------------------------------------------------------------------

# The rails stop short of the keep-out's obstruction, so the row segment
# under the keep-out has no VSS rail. It had stayed empty by chance, and a
# group area beside it now fills it, so the segment is blocked.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_west [$core xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set keepout_west [$box xMin]
  }
}
odb::dbBlockage_create $block $keepout_west [expr {$strip_top - $row_height}] [$core xMax] $strip_top
