# ==========================================================================
# spares.tcl : spare cell groups fixed over the logic areas
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spare_pitch  400.0
set group_width  515.0
set mouth_clear  80.0
set strap_margin 1.0

# --------------------------------------------------------------------------
# Group contents
# --------------------------------------------------------------------------

# Cell, master, layout row and the tie of each input. The flop and the
# clock gate share low_0 with the buffer, so that each tie net keeps to
# eight loads.
set contents {
  low_0   sg13g2_tielo     0 {}
  high    sg13g2_tiehi     0 {}
  flop    sg13g2_sdfrbpq_1 0 {D low_0 SCD low_0 SCE low_0 CLK low_0 RESET_B high}
  gate    sg13g2_slgcp_1   0 {GATE low_0 SCE low_0 CLK low_0}
  buf     sg13g2_buf_4     0 {A low_0}
  low_1   sg13g2_tielo     1 {}
  nand_0  sg13g2_nand2_1   1 {A low_1 B low_1}
  nand_1  sg13g2_nand2_1   1 {A low_1 B low_1}
  nor_0   sg13g2_nor2_1    1 {A low_1 B low_1}
  nor_1   sg13g2_nor2_1    1 {A low_1 B low_1}
  low_2   sg13g2_tielo     1 {}
  inv_0   sg13g2_inv_1     1 {A low_2}
  inv_1   sg13g2_inv_1     1 {A low_2}
  mux     sg13g2_mux2_1    1 {A0 low_2 A1 low_2 S low_2}
  andor   sg13g2_a21o_1    1 {A1 low_2 A2 low_2 B1 low_2}
}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

set row_widths {}
foreach {cell master row pins} $contents {
  while {[llength $row_widths] <= $row} {
    lappend row_widths 0
  }
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $master] getWidth]}]
}
set footprint [tcl::mathfunc::max {*}$row_widths]
set row_count [llength $row_widths]

# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

# The same edges as the placement regions and the floorplan check: the
# south band under both SRAM columns, the crossbar band from 80 um east of
# the columns to the group areas, and the four group areas stacked below
# the keep-out, 515 um in from the core's east edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "spares: no SRAM placed"
}
set columns_west  [$core xMax]
set columns_east  [$core xMin]
set columns_south [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set columns_west  [expr {min($columns_west, [$box xMin])}]
  set columns_east  [expr {max($columns_east, [$box xMax])}]
  set columns_south [expr {min($columns_south, [$box yMin])}]
}

set strip_top [$core yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}

set groups_west [expr {[$core xMax] - round($group_width * $dbu)}]
set band        [expr {($strip_top - [$core yMin]) / 4}]

set areas [list \
  south    [list $columns_west [$core yMin] $columns_east $columns_south] \
  crossbar [list [expr {$columns_east + round($mouth_clear * $dbu)}] [$core yMin] $groups_west $strip_top]]
for {set group 0} {$group < 4} {incr group} {
  set south [expr {[$core yMin] + $group * $band}]
  lappend areas group$group [list $groups_west $south [$core xMax] [expr {$south + $band}]]
}

# --------------------------------------------------------------------------
# Obstacles
# --------------------------------------------------------------------------

# The rails meet each TopMetal1 strap through a via stack from Metal1, which
# takes the pin tracks of any cell under it. Spares keep a micron clear of
# the straps on both sides.
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {round($strap_margin * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend obstacles [list [expr {[$box xMin] - $margin}] [$core yMin] \
          [expr {[$box xMax] + $margin}] [$core yMax]]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_span {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment west east orient
    if {$x0 >= $west && $x1 <= $east} {
      return $orient
    }
  }
  return ""
}

proc blocked {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# Each area gets columns and rows of groups at about the pitch, at least
# one of each. A group sits at the centre of its grid cell, or at the
# nearest free place on the sites within 40 um and ten rows of it.
set places {}
foreach {area box} $areas {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / ($spare_pitch * $dbu)))}]
  set lines   [expr {max(1, round(($y1 - $y0) / ($spare_pitch * $dbu)))}]
  set index 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set centre_y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      set base_x [expr {[$core xMin] + round(($centre_x - $footprint / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set base_y [expr {[$core yMin] + round(($centre_y - $row_count * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]

      set found ""
      foreach row_step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
        set y [expr {$base_y + $row_step * $row_height}]
        for {set step 0} {$step <= round(40.0 * $dbu / $site_width) && $found eq ""} {incr step} {
          foreach sign {1 -1} {
            set x [expr {$base_x + $sign * $step * $site_width}]
            set x_end [expr {$x + $footprint}]
            set y_end [expr {$y + $row_count * $row_height}]
            if {$x < $x0 || $x_end > $x1 || $y < $y0 || $y_end > $y1 || [blocked $obstacles $x $y $x_end $y_end]} {
              continue
            }
            set on_rows 1
            for {set row 0} {$row < $row_count} {incr row} {
              if {[row_span $rows [expr {$y + $row * $row_height}] $x $x_end] eq ""} {
                set on_rows 0
              }
            }
            if {!$on_rows} {
              continue
            }
            set found [list $x $y]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        error "spares: no free place in the $area area near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um"
      }
      lassign $found x y
      lappend obstacles [list $x $y [expr {$x + $footprint}] [expr {$y + $row_count * $row_height}]]
      lappend places [list spare_${area}_$index $x $y]
      incr index
    }
  }
}

# --------------------------------------------------------------------------
# Cells and ties
# --------------------------------------------------------------------------

# Every input is tied low, RESET_B high, and the outputs stay open. Flops
# are left free of dont_touch, because the tree builder stops on a kept
# flop (ODB-0370). The other cells, and the tie nets that no flop shares,
# are kept, so that buffer removal and repair leave them as they are.
set flop_nets {}
foreach {cell master row pins} $contents {
  if {[string match sg13g2_sdf* $master]} {
    foreach {pin tie} $pins {
      lappend flop_nets $tie
    }
  }
}

foreach place $places {
  lassign $place group x y
  set cursor [lrepeat $row_count $x]
  set nets [dict create]
  foreach {cell master row pins} $contents {
    set lib_cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $lib_cell ${group}_$cell]
    set row_y [expr {$y + $row * $row_height}]
    set orient [row_span $rows $row_y [lindex $cursor $row] [expr {[lindex $cursor $row] + [$lib_cell getWidth]}]]
    $inst setOrient $orient
    $inst setLocation [lindex $cursor $row] $row_y
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [$lib_cell getWidth]}]

    if {[dict exists $tie_pins $master]} {
      set net [odb::dbNet_create $block ${group}_${cell}_net]
      [$inst findITerm [dict get $tie_pins $master]] connect $net
      dict set nets $cell $net
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    if {![string match sg13g2_sdf* $master]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $nets {
    if {$tie ni $flop_nets} {
      $net setDoNotTouch 1
    }
  }
}

# Each spare and its master are recorded in the database, for the checks
# after the repair steps
set record {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend record [$inst getName] [[$inst getMaster] getName]
  }
}
odb::dbStringProperty_create $block spare_cells $record

set cell_count [expr {[llength $places] * [llength $contents] / 4}]
puts [format "Spares: %d groups of %d cells, %d cells, %.2f x %.2f um each" \
  [llength $places] [expr {[llength $contents] / 4}] $cell_count \
  [expr {$footprint / double($dbu)}] [expr {$row_count * $row_height / double($dbu)}]]
foreach {area box} $areas {
  set count 0
  foreach place $places {
    if {[string match spare_${area}_* [lindex $place 0]]} {
      incr count
    }
  }
  puts [format "Spares: %-8s %2d groups" $area $count]
}
