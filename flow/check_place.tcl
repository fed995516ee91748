# ==========================================================================
# check_place.tcl : checks and views of the placed design
# ==========================================================================

set block [ord::get_db_block]
set faults {}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Cells added since the grid was built take its connection rules here. A
# supply pin that no rule names stays open and fails below.
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 20} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are not connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "grid of [$net getName]: $message"
    }
  }
}

# --------------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------------

set illegal [check_placement -verbose]
if {$illegal > 0} {
  lappend faults "$illegal placement faults"
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

if {[catch {source $::env(FLOW_DIR)/check_spares.tcl} message]} {
  lappend faults $message
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
puts $setup_log

# A forwarded clock is a generated clock on its output port, which is the
# clock's source rather than an unconstrained endpoint. Spare flops have
# their clock pins tied low and are unclocked by design.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Each count must match the names listed under it, so that a report that
# cannot be read fails instead of passing.
set section ""
set expected [dict create]
set listed   [dict create]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count section]} {
    dict set expected $section $count
    dict set listed $section 0
    continue
  }
  if {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict incr listed $section
    if {[regexp {unconstrained endpoint|unclocked} $section] && $name ni $clock_sources \
        && ![string match spare_*_flop/CLK $name]} {
      lappend faults "$name: $section"
    }
  }
}
dict for {section count} $expected {
  if {[regexp {unconstrained endpoint|unclocked} $section] && [dict get $listed $section] != $count} {
    lappend faults "check_setup lists [dict get $listed $section] of $count $section"
  }
}

# --------------------------------------------------------------------------
# Timing at the slow corner
# --------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/placed_timing.txt w]
puts $report "Setup at the slow corner after placement, ideal clocks"
puts $report ""
puts $report [format "%-14s %9s %11s %9s" clock wns_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_group $name -corner slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-14s %9.3f %11.3f %9d" $name $worst $total $failing]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORTS_DIR)/placed_timing.txt

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach fault $faults {
  puts "Placement check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the placed design"
}
puts "Placement check: supplies, cells and constraints are clean"
