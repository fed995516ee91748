# ==========================================================================
# session.tcl : design loading and clock-tree queries for timing checks
# ==========================================================================

set timing_root [file normalize [file join [file dirname [info script]] .. ..]]

# The SRAM's fast view is characterized at -55 C, the nearest to the cells'.
set timing_corners {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

set timing_macro RM_IHPSG13_1P_512x64_c2_bm_bist

# ==========================================================================
# Sessions
# ==========================================================================

# Inputs come from the environment, since the timer passes no arguments:
#   TIMING_DESIGN  placed or routed layout (.def or .odb), required
#   TIMING_SPEF    folder of CORNER.spef files; placement estimates without it
#   TIMING_LIMIT   bound in ns, in place of the specification's
#   TIMING_MODES   modes to run (default: the check's own)
#   TIMING_CORNERS corners to run (default: slow fast)
#
# Each mode and corner is timed in a session of its own, because with several
# corners loaded a generated clock's latency mixes them. The first call runs
# the script again for every pair and exits with the worst status. Inside a
# session it returns the limit to check against.
proc timing_sessions {script modes limit} {
    if {[info exists ::env(TIMING_MODES)]} { set modes $::env(TIMING_MODES) }
    if {[info exists ::env(TIMING_LIMIT)]} { set limit $::env(TIMING_LIMIT) }
    set corners [dict keys $::timing_corners]
    if {[info exists ::env(TIMING_CORNERS)]} { set corners $::env(TIMING_CORNERS) }

    if {[info exists ::env(TIMING_SESSION)]} { return $limit }

    if {![info exists ::env(TIMING_DESIGN)] || ![file exists $::env(TIMING_DESIGN)]} {
        puts "FAIL cannot run: TIMING_DESIGN names no layout"
        exit 2
    }
    set status 0
    foreach mode $modes {
        foreach corner $corners {
            set ::env(TIMING_SESSION) 1
            set ::env(TIMING_MODE) $mode
            set ::env(TIMING_CORNER) $corner
            set ::env(TIMING_LIMIT) $limit
            set failed [catch {exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr} result options]
            if {$failed} {
                set code [lindex [dict get $options -errorcode] 0]
                set exit_code [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 2}]
                if {$code ne "CHILDSTATUS"} { puts "FAIL $mode $corner: $result" }
                set status [expr {max($status, $exit_code)}]
            }
        }
    }
    puts [expr {$status ? "FAIL [file tail $script]" : "PASS [file tail $script]"}]
    exit $status
}

# A check body runs under this, so that an error ends the session as a failure.
proc timing_guard {body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "FAIL $::env(TIMING_MODE) $::env(TIMING_CORNER) cannot run: $message"
        exit 2
    }
}

# ==========================================================================
# Loading
# ==========================================================================

proc load_session {} {
    set mode $::env(TIMING_MODE)
    set corner $::env(TIMING_CORNER)
    set views [dict get $::timing_corners $corner]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

    # The platform's libraries, as the layout flow and sign-off read them,
    # rather than the kit's later revision
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $views stdcell].lib
    read_liberty $platform/lib/${::timing_macro}_[dict get $views sram].lib

    set design $::env(TIMING_DESIGN)
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $platform/lef/$::timing_macro.lef
        read_def $design
    }

    set spef ""
    if {[info exists ::env(TIMING_SPEF)]} {
        set spef [glob -nocomplain $::env(TIMING_SPEF)/[dict get $views stdcell]*.spef]
    }
    if {[llength $spef] == 1} {
        read_spef $spef
        set parasitics "extracted, [file tail $spef]"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # The SDC picks the tree's register nearest the mean for port budgets.
    set ::clock_tree_built 1
    cd $::timing_root
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    puts "-- $mode at $corner ([dict get $views stdcell]), parasitics $parasitics"
}

# ==========================================================================
# Clock trees
# ==========================================================================

# The register clock pins reached from a clock pin through buffers, inverters
# and clock gates, without passing the instances named in stops.
proc tree_sinks {root {stops {}}} {
    set sinks {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        set loads [$driver connected_pin_iterator]
        while {[$loads has_next]} {
            set pin [$loads next]
            if {![$pin is_load] || [dict exists $seen $pin]} continue
            dict set seen $pin 1
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            set instance [$pin instance]
            if {[get_full_name $instance] in $stops} continue
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend queue $output
            }
        }
        $loads finish
    }
    return $sinks
}

# Sinks of the four trees: core from clk_core up to the clock muxes, and each
# mux output onwards. Latches (the scan lockups) are left out.
proc clock_trees {} {
    set muxes {}
    foreach tree {half quarter fabric} {
        dict set muxes $tree [get_pins u_clkrst/u_${tree}_mux/u_cell/X]
    }
    set stops [lmap pin [dict values $muxes] { get_full_name [$pin instance] }]
    set latches [dict create]
    foreach pin [all_registers -level_sensitive -clock_pins] { dict set latches $pin 1 }

    set roots [dict create core [sta::get_port_pin [get_ports clk_core]]]
    set trees [dict create]
    foreach tree {core half quarter fabric} {
        set sinks {}
        if {$tree eq "core"} {
            set found [tree_sinks [dict get $roots core] $stops]
        } else {
            set found [tree_sinks [dict get $muxes $tree]]
        }
        foreach pin $found {
            if {![dict exists $latches $pin]} { lappend sinks $pin }
        }
        dict set trees $tree $sinks
    }
    return $trees
}

# The divider registers: the drivers of the divided clock muxes' functional
# inputs. They sit on an early tap of the core tree, apart from its balancing.
proc divider_registers {} {
    set found {}
    foreach tree {half quarter} {
        set input [get_pins u_clkrst/u_${tree}_mux/u_cell/A0]
        set drivers [$input connected_pin_iterator]
        while {[$drivers has_next]} {
            set pin [$drivers next]
            if {[$pin is_driver] && ![$pin is_top_level_port]} { lappend found [$pin instance] }
        }
        $drivers finish
    }
    if {[llength $found] != 2} { error "found [llength $found] divider registers at the clock muxes, not 2" }
    return $found
}

# {clock latency} of a pin: the arrival of the clock's rising edge in ns,
# from the core root for generated clocks, midway between early and late.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    set name ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set name $clock
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {$side eq "min"} { lappend early $time } else { lappend late $time }
        }
        $paths finish
    }
    if {![llength $early] || ![llength $late]} { return "" }
    return [list $name [expr {1e9 * ([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]]
}

# Arrival in ns of a data pin's transitions launched on a rising clock edge:
# {earliest latest} over rise and fall, each midway between early and late.
proc data_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {rise fall} {
        set early {}
        set late {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ clk_src} [$path tag] -> clock]} continue
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                if {$side eq "min"} { lappend early $time } else { lappend late $time }
            }
            $paths finish
        }
        if {[llength $early] && [llength $late]} {
            lappend times [expr {1e9 * ([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
        }
    }
    if {![llength $times]} { return "" }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Latency of each sink by instance, and the clock that reaches it:
# {instance {clock latency}}. A sink that no clock reaches is left out.
proc sink_latencies {sinks} {
    set latencies [dict create]
    foreach pin $sinks {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} { dict set latencies [$pin instance] $arrival }
    }
    return $latencies
}

# Register pairs {launch capture} that share a timing path, launched by an
# instance of from and captured at a data pin of an instance of to. Ports
# named in skip_ports (scan inputs) are passed over.
proc register_pairs {from to {skip_ports {}}} {
    set pairs [dict create]
    foreach capture [dict keys $to] {
        foreach pin [get_pins -of_objects $capture -filter "direction == input"] {
            if {[get_property $pin is_register_clock] || [$pin port_name] in $skip_ports} continue
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {[$start is_top_level_port]} continue
                set launch [$start instance]
                if {$launch ne $capture && [dict exists $from $launch]} { dict set pairs [list $launch $capture] 1 }
            }
        }
    }
    return [dict keys $pairs]
}

# The worst skew over pairs, capture latency less launch latency:
# {count worst launch capture lowest highest}.
proc pair_skew {latencies pairs} {
    set worst 0.0
    set lowest ""
    set highest ""
    set worst_pair {"" ""}
    foreach pair $pairs {
        lassign $pair launch capture
        set skew [expr {[lindex [dict get $latencies $capture] 1] - [lindex [dict get $latencies $launch] 1]}]
        if {$lowest eq "" || $skew < $lowest} { set lowest $skew }
        if {$highest eq "" || $skew > $highest} { set highest $skew }
        if {abs($skew) >= abs($worst)} {
            set worst $skew
            set worst_pair $pair
        }
    }
    set names [lmap instance $worst_pair { expr {$instance eq "" ? "-" : [get_full_name $instance]} }]
    return [list [llength $pairs] $worst {*}$names $lowest $highest]
}

proc format_ns {value} { format %.3f $value }
