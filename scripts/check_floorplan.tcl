# ==========================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed design
# ==========================================================================

set target_utilization 52.0
set utilization_band   {50.0 55.0}
set aspect_band        {1.4 1.6}
set frozen_die         {2525.28 1693.44}
set keepout_size       200.0
set channel_min        110.0
set well_space         1.8
set column_gap_band    {90.0 120.0}
set fill_strip_max     100.0
set chain_count        8
set chain_balance      0.05
set group_width        515.0
set group_share_min    0.90
set mouth_clear        80.0
set spare_pitch        400.0
set tie_fanout_max     8
set spare_contents     {
  sg13g2_nand2_1                  2
  sg13g2_nor2_1                   2
  sg13g2_inv_1                    2
  sg13g2_mux2_1                   1
  {sg13g2_a21o_1 sg13g2_a22oi_1}  1
  sg13g2_buf_4                    1
  sg13g2_sdfrbpq_1                1
  sg13g2_slgcp_1                  1
}
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1

set passed 0
set failed 0

proc report {ok item text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-12s %s" $item $text]
  } else {
    incr failed
    puts [format "FAIL  %-12s %s" $item $text]
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not given"
  }
  return $::env($name)
}

# ==========================================================================
# Database and settings
# ==========================================================================

if {[catch {
  set design [setting FLOORPLAN_CHECK_DB]
  if {![file readable $design]} {
    error "no database $design"
  }
  if {[string match *.odb $design]} {
    read_db $design
  } else {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
      read_lef $lef
    }
    read_def $design
  }
  set utilization_setting [setting CORE_UTILIZATION]
  set min_layer           [setting MIN_ROUTING_LAYER]
  set max_layer           [setting MAX_ROUTING_LAYER]
} message]} {
  report 0 setup "cannot run: $message"
  puts "$passed passed, $failed failed"
  exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

report [expr {$utilization_setting == $target_utilization}] settings \
  "CORE_UTILIZATION $utilization_setting, target $target_utilization"

# ==========================================================================
# Outline and utilization
# ==========================================================================

set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}] outline \
  [format "die %.2f x %.2f um, aspect %.3f, allowed %s" [um [$die dx]] [um [$die dy]] $aspect $aspect_band]

# The outline is fixed since RTL freeze
set die_size [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
report [expr {[$die xMin] == 0 && [$die yMin] == 0 \
  && abs([um [$die dx]] - [lindex $frozen_die 0]) < 0.001 \
  && abs([um [$die dy]] - [lindex $frozen_die 1]) < 0.001}] frozen_outline \
  [format "die %s x %s um, frozen %s x %s um" {*}$die_size {*}$frozen_die]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_core [expr {double(max(0, [$core xMax] - max([$core xMin], $keepout_x0))) \
  * max(0, [$core yMax] - max([$core yMin], $keepout_y0))}]
set core_free   [expr {double([$core dx]) * [$core dy] - $keepout_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_free}]
report [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  utilization [format "%.2f%% of the core less the keep-out, allowed %s" $utilization $utilization_band]

# ==========================================================================
# Keep-out
# ==========================================================================

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set placement_blocked 1
  }
}
report $placement_blocked keepout "placement blockage over the ${keepout_size} um corner"

set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
        && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$layer getName]
  }
}
report [expr {[llength $unblocked] == 0}] keepout "routing blockage on every layer, missing: {$unblocked}"

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$row getName]
  }
}
report [expr {[llength $intruders] == 0}] keepout \
  "[llength $intruders] cells or rows inside: [lrange $intruders 0 4]"

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend shapes [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 \
            && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
          lappend shapes [$net getName]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
          lappend shapes [$bterm getName]
        }
      }
    }
  }
}
set shapes [lsort -unique $shapes]
report [expr {[llength $shapes] == 0}] keepout \
  "[llength $shapes] nets with wires, straps or pins inside: [lrange $shapes 0 4]"

# ==========================================================================
# Pins
# ==========================================================================

# Sides and layers by interface, with g0 to g3 in order up the east edge
set misplaced {}
array set group_low  {}
array set group_high {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set layer [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  if {[lsort -unique $layers] ne $layer} {
    lappend misplaced "$name on $layers"
  }

  if {[regexp {^(fill|req)_} $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[regexp {^(h[a-z]+|clk_core|rst_core_n)$} $name] || [regexp {^h[a-z]+\[} $name]} {
    set ok [expr {$side eq "south" && [$box xMin] + [$box xMax] >= 2 * $die_middle}]
  } elseif {[regexp {^g([0-3])_} $name -> group]} {
    set ok [expr {$side eq "east" && [$box yMax] <= $keepout_y0}]
    if {![info exists group_low($group)] || [$box yMin] < $group_low($group)} {
      set group_low($group) [$box yMin]
    }
    if {![info exists group_high($group)] || [$box yMax] > $group_high($group)} {
      set group_high($group) [$box yMax]
    }
  } elseif {[regexp {^test_} $name]} {
    set ok [expr {$side eq "north" && [$box xMax] <= $keepout_x0}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name on the $side edge"
  }
}
report [expr {[llength $misplaced] == 0}] pins \
  "[llength $misplaced] ports off their edge or layer: [lrange $misplaced 0 5]"

set order_ok [expr {[array size group_low] == 4}]
for {set group 1} {$group < 4 && $order_ok} {incr group} {
  if {$group_low($group) <= $group_high([expr {$group - 1}])} {
    set order_ok 0
  }
}
set spans {}
foreach group [lsort [array names group_low]] {
  lappend spans [format "g%d %.1f-%.1f" $group [um $group_low($group)] [um $group_high($group)]]
}
report $order_ok pins "groups apart and ordered from the south: $spans"

set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend supply_layers "$net_name missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    lappend supply_layers "$net_name on {[lsort -unique $layers]}"
  }
}
report [expr {[llength $supply_layers] == 0}] supply "pins on $supply_pin_layer only: $supply_layers"

# ==========================================================================
# SRAM columns
# ==========================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns {}
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
report [expr {[llength $macros] == 8 && [llength $column_x] == 2 \
  && [llength [dict get $columns [lindex $column_x 0]]] == 4}] macros \
  "[llength $macros] SRAMs in [llength $column_x] columns"

if {[llength $column_x] == 2} {
  set west   [dict get $columns [lindex $column_x 0]]
  set centre [dict get $columns [lindex $column_x 1]]
  set master [[lindex $macros 0] getMaster]
  set gap    [um [expr {[lindex $column_x 1] - [lindex $column_x 0] - [$master getWidth]}]]
  set strip  [um [expr {[lindex $column_x 0] - [$core xMin]}]]
  report [expr {$gap >= [lindex $column_gap_band 0] && $gap <= [lindex $column_gap_band 1] \
    && $strip <= $fill_strip_max}] macros \
    [format "fill strip %.2f um, column gap %.2f um" $strip $gap]

  set problems {}
  set channel_y {}
  foreach column [list $west $centre] {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    set orients {}
    foreach inst $stack {
      lappend orients [$inst getOrient]
      set box [$inst getBBox]
      if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend problems "[$inst getName] off the placement grid"
      }
      if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend problems "[$inst getName] not fixed"
      }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
          || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
      }
    }
    if {$orients ne {MX R0 MX R0}} {
      lappend problems "orientations from the south $orients"
    }
    if {[llength $stack] == 4} {
      set lower_channel [um [expr {[[[lindex $stack 1] getBBox] yMin] - [[[lindex $stack 0] getBBox] yMax]}]]
      set upper_channel [um [expr {[[[lindex $stack 3] getBBox] yMin] - [[[lindex $stack 2] getBBox] yMax]}]]
      set back_to_back  [um [expr {[[[lindex $stack 2] getBBox] yMin] - [[[lindex $stack 1] getBBox] yMax]}]]
      if {$lower_channel < $channel_min || $upper_channel < $channel_min} {
        lappend problems [format "channels %.2f and %.2f um" $lower_channel $upper_channel]
      }
      if {$back_to_back < $well_space || $back_to_back >= $well_space + $row_height / double($dbu)} {
        lappend problems [format "pairs %.2f um apart" $back_to_back]
      }
      lappend channel_y [list [[[lindex $stack 0] getBBox] yMax] [[[lindex $stack 2] getBBox] yMax]]
    }
  }
  if {[llength $channel_y] == 2 && [lindex $channel_y 0] ne [lindex $channel_y 1]} {
    lappend problems "channels not aligned across the columns"
  }
  report [expr {[llength $problems] == 0}] macros \
    "pairs facing over shared channels, lower SRAM mirrored: [lrange $problems 0 3]"
}

# ==========================================================================
# Routing layers and grid
# ==========================================================================

set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layer_names [$layer getName]
  }
}
set top_index [lsearch $layer_names $top_signal_layer]
report [expr {$max_layer eq $top_signal_layer && [lsearch $layer_names $min_layer] >= 0 \
  && [lsearch $layer_names $min_layer] <= $top_index}] routing \
  "settings route signals on $min_layer to $max_layer"

set high_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {[lsearch $layer_names [$layer getName]] > $top_index} {
        lappend high_signals [$net getName]
      }
    }
  }
}
set high_signals [lsort -unique $high_signals]
report [expr {[llength $high_signals] == 0}] routing \
  "[llength $high_signals] signal nets above $top_signal_layer: [lrange $high_signals 0 4]"

set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set direction [expr {[$box getDX] > [$box getDY] ? "HORIZONTAL" : "VERTICAL"}]
        dict set strap_layers [[$box getTechLayer] getName] $direction 1
      }
    }
  }
}
set grid_ok [expr {[dict exists $strap_layers Metal5 HORIZONTAL] \
  && [dict exists $strap_layers $supply_pin_layer VERTICAL] && [dict exists $strap_layers Metal1]}]
foreach layer [dict keys $strap_layers] {
  if {[lsearch $layer_names $layer] > [lsearch $layer_names $supply_pin_layer]} {
    set grid_ok 0
  }
}
report $grid_ok supply "straps on {[lsort [dict keys $strap_layers]]}"

# Supply shapes of the two nets must not touch on any metal layer. The VSS
# shapes are filed in 20 um bins, and each VDD shape is compared with the
# shapes in its bins.
proc supply_shapes {net_name} {
  set shapes {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set bin   [expr {20 * $dbu}]
set filed [dict create]
foreach shape [supply_shapes VSS] {
  lassign $shape layers x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      foreach layer $layers {
        dict lappend filed $layer,$bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
set shorts {}
foreach shape [supply_shapes VDD] {
  lassign $shape layers x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      foreach layer $layers {
        if {![dict exists $filed $layer,$bx,$by]} {
          continue
        }
        foreach other [dict get $filed $layer,$bx,$by] {
          lassign $other a0 b0 a1 b1
          if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
            lappend shorts [format "%s (%.2f, %.2f)" $layer [um $x0] [um $y0]]
          }
        }
      }
    }
  }
}
set shorts [lsort -unique $shorts]
report [expr {[llength $shorts] == 0}] supply \
  "[llength $shorts] places where VDD touches VSS: [lrange $shorts 0 2]"

# Each SRAM's Metal4 supply pins need Metal5 straps with vias down to them
set unfed {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] && [overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
              incr vias
            }
          }
        }
      }
    }
    if {$vias == 0} {
      lappend unfed "[$inst getName] $net_name"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $unfed] == 0}] supply \
  "SRAM supply pins joined to Metal5, missing: [lrange $unfed 0 3]"

# ==========================================================================
# Unit areas
# ==========================================================================

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each group's registers stand in a quarter of the east strip's height below
# the keep-out, counted from the south, within the group width of the core's
# east edge.
set band       [expr {double($keepout_y0 - [$core yMin]) / 4}]
set area_west  [expr {[$core xMax] - round($group_width * $dbu)}]
set group_regs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_group([0-3])\\?/} [$inst getName] -> group] && [is_register $inst]} {
    dict lappend group_regs $group $inst
  }
}
for {set group 0} {$group < 4} {incr group} {
  set south [expr {[$core yMin] + $group * $band}]
  set north [expr {$south + $band}]
  set registers [expr {[dict exists $group_regs $group] ? [dict get $group_regs $group] : {}}]
  set inside 0
  foreach inst $registers {
    lassign [centre $inst] x y
    if {$x >= $area_west && $y >= $south && $y < $north} {
      incr inside
    }
  }
  set share [expr {[llength $registers] ? double($inside) / [llength $registers] : 0.0}]
  report [expr {$share >= $group_share_min}] groups [format \
    "group %d: %d of %d registers in x %.1f to %.1f um, y %.1f to %.1f um (%.1f%%, at least %.0f%%)" \
    $group $inside [llength $registers] [um $area_west] [um [$core xMax]] [um $south] [um $north] \
    [expr {100 * $share}] [expr {100 * $group_share_min}]]
}

# The pin channels and the rows above the columns hold bank registers alone.
# In a routed layout the tree step has fixed each clock gate where its sinks
# are (Namaka-SDS Specification, section 8.4), so gates it placed are
# listed apart.
set lanes {}
if {[llength $column_x] == 2} {
  set columns_west [lindex $column_x 0]
  set columns_east [expr {[lindex $column_x 1] + [$master getWidth]}]
  set edges {}
  foreach inst $macros {
    lappend edges [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
  set edges [lsort -integer -index 0 [lsort -unique $edges]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set below [lindex $edges [expr {$index - 1}] 1]
    set above [lindex $edges $index 0]
    if {$above - $below > $channel_min * $dbu / 2} {
      lappend lanes [list $below $above]
    }
  }
  lappend lanes [list [lindex $edges end 1] [$core yMax]]
}
set strangers {}
set tree_gates {}
set bank_registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock] || [llength $lanes] == 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $columns_west || [$box xMax] > $columns_east} {
    continue
  }
  lassign [centre $inst] x y
  foreach lane $lanes {
    if {$y >= [lindex $lane 0] && $y < [lindex $lane 1]} {
      if {[regexp {^u_bank\d\\?/} [$inst getName]]} {
        incr bank_registers
      } elseif {[$inst findITerm GCLK] ne "NULL" && [$inst getPlacementStatus] in {FIRM FIXED}} {
        lappend tree_gates [$inst getName]
      } else {
        lappend strangers [$inst getName]
      }
    }
  }
}
report [expr {[llength $lanes] == 3 && [llength $strangers] == 0}] channels \
  "[llength $lanes] channels and rows above the columns: $bank_registers bank registers,\
 [llength $strangers] others: [lrange $strangers 0 3]; clock gates fixed by the tree step:\
 [llength $tree_gates] [lrange $tree_gates 0 3]"

# ==========================================================================
# Spare cells
# ==========================================================================

# Spare groups stand on a grid of about the spare pitch over the logic
# areas: the south band under both SRAM columns, the crossbar band from
# 80 um east of the columns to the group areas, and each group area. An
# area holds at least its planned count, columns by rows of the pitch and
# at least one of each.
set spare_areas {}
if {[llength $macros] > 0} {
  set columns_west  [$core xMax]
  set columns_east  [$core xMin]
  set columns_south [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    set columns_west  [expr {min($columns_west, [$box xMin])}]
    set columns_east  [expr {max($columns_east, [$box xMax])}]
    set columns_south [expr {min($columns_south, [$box yMin])}]
  }
  lappend spare_areas "south band" [list $columns_west [$core yMin] $columns_east $columns_south] \
    crossbar [list [expr {$columns_east + round($mouth_clear * $dbu)}] [$core yMin] $area_west $keepout_y0]
}
for {set group 0} {$group < 4} {incr group} {
  set south [expr {[$core yMin] + $group * $band}]
  lappend spare_areas "group $group" [list $area_west $south [$core xMax] [expr {$south + $band}]]
}

set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_\d+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}

set spare_cells 0
set spare_area  0.0
set found [dict create]
dict for {group members} $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set cell_master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$cell_master getWidth]) * [$cell_master getHeight]}]
    incr spare_cells
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set where elsewhere
  foreach {area box} $spare_areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $area
      break
    }
  }
  dict lappend found $where $group
}

foreach {area box} $spare_areas {
  lassign $box x0 y0 x1 y1
  set planned [expr {max(1, round(($x1 - $x0) / ($spare_pitch * $dbu))) \
    * max(1, round(($y1 - $y0) / ($spare_pitch * $dbu)))}]
  set count [expr {[dict exists $found $area] ? [llength [dict get $found $area]] : 0}]
  report [expr {$count >= $planned}] spares [format \
    "%s: %d spare groups in x %.1f to %.1f um, y %.1f to %.1f um, planned %d" \
    $area $count [um $x0] [um $x1] [um $y0] [um $y1] $planned]
}
set strays [expr {[dict exists $found elsewhere] ? [dict get $found elsewhere] : {}}]
report [expr {[llength $strays] == 0}] spares \
  [format "%d groups, %d cells, %.0f um2; outside the logic areas: %d %s" [dict size $spare_groups] \
  $spare_cells [expr {$spare_area / $dbu / $dbu}] [llength $strays] [lrange $strays 0 3]]

# Each group holds its cells, fixed, with every input on a tie cell of its
# own of at most eight loads, the clock pins low, RESET_B high and the
# outputs open
proc tie_value {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] ? "on a port" : "undriven"}]
  }
  set source [$driver getInst]
  if {[string match ${group}_* [$source getName]]} {
    switch [[$source getMaster] getName] {
      sg13g2_tielo {return low}
      sg13g2_tiehi {return high}
    }
  }
  return "driven by [$source getName]"
}

set content_problems {}
dict for {group members} $spare_groups {
  set masters [dict create]
  foreach inst $members {
    set cell_master [[$inst getMaster] getName]
    dict incr masters $cell_master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend content_problems "[$inst getName] not fixed"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[string match sg13g2_tie* $cell_master] ? ($loads == 0 || $loads > $tie_fanout_max) : $loads > 0} {
          lappend content_problems "[$inst getName] drives $loads loads"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin   [[$iterm getMTerm] getName]
      set value [tie_value $iterm $group]
      set wanted [expr {$pin eq "RESET_B" ? "high" : "low"}]
      if {$value ne $wanted} {
        lappend content_problems "[$inst getName]/$pin $value"
      }
    }
  }
  foreach {choices count} $spare_contents {
    set have 0
    foreach choice $choices {
      if {[dict exists $masters $choice]} {
        incr have [dict get $masters $choice]
      }
    }
    if {$have < $count} {
      lappend content_problems "$group has $have of $count [join $choices { or }]"
    }
  }
}
report [expr {[dict size $spare_groups] > 0 && [llength $content_problems] == 0}] spares \
  "contents, ties and open outputs of [dict size $spare_groups] groups: [lrange $content_problems 0 3]"

# On the sites of a row in its orientation, clear of the SRAMs, the
# keep-out and the TopMetal1 straps, whose via stacks reach the rails
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_orients [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set place_problems {}
dict for {group members} $spare_groups {
  foreach inst $members {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend place_problems "$name off the site grid"
    }
    set in_row 0
    if {[dict exists $row_orients [$box yMin]]} {
      foreach segment [dict get $row_orients [$box yMin]] {
        lassign $segment west east orient
        if {[$box xMin] >= $west && [$box xMax] <= $east && [$inst getOrient] eq $orient} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      lappend place_problems "$name outside a row or against its orientation"
    }
    foreach sram $macros {
      set other [$sram getBBox]
      if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
        lappend place_problems "$name on [$sram getName]"
      }
    }
    if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
      lappend place_problems "$name in the keep-out"
    }
    foreach strap $straps {
      if {[overlaps $box {*}$strap]} {
        lappend place_problems [format "%s under the strap at x %.2f um" $name [um [lindex $strap 0]]]
        break
      }
    }
  }
}
report [expr {[dict size $spare_groups] > 0 && [llength $place_problems] == 0}] spares \
  "on row sites, clear of the SRAMs, the keep-out and the $supply_pin_layer straps: [lrange $place_problems 0 3]"

# ==========================================================================
# Scan chains
# ==========================================================================

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
proc is_latch {master} {
  expr {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}
proc is_buffer {master} {
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![is_latch $master]}
}

# Scan elements reached from a net, through buffers and inverters
proc scan_targets {net} {
  set targets {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match test_so* [$bterm getName]]} {
        lappend targets [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SCD"} {
        lappend targets [list flop $inst]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend targets [list latch $inst]
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $targets
}

# Scan enable pins reached from a port with an even number of inversions
proc scan_enable_pins {port} {
  set reached {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
        dict set reached $iterm 1
      } elseif {[is_buffer $master]} {
        set flip [string match *inv* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $reached
}

set lengths {}
set on_chain [dict create]
set chain_problems {}
set scan_enables [scan_enable_pins test_se]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "test_si\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "test_si\[$chain\] missing"
    continue
  }
  set net    [$port getNet]
  set length 0
  set end    ""
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set end [expr {$length == 0 && [llength $targets] == 0 ? "not stitched" \
        : "[llength $targets] scan inputs after $length flops"}]
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "test_so\[$chain\]"} {
        set end "ends on [$object getName]"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      set end "loops at [$object getName]"
      break
    }
    dict set on_chain $object $chain
    if {$kind eq "flop"} {
      incr length
    }
    set net "NULL"
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      set end "open after [$object getName]"
      break
    }
  }
  if {$end ne ""} {
    lappend chain_problems "chain $chain $end"
  }
  lappend lengths $length
}
report [expr {[llength $chain_problems] == 0}] scan \
  "$chain_count chains from test_si to test_so: [lrange $chain_problems 0 3]"

# Spare flops and gates stay off the chains with their scan pins tied low
set plain_flops 0
set unchained   0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_[a-z0-9]+_\d+_} [$inst getName]]} {
    continue
  }
  if {[regexp {^(sg13g2_)(df.*)$} [$master getName] -> prefix rest] \
      && [[ord::get_db] findMaster ${prefix}s${rest}] ne "NULL"} {
    incr plain_flops
  } elseif {[is_scan_flop $master] && ![dict exists $on_chain $inst]} {
    incr unchained
  }
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ![dict exists $scan_enables $enable]} {
    incr loose_enables
  }
}
report [expr {$plain_flops == 0 && $unchained == 0 && $loose_enables == 0}] scan \
  "$plain_flops flops without scan, $unchained scan flops off the chains, $loose_enables SCE pins not driven by test_se"

set longest  [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
report [expr {$longest > 0 && [llength $chain_problems] == 0 \
  && ($longest - $shortest) <= $chain_balance * $longest}] scan \
  "chain lengths {$lengths}, allowed spread [expr {round($chain_balance * 100)}]%"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
