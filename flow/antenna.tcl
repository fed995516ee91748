# ==========================================================================
# antenna.tcl : antennas and the gate to detailed routing
# ==========================================================================

# Diodes go in at 30% below each ratio, because detailed routes come out
# longer than the global ones.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# --------------------------------------------------------------------------
# Gate to detailed routing
# --------------------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only on a global
# route without overflow (global_route stops on overflow by itself) and
# with setup nearly met at both corners.
estimate_parasitics -global_routing
set setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_ns  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "Global route: setup %.3f ns, hold %.3f ns, floor %.3f ns" \
  $setup_ns $hold_ns $::env(ROUTE_GATE_SLACK)]
if {$setup_ns < $::env(ROUTE_GATE_SLACK) || $hold_ns < $::env(ROUTE_GATE_SLACK)} {
  error "timing too far from closure for detailed routing"
}
