# ==========================================================================
# floorplan.tcl : block outline, keep-out and routing tracks
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ==========================================================================
# Area after scan insertion
# ==========================================================================

# The flops are swapped for scan flops after this step, so each plain flop
# is counted at the area of its scan twin (sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1).
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin ""
  if {[regexp {^(sg13g2_)(df.*)$} [$master getName] -> prefix rest]} {
    set twin [[ord::get_db] findMaster ${prefix}s${rest}]
  }
  if {$twin ne "" && $twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set scan_area [expr {$scan_area + $area}]
}

# ==========================================================================
# Outline
# ==========================================================================

# The outline was frozen with the RTL (Namaka-SDS Specification, section
# 8.1): 52% over the first netlist with scan flops at 1.5:1, less the
# keep-out. It stays fixed, so that a later netlist cannot move the block's
# size; the figures above are only reported against it.
set die_width   2525.28
set die_height  1693.44
set margin_x    [expr {21 * $site_width}]
set margin_y    [expr {3 * $row_height}]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set keepout      200.0
set keepout_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]

initialize_floorplan \
  -site      [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_free [expr {$core_width * $core_height - $keepout_core}]
puts [format "Floorplan: %d flops counted as scan flops" $flop_count]
puts [format "Floorplan: cells %.0f um2, after scan %.0f um2, SRAMs %.0f um2" \
  $cell_area $scan_area $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.0f um2 of core" \
  $die_width $die_height $core_width $core_height $keepout_core]
puts [format "Floorplan: utilization %.2f%% over the core less the keep-out" \
  [expr {100.0 * ($scan_area + $macro_area) / $core_free}]]

# ==========================================================================
# Routing tracks
# ==========================================================================

# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 get the
# site width across and a third of the row height along (0.48 and 0.42 um).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# ==========================================================================
# Keep-out
# ==========================================================================

# The fuse bank of the ASIC sits in the northeast corner of the outline
set die       [$block getDieArea]
set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]

odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]

foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

# Rows are cut back to the keep-out, so that no rail is drawn in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set name      [$row getName]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set row_site  [$row getSite]
  set num_sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$num_sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $num_sites $spacing
  }
}
