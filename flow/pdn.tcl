# ==========================================================================
# pdn.tcl : power grid of rails, straps and SRAM grids
# ==========================================================================

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# TopMetal1 straps are the block's supply pins. The ASIC joins them from
# its TopMetal2 straps where those cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The offset keeps every TopMetal1 strap a few um clear of the SRAM column
# edges. A strap across an edge finds no room for a via to the Metal5
# straps, which stop at the SRAM (PDN-0110).
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 6.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps form a grid of their own. In the rails' grid, pdngen
# expects the rails to join the Metal5 straps, which run parallel to them,
# and stops on the unjoined rows (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE

# Each Metal5 strap lies on a rail of its own net (VSS every 7.56 um from
# the core edge, VDD 3.78 um above), because the rails' via stacks pass
# through Metal5 and would short a strap of the other net (PDN-0252).
add_pdn_stripe -grid mesh -layer Metal5 -width 2.00 -pitch 75.60 -offset 15.12 \
  -spacing 32.02 -starts_with GROUND

add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# ==========================================================================
# SRAM grid
# ==========================================================================

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. VDD!
# covers only the 38.8 um at the pin edge, so a pitch of 40 um with this
# offset puts a VDD strap over it in both orientations.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 40.00 -offset 10.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
