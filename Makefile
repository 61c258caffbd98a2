# Kitchenet-LSM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include tools/equiv.mk

LANES     ?= 4
THREADS   ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
BUILD_DIR ?= build/lsm

SYNTH_DIR  = $(BUILD_DIR)/synth
NETLIST    = $(SYNTH_DIR)/lsm_synth.v
FLOORPLAN  = $(BUILD_DIR)/floorplan/lsm_floorplan.odb
PLACED     = $(BUILD_DIR)/place/lsm_placed.odb
PLACED_DEF = $(BUILD_DIR)/place/lsm_placed.def
PICTURE    = $(BUILD_DIR)/place/lsm_placed.png

export LANES THREADS BUILD_DIR NETLIST

.PHONY: all test model-test accuracy-full unit-test synth synth-units floorplan place early check-floorplan picture clean

UNIT_BENCHES = lsm_fft:lsm_fft_tb lsm_averager_tb lsm_capture_tb lsm_evaluator_tb lsm_gain_ctrl_tb \
               lsm_regs_tb lsm_ahb_bridge_tb lsm_mbist_tb lsm_lane_tb
UNIT_DIR     = build/unit

# Every result: the layout to the GDS, the hand-off views with their check, and the power reports
all: final views views-check power

test: model-test unit-test

model-test:
	python3 model/test_model.py
	python3 model/accuracy_sweep.py > build/accuracy_sweep.txt
	tail -n 5 build/accuracy_sweep.txt
	! python3 model/accuracy_sweep.py --sxy-bias 0 > build/accuracy_sweep_bias0.txt
	@echo "the S_xy format of release 2.0 (bias 0) fails the sweep, as it must"

# Whole-range accuracy sweep, about two minutes of CPU, result committed
accuracy-full:
	python3 model/accuracy_sweep.py --full --jobs $(THREADS) --output model/accuracy_full.txt > /dev/null
	tail -n 5 model/accuracy_full.txt

unit-test:
	mkdir -p $(UNIT_DIR)
	@for entry in $(UNIT_BENCHES); do \
	    list=$${entry%%:*}; top=$${entry##*:}; \
	    echo "unit bench $$top"; \
	    $(call SIM_UNIT,tb/unit/$$list.f,$$top) > $(UNIT_DIR)/$$top.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$$top.log; exit 1; }; \
	    tail -n 1 $(UNIT_DIR)/$$top.log; \
	done

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
picture: $(PICTURE)

$(NETLIST): $(RTL_FILES) constraints/lsm_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH_RUN,$(SYNTH_DIR)) $(SYNTH_DIR) constraints/lsm_func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Cells, flip-flops and area by unit, from a synthesis that keeps every module apart; its netlist serves
# only this table, never the layout
UNITS_DIR = $(BUILD_DIR)/units$(LANES)
CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

synth-units:
	mkdir -p $(UNITS_DIR)
	SYNTH_UNITS=1 $(call SYNTH_RUN,$(UNITS_DIR)) $(UNITS_DIR) constraints/lsm_func.sdc $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1
	python3 flow/unit_area.py $(UNITS_DIR)/lsm_synth.v --liberty $(CELL_LIB) --title "LANES=$(LANES)" | tee $(UNITS_DIR)/units.txt

$(FLOORPLAN): $(NETLIST) constraints/lsm_func.sdc flow/settings.tcl flow/read_design.tcl flow/regions.tcl \
		flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl handoff/lsm.lef
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(dir $@)/floorplan.log
	test -f $@

$(PLACED): $(FLOORPLAN) flow/place.tcl flow/spares.tcl flow/spare_plan.tcl flow/report.tcl
	mkdir -p $(dir $@)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(dir $@)/place.log
	test -f $@

$(PICTURE): $(PLACED) flow/picture.tcl
	$(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(dir $@)/picture.log
	test -f $@

early: $(PLACED)
	$(SIGNOFF) run -j $(THREADS) signoff/lsm.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED) flow/spare_plan.tcl flow/spare_check.tcl
	$(PNR_RUN) flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

# Later stages, each in its own include
-include flow/release24.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/power.mk
-include flow/scan.mk
-include flow/spares.mk
-include tb/checks.mk
-include flow/signoff.mk
