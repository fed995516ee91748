# ==========================================================================
# clock_skew.tcl : skew within each clock over registers sharing a path
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set limit [timing_sessions [info script] {func shift} 0.6]

timing_guard {
    load_session
    set failed 0

    # The divider registers stand apart from the core tree's balancing.
    set dividers [divider_registers]
    set by_clock [dict create]
    dict for {tree sinks} [clock_trees] {
        dict for {instance arrival} [sink_latencies $sinks] {
            if {$instance in $dividers} continue
            dict set by_clock [lindex $arrival 0] $instance $arrival
        }
    }
    if {![dict size $by_clock]} { error "no clock reaches a register" }

    dict for {clock latencies} $by_clock {
        set pairs [register_pairs $latencies $latencies]
        if {![llength $pairs]} {
            puts "     $clock: no register pair shares a path"
            continue
        }
        lassign [pair_skew $latencies $pairs] count worst launch capture lowest highest
        set verdict [expr {abs($worst) <= $limit ? "ok  " : "FAIL"}]
        if {abs($worst) > $limit} { set failed 1 }
        puts [format "%s %-11s %6d pairs, skew %s to %s ns, worst %s (limit %s) %s -> %s" $verdict $clock $count \
            [format_ns $lowest] [format_ns $highest] [format_ns $worst] $limit $launch $capture]
    }

    exit $failed
}
