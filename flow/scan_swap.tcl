# ==========================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE) is missing"
}
set scan_enable [$scan_port getNet]

# --------------------------------------------------------------------------
# Flip-flops
# --------------------------------------------------------------------------

# A flop of the library that has no twin here stops the run, so that no
# register is left out of the chains unseen. Spare cells are left alone.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[dict exists $twins $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    error "flip-flop [$inst getName] ($master) has no scan twin"
  }
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# The twin is a new instance with the old one's name and nets. Until the
# chains are stitched, its scan input reads its own output.
set swapped [dict create]
foreach flop $flops {
  set name   [$flop getName]
  set master [[$flop getMaster] getName]
  set twin   [$db findMaster [dict get $twins $master]]

  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  set own_output [$scan findITerm Q]
  if {[$own_output getNet] eq "NULL" && [$scan findITerm Q_N] ne "NULL"} {
    set own_output [$scan findITerm Q_N]
  }
  if {[$own_output getNet] eq "NULL"} {
    set own_output [$scan findITerm D]
  }
  [$scan findITerm SCD] connect [$own_output getNet]
  [$scan findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $flop
  $scan rename $name
  dict incr swapped $master
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Buffers and inverter pairs that earlier steps put on the scan enable are
# followed back to the port.
proc enable_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

# A gate whose enable comes from the port through buffers is moved onto the
# port's net, so that the scan enable gets one buffer tree, built later by
# the placer's repair, rather than one grafted on earlier repair chains.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set net  [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}

set stray_gates {}
set moved_gates 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set net    [$enable getNet]
  if {[enable_source $net] ne $scan_enable} {
    lappend stray_gates [$inst getName]
  } elseif {$net ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    remove_unloaded $net
    incr moved_gates
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
dict for {master count} $swapped {
  puts $report [format "%-18s -> %-18s %6d" $master [dict get $twins $master] $count]
}
puts $report [format "%-40s %6d" "flip-flops swapped" [llength $flops]]
foreach gate $stray_gates {
  puts $report "clock gate $gate: test enable not on $::env(SCAN_ENABLE)"
}
close $report

puts "Scan swap: [llength $flops] flip-flops replaced by scan flip-flops, $moved_gates clock gates moved onto $::env(SCAN_ENABLE)"
if {[llength $stray_gates] > 0} {
  error "[llength $stray_gates] clock gates have their test enable off $::env(SCAN_ENABLE)"
}
