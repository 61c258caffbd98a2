# Power of the final layout under the workload runs of the top-level testbench

include tools/power.mk

POWER_DIR         = $(BUILD_DIR)/power
POWER_NETLIST     = $(BUILD_DIR)/final/lsm_final.v
POWER_LAYOUT      = $(BUILD_DIR)/final/lsm_final.odb
POWER_SIM_LIST    = $(POWER_DIR)/power_sim.f
POWER_REPORT     ?= $(POWER_DIR)/power.txt
POWER_WORKLOADS   = workload one_lane idle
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
