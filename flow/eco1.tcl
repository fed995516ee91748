# ==========================================================================
# eco1.tcl : release 1.2 cones into the routed release 1.1 block
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco.sdc
source $::env(FLOW_DIR)/modes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Every instance of the start database, with its placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Cone copy
# --------------------------------------------------------------------------

# Each line of the cone list is one of
#   cell NAME MASTER
#   connect NAME PIN SOURCE
#   endpoint INSTANCE PIN SOURCE
# where SOURCE is "net NAME" (a net of the copy), "pin INSTANCE PIN" (an
# output of a register or macro of the start database) or "port NAME".
set touched [dict create]
set new_cells {}

proc source_net {words} {
  set block [ord::get_db_block]
  switch -- [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $words 1]]
      }
    }
    pin {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 1] in the start database"
      }
      set net [[$inst findITerm [lindex $words 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $words 1]] getNet]
    }
    default {
      error "cannot read source '$words'"
    }
  }
  if {$net eq "NULL"} {
    error "source '$words' has no net"
  }
  dict set ::touched [$net getName] 1
  return $net
}

set cones [open $::env(ECO1_CONES)]
set old_data_nets {}
while {[gets $cones line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    cell {
      set master [$db findMaster [lindex $words 2]]
      set inst [odb::dbInst_create $block $master [lindex $words 1]]
      lappend new_cells $inst
    }
    connect {
      set inst [$block findInst [lindex $words 1]]
      [$inst findITerm [lindex $words 2]] connect [source_net [lrange $words 3 end]]
    }
    endpoint {
      set iterm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [source_net [lrange $words 3 end]]
      lappend old_data_nets $old_net
    }
    default {
      error "cannot read cone line '$line'"
    }
  }
}
close $cones
puts "Cone copy: [llength $new_cells] cells, [llength $old_data_nets] data pins moved"

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# A net whose only loads are antenna diodes drives nothing, and its driver
# goes with the diodes, unless the driver is a register, latch, clock gate
# or macro.
set removed {}
set work $old_data_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_antenna* [$master getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set touched [$net getName] 1
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [$master getName]]} {
      dict set touched [$net getName] 1
      continue
    }
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend work $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "Dead logic: [llength $removed] cells removed"
set report [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/eco1_1_cones.odb

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# A new cell starts at the mean place of the placed pins on its nets. Cells
# that reach only other new cells take their places in later passes.
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  set found [dict create]
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || ([dict exists $start_status $name] == 0 && ![dict exists $placed $name])} {
          continue
        }
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set found [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict for {name place} $found {
    set inst [$block findInst $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed]}] new cells found no place"
}

# Only new cells move in legalization
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}

lock_start_cells
detailed_placement
unlock_start_cells

# --------------------------------------------------------------------------
# Load and fanout repair
# --------------------------------------------------------------------------

# The copied cones add loads to register outputs that already drive up to
# the fanout limit. Repair may buffer only the nets that the ECO touched,
# and resizes no start cell.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch [expr {![dict exists $touched [$net getName]]}]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Routing: $rerouted nets to route again"
set report [open $::env(REPORTS_DIR)/eco1_rerouted.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

# Antennas are repaired on the detailed wires. On the global routes the
# repair also flagged 374 nets that the ECO never touched, and its jumpers
# rerouted 565 of them, 59 port nets among them.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
}
orfs_write_db $::env(RESULTS_DIR)/eco1_3_route.odb

# --------------------------------------------------------------------------
# Fill and write
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
