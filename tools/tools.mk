# ==========================================================================
# tools.mk : synthesis, layout and equivalence commands
# ==========================================================================

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Scan flops and latches are barred here, because scan is inserted in the
# layout and lockup latches are placed by the stitching script.
SYNTH_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*

.PHONY: run-synth
run-synth:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_TOP=$(TOP) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(SYNTH_DIR)/synth.log | sort | uniq -c | sort -rn | head -n 20 || true
	cat $(SYNTH_DIR)/cells.txt

# --------------------------------------------------------------------------
# Layout flow
# --------------------------------------------------------------------------

# The layout tool's own clock tree options. The tree builder spends skew on
# timing unless it is bounded, and by itself it aims leaves at about 84 ps
# of slew, which put the core sinks 0.3 to 0.8 ns later at slow than an aim
# of 0.16 to 0.20 ns (still under the 150 ps that sign-off allows at the
# typical corner). The flow's own call keeps the trees that flow/cts.tcl
# built, without wider rules.
export CTS_TOOL_ARGS = -max_skew 0.2 -max_slew 0.18
export CTS_EVEN_TCL  = $(PROJECT)/tools/even_tree.tcl
export CTS_ARGS      = -keep_tree -apply_ndr none

# The flow starts from the synthesized netlist: -o keeps make from running
# its own synthesis on the copied files.
PLACE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  WORK_HOME=$(PLACE_DIR) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(PLACE_RESULTS)/1_2_yosys.v \
  -o $(PLACE_RESULTS)/1_2_yosys.sdc

.PHONY: run-place
run-place:
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_RESULTS)
	cp $(SYNTH_NETLIST) $(PLACE_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT)/$(SDC)" >$(PLACE_RESULTS)/1_2_yosys.sdc
	$(PLACE_FLOW) place
	cp $(PLACE_RESULTS)/3_place.def $(PLACE_DEF)
	cp $(PLACE_RESULTS)/3_place.v $(PLACE_NETLIST)
	cat $(PLACE_REPORTS)/placed_timing.txt

# Each later stage starts in a folder of its own from a copy of the last
# stage's database, so that a changed stage runs again from there. The
# copied files are named with -o, so the flow does not remake them.
STAGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  OPENROAD_EXE=$(LAYPNR)

.PHONY: run-cts
run-cts:
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_RESULTS)
	cp $(PLACE_RESULTS)/3_place.odb $(PLACE_RESULTS)/3_place.sdc $(CTS_RESULTS)/
	$(STAGE_FLOW) WORK_HOME=$(CTS_DIR) \
	  -o $(CTS_RESULTS)/3_place.odb -o $(CTS_RESULTS)/3_place.sdc cts
	grep -E '^(tns|wns|worst slack)' $(CTS_DIR)/logs/ihp-sg13g2/$(TOP)/base/4_1_cts.log || true

.PHONY: run-route
run-route:
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_RESULTS)
	cp $(CTS_RESULTS)/4_cts.odb $(CTS_RESULTS)/4_cts.sdc $(ROUTE_RESULTS)/
	$(STAGE_FLOW) WORK_HOME=$(ROUTE_DIR) \
	  -o $(ROUTE_RESULTS)/4_cts.odb -o $(ROUTE_RESULTS)/4_cts.sdc grt
	$(STAGE_FLOW) WORK_HOME=$(ROUTE_DIR) \
	  -o $(ROUTE_RESULTS)/4_cts.odb -o $(ROUTE_RESULTS)/4_cts.sdc \
	  -o $(ROUTE_RESULTS)/5_1_grt.odb -o $(ROUTE_RESULTS)/5_1_grt.sdc route
	grep -E 'Total wire length|violation' $(ROUTE_DIR)/logs/ihp-sg13g2/$(TOP)/base/5_2_route.log | tail -n 3 || true

.PHONY: run-eco
run-eco:
	rm -rf $(ECO_DIR)
	mkdir -p $(dir $(ECO_DB))
	cp $(ROUTE_RESULTS)/5_route.odb $(ROUTE_RESULTS)/5_route.sdc $(dir $(ECO_DB))
	echo "source $(PROJECT)/$(SDC)" >$(dir $(ECO_DB))/eco.sdc
	for corner in slow fast; do \
	  $(STAGE_FLOW) WORK_HOME=$(ECO_DIR) CORNERS=$$corner \
	    run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$corner || exit 1; \
	done
	$(STAGE_FLOW) WORK_HOME=$(ECO_DIR) CORNERS=slow ECO_CHECK_ONLY=1 \
	  run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check_slow

.PHONY: run-final
run-final:
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_RESULTS)
	cp $(ECO_DB) $(dir $(ECO_DB))/5_route.sdc $(FINAL_RESULTS)/
	$(STAGE_FLOW) WORK_HOME=$(FINAL_DIR) \
	  -o $(FINAL_RESULTS)/5_route.odb -o $(FINAL_RESULTS)/5_route.sdc finish
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_NETLIST)
	$(PYTHON_EXE) flow/gds_pins.py $(FINAL_RESULTS)/6_final.gds $(FINAL_GDS) $(FINAL_DEF)

# One session for each corner and mode, with that corner's libraries alone,
# because with both loaded the fast model would take the slow
# clock-to-output.
.PHONY: run-views
run-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/spef
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(VIEWS_DIR)/
	for mode in func shift; do \
	  cp constraints/$$mode.sdc $(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc; \
	  grep -v '^ *set_driving_cell' constraints/$$mode.sdc >$(VIEWS_DIR)/sdc/model_$$mode.sdc; \
	done
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(STAGE_FLOW) WORK_HOME=$(FINAL_DIR) CORNERS=$$corner \
	      run RUN_SCRIPT=$(PROJECT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode || exit 1; \
	  done; \
	done
	ls -l $(VIEWS_DIR)

# The floorplan and scan targets are checked on the placed database, with
# the flow's settings in the environment.
FLOORPLAN_CHECK_DB  ?= $(PLACE_RESULTS)/3_place.odb
FLOORPLAN_CHECK_LOG ?= check_floorplan

.PHONY: run-check-floorplan
run-check-floorplan:
	$(PLACE_FLOW) run RUN_SCRIPT=$(PROJECT)/$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=$(FLOORPLAN_CHECK_LOG) \
	  FLOORPLAN_CHECK_DB=$(FLOORPLAN_CHECK_DB)

# Copies of the placed database that the check must fail: one with group 2
# moved out of its area, one without the spare cells of group 2's area
FLOORPLAN_DAMAGE_DIR := $(BUILD)/floorplan_damage

.PHONY: run-check-floorplan-damage
run-check-floorplan-damage:
	rm -rf $(FLOORPLAN_DAMAGE_DIR)
	status=0; \
	for damage in move_group:'^FAIL  groups       group 2:' remove_spares:'^FAIL  spares       group 2: 0 spare groups'; do \
	  name=$${damage%%:*}; \
	  folder=$(FLOORPLAN_DAMAGE_DIR)/$$name; \
	  mkdir -p $$folder; \
	  $(PLACE_FLOW) run RUN_SCRIPT=$(PROJECT)/tests/floorplan/$$name.tcl RUN_LOG_NAME_STEM=floorplan_damage_$$name \
	    FLOORPLAN_DAMAGE_SOURCE=$(PLACE_RESULTS)/3_place.odb FLOORPLAN_DAMAGE_DB=$$folder/3_place.odb || exit 1; \
	  if $(MAKE) --no-print-directory run-check-floorplan FLOORPLAN_CHECK_DB=$$folder/3_place.odb \
	      FLOORPLAN_CHECK_LOG=check_floorplan_$$name >$$folder/check.log 2>&1; then \
	    echo "check_floorplan.tcl passed the copy of $$name.tcl"; \
	    status=1; \
	  elif ! grep "$${damage#*:}" $$folder/check.log; then \
	    echo "check_floorplan.tcl failed the copy of $$name.tcl for another reason:"; \
	    grep '^FAIL' $$folder/check.log || tail -n 20 $$folder/check.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with its inputs one level below.
EQ_LIBS = $(notdir $(SLOW_LIBS))

# The scan outputs are taken off both sides, and scan enable is held low.
.PHONY: eqcheck
eqcheck: equivalence

.PHONY: run-equivalence
run-equivalence:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SLOW_LIBS) $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -G ,$(RTL_PARAMETERS)) \
	  --remove-port $(SCAN_OUT) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) >$(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(EQ_DIR)/ref.log; exit 1; }
	python3 -c "$$DROP_OUTPUT" $(PLACE_NETLIST) $(EQ_DIR)/in/netlist.v $(SCAN_OUT)
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'in/$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "constants: {$(SCAN_ENABLE): 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} >$(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml >run.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/run.log; exit 1; }
	grep -h 'Verdict' $(EQ_DIR)/run.log

# Turns an output port of a netlist into a plain wire.
define DROP_OUTPUT
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head, body = text.split(");", 1)
head, found = re.subn(r",\s*" + port + r"\b|\b" + port + r"\s*,", "", head, count=1)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", body, count=1)
if not found:
    sys.exit("no output " + port + " in " + source)
open(target, "w").write(head + ");" + body)
endef
export DROP_OUTPUT

# --------------------------------------------------------------------------
# Equivalence with release 1.2's RTL
# --------------------------------------------------------------------------

# The reference is release 1.2's RTL and the candidate this revision's
# synthesized netlist, in functional mode (scan enable and test mode held at
# 0). A clock gate of the candidate may stand for the load enable that the
# reference writes, and registers pair by function, since the gated words
# have new names. With RELEASE_EQ_DAMAGE=1 the candidate's first two
# configuration words swap their gate enables, and the check must fail.
RELEASE_EQ_DAMAGE ?= 0

.PHONY: run-release-equivalence
run-release-equivalence:
	rm -rf $(RELEASE_EQ_DIR)
	mkdir -p $(RELEASE_EQ_DIR)/in
	cp $(SLOW_LIBS) $(RELEASE_EQ_DIR)/in/
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix -I ,$(RELEASE_RTL_INCLUDES)) --remove-port $(SCAN_OUT) \
	  --findings $(RELEASE_EQ_DIR)/in/ref.findings \
	  -o $(RELEASE_EQ_DIR)/in/ref.v $(RELEASE_RTL_FILES) >$(RELEASE_EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(RELEASE_EQ_DIR)/ref.log; exit 1; }
	python3 -c "$$DROP_OUTPUT" $(SYNTH_NETLIST) $(RELEASE_EQ_DIR)/in/netlist.v $(SCAN_OUT)
	if [ "$(RELEASE_EQ_DAMAGE)" = 1 ]; then \
	  python3 scripts/swap_gate_enables.py $(RELEASE_EQ_DIR)/in/netlist.v \
	    'u_regs/g_group[0].u_shift_len/u_gate/u_cell' 'u_regs/g_group[0].u_loads/u_gate/u_cell'; \
	fi
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'in/$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "constants: {$(SCAN_ENABLE): 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} >$(RELEASE_EQ_DIR)/job.yaml
	cd "$$(realpath $(RELEASE_EQ_DIR))" && { status=0; $(EQCHECK) --config job.yaml >run.log 2>&1 || status=$$?; echo $$status >exit_code; }
	status=$$(cat $(RELEASE_EQ_DIR)/exit_code); \
	grep -h 'Verdict' $(RELEASE_EQ_DIR)/run.log || true; \
	if [ "$(RELEASE_EQ_DAMAGE)" = 1 ]; then \
	  [ "$$status" = 1 ] || { echo "release equivalence: the damaged netlist gave exit $$status, not 1 (not equivalent)"; exit 1; }; \
	  echo "release equivalence: the damaged netlist fails, as it must"; \
	else \
	  [ "$$status" = 0 ] || { tail -n 20 $(RELEASE_EQ_DIR)/run.log; echo "release equivalence: exit $$status"; exit 1; }; \
	fi
