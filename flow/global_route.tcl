# ==========================================================================
# global_route.tcl : routing capacity by layer
# ==========================================================================

# Metal2 holds the cells' pin access, so global routing leaves it a third
# of its tracks free. Metal3 to Metal5 keep all their tracks, because the
# mouths of the SRAM pin channels need every one of them: a cut of 0.15
# there left 5,594 tracks of overflow, and no cut 11. The placer never sees
# these values, as they are set only here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.0
