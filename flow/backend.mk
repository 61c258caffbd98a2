# Clock tree, routing, final files and the ECO round

CTS_DB    = $(BUILD_DIR)/cts/lsm_cts.odb
ROUTED_DB = $(BUILD_DIR)/route/lsm_routed.odb
FINAL_DEF = $(BUILD_DIR)/final/lsm_final.def
FINAL_GDS = $(BUILD_DIR)/final/lsm_final.gds
ECO_DB    = $(BUILD_DIR)/eco/lsm_eco.odb

# The final files come from the ECO round; FINAL_LAYOUT=$(ROUTED_DB) takes the routed layout as it is.
FINAL_LAYOUT ?= $(ECO_DB)
export FINAL_LAYOUT

BACKEND_COMMON = flow/settings.tcl flow/read_layout.tcl flow/regions.tcl flow/stage_report.tcl

.PHONY: cts route final eco signoff-slack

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

$(ECO_DB): $(ROUTED_DB) flow/eco.tcl $(BACKEND_COMMON)
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(dir $@)/eco.log
	test -f $@

signoff-slack: $(FINAL_GDS)
	$(SIGNOFF) run signoff/lsm.toml --only slack,electrical,clocks -j 8 --out $(dir $(BUILD_DIR))signoff/slack
