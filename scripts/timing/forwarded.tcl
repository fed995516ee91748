# ==========================================================================
# forwarded.tcl : group outputs against their forwarded clock at the ports
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set limit [timing_sessions [info script] {func shift} 0.5]

timing_guard {
    load_session
    set failed 0

    foreach group {0 1 2 3} {
        set clock_pin [sta::get_port_pin [get_ports g${group}_sclk]]
        set clock_arrival [rise_arrival $clock_pin]
        if {$clock_arrival eq ""} { error "no clock reaches g${group}_sclk" }
        set edge [lindex $clock_arrival 1]

        set worst 0.0
        set worst_port ""
        set ports [get_ports [list g${group}_stim[*] g${group}_stim_oe[*] g${group}_se]]
        foreach port $ports {
            set arrival [data_arrival [sta::get_port_pin $port]]
            if {$arrival eq ""} { error "no data reaches [get_full_name $port]" }
            foreach time $arrival {
                set offset [expr {$time - $edge}]
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                    set worst_port [get_full_name $port]
                }
            }
        }
        set verdict [expr {abs($worst) <= $limit ? "ok  " : "FAIL"}]
        if {abs($worst) > $limit} { set failed 1 }
        puts [format "%s g%d_sclk at %s ns, %2d outputs, worst offset %s ns at %s (limit %s)" $verdict $group \
            [format_ns $edge] [llength $ports] [format_ns $worst] $worst_port $limit]
    }

    exit $failed
}
