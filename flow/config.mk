# ==========================================================================
# config.mk : layout flow settings of namaka_sds
# ==========================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = namaka_sds
export DESIGN_NICKNAME = namaka_sds
export PLATFORM        = ihp-sg13g2

# Four threads in every step
export NUM_CORES = 4

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc

# The flow rewrites the constraints after reading them, so the name check
# reads the committed file again under this name.
export CONSTRAINTS_SDC  = $(SDC_FILE)
export POST_SYNTH_TCL   = $(FLOW_DIR)/check_constraints.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The outline script sizes the die from the cells after scan insertion at
# this utilization and width to height ratio (1.5:1, given as height over
# width), and draws the keep-out.
export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 0.6667
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl

# Release 1.3 keeps release 1.2's ports where they are, shape for shape
export FIXED_PINS_LEF = $(PROJECT_DIR)/handoff/release-1.2/namaka_sds.lef
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# The pin channels between facing SRAMs hold the bank registers, so the
# macros get no halo.
export MACRO_PLACE_HALO     = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl

# The clock wrapper cells are kept from the first step on, because buffer
# removal would take out the shift-mode taps.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/clock_cells.tcl

# Scan flops replace the plain ones after the floorplan and before the
# grid, because the flow's own scan replacement crashes on IHP once the
# grid exists.
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE  = test_se

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# The groups, crossbar, bank and fill cells keep to their areas in global
# placement, and the regions go before legalization
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl

# Buffers that timing-driven placement adds belong to no region, so the
# placer keeps them out of all regions: one on an SRAM's read data stood
# 700 um from the register that it fed. Placement therefore leaves the
# netlist alone, and the repair after it buffers.
export GPL_KEEP_OVERFLOW = 0

# Spare cells for metal-only fixes are fixed on their grid by the stitching
# hook, after global placement and before repair and legalization. Fixed
# before global placement, they shifted it enough that two or three
# scheduler registers it left over an SRAM were legalized into a bank
# channel.
export SPARES_TCL = $(FLOW_DIR)/spares.tcl

# Chains are stitched by location once the cells have places. No chain
# ends on the first stage of a synchronizer (first_q of sds_sync2).
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = 8
export SCAN_IN                = test_si
export SCAN_OUT               = test_so
export SCAN_LOCKUP_CELL       = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL     = sg13g2_tiehi
export SCAN_NO_TAIL           = */first_q*

# Checks of the placed design, and its DEF, netlist and timing
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The hook builds every tree itself. The flow's own call then only keeps
# them, with the option that tools/tools.mk gives it in CTS_ARGS.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Leaves of at most eight pins, as the library's fanout limit binds clock
# nets too. Root nets get no wider rule, which a later timing repair on the
# tree cannot handle (ODB-0445).
export CTS_TREE_ARGS = -sink_clustering_size 8 -apply_ndr none

# Delay cells at the root: before the divider registers, before the core
# tree, and before the fabric tree's shift-mode tap. They set where the
# divided and fabric sinks land against the core sinks.
export CTS_EARLY_TAP_DELAY  =
export CTS_CORE_DELAY       = sg13g2_buf_2 sg13g2_buf_16
export CTS_FABRIC_TAP_DELAY = sg13g2_dlygate4sd3_1

# Delay behind each bank's write-data clock gate, as useful skew for hold
# at the SRAM inputs. A dlygate4sd1_1 there made the write-data registers
# the core tree's latest sinks, 2.84 ns against the insertion limit of
# 2.7 ns, and put them 0.603 ns after their SRAM's clock; a buf_1 leaves
# 0.5 ns of skew and 2.66 ns of insertion (run r24, G1 and J1).
export CTS_SRAM_WRITE_DELAY = sg13g2_buf_1

# The half-rate and quarter-rate trees' median sinks land this far (ns)
# ahead of the core tree's, as useful skew for hold at the crossings
export CTS_DIVIDED_LEAD = 0.15

# Timing is repaired in the hook, after the constraints are read again with
# the tree built, so that port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Hold is repaired on routes, at global routing and in the routed repair,
# and not on the placement's estimates after the tree (see post_cts.tcl)
export POST_CTS_HOLD = 0
export SHIFT_SDC              = $(PROJECT_DIR)/constraints/shift.sdc
export FLOW_DIR

# Hold repair keeps this margin (ns) at both corners. Sign-off's hold slack
# came out within 5 ps of the margin in releases 1.1 and 1.2 (0.104 ns for
# 0.1), and the 0.05 ns dropped here took some 480 hold cells off the SRAM
# inputs alone.
export HOLD_SLACK_MARGIN = 0.05

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Data slew limit (ns) of the routed repair, below the library's 2.5 ns
# because sign-off's maximum RC rules lengthen slow edges on long wires
# most. Releases 1.0 to 1.2 held 1 ns, when setup at slow had 0.2 to 0.9 ns
# in hand; with 1.1 ns in hand, 1.5 ns saved 4,500 um2 of buffers.
export ECO_MAX_SLEW = 1.5

# Worst setup and hold slack in ns at global route below which detailed
# routing does not start
export ROUTE_GATE_SLACK = -0.1

# Plain fill only, as the decap cells break Metal1 spacing (M1.b) once
# routed beside.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
