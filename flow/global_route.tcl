# ==========================================================================
# global_route.tcl : routing capacity by layer
# ==========================================================================

# Metal2 holds the cells' pin access, so global routing leaves it a third
# of its tracks free. Metal3 to Metal5 keep all their tracks, because the
# mouths of the SRAM pin channels have only horizontal layers and need every
# track: with cuts of 0.15 they overflowed by 5,594 tracks, without them by
# 989. The placer never sees these values, as they are set only here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.0
