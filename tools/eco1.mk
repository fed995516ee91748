# ==========================================================================
# eco1.mk : release 1.2 ECO commands
# ==========================================================================

# Registers whose next state differs between release 1.1's synthesized
# netlist and the patched one, register by register. Every compare point
# that differs is listed, one INSTANCE PIN a line.
ECO1_CHANGED_DIR := $(ECO1_DIR)/changed

define ECO1_DIFFERENCES
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if report["verdict"] != "NOT-EQUIVALENT" or comparison["differences_truncated"]:
    sys.exit("no complete list of differences: verdict %s" % report["verdict"])
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("not every compare point was compared")
for difference in comparison["differences"]:
    if difference["golden"] != difference["candidate"] or not difference["golden"].endswith(":data"):
        sys.exit("difference at %s is not a register's data" % difference["golden"])
    print(difference["golden"][:-len(":data")] + " D")
endef
export ECO1_DIFFERENCES

.PHONY: run-eco1-changed
run-eco1-changed:
	rm -rf $(ECO1_CHANGED_DIR)
	mkdir -p $(ECO1_CHANGED_DIR)/in
	cp $(SLOW_LIBS) $(ECO1_CHANGED_DIR)/in/
	cp $(SYNTH_NETLIST) $(ECO1_CHANGED_DIR)/in/frozen.v
	cp $(ECO1_SYNTH_NETLIST) $(ECO1_CHANGED_DIR)/in/patched.v
	status=0; \
	cd "$$(realpath $(ECO1_CHANGED_DIR))" && $(EQCHECK) in/frozen.v in/patched.v --top $(TOP) \
	  $(addprefix --lib in/,$(EQ_LIBS)) --paired $(addprefix --clock ,$(EQ_CLOCKS)) \
	  --report report.json --log eqcheck.log --threads $(THREADS) --wall $(EQ_BUDGET_S) >run.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -n 20 $(ECO1_CHANGED_DIR)/run.log; echo "exit $$status: no difference found"; exit 1; }
	python3 -c "$$ECO1_DIFFERENCES" $(ECO1_CHANGED_DIR)/report.json >$(ECO1_CHANGED_DIR)/changed.txt
	cat $(ECO1_CHANGED_DIR)/changed.txt

# The ECO runs on a copy of release 1.1's routed database
ECO1_LAYOUT_DIR     := $(ECO1_DIR)/layout
ECO1_LAYOUT_RESULTS := $(ECO1_LAYOUT_DIR)/results/ihp-sg13g2/$(TOP)/base
ECO1_DB             := $(ECO1_LAYOUT_RESULTS)/5_route.odb

.PHONY: run-eco1-layout
run-eco1-layout:
	rm -rf $(ECO1_LAYOUT_DIR)
	mkdir -p $(ECO1_LAYOUT_RESULTS)
	cp $(ECO_DB) $(dir $(ECO_DB))/5_route.sdc $(ECO1_LAYOUT_RESULTS)/
	echo "source $(PROJECT)/$(SDC)" >$(ECO1_LAYOUT_RESULTS)/eco.sdc
	$(STAGE_FLOW) WORK_HOME=$(ECO1_LAYOUT_DIR) CORNERS=slow \
	  run RUN_SCRIPT=$(PROJECT)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1 ECO1_CONES=$(ECO1_CONES)

ECO1_FINAL_DIR     := $(ECO1_DIR)/final
ECO1_FINAL_RESULTS := $(ECO1_FINAL_DIR)/results/ihp-sg13g2/$(TOP)/base

.PHONY: run-eco1-final
run-eco1-final:
	rm -rf $(ECO1_FINAL_DIR)
	mkdir -p $(ECO1_FINAL_RESULTS)
	cp $(ECO1_DB) $(ECO1_LAYOUT_RESULTS)/5_route.sdc $(ECO1_FINAL_RESULTS)/
	$(STAGE_FLOW) WORK_HOME=$(ECO1_FINAL_DIR) \
	  -o $(ECO1_FINAL_RESULTS)/5_route.odb -o $(ECO1_FINAL_RESULTS)/5_route.sdc finish
	cp $(ECO1_FINAL_RESULTS)/6_final.def $(ECO1_FINAL_DIR)/$(TOP).def
	cp $(ECO1_FINAL_RESULTS)/6_final.v $(ECO1_FINAL_DIR)/$(TOP).v
	$(PYTHON_EXE) flow/gds_pins.py $(ECO1_FINAL_RESULTS)/6_final.gds $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_FINAL_DIR)/$(TOP).def
