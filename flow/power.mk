# Power of the final layout under the workload runs of the top-level testbench

include tools/power.mk

POWER_DIR         = $(BUILD_DIR)/power
POWER_NETLIST     = $(BUILD_DIR)/final/lsm_final.v
POWER_LAYOUT      = $(BUILD_DIR)/final/lsm_final.odb
POWER_SIM_LIST    = $(POWER_DIR)/power_sim.f
POWER_REPORT     ?= $(POWER_DIR)/power.txt
POWER_WORKLOADS   = workload lanes03 one_lane idle
POWER_SAIFS       = $(POWER_WORKLOADS:%=$(POWER_DIR)/%.saif)
# The bench keeps its own hclk of 19.988 ns, whose edges drift across clk, so only clk is set here.
POWER_CLK_PERIOD  = 7.692

# Limits in percent
POWER_IDLE_LIMIT       ?= 15
POWER_ONE_LANE_LIMIT   ?= 35
POWER_ANNOTATION_LIMIT ?= 95

# Activity windows: lanes fed, start in ps and length in clk cycles
# The first block after an enable loads the averages from memories that hold nothing yet, so the window opens
# once every lane has decided on it (about cycle 13,900 with four lanes closing together) and spans three block
# periods of 7,280 cycles, which end before the fifth and last block of the case closes (cycle 37,186). Idle
# traffic runs for 9,000 cycles.
POWER_LANES_workload  = $(shell echo $$(( (1 << $(LANES)) - 1 )))
POWER_FROM_workload   = 110000000
POWER_CYCLES_workload = 21840
POWER_LANES_one_lane  = 1
POWER_FROM_one_lane   = 110000000
POWER_CYCLES_one_lane = 21840
POWER_LANES_idle      = 0
POWER_FROM_idle       = 5000000
POWER_CYCLES_idle     = 8000

# $(call power_window,WORKLOAD)
power_window = +test=$(1) +period_ns=$(POWER_CLK_PERIOD) +power_lanes=$(POWER_LANES_$(1)) \
               +power_from=$(POWER_FROM_$(1)) +power_cycles=$(POWER_CYCLES_$(1))

# $(call power_run,ACTIVITY,REPORT,LIMITS): the analysis of three runs, each given as workload=stem of its SAIF and
# access files
power_run = POWER_ACTIVITY="$(1)" POWER_REPORT=$(2) POWER_LANE_COUNT=$(LANES) $(3) $(PNR_RUN) flow/power.tcl
power_limits = POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) POWER_ONE_LANE_LIMIT=$(POWER_ONE_LANE_LIMIT) \
               POWER_ANNOTATION_LIMIT=$(POWER_ANNOTATION_LIMIT)
power_activity = $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(POWER_DIR)/$(workload))

.PHONY: power power-sim power-bad-input power-signoff

# The final stage writes the netlist ahead of the GDS.
$(POWER_NETLIST): $(FINAL_GDS)
	test -f $@

power-sim: $(POWER_SAIFS)

$(POWER_SIM_LIST): tb/checks/lsm_models.f tb/power/lsm_power_tb.f
	mkdir -p $(POWER_DIR)
	{ cat tb/checks/lsm_models.f; echo $(POWER_NETLIST); cat tb/power/lsm_power_tb.f; } > $@

$(POWER_DIR)/%.saif: $(POWER_SIM_LIST) $(POWER_NETLIST) tb/lsm_tb.sv tb/lsm_tb_ahb.sv tb/power/lsm_power_window.sv \
		tb/power/lsm_power_macro.sv
	rm -f $@ $@.part
	{ time $(call SIM_ACTIVITY,$(POWER_SIM_LIST),$@.part,$(POWER_FROM_$*),$(call power_window,$*)) ; } \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	grep -e 'POWER WINDOW' -e '^real' $(POWER_DIR)/$*.log
	grep -q '^POWER WINDOW PASS' $(POWER_DIR)/$*.log
	grep -e 'POWER WINDOW start' -e '^POWER ACCESS' $(POWER_DIR)/$*.log > $(POWER_DIR)/$*.accesses
	mv $@.part $@

# The analysis runs every time, so that a failed check never leaves a report that make takes as done. The final
# files are read as they stand: naming the database as a prerequisite would let make rerun the whole flow.
power: $(POWER_SAIFS)
	test -f $(POWER_LAYOUT)
	$(call power_run,$(power_activity),$(POWER_REPORT),$(power_limits)) 2>&1 | tee $(POWER_DIR)/power.log

# Sign-off's own figure of each workload, one run at a time, each in its own folder beside the build folder
power-signoff: $(POWER_NETLIST)
	for workload in $(POWER_WORKLOADS); do \
	    $(SIGNOFF) run signoff/lsm.toml --only power -D build=$(BUILD_DIR) -D workload=$$workload -j $(THREADS) \
	        --out $(dir $(BUILD_DIR))signoff-$$workload | tee $(dir $(BUILD_DIR))signoff-$$workload.log || exit 1; \
	done

# Each must fail: full load taken from the idle run, an idle run with every other net dropped from its SAIF,
# an idle limit under the measured share, and full-load activity with the access counts of one lane.
power-bad-input: $(POWER_SAIFS)
	! $(call power_run,$(subst workload=$(POWER_DIR)/workload,workload=$(POWER_DIR)/idle,$(power_activity)),$(POWER_DIR)/bad_swapped.txt,$(power_limits)) \
	    > $(POWER_DIR)/bad_swapped.log 2>&1
	grep '^idle cells / full-load cells .*FAIL$$' $(POWER_DIR)/bad_swapped.txt
	awk '/\(T0 / && ++nets % 2 == 0 { next } 1' $(POWER_DIR)/idle.saif > $(POWER_DIR)/bad_idle_half.saif
	cp $(POWER_DIR)/idle.accesses $(POWER_DIR)/bad_idle_half.accesses
	! $(call power_run,$(subst idle=$(POWER_DIR)/idle,idle=$(POWER_DIR)/bad_idle_half,$(power_activity)),$(POWER_DIR)/bad_half.txt,$(power_limits)) \
	    > $(POWER_DIR)/bad_half.log 2>&1
	grep '^annotated pins, least of the workloads .*FAIL$$' $(POWER_DIR)/bad_half.txt
	! $(call power_run,$(power_activity),$(POWER_DIR)/bad_limit.txt,$(power_limits) POWER_IDLE_LIMIT=3) \
	    > $(POWER_DIR)/bad_limit.log 2>&1
	grep '^idle cells / full-load cells .*FAIL$$' $(POWER_DIR)/bad_limit.txt
	ln -sf workload.saif $(POWER_DIR)/bad_mixed.saif
	cp $(POWER_DIR)/one_lane.accesses $(POWER_DIR)/bad_mixed.accesses
	! $(call power_run,$(subst workload=$(POWER_DIR)/workload,workload=$(POWER_DIR)/bad_mixed,$(power_activity)),$(POWER_DIR)/bad_mixed.txt,$(power_limits)) \
	    > $(POWER_DIR)/bad_mixed.log 2>&1
	grep '^macro clock edges, counted against the SAIF .*FAIL$$' $(POWER_DIR)/bad_mixed.txt

# Two lanes, the outer lane of each bus (0 and 3 with four lanes, the bench's mask), in the same window as
# full load
POWER_LANES_lanes03   = $(shell echo $$(( $(LANES) > 2 ? 1 | (1 << ($(LANES) - 1)) : 2 )))
POWER_FROM_lanes03    = 110000000
POWER_CYCLES_lanes03  = 21840

# Breakdown by unit and by kind of any final layout: POWER_BUILD is its build folder and POWER_BENCH the
# folder of the top-level testbench that matches its ID. Everything it writes stays in POWER_BREAKDOWN_DIR.
POWER_BUILD               ?= $(BUILD_DIR)
POWER_BENCH               ?= tb
POWER_BREAKDOWN_DIR       ?= build/power-breakdown
POWER_BREAKDOWN_TARGET    ?= power-breakdown
POWER_BREAKDOWN_RECORD    ?= runs/power-breakdown-base30.txt
POWER_BREAKDOWN_WORKLOADS ?= workload lanes03 one_lane idle
POWER_BREAKDOWN_TOLERANCE ?= 1

power_typ_lib = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1)_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib) $(1)-missing)
POWER_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                     RM_IHPSG13_1P_512x32_c2_bm_bist,$(call power_typ_lib,$(master)))

BREAKDOWN_NETLIST  = $(POWER_BREAKDOWN_DIR)/lsm_final.v
BREAKDOWN_UNITS    = $(POWER_BREAKDOWN_DIR)/units.tsv
BREAKDOWN_SIM_LIST = $(POWER_BREAKDOWN_DIR)/power_sim.f
BREAKDOWN_SAIFS    = $(POWER_BREAKDOWN_WORKLOADS:%=$(POWER_BREAKDOWN_DIR)/%.saif)

.PHONY: power-breakdown power-breakdown-r24 power-breakdown-analysis power-breakdown-bad-input

# A copy of the netlist keeps the runs apart from a build that moves on.
$(BREAKDOWN_NETLIST):
	mkdir -p $(POWER_BREAKDOWN_DIR)
	test -f $(POWER_BUILD)/final/lsm_final.v
	cp $(POWER_BUILD)/final/lsm_final.v $@

$(BREAKDOWN_UNITS): $(BREAKDOWN_NETLIST) flow/power_units.py
	python3 flow/power_units.py $< $(POWER_TYP_LIBS:%=--liberty %) --out $(POWER_BREAKDOWN_DIR) \
	    | tee $(POWER_BREAKDOWN_DIR)/units.log

$(BREAKDOWN_SIM_LIST): $(BREAKDOWN_UNITS) tb/checks/lsm_models.f tb/power/lsm_power_tb.f
	{ cat tb/checks/lsm_models.f; echo $(BREAKDOWN_NETLIST); \
	  sed -e 's|^tb/lsm_tb|$(POWER_BENCH)/lsm_tb|' tb/power/lsm_power_tb.f; \
	  echo $(POWER_BREAKDOWN_DIR)/lsm_power_units.sv; } > $@

$(POWER_BREAKDOWN_DIR)/%.saif: $(BREAKDOWN_SIM_LIST) tb/power/lsm_power_window.sv tb/power/lsm_power_macro.sv
	rm -f $@ $@.part
	{ time $(call SIM_ACTIVITY,$<,$@.part,$(POWER_FROM_$*),$(call power_window,$*)) ; } \
	    > $(POWER_BREAKDOWN_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_BREAKDOWN_DIR)/$*.log; exit 1; }
	grep -e 'POWER WINDOW' -e '^real' $(POWER_BREAKDOWN_DIR)/$*.log
	grep -q '^POWER WINDOW PASS' $(POWER_BREAKDOWN_DIR)/$*.log
	grep -e 'POWER WINDOW start' -e '^POWER ACCESS' -e '^POWER PARTIAL' -e '^POWER UNIT' \
	    $(POWER_BREAKDOWN_DIR)/$*.log > $(POWER_BREAKDOWN_DIR)/$*.accesses
	mv $@.part $@

# Power of every instance in each run, then the tables. The analysis runs every time, like that of make power.
# One run of the analysis a workload, since the timer slows down as activities are changed again and again.
breakdown_analysis = BUILD_DIR=$(POWER_BUILD) POWER_BREAKDOWN_DIR=$(1) POWER_CLOCK_NETS=$(POWER_BREAKDOWN_DIR)/clock_nets.txt \
                     POWER_WORKLOAD=$(2) POWER_RUN=$(1)/$(2) $(PNR_RUN) flow/power_breakdown.tcl > $(1)/$(2).analysis.log 2>&1 \
                     || { tail -n 20 $(1)/$(2).analysis.log; exit 1; }

power-breakdown-analysis: $(BREAKDOWN_SAIFS)
	test -f $(POWER_BUILD)/final/lsm_final.odb
	for workload in $(POWER_BREAKDOWN_WORKLOADS); do \
	    $(call breakdown_analysis,$(POWER_BREAKDOWN_DIR),$$workload); \
	done

power-breakdown: power-breakdown-analysis
	python3 flow/power_report.py $(POWER_BREAKDOWN_DIR) --workloads $(POWER_BREAKDOWN_WORKLOADS) \
	    --lanes $(LANES) --tolerance $(POWER_BREAKDOWN_TOLERANCE) --target "$(POWER_BREAKDOWN_TARGET)" \
	    $(POWER_TYP_LIBS:%=--liberty %) --output $(POWER_BREAKDOWN_DIR)/breakdown.txt
	cp $(POWER_BREAKDOWN_DIR)/breakdown.txt $(POWER_BREAKDOWN_RECORD)

# Release 2.4 from its own build, simulated with its own testbench, whose ID is that release's
power-breakdown-r24:
	test -n "$(R24_BUILD)" && test -n "$(R24_SRC)"
	$(MAKE) power-breakdown POWER_BUILD=$(R24_BUILD) POWER_BENCH=$(R24_SRC)/tb \
	    POWER_BREAKDOWN_DIR=build/power-breakdown-r24 POWER_BREAKDOWN_RECORD=runs/power-breakdown-r24.txt \
	    POWER_BREAKDOWN_TARGET=power-breakdown-r24

# Glitches: lane 0's FFT datapaths in one window during a transform, simulated at zero delay and with the
# typical delays of the final layout, on the breakdown's netlist copy
POWER_GLITCH_DIR    ?= build/power-glitch
POWER_GLITCH_RECORD ?= $(POWER_GLITCH_DIR)/glitch.txt
POWER_GLITCH_TARGET ?= power-glitch
# From cycle 15,500, inside the transform of the second block, which closes at cycle 15,346 on every lane.
# Decisions and register traffic come later in the block, so the window has none.
POWER_GLITCH_FROM   ?= 119226000
POWER_GLITCH_CYCLES ?= 1500
glitch_window = +test=workload +period_ns=$(POWER_CLK_PERIOD) +power_lanes=$(POWER_LANES_workload) \
                +power_from=$(POWER_GLITCH_FROM) +power_cycles=$(POWER_GLITCH_CYCLES) +power_quiet

.PHONY: power-glitch power-glitch-r24

$(POWER_GLITCH_DIR)/lsm_typ.sdf:
	mkdir -p $(POWER_GLITCH_DIR)
	BUILD_DIR=$(POWER_BUILD) POWER_SDF=$@.part $(PNR_RUN) flow/power_sdf.tcl > $(POWER_GLITCH_DIR)/sdf.log 2>&1 \
	    || { tail -n 20 $(POWER_GLITCH_DIR)/sdf.log; exit 1; }
	mv $@.part $@

$(POWER_GLITCH_DIR)/zero.saif: $(BREAKDOWN_SIM_LIST) tb/power/lsm_power_window.sv
	mkdir -p $(POWER_GLITCH_DIR)
	{ time $(call SIM_ACTIVITY,$<,$@.part,$(POWER_GLITCH_FROM),$(glitch_window)) ; } > $(POWER_GLITCH_DIR)/zero.log 2>&1 \
	    || { tail -n 20 $(POWER_GLITCH_DIR)/zero.log; exit 1; }
	grep -q '^POWER WINDOW PASS' $(POWER_GLITCH_DIR)/zero.log
	mv $@.part $@

# Only the datapaths' cells and the wires into them take delays. With every cell timed, the run had not
# reached the window after 25 minutes, against 1 minute at zero delay.
$(POWER_GLITCH_DIR)/lsm_part.sdf: $(POWER_GLITCH_DIR)/lsm_typ.sdf $(BREAKDOWN_UNITS) flow/power_sdf_part.py
	python3 flow/power_sdf_part.py $< --units $(BREAKDOWN_UNITS) --lane 0 --unit "FFT reference datapath" \
	    --unit "FFT residual datapath" --output $@

$(POWER_GLITCH_DIR)/sdf.saif: $(BREAKDOWN_SIM_LIST) $(POWER_GLITCH_DIR)/lsm_part.sdf tb/power/lsm_power_window.sv
	{ time $(call SIM_ACTIVITY_SDF,$<,$@.part,$(POWER_GLITCH_FROM),$(glitch_window),$(POWER_GLITCH_DIR)/lsm_part.sdf) ; } \
	    > $(POWER_GLITCH_DIR)/sdf.log 2>&1 || { tail -n 20 $(POWER_GLITCH_DIR)/sdf.log; exit 1; }
	grep -q '^POWER WINDOW PASS' $(POWER_GLITCH_DIR)/sdf.log
	mv $@.part $@

power-glitch: $(POWER_GLITCH_DIR)/zero.saif $(POWER_GLITCH_DIR)/sdf.saif
	$(call breakdown_analysis,$(POWER_GLITCH_DIR),zero)
	$(call breakdown_analysis,$(POWER_GLITCH_DIR),sdf)
	python3 flow/power_glitch.py $(POWER_GLITCH_DIR) --units $(BREAKDOWN_UNITS) --target "$(POWER_GLITCH_TARGET)" \
	    --output $(POWER_GLITCH_RECORD)

power-glitch-r24:
	test -n "$(R24_BUILD)" && test -n "$(R24_SRC)"
	$(MAKE) power-glitch POWER_BUILD=$(R24_BUILD) POWER_BENCH=$(R24_SRC)/tb POWER_BREAKDOWN_DIR=build/power-breakdown-r24 \
	    POWER_GLITCH_DIR=build/power-glitch-r24 POWER_GLITCH_RECORD=runs/power-breakdown-glitch-r24.txt POWER_GLITCH_TARGET=power-glitch-r24

# Each must fail: a workload without runs, and full-load totals 5% above what the instances add up to.
BREAKDOWN_BAD_DIR = $(POWER_BREAKDOWN_DIR)-bad
breakdown_report = python3 flow/power_report.py $(1) --workloads $(2) --lanes $(LANES) \
                   --tolerance $(POWER_BREAKDOWN_TOLERANCE) --target power-breakdown-bad-input \
                   $(POWER_TYP_LIBS:%=--liberty %) --output $(1)/breakdown.txt

power-breakdown-bad-input:
	test -f $(POWER_BREAKDOWN_DIR)/workload.totals
	rm -rf $(BREAKDOWN_BAD_DIR) && mkdir -p $(BREAKDOWN_BAD_DIR)
	cp -s $(abspath $(POWER_BREAKDOWN_DIR))/* $(BREAKDOWN_BAD_DIR)/
	! $(call breakdown_report,$(BREAKDOWN_BAD_DIR),$(POWER_BREAKDOWN_WORKLOADS) lanes12) > $(BREAKDOWN_BAD_DIR)/missing.log 2>&1
	grep 'FAIL .*lanes12.totals is missing' $(BREAKDOWN_BAD_DIR)/missing.log
	rm $(BREAKDOWN_BAD_DIR)/workload.totals
	awk '$$1 == "total_sta_mw" { $$2 *= 1.05 } 1' $(POWER_BREAKDOWN_DIR)/workload.totals > $(BREAKDOWN_BAD_DIR)/workload.totals
	! $(call breakdown_report,$(BREAKDOWN_BAD_DIR),$(POWER_BREAKDOWN_WORKLOADS)) > $(BREAKDOWN_BAD_DIR)/sum.log 2>&1
	grep 'FAIL workload: the split by units' $(BREAKDOWN_BAD_DIR)/sum.log
	grep 'FAIL workload: the split by kinds' $(BREAKDOWN_BAD_DIR)/sum.log

# Worst setup slack of each breakdown unit in release 2.4, at the slow corner, from sign-off's own timing
POWER_SLACK_DIR = build/sig-power

.PHONY: power-slack-r24

power-slack-r24: build/power-breakdown-r24/units.tsv
	test -n "$(R24_BUILD)"
	$(SIGNOFF) run signoff/lsm.toml --only slack -D build=$(R24_BUILD) -j $(THREADS) --out $(POWER_SLACK_DIR) \
	    > $(POWER_SLACK_DIR).log 2>&1 || { tail -n 20 $(POWER_SLACK_DIR).log; exit 1; }
	python3 flow/power_slack.py $(POWER_SLACK_DIR)/timing/func/slow_1p08V_125C/sta.tsv \
	    --units build/power-breakdown-r24/units.tsv --output runs/power-breakdown-slack-r24.txt \
	    --title "Worst setup slack by unit, release 2.4, func at the slow corner, generated by make power-slack-r24"
