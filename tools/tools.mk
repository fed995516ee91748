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

# The floorplan and scan targets are checked on the placed database, with
# the flow's settings in the environment.
.PHONY: run-check-floorplan
run-check-floorplan:
	$(PLACE_FLOW) run RUN_SCRIPT=$(PROJECT)/$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_CHECK_DB=$(PLACE_RESULTS)/3_place.odb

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
