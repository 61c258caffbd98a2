# Scan chains: check, shift simulation and their bad inputs

SCAN_DIR     = $(BUILD_DIR)/scan
# The shift simulation runs on the final netlist, with the clock tree and repair buffers in the chains;
# SCAN_DB=$(PLACED) takes the placed one.
SCAN_DB     ?= $(FINAL_DB)
SCAN_NETLIST = $(SCAN_DIR)/lsm_scan.v
# The check traces the chains on the final layout.
SCAN_CHECK_DEF ?= $(FINAL_DEF)
SCAN_CHAINS  = $(SCAN_DIR)/$(basename $(notdir $(SCAN_CHECK_DEF))).chains

# $(call scan_list,CHAIN_TABLE,PLUSARG,FILE): file list of one shift run
scan_list = { cat tb/scan/lsm_scan_tb.f; echo $(SCAN_NETLIST); echo +chains=$(1); echo $(2); } > $(3)

.PHONY: check-scan scan-sim scan-bad-inputs

# The chains are stitched inside the placement stage
$(PLACED): flow/scan_stitch.tcl flow/regions.tcl

check-scan: $(SCAN_CHECK_DEF)
	mkdir -p $(SCAN_DIR)
	CHECK_DEF=$(SCAN_CHECK_DEF) $(PNR_RUN) flow/check_scan.tcl 2>&1 | tee $(SCAN_DIR)/check_scan.log

$(SCAN_NETLIST): $(SCAN_DB) tb/scan/netlist.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) $(PNR_RUN) tb/scan/netlist.tcl 2>&1 | tee $(SCAN_DIR)/netlist.log

scan-sim: check-scan $(SCAN_NETLIST)
	$(call scan_list,$(SCAN_CHAINS),,$(SCAN_DIR)/scan_sim.f)
	$(call SIM_UNIT,$(SCAN_DIR)/scan_sim.f,lsm_scan_tb) 2>&1 | tee $(SCAN_DIR)/scan_sim.log

# Every run below must fail: a chain cut at one SCD, a chain flop renamed as a spare, a chain table one flop
# long, and a shift without test_mode, where the wrappers no longer hold the macros off.
scan-bad-inputs: check-scan $(SCAN_NETLIST)
	sed '0,/ SCD )/s/ ( [^()]* SCD )//' $(SCAN_CHECK_DEF) > $(SCAN_DIR)/lsm_cut.def
	! CHECK_DEF=$(SCAN_DIR)/lsm_cut.def $(PNR_RUN) flow/check_scan.tcl > $(SCAN_DIR)/check_cut.log 2>&1
	grep -e FAIL -e 'scan check' $(SCAN_DIR)/check_cut.log
	flop=$$(awk '$$1 == "-" && $$3 == "sg13g2_sdfrbpq_1" { print $$2; exit }' $(SCAN_CHECK_DEF)); \
	    FLOP="$$flop" perl -pe 's/(?<=[ (])\Q$$ENV{FLOP}\E(?= )/spare_g999_flop0/g' $(SCAN_CHECK_DEF) > $(SCAN_DIR)/lsm_spare_on_chain.def
	! CHECK_DEF=$(SCAN_DIR)/lsm_spare_on_chain.def $(PNR_RUN) flow/check_scan.tcl > $(SCAN_DIR)/check_spare.log 2>&1
	grep -e 'FAIL spare' -e 'scan check' $(SCAN_DIR)/check_spare.log
	awk '$$1 == 5 { $$2++ } 1' $(SCAN_CHAINS) > $(SCAN_DIR)/long_by_one.chains
	$(call scan_list,$(SCAN_DIR)/long_by_one.chains,,$(SCAN_DIR)/long_by_one.f)
	! $(call SIM_UNIT,$(SCAN_DIR)/long_by_one.f,lsm_scan_tb) > $(SCAN_DIR)/long_by_one.log 2>&1
	grep -m 3 -e 'chain 5' $(SCAN_DIR)/long_by_one.log
	$(call scan_list,$(SCAN_CHAINS),+test_mode=0,$(SCAN_DIR)/no_test_mode.f)
	! $(call SIM_UNIT,$(SCAN_DIR)/no_test_mode.f,lsm_scan_tb) > $(SCAN_DIR)/no_test_mode.log 2>&1
	grep -m 3 -e 'during shift' $(SCAN_DIR)/no_test_mode.log
