# ==========================================================================
# check_views.tcl : port timing of the routed block, one corner and mode
# ==========================================================================

set macro    RM_IHPSG13_1P_512x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The platform's libraries, which the layout flow, the model writer and
# sign-off read. The kit's own copies are a later revision (0.1.4 against
# 0.1.3), which moves the setup of the ports by up to 147 ps.
lassign [dict get $corners $::env(VIEWS_CORNER)] cells sram
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$sram.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# The constraints pick the tree's register nearest the mean for port budgets.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Margins and delays
# --------------------------------------------------------------------------

# Each line holds port, edge, kind, clock and a time in ns. The kinds are
# setup and hold (margins as a timing model states them), late and early
# (clock-to-output), clock_late and clock_early (a clock's own arrival at an
# output), through_late and through_early (from an input port, which stands
# in the clock's place), and tree_early, tree_late and tree_mean (register
# clock latency, with the sink count in place of the port).
#
# An error ends the session with status 2, so that the caller fails.
if {[catch {
  set out [open $::env(VIEWS_OUT) w]

  proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

  proc path_ends {args} {
    find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args
  }

  # Clock arrival at a port, from the edge at the clock's source: {clock
  # time} of the earliest (min) or latest (max) path, or nothing.
  proc clock_arrival {port edge side} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$found eq "" || ($side eq "max" ? $time > [lindex $found 1] : $time < [lindex $found 1])} {
        set found [list $clock $time]
      }
    }
    $paths finish
    return $found
  }

  # Paths to output ports form a group of their own, so that the worst path
  # from an input to a register of each clock is not hidden behind one to an
  # output.
  group_path -name outputs -to [all_outputs]
  sta::worst_slack_cmd max

  # Clock latency of every register, by clock: earliest, latest and the
  # mean of the midpoints between early and late.
  set trees {}
  foreach pin [all_registers -clock_pins] {
    foreach side {min max} {
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        dict lappend trees $clock [list $pin $side [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      }
      $paths finish
    }
  }
  dict for {clock entries} $trees {
    set early {}
    set late {}
    foreach entry $entries {
      lassign $entry pin side time
      dict lappend [expr {$side eq "min" ? "early" : "late"}] $pin $time
    }
    set middles [lmap pin [dict keys $early] {
      expr {([tcl::mathfunc::min {*}[dict get $early $pin]] + [tcl::mathfunc::max {*}[dict get $late $pin]]) / 2}
    }]
    set lowest [tcl::mathfunc::min {*}[concat {*}[dict values $early]]]
    set highest [tcl::mathfunc::max {*}[concat {*}[dict values $late]]]
    puts $out "tree:[llength $middles] rise tree_early $clock [ns $lowest]"
    puts $out "tree:[llength $middles] rise tree_late $clock [ns $highest]"
    puts $out "tree:[llength $middles] rise tree_mean $clock [ns [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]"
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {side kind} {max setup min hold} {
          foreach end [path_ends -${edge}_from $port -path_delay $side] {
            set clock [$end target_clk]
            if {$clock eq "NULL" || [$end is_output_delay]} continue
            set path [$end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {$kind eq "setup"} {
              set margin [expr {$data - $latency + [$end margin]}]
            } else {
              set margin [expr {$latency - $data + [$end margin]}]
            }
            puts $out "$name $edge $kind [get_name $clock] [ns $margin]"
          }
        }
      } elseif {$direction eq "output"} {
        foreach {side kind} {max clock_late min clock_early} {
          set arrival [clock_arrival $port $edge $side]
          if {$arrival ne ""} {
            puts $out "$name $edge $kind [lindex $arrival 0] [ns [lindex $arrival 1]]"
          }
        }
        # Several paths to each output, so that one through the block and one
        # from a register both come out.
        foreach {side kind} {max late min early} {
          foreach end [path_ends -${edge}_to $port -path_delay $side -endpoint_path_count 10 -unique_paths_to_endpoint] {
            if {[$end is_unconstrained]} continue
            set path [$end path]
            set start [$path start_path]
            # A path from an input port passes through the block, and is
            # given from that port in place of a clock.
            if {[[$start pin] is_top_level_port]} {
              set delay [expr {[$path arrival] - [$start arrival]}]
              puts $out "$name $edge through_$kind [get_full_name [$start pin]] [ns $delay]"
              continue
            }
            if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$start tag] -> clock mark]} {
              error "no launching clock in the path to $name: [$start tag]"
            }
            set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            puts $out "$name $edge $kind $clock [ns [expr {[$path arrival] - $launch}]]"
          }
        }
      }
    }
  }

  close $out
} message]} {
  puts stderr "check_views.tcl: $message"
  exit 2
}
