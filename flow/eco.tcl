# ==========================================================================
# eco.tcl : repair of the routed design on extracted wires
# ==========================================================================

# The stage runs once for each corner, with that corner's libraries alone.
# With both loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too: the group outputs then showed a hold miss
# of 63 ps that a session of the fast corner alone, as sign-off times it,
# measures as 60 ps of slack. A last run of the slow corner repairs nothing
# and only checks what the fast run changed.
# The router's 5_route.sdc names the slow library in set_driving_cell, so
# each run reads the project's constraints (eco.sdc) instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco.sdc
source $::env(FLOW_DIR)/modes.tcl

# The timer takes extracted wires only through a SPEF file
define_process_corner -ext_model_index 0 X
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
extract_for_timing

proc worst_ns {side} {
  expr {[sta::worst_slack_cmd $side] * 1e9}
}

proc report_routed {title} {
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d capacitance and %d slew violations" $title \
    [worst_ns max] [worst_ns min] [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

report_routed "Routed design"

# --------------------------------------------------------------------------
# Repair rounds
# --------------------------------------------------------------------------

# Sign-off extracts the slow corner with the maximum RC rules, about 11%
# over the nominal rules read here, and global-route estimates read long
# nets up to 14% low. The load repair therefore runs here, on extracted
# wires, and keeps 15% of every capacitance limit in hand. Only the cells
# that it and the timing repair add or resize, and the nets on them, are
# placed and routed again. The fill goes back in afterwards.
set cap_margin 15

# Sign-off's setup slack at slow came out 0.5 ns under this stage's (0.210
# against 0.711 ns). Its worst path ran through a nand4_1 and two inv_1
# driving 66 to 243 fF with slews of 1.2 to 1.6 ns, within the library's
# limit, which the maximum RC rules lengthen most. The load repair here
# therefore holds data slews to ECO_MAX_SLEW (1 ns in releases 1.0 to 1.2).
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

# Cells that one load repair added or resized
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc repair_loads {} {
  set before [cell_masters]
  repair_design -cap_margin $::cap_margin -slew_margin 10
  set changed 0
  dict for {name master} [cell_masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      incr changed
    }
  }
  return $changed
}

# The reroute of a round can lengthen a net that no repair touched
# (rebuffer16615, from 210 to 320 fF around an SRAM), so rounds go on while
# the load repair still finds work, three at most.
set rounds [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) ? 0 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  remove_fillers
  global_route -start_incremental
  set changed [repair_loads]
  if {$round == 1} {
    repair_timing_helper
    incr changed [repair_loads]
  }
  if {$round > 1 && $changed == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_for_timing
  report_routed "Repair round $round, $changed cells changed"
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Hold of each mode against the margin that the repair keeps. Only negative
# hold stops the stage, since sign-off extracts afresh with its own rules,
# so a repair that falls short of its margin shows here in the stage log.
foreach corner $::env(CORNERS) {
  foreach mode {func shift} {
    set hold [expr {[sta::worst_slack_scene [sta::find_scene ${mode}_$corner] min] * 1e9}]
    puts [format "Hold, %s at %s: %.3f ns, repair margin %.3f ns%s" $mode $corner $hold \
      $::env(HOLD_SLACK_MARGIN) [expr {$hold < $::env(HOLD_SLACK_MARGIN) ? ", short of the margin" : ""}]]
  }
}

set failures {}
if {[worst_ns max] < 0 || [worst_ns min] < 0} {
  lappend failures [format "timing not met: setup %.3f ns, hold %.3f ns" [worst_ns max] [worst_ns min]]
}

# The SRAM's Liberty gives its data outputs a load limit of 6.4e-14 in a
# file whose unit is the picofarad, which no wire can meet, so the pins of
# the macros are left out of this count.
with_output_to_variable violators { report_check_types -max_capacitance -violators }
set over {}
foreach line [split $violators \n] {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit load slack]} {
    continue
  }
  set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  if {![[[ord::get_db] findMaster $master] isBlock]} {
    lappend over "$pin $load/$limit"
  }
}
if {[llength $over] > 0} {
  puts "Load limits broken:\n  [join [lsort -unique $over] "\n  "]"
  lappend failures "[llength [lsort -unique $over]] load limits broken on extracted wires"
}

# Every switching port keeps the buffer that the clock-tree stage gave it
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in {clk_core hclk test_mode}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_antenna* $master]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare] > 0} {
  lappend failures "ports without a buffer: $bare"
}

if {[catch {source $::env(FLOW_DIR)/check_spares.tcl} message]} {
  lappend failures $message
}

if {[llength $failures] > 0} {
  error [join $failures "; "]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
