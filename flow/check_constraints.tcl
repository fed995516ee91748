# ==========================================================================
# check_constraints.tcl : stop on constraints that name nothing
# ==========================================================================

# The constraints are read once more with the log caught, because a name
# that matches nothing, or an object of the wrong kind, is only a warning,
# and the rewritten copy that later steps read has lost the command. Any
# warning of the timer counts. An object asked for with -quiet counts as
# intended.
utl::redirectStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set log [utl::redirectStringEnd]

set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
foreach line $unmatched {
  puts $line
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] constraints in $::env(CONSTRAINTS_SDC) match nothing"
}
puts "Constraints: every name in $::env(CONSTRAINTS_SDC) matches an object"
