# Clock tree, routing, final files and the ECO round

CTS_DB    = $(BUILD_DIR)/cts/lsm_cts.odb
ROUTED_DB = $(BUILD_DIR)/route/lsm_routed.odb
FINAL_DEF = $(BUILD_DIR)/final/lsm_final.def
FINAL_GDS = $(BUILD_DIR)/final/lsm_final.gds
FINAL_DB  = $(BUILD_DIR)/final/lsm_final.odb
ECO_DB    = $(BUILD_DIR)/eco/lsm_eco.odb

# The final files come from the ECO round; FINAL_LAYOUT=$(ROUTED_DB) takes the routed layout as it is.
FINAL_LAYOUT ?= $(ECO_DB)
export FINAL_LAYOUT

BACKEND_COMMON = flow/settings.tcl flow/read_layout.tcl flow/regions.tcl flow/stage_report.tcl

.PHONY: cts route final eco signoff-slack final-bad-input

cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(FINAL_GDS)
eco: $(ECO_DB)

$(CTS_DB): $(PLACED) flow/cts.tcl $(BACKEND_COMMON) constraints/lsm_func.sdc
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(dir $@)/cts.log
	test -f $@

$(ROUTED_DB): $(CTS_DB) flow/route.tcl $(BACKEND_COMMON)
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(dir $@)/route.log
	test -f $@

$(FINAL_GDS): $(FINAL_LAYOUT) flow/finish.tcl flow/merge_gds.py flow/picture.tcl $(BACKEND_COMMON)
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(dir $@)/finish.log
	PICTURE_STAGE=final $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(dir $@)/picture.log
	test -f $@

# The final stage writes its database and DEF ahead of the GDS.
$(FINAL_DB) $(FINAL_DEF): $(FINAL_GDS)
	test -f $@

$(ECO_DB): $(ROUTED_DB) flow/eco.tcl $(BACKEND_COMMON)
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(dir $@)/eco.log
	test -f $@

signoff-slack: $(FINAL_GDS)
	$(SIGNOFF) run signoff/lsm.toml --only slack,electrical,clocks -j 8 --out $(dir $(BUILD_DIR))signoff/slack

# Must fail: the final stage on a routed layout with a macro moved 10 um under its wires
BAD_DIR = $(BUILD_DIR)/bad_final
final-bad-input: $(FINAL_LAYOUT)
	mkdir -p $(BAD_DIR)
	BAD_SOURCE=$(FINAL_LAYOUT) BAD_LAYOUT=$(BAD_DIR)/lsm_moved.odb $(PNR_RUN) flow/bad_layout.tcl > $(BAD_DIR)/move.log 2>&1
	! FINAL_LAYOUT=$(BAD_DIR)/lsm_moved.odb BUILD_DIR=$(BAD_DIR) $(PNR_RUN) flow/finish.tcl > $(BAD_DIR)/finish.log 2>&1
	grep -e 'Number of violations' -e '^final:' -e 'Error' $(BAD_DIR)/finish.log | head -n 5
