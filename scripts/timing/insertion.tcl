# ==========================================================================
# insertion.tcl : insertion delay of each tree from the core root
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

# Limits in ns for the core and the divided trees. The fabric tree has no
# target, since in functional mode it hangs from hclk, so it is only reported.
set limits [timing_sessions [info script] {func shift} {2.7 3.2}]

timing_guard {
    load_session
    set failed 0
    lassign $limits core_limit divided_limit
    set tree_limits [dict create core $core_limit half $divided_limit quarter $divided_limit fabric ""]

    dict for {tree sinks} [clock_trees] {
        set latencies [dict values [sink_latencies $sinks]]
        if {![llength $latencies]} {
            puts "FAIL $tree tree reaches no clocked sink"
            set failed 1
            continue
        }
        set times [lmap arrival $latencies { lindex $arrival 1 }]
        set clocks [lsort -unique [lmap arrival $latencies { lindex $arrival 0 }]]
        set longest [tcl::mathfunc::max {*}$times]
        set shortest [tcl::mathfunc::min {*}$times]
        set limit [dict get $tree_limits $tree]
        if {$limit eq ""} {
            set verdict "    "
            set bound "no target"
        } elseif {$longest <= $limit} {
            set verdict "ok  "
            set bound "limit $limit"
        } else {
            set verdict FAIL
            set bound "limit $limit"
            set failed 1
        }
        puts [format "%s %-7s %5d sinks (%s), insertion %s to %s ns (%s)" $verdict $tree [llength $times] \
            [join $clocks ", "] [format_ns $shortest] [format_ns $longest] $bound]
    }

    exit $failed
}
