# ==========================================================================
# modes.tcl : both modes at both corners in one session
# ==========================================================================

# Shift mode times the fabric crossing and the AHB outputs against the core
# clock, which functional mode leaves without a hold check, so repairs run
# on the four scenes together. Functional mode stays the mode of commands.
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  set libraries {}
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    lappend libraries [file rootname [file tail $file]]
  }
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
}
set_mode func
