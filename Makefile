# ==========================================================================
# Makefile : synthesis, layout and checks of Namaka-SDS
# ==========================================================================

SHELL         := /usr/bin/env bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := ci

PROJECT := $(CURDIR)
BUILD   := $(PROJECT)/build
STAMPS  := $(BUILD)/flow/stamps
THREADS := 4

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME PDK_ROOT

empty :=
space := $(empty) $(empty)
comma := ,

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

DESIGN_JSON    ?= design.json
SDC            ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/namaka_sds.toml

# Reads one key of the design file as words; a map gives NAME=VALUE words.
define JSON_KEY
import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []
if isinstance(value, dict):
    value = ["%s=%s" % item for item in value.items()]
elif not isinstance(value, list):
    value = [value]
print(" ".join(str(word) for word in value))
endef
export JSON_KEY

json_key = $(shell python3 -c "$$JSON_KEY" $(DESIGN_JSON) $(1) 2>/dev/null)

TOP          := $(call json_key,top)
RTL_FILES    := $(call json_key,files)
RTL_INCLUDES := $(call json_key,inc)
RTL_DEFINES  := $(call json_key,defines)

# SLICE_DEPTH=3 on the command line overrides the top's default
SLICE_DEPTH    ?=
RTL_PARAMETERS := $(if $(SLICE_DEPTH),SLICE_DEPTH=$(SLICE_DEPTH))

# Scan ports
SCAN_ENABLE := test_se
SCAN_OUT    := test_so

# --------------------------------------------------------------------------
# Platform views
# --------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         := RM_IHPSG13_1P_512x64_c2_bm_bist

# Standard cells first: they set the units.
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
             $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/$(SRAM).lef

# --------------------------------------------------------------------------
# Build folders
# --------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

PLACE_DIR     := $(BUILD)/flow/place
PLACE_RESULTS := $(PLACE_DIR)/results/ihp-sg13g2/$(TOP)/base
PLACE_REPORTS := $(PLACE_DIR)/reports/ihp-sg13g2/$(TOP)/base
PLACE_DEF     := $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST := $(PLACE_DIR)/$(TOP).v

CTS_DIR     := $(BUILD)/flow/cts
CTS_RESULTS := $(CTS_DIR)/results/ihp-sg13g2/$(TOP)/base
CTS_REPORTS := $(CTS_DIR)/reports/ihp-sg13g2/$(TOP)/base
CTS_DB      := $(CTS_RESULTS)/4_cts.odb

ROUTE_DIR     := $(BUILD)/flow/route
ROUTE_RESULTS := $(ROUTE_DIR)/results/ihp-sg13g2/$(TOP)/base
ROUTE_REPORTS := $(ROUTE_DIR)/reports/ihp-sg13g2/$(TOP)/base
ROUTE_DB      := $(ROUTE_RESULTS)/5_route.odb

ECO_DIR := $(BUILD)/flow/eco
ECO_DB  := $(ECO_DIR)/results/ihp-sg13g2/$(TOP)/base/5_route.odb

FINAL_DIR     := $(BUILD)/flow/final
FINAL_RESULTS := $(FINAL_DIR)/results/ihp-sg13g2/$(TOP)/base
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v

VIEWS_DIR := $(BUILD)/flow/views

SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

EQ_DIR      := $(BUILD)/flow/equivalence
EQ_CLOCKS   := clk_core hclk
EQ_BUDGET_S := 1800

RELEASE_EQ_DIR       := $(BUILD)/flow/release_equivalence
RELEASE_CASE_DIR     := tests/cases/release-1.2
RELEASE_PATCH        := $(RELEASE_CASE_DIR)/lane_refusal.patch
RELEASE_RTL_DIR      := $(BUILD)/flow/release_rtl
RELEASE_RTL_FILES    := $(addprefix $(RELEASE_RTL_DIR)/,$(filter-out rtl/sds_regs_word.sv,$(RTL_FILES)))
RELEASE_RTL_INCLUDES := $(RELEASE_RTL_DIR)/rtl

EARLY_DIR       := $(BUILD)/flow/early
FLOORPLAN_CHECK := scripts/check_floorplan.tcl
CI_DIR    := $(BUILD)/ci

include tools/tools.mk
include flow/handoff.mk

# Scripts read by each stage of the layout flow. The settings file is read
# by every stage.
PLACE_SCRIPTS := flow/config.mk flow/clock_cells.tcl flow/floorplan.tcl flow/tracks.tcl \
                 flow/pins.tcl flow/fixed_pins.tcl handoff/release-1.2/namaka_sds.lef flow/macros.tcl \
                 flow/check_macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/regions.tcl flow/spares.tcl \
                 flow/release_regions.tcl flow/scan_stitch.tcl flow/check_place.tcl flow/check_spares.tcl \
                 flow/check_constraints.tcl
CTS_SCRIPTS   := flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/modes.tcl flow/check_spares.tcl
ROUTE_SCRIPTS := flow/config.mk flow/global_route.tcl flow/antenna.tcl
ECO_SCRIPTS   := flow/config.mk flow/eco.tcl flow/modes.tcl flow/check_spares.tcl
FINAL_SCRIPTS := flow/config.mk flow/gds_pins.py

# Settings given on the command line count as inputs of every stage.
STAGE_SETTINGS = "tools=$(TOOL_VERSIONS)" "settings=$(MAKEOVERRIDES)"

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/so
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-damage
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory release-equivalence

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

.PHONY: synth
synth: design-file
	flow/stage.sh $(STAMPS)/synth.hash -o $(SYNTH_NETLIST) \
	  $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(SDC) tools/synth.tcl tools/tools.mk \
	  "parameters=$(RTL_PARAMETERS)" $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-synth

.PHONY: design-file
design-file:
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON): no top module"; exit 1; }
	@ls $(RTL_FILES) >/dev/null

# --------------------------------------------------------------------------
# Floorplan, scan and global placement
# --------------------------------------------------------------------------

.PHONY: place
place: synth
	flow/stage.sh $(STAMPS)/place.hash -o $(PLACE_DEF) -o $(PLACE_NETLIST) \
	  $(SYNTH_NETLIST) $(SDC) $(PLACE_SCRIPTS) tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-place

# --------------------------------------------------------------------------
# Clock trees, routing and the final layout
# --------------------------------------------------------------------------

.PHONY: cts
cts: place
	flow/stage.sh $(STAMPS)/cts.hash -o $(CTS_DB) \
	  $(PLACE_DEF) constraints $(CTS_SCRIPTS) tools/tools.mk tools/even_tree.tcl $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-cts

# Detailed routing starts only from a global route without overflow and
# with setup and hold nearly met, which flow/antenna.tcl checks.
.PHONY: route
route: cts
	flow/stage.sh $(STAMPS)/route.hash -o $(ROUTE_DB) \
	  $(CTS_DB) constraints $(ROUTE_SCRIPTS) tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-route

.PHONY: eco
eco: route
	flow/stage.sh $(STAMPS)/eco.hash -o $(ECO_DB) \
	  $(ROUTE_DB) constraints $(ECO_SCRIPTS) tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-eco

.PHONY: gds
gds: eco
	flow/stage.sh $(STAMPS)/gds.hash -o $(FINAL_GDS) -o $(FINAL_DEF) \
	  $(ECO_DB) constraints $(FINAL_SCRIPTS) tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-final

# GDS, LEF, a Liberty model for each corner, netlist, SPEF and SDC by mode
.PHONY: views
views: gds
	flow/stage.sh $(STAMPS)/views.hash -o $(VIEWS_DIR)/$(TOP).lef \
	  $(FINAL_DEF) $(FINAL_GDS) constraints flow/config.mk flow/views.tcl tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-views

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# From a clean checkout to GDS, then the whole sign-off and the project's
# own checks. Every check runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record in the environment renews runs/signoff.csv.
SIGNOFF_SCRIPTS := clock_skew crossing_skew insertion forwarded

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory handoff-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-damage || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(MAKE) --no-print-directory release-equivalence || status=1; \
	exit $$status

# The project's own checks of one routed layout: clock and crossing skew,
# insertion, forwarded clocks, scan flush, four-state runs, views, and the
# floorplan and scan targets. crossing_skew.tcl also runs on a copy whose
# clock gates have their enables cut, on which it must fail (func, slow,
# parasitics from placement).
CHECK_DEF       ?= $(FINAL_DEF)
CHECK_NETLIST   ?= $(FINAL_NETLIST)
CHECK_VIEWS     ?= $(VIEWS_DIR)
CHECK_HANDOFF   ?= $(HANDOFF_DIR)
CHECK_DB        ?= $(PLACE_RESULTS)/3_place.odb
CHECK_DESIGN    ?= $(DESIGN_JSON)

.PHONY: own-checks
own-checks:
	status=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  TIMING_DESIGN=$(CHECK_DEF) TIMING_SPEF=$(CHECK_VIEWS)/spef \
	    openroad -no_init -no_splash -exit scripts/timing/$$script.tcl || status=1; \
	done; \
	python3 tests/timing/cut_gate_enables.py $(CHECK_DEF) $(BUILD)/gate_enables_cut.def || status=1; \
	if TIMING_DESIGN=$(BUILD)/gate_enables_cut.def TIMING_MODES=func TIMING_CORNERS=slow \
	    openroad -no_init -no_splash -exit scripts/timing/crossing_skew.tcl >$(BUILD)/gate_enables_cut.log 2>&1; then \
	  echo "crossing_skew.tcl passed a copy with the clock gates' enables cut"; \
	  status=1; \
	elif ! grep '^FAIL no half register drives the enable' $(BUILD)/gate_enables_cut.log; then \
	  echo "crossing_skew.tcl failed the copy with the clock gates' enables cut for another reason:"; \
	  grep '^FAIL' $(BUILD)/gate_enables_cut.log || tail -n 20 $(BUILD)/gate_enables_cut.log; \
	  status=1; \
	fi; \
	python3 scripts/scan/run_flush.py $(CHECK_NETLIST) || status=1; \
	tests/scan/broken_copies.sh $(CHECK_NETLIST) || status=1; \
	DESIGN_JSON=$(CHECK_DESIGN) tools/fourstate.sh --netlist $(CHECK_NETLIST) || status=1; \
	tests/fourstate/bad_reset.sh $(CHECK_NETLIST) || status=1; \
	python3 scripts/check_views.py --views $(CHECK_VIEWS) --handoff $(CHECK_HANDOFF) --def $(CHECK_DEF) || status=1; \
	for damage in lef-rename lib-remove; do \
	  if python3 scripts/check_views.py --views $(CHECK_VIEWS) --handoff $(CHECK_HANDOFF) --def $(CHECK_DEF) \
	      --no-timing --damage $$damage; then \
	    echo "check_views.py passed a copy with $$damage"; \
	    status=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory run-check-floorplan FLOORPLAN_CHECK_DB=$(CHECK_DB) || status=1; \
	$(MAKE) --no-print-directory layout-report LAYOUT_DEF=$(CHECK_DEF) \
	  LAYOUT_ARGS=--max-hold-cells=$(MAX_HOLD_CELLS) || status=1; \
	python3 scripts/compare_lef.py $(CHECK_VIEWS)/$(TOP).lef $(PINS_LEF) || status=1; \
	sed -e '0,/RECT /s/RECT  *\([0-9.]*\) /RECT  1\1 /' $(PINS_LEF) >$(BUILD)/moved_pin.lef; \
	if python3 scripts/compare_lef.py $(BUILD)/moved_pin.lef $(PINS_LEF); then \
	  echo "compare_lef.py passed an abstract with a pin moved"; \
	  status=1; \
	fi; \
	if $(MAKE) --no-print-directory layout-report LAYOUT_DEF=$(CHECK_DEF) LAYOUT_ARGS=--max-hold-cells=100; then \
	  echo "layout_report.py passed a bound of 100 hold cells"; \
	  status=1; \
	fi; \
	exit $$status

# Layout, cell-density and unit pictures of the routed block for runs/
.PHONY: pictures
pictures: gds
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PROJECT)/runs/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	python3 scripts/density_map.py $(FINAL_DEF) runs/density.png --scale 4 \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef
	$(MAKE) --no-print-directory layout-report LAYOUT_PNG=runs/units.png

# Unit places, tile densities, hold cells by path class and wire length
LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_PNG ?=

LAYOUT_START ?=
LAYOUT_ARGS  ?=

# Release 1.3's bound on the hold cells of the routed block, and the
# abstract whose size, pins and obstructions its own must equal
MAX_HOLD_CELLS := 3000
PINS_LEF       := handoff/release-1.2/namaka_sds.lef

.PHONY: layout-report
layout-report:
	openroad -python -no_init -no_splash scripts/layout_report.py -- $(LAYOUT_DEF) $(LEFS) \
	  $(if $(LAYOUT_PNG),--png $(LAYOUT_PNG)) $(if $(LAYOUT_START),--start $(LAYOUT_START)) $(LAYOUT_ARGS)

# --------------------------------------------------------------------------
# Checks of the placed design
# --------------------------------------------------------------------------

.PHONY: equivalence
equivalence: place
	flow/stage.sh $(STAMPS)/equivalence.hash -o $(EQ_DIR)/report.json \
	  $(PLACE_NETLIST) $(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_DIR)/stages tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-equivalence

# Release 1.2's RTL with the read-lane change of release 1.4 against this
# revision's synthesized netlist in functional mode, and the same proof on
# a damaged copy, which must fail
.PHONY: release-equivalence
release-equivalence: synth
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)
	cp -r $(RELEASE_CASE_DIR)/rtl $(RELEASE_RTL_DIR)/
	patch -s -p1 -d $(RELEASE_RTL_DIR) <$(RELEASE_PATCH)
	flow/stage.sh $(STAMPS)/release_equivalence.hash -o $(RELEASE_EQ_DIR)/report.json \
	  $(SYNTH_NETLIST) $(RELEASE_CASE_DIR) scripts/swap_gate_enables.py tools/tools.mk $(STAGE_SETTINGS) \
	  -- $(MAKE) --no-print-directory run-release-equivalence
	$(MAKE) --no-print-directory run-release-equivalence RELEASE_EQ_DAMAGE=1 \
	  RELEASE_EQ_DIR=$(RELEASE_EQ_DIR)_damaged

# Sign-off reads the project's own files as well, so this check always runs.
.PHONY: early
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(EARLY_DIR)

.PHONY: check-floorplan
check-floorplan: place
	$(MAKE) --no-print-directory run-check-floorplan

.PHONY: check-floorplan-damage
check-floorplan-damage: place
	$(MAKE) --no-print-directory run-check-floorplan-damage

# The kit's extra DRC rules, which the configuration leaves out as a release
# does, on the routed block, with a copy of the configuration that turns
# them on. Two of their parts run on one core for over three hours on this
# block, past the default time-out, so the copy raises the sign-off's
# patience to 12 (about 12 hours).
DRC_EXTRA_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_EXTRA_NAME   ?= drc_extra

.PHONY: drc-extra
drc-extra: gds
	$(MAKE) --no-print-directory run-drc-extra

.PHONY: run-drc-extra
run-drc-extra:
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^design  *= "[^"]*"$$/&\npatience = 12/' $(DRC_EXTRA_CONFIG) >$(BUILD)/$(DRC_EXTRA_NAME).toml
	grep -q '^extra_rules = true$$' $(BUILD)/$(DRC_EXTRA_NAME).toml
	grep -q '^patience = 12$$' $(BUILD)/$(DRC_EXTRA_NAME).toml
	signoff run $(BUILD)/$(DRC_EXTRA_NAME).toml --only drc --out $(BUILD)/signoff/$(DRC_EXTRA_NAME)

# Proofs of the two lost-reset mutants that sign-off leaves undecided, in
# functional mode
.PHONY: formal
formal:
	tests/formal/run.sh

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR) \
	  $(EQ_DIR) $(EARLY_DIR) $(STAMPS) $(CI_DIR)
