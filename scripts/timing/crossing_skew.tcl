# ==========================================================================
# crossing_skew.tcl : core-to-divided skew and exceptions at the crossings
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set limit [timing_sessions [info script] {func shift} 0.6]

# ==========================================================================
# Exceptions in the mode's constraints
# ==========================================================================

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

# {line text reason} of every exception command in an SDC file, with the
# comment block right above it as its reason.
proc sdc_exceptions {file} {
    set found {}
    set reason {}
    set text ""
    set number 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        incr number
        if {$text ne ""} {
            append text " " [string trim $line]
        } else {
            set start $number
            set text [string trim $line]
        }
        if {[string index $text end] eq "\\"} {
            set text [string range $text 0 end-1]
            continue
        }
        if {[string match "#*" $text]} {
            if {![string match "# ===*" $text]} { lappend reason [string trim [string range $text 1 end]] }
        } elseif {$text eq ""} {
            set reason {}
        } else {
            if {[lindex [split $text] 0] in $::exception_commands} {
                lappend found [list $start $text [join $reason " "]]
            }
            set reason {}
        }
        set text ""
    }
    close $handle
    return $found
}

# The trees that an exception's object reaches: a clock by the trees of its
# registers, a pin or instance by its own tree, and anything else as other.
proc object_trees {object clock_trees instance_trees} {
    if {![regexp {_p_(\w+)$} $object -> type]} { return other }
    switch $type {
        Clock    { set key [get_name $object]; set table $clock_trees }
        Pin      { set key [$object instance]; set table $instance_trees }
        Instance { set key $object; set table $instance_trees }
        default  { return other }
    }
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return other
}

# Whether the recorded arguments of an exception can cover a path between
# the core tree and a divided tree. An open end counts as every tree.
proc between_core_and_divided {command arguments clock_trees instance_trees} {
    set ends [dict create from {} to {} through {} group {}]
    set key ""
    foreach word $arguments {
        if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> end] || $word eq "-group"} {
            set key [expr {$word eq "-group" ? "group" : $end}]
            continue
        }
        if {[string match "-*" $word]} { set key ""; continue }
        if {$key eq ""} continue
        set trees {}
        foreach object $word { lappend trees {*}[object_trees $object $clock_trees $instance_trees] }
        if {$key eq "group"} {
            dict lappend ends group [lsort -unique $trees]
        } else {
            dict set ends $key [lsort -unique [concat [dict get $ends $key] $trees]]
        }
    }
    set divided {half quarter}
    if {$command eq "set_clock_groups"} {
        set groups [dict get $ends group]
        foreach first $groups {
            foreach second $groups {
                if {$first eq $second || "core" ni $first} continue
                foreach tree $divided {
                    if {$tree in $second} { return 1 }
                }
            }
        }
        return 0
    }
    set all {core half quarter fabric}
    set from [expr {[llength [dict get $ends from]] ? [dict get $ends from] : $all}]
    set to [expr {[llength [dict get $ends to]] ? [dict get $ends to] : $all}]
    foreach tree $divided {
        if {("core" in $from && $tree in $to) || ($tree in $from && "core" in $to)} { return 1 }
    }
    return 0
}

# ==========================================================================
# Check
# ==========================================================================

timing_guard {
    load_session
    set failed 0

    set instance_trees [dict create]
    set clock_trees [dict create]
    dict for {tree sinks} [clock_trees] {
        set latencies($tree) [sink_latencies $sinks]
        dict for {instance arrival} $latencies($tree) {
            dict set instance_trees $instance [list $tree]
            dict lappend clock_trees [lindex $arrival 0] $tree
        }
    }
    set clock_trees [dict map {clock names} $clock_trees { lsort -unique $names }]
    set core $latencies(core)

    # Core clock gates whose enables a divided register drives: the fail
    # counters load through their gates, so a fail bit's crossing ends at
    # the gate, captured at the gate's clock pin.
    set gates [dict create]
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set arrival [rise_arrival $pin]
        if {$arrival ne "" && [dict exists $clock_trees [lindex $arrival 0]] && \
            "core" in [dict get $clock_trees [lindex $arrival 0]]} {
            dict set gates $cell $arrival
        }
    }

    # skew over the crossing registers, and from divided registers to the
    # enables of core clock gates
    foreach tree {half quarter} {
        set divided $latencies($tree)
        set pairs [concat [register_pairs $core $divided {SCD SCE}] [register_pairs $divided $core {SCD SCE}]]
        if {![llength $pairs]} {
            puts "FAIL no register pair crosses between core and $tree"
            set failed 1
            continue
        }
        lassign [pair_skew [dict merge $core $divided] $pairs] count worst launch capture lowest highest
        set verdict [expr {abs($worst) <= $limit ? "ok  " : "FAIL"}]
        if {abs($worst) > $limit} { set failed 1 }
        puts [format "%s core-%-7s %5d pairs, skew %s to %s ns, worst %s (limit %s) %s -> %s" $verdict $tree $count \
            [format_ns $lowest] [format_ns $highest] [format_ns $worst] $limit $launch $capture]

        set gate_pairs [register_pairs $divided $gates {SCE}]
        if {![llength $gate_pairs]} {
            puts "FAIL no $tree register drives the enable of a core clock gate (fail counters)"
            set failed 1
            continue
        }
        lassign [pair_skew [dict merge $gates $divided] $gate_pairs] count worst launch capture lowest highest
        set verdict [expr {abs($worst) <= $limit ? "ok  " : "FAIL"}]
        if {abs($worst) > $limit} { set failed 1 }
        puts [format "%s %-7s-gate %5d pairs, skew %s to %s ns, worst %s (limit %s) %s -> %s" $verdict $tree $count \
            [format_ns $lowest] [format_ns $highest] [format_ns $worst] $limit $launch $capture]
    }

    # exceptions between core and divided clocks
    set between 0
    set others 0
    foreach entry [sdc_exceptions constraints/$::env(TIMING_MODE).sdc] {
        lassign $entry line text reason
        set command [lindex [split $text] 0]
        rename ::$command ::timing_recorded_command
        proc ::$command {args} { set ::timing_recorded $args }
        set ::timing_recorded {}
        set evaluated [catch {uplevel #0 $text} message]
        rename ::$command {}
        rename ::timing_recorded_command ::$command
        if {$evaluated} { error "line $line: $message" }
        if {[between_core_and_divided $command $::timing_recorded $clock_trees $instance_trees]} {
            incr between
            puts "FAIL exception between core and divided clocks, line $line: $text"
            puts "     reason: [expr {$reason eq "" ? "none given" : $reason}]"
        } else {
            incr others
        }
    }
    if {$between} { set failed 1 }
    puts "[expr {$between ? "FAIL" : "ok  "}] $between exceptions between core and divided clocks, $others elsewhere"

    exit $failed
}
