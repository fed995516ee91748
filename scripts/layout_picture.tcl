# ==========================================================================
# layout_picture.tcl : picture of the routed block without its grid
# ==========================================================================

# Inputs from the environment: PICTURE_DEF (layout) and PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Wires, the grid and the fill cells are hidden, so that the SRAMs,
# channels, cells, keep-out and pins show
save_image -width 800 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
