# Spare cells: list and check on the final layout, the committed lists, and the bad inputs of the checks

SPARE_DIR = $(BUILD_DIR)/spares
BAD_SPARE = $(BUILD_DIR)/bad_spares

.PHONY: spare-check spare-list spare-bad-inputs

spare-check: $(FINAL_DB)
	mkdir -p $(SPARE_DIR)
	$(PNR_RUN) flow/spare_list.tcl 2>&1 | tee $(SPARE_DIR)/spare_check.log

# The lists in the integration notes
spare-list: spare-check
	for list in lsm_spares lsm_spare_groups; do cp $(SPARE_DIR)/$$list.tsv $(INTEGRATION_DIR)/$$list.tsv; done

# Each check below must fail: the placed layout and the final one, each without the first spare group of lane 1
spare-bad-inputs: $(FINAL_DB)
	mkdir -p $(BAD_SPARE)
	SPARE_SOURCE=$(PLACED) SPARE_DROP_REGION=lane1 SPARE_BAD_DB=$(BAD_SPARE)/placed.odb SPARE_BAD_DEF=$(BAD_SPARE)/placed.def \
	    $(PNR_RUN) flow/spare_drop.tcl > $(BAD_SPARE)/drop_placed.log 2>&1
	! CHECK_DEF=$(BAD_SPARE)/placed.def $(PNR_RUN) flow/check_floorplan.tcl > $(BAD_SPARE)/check_floorplan.log 2>&1
	grep -e 'bad input' $(BAD_SPARE)/drop_placed.log
	grep -e 'FAIL no group' -e 'floorplan check' $(BAD_SPARE)/check_floorplan.log
	SPARE_SOURCE=$(FINAL_DB) SPARE_DROP_REGION=lane1 SPARE_BAD_DB=$(BAD_SPARE)/final.odb SPARE_BAD_DEF=$(BAD_SPARE)/final.def \
	    $(PNR_RUN) flow/spare_drop.tcl > $(BAD_SPARE)/drop_final.log 2>&1
	! SPARE_DB=$(BAD_SPARE)/final.odb SPARE_DIR=$(BAD_SPARE) $(PNR_RUN) flow/spare_list.tcl > $(BAD_SPARE)/spare_check.log 2>&1
	grep -e 'FAIL no group' -e 'spare check' $(BAD_SPARE)/spare_check.log
