# ==========================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ==========================================================================

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

source $::env(SPARES_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master    [$db findMaster $::env(SCAN_TIE_HIGH_CELL)]
set buffer_master [$db findMaster sg13g2_buf_1]

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# A flop's tree is named after the cell or port at which its clock starts,
# followed back through buffers, inverters and clock gates. An odd number
# of inverters gives a tree of its own.
proc clock_root {net} {
  set inverted 0
  while 1 {
    if {[$net getBTerms] ne ""} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list net [$net getName] $inverted]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell [$inst getName] $inverted]
    }
  }
}

# --------------------------------------------------------------------------
# Scan flops by tree, in Hilbert-curve order within each tree
# --------------------------------------------------------------------------

proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die  [$block getDieArea]
set side 1024
set cell_x [expr {double([$die dx]) / $side}]
set cell_y [expr {double([$die dy]) / $side}]

# Spare flops stay off the chains, so that a metal-only fix can take one
# without cutting a chain.
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set x [expr {min($side - 1, int(($x - [$die xMin]) / $cell_x))}]
  set y [expr {min($side - 1, int(($y - [$die yMin]) / $cell_y))}]
  dict lappend trees $root [list [hilbert_index $side $x $y] $inst]
}
if {[dict size $trees] == 0} {
  error "no scan flops to stitch"
}

# The timer names the clocks at the root of each tree.
proc root_clocks {root} {
  lassign $root kind name
  if {$kind eq "port"} {
    set pins [get_ports $name]
  } elseif {$kind eq "cell"} {
    set cell [sta::db_inst_to_sta [[ord::get_db_block] findInst $name]]
    set pins [get_pins -of_objects $cell -filter "direction == output"]
  } else {
    return {}
  }
  set clocks {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend clocks $clock
    }
  }
  return $clocks
}

# The largest tree is the main one. A tree whose clocks are neither the
# main tree's nor generated clocks (the fabric clock) is asynchronous to it.
# Such trees come first and next to the main tree, so that their lockup
# latches cross only between the main clock and theirs, a crossing that
# the constraints bound. Trees on generated clocks come last, smaller
# first. No small tree then ends a chain on a port of the main clock.
set ranked [lsort -integer -increasing -index 1 \
  [lmap {root members} $trees {list $root [llength $members]}]]
set main [lindex $ranked end 0]
set main_clocks [lmap clock [root_clocks $main] {get_name $clock}]
set asynchronous {}
set synchronous  {}
foreach entry [lrange $ranked 0 end-1] {
  set related 1
  foreach clock [root_clocks [lindex $entry 0]] {
    if {[get_name $clock] ni $main_clocks && ![get_property $clock is_generated]} {
      set related 0
    }
  }
  if {$related} {
    lappend synchronous $entry
  } else {
    lappend asynchronous $entry
  }
}
set ranked [concat $asynchronous [list [lindex $ranked end]] $synchronous]
set order {}
set tree_of [dict create]
foreach entry $ranked {
  set root [lindex $entry 0]
  foreach member [lsort -integer -index 0 [dict get $trees $root]] {
    set inst [lindex $member 1]
    lappend order $inst
    dict set tree_of $inst $root
  }
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# Equal shares of the order, so chains differ by one flop at most.
set total [llength $order]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last  [expr {($c + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# A chain must not end on the first stage of a synchronizer, whose output
# the tester would read straight after the capture edge, nor on a flop
# without a reset, which would leave its scan output unknown after reset.
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc tree_name {root} {
  lassign $root kind name inverted
  string cat [string map {\\ ""} $name] [expr {$inverted ? " inverted" : ""}]
}

proc is_forbidden_tail {inst} {
  if {[string match $::env(SCAN_NO_TAIL) [$inst getName]]} {
    return 1
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 1
  }
  set driver [[$reset getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]}
}
set fixed {}
foreach chain $chains {
  set length [llength $chain]
  set tail [expr {$length - 1}]
  while {$tail > 0 && [is_forbidden_tail [lindex $chain $tail]]} {
    incr tail -1
  }
  if {$tail != $length - 1} {
    set chain [concat [lrange $chain 0 $tail-1] [lrange $chain $tail+1 end] [list [lindex $chain $tail]]]
  }
  lappend fixed $chain
}
set chains $fixed

# --------------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------------

proc output_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port that stood tied in the netlist gets a buffer from the chain's last
# flop; a buffer that already drives it is rewired.
proc drive_port {port net anchor name} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling $old
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_beside $buffer $anchor
}

proc remove_dangling {net} {
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master] || [string match sg13g2_buf_* $master]} {
      set input [$inst findITerm A]
      set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
      odb::dbInst_destroy $inst
      remove_dangling $upstream
    }
  }
  odb::dbNet_destroy $net
}

set lockups 0
set report_lines {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]

  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$c\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $c has no port $::env(SCAN_IN)\[$c\] or $::env(SCAN_OUT)\[$c\]"
  }

  set previous ""
  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    if {$previous eq ""} {
      $scan_data connect [$scan_in getNet]
    } elseif {[dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
      # Lockup latch, open while the launching clock is low, so that the
      # next tree gets the bit half a cycle late whatever the skew.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$position"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${c}_$position"]
      set held  [odb::dbNet_create $block "scan_lockup_${c}_${position}_q"]
      set high  [odb::dbNet_create $block "scan_lockup_${c}_${position}_reset"]
      [$latch findITerm D] connect [output_net $previous]
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm Q] connect $held
      $scan_data connect $held
      place_beside $latch $previous
      place_beside $tie $previous
      incr lockups
      lappend report_lines [format "%-6d %-6s %s" $c lockup [plain_name $latch]]
    } else {
      $scan_data connect [output_net $previous]
    }
    lappend report_lines [format "%-6d %-6d %-48s %s" $c $position [plain_name $inst] [tree_name [dict get $tree_of $inst]]]
    set previous $inst
    incr position
  }
  drive_port $scan_out [output_net $previous] $previous "scan_out_buffer_$c"
}

# --------------------------------------------------------------------------
# Checks and report
# --------------------------------------------------------------------------

set lengths [lmap chain $chains {llength $chain}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-24s %d" "scan flops" $total]
puts $report [format "%-24s %s" "chain lengths" $lengths]
puts $report [format "%-24s %d" "lockup latches" $lockups]
puts $report [format "%-24s %d" "clock trees" [dict size $trees]]
foreach entry $ranked {
  puts $report [format "  %-40s %d" [tree_name [lindex $entry 0]] [lindex $entry 1]]
}
puts $report ""
puts $report [format "%-6s %-6s %-48s %s" chain order instance tree]
foreach line $report_lines {
  puts $report $line
}
close $report

puts "Scan stitch: $total flops in chains of $lengths, $lockups lockup latches"

if {$longest > 1.05 * $shortest} {
  error "scan chains are out of balance: $lengths"
}
foreach chain $chains {
  if {[is_forbidden_tail [lindex $chain end]]} {
    error "chain ends on a synchronizer stage or a flop without reset: [plain_name [lindex $chain end]]"
  }
}
