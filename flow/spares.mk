# Spare cells: list and check on the final layout, the committed lists, and the bad inputs of the checks

SPARE_DIR  = $(BUILD_DIR)/spares
BAD_SPARE  = $(BUILD_DIR)/bad_spares
# The committed list of the spares that the metal fixes use, release by release
SPARE_USED = $(INTEGRATION_DIR)/lsm_spares_used.tsv
# Releases 2.3 and 2.4 are placed as their base
SPARE_PLACED = $(BASE_SRC)/build/lsm/place/lsm_placed.odb

.PHONY: spare-check spare-list spare-bad-inputs

spare-check: $(FINAL_DB)
	mkdir -p $(SPARE_DIR)
	SPARE_USED=$(SPARE_USED) $(PNR_RUN) flow/spare_list.tcl 2>&1 | tee $(SPARE_DIR)/spare_check.log

# The lists in the integration notes, the used spares first, since the check judges the layout against them
spare-list: $(FINAL_DB)
	cp $(FIX_USED_ALL) $(SPARE_USED)
	$(MAKE) --no-print-directory spare-check
	for list in lsm_spares lsm_spare_groups; do cp $(SPARE_DIR)/$$list.tsv $(INTEGRATION_DIR)/$$list.tsv; done

# Each check below must fail: the placed layout and the final one, each without the first spare group of lane 1
spare-bad-inputs: $(FINAL_DB) $(BASE_STAMP) $(R23_STAMP)
	mkdir -p $(BAD_SPARE)
	SPARE_SOURCE=$(SPARE_PLACED) SPARE_DROP_REGION=lane1 SPARE_BAD_DB=$(BAD_SPARE)/placed.odb SPARE_BAD_DEF=$(BAD_SPARE)/placed.def \
	    $(PNR_RUN) flow/spare_drop.tcl > $(BAD_SPARE)/drop_placed.log 2>&1
	! CHECK_DEF=$(BAD_SPARE)/placed.def $(PNR_RUN) flow/check_floorplan.tcl > $(BAD_SPARE)/check_floorplan.log 2>&1
	grep -e 'bad input' $(BAD_SPARE)/drop_placed.log
	grep -e 'FAIL no group' -e 'floorplan check' $(BAD_SPARE)/check_floorplan.log
	SPARE_SOURCE=$(FINAL_DB) SPARE_DROP_REGION=lane1 SPARE_BAD_DB=$(BAD_SPARE)/final.odb SPARE_BAD_DEF=$(BAD_SPARE)/final.def \
	    $(PNR_RUN) flow/spare_drop.tcl > $(BAD_SPARE)/drop_final.log 2>&1
	! SPARE_DB=$(BAD_SPARE)/final.odb SPARE_DIR=$(BAD_SPARE) $(PNR_RUN) flow/spare_list.tcl > $(BAD_SPARE)/spare_check.log 2>&1
	grep -e 'FAIL no group' -e 'spare check' $(BAD_SPARE)/spare_check.log
	# The fixed layout with the first spare of release 2.4 missing from the list, and with the first spare of
	# release 2.3 listed again for release 2.4 on the same nets; release 2.3's layout with the list, whose
	# spares of release 2.4 are still tied there
	first=$$(awk -F'\t' '$$1 == "2.4" && $$2 ~ /^spare_g/ { print $$2; exit }' $(SPARE_USED)) && \
	    awk -F'\t' -v name="$$first" '!($$1 == "2.4" && $$2 == name)' $(SPARE_USED) > $(BAD_SPARE)/used_missing.tsv && \
	    ! SPARE_USED=$(BAD_SPARE)/used_missing.tsv SPARE_DIR=$(BAD_SPARE) $(PNR_RUN) flow/spare_list.tcl > $(BAD_SPARE)/used_missing.log 2>&1 && \
	    grep -e "$$first" -e 'spare check' $(BAD_SPARE)/used_missing.log | head -n 3
	again=$$(awk -F'\t' '$$1 == "2.3" && $$2 ~ /^spare_g/ { print $$2; exit }' $(SPARE_USED)) && \
	    { cat $(SPARE_USED); awk -F'\t' -v OFS='\t' -v name="$$again" '$$1 == "2.3" && $$2 == name { $$1 = "2.4"; print }' $(SPARE_USED); } \
	    > $(BAD_SPARE)/used_again.tsv && \
	    ! SPARE_USED=$(BAD_SPARE)/used_again.tsv SPARE_DIR=$(BAD_SPARE) $(PNR_RUN) flow/spare_list.tcl > $(BAD_SPARE)/used_again.log 2>&1 && \
	    grep -e 'used again' -e 'spare check' $(BAD_SPARE)/used_again.log | head -n 3
	! SPARE_USED=$(SPARE_USED) SPARE_DB=$(R23_DB) SPARE_DIR=$(BAD_SPARE) $(PNR_RUN) flow/spare_list.tcl > $(BAD_SPARE)/used_tied.log 2>&1
	grep -e 'listed on' -e 'spare check' $(BAD_SPARE)/used_tied.log | head -n 3
