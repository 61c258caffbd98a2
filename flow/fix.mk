# Release 2.3: the metal-only fix on the base's routed layout, and the lists of the spares it uses

FIX_DIR   = $(BUILD_DIR)/fix
BASE_PLACED_DEF = $(BASE_SRC)/build/lsm/place/lsm_placed.def
FIX_DB    = $(FIX_DIR)/lsm_fix.odb
FIX_FILES = flow/fix.tcl flow/fix_splice.py flow/fix_flags.tcl flow/fix_db.tcl flow/settings.tcl

.PHONY: fix

fix: $(FIX_DB)

# The synthesized netlist of the fixed RTL is what sign-off proves the fixed layout against.
final: $(NETLIST)

$(FIX_DB): $(BASE_STAMP) $(FIX_FILES)
	mkdir -p $(FIX_DIR)
	rm -f $(FIX_DIR)/excluded.txt
	for try in 1 2 3 4; do \
	    if $(PNR_RUN) flow/fix.tcl > $(FIX_DIR)/fix-$$try.log 2>&1; then cp $(FIX_DIR)/fix-$$try.log $(FIX_DIR)/fix.log; break; fi; \
	    grep -e '^fix:' -e 'Error' $(FIX_DIR)/fix-$$try.log | tail -n 5; \
	    grep -q 'gives way$$' $(FIX_DIR)/fix-$$try.log && [ $$try -lt 4 ] || exit 1; \
	done
	grep '^fix:' $(FIX_DIR)/fix.log
	python3 flow/fix_splice.py --base $(BASE_DEF) --routed $(FIX_DIR)/scratch.def \
	    --changed $(FIX_DIR)/changed_nets.txt --out $(FIX_DIR)/lsm_fix.def
	$(PNR_RUN) flow/fix_flags.tcl 2>&1 | tee $(FIX_DIR)/flags.log
	$(PNR_RUN) flow/fix_db.tcl 2>&1 | tee $(FIX_DIR)/db.log
	test -f $@

# Slack into the alarm registers and from the load settings, base against fix, on sign-off's wires
.PHONY: fix-report
fix-report: $(FINAL_DB) $(BASE_STAMP)
	mkdir -p $(FIX_DIR)/report_base $(FIX_DIR)/report_fix
	FIX_REPORT_LAYOUT=$(BASE_DB) FIX_REPORT_DIR=$(FIX_DIR)/report_base $(PNR_RUN) flow/fix_report.tcl > $(FIX_DIR)/report_base/report.log 2>&1
	FIX_REPORT_LAYOUT=$(FINAL_DB) FIX_REPORT_DIR=$(FIX_DIR)/report_fix $(PNR_RUN) flow/fix_report.tcl > $(FIX_DIR)/report_fix/report.log 2>&1
	for side in base fix; do echo "$$side:"; grep -A4 '^lane  alarm' $(FIX_DIR)/report_$$side/report.log; done

# Picture of the fix's routes and cells (doc/layout-fix.png)
.PHONY: fix-picture
fix-picture: $(FINAL_DEF)
	$(PYTHON_EXE) flow/fix_picture.py --def $(FINAL_DEF) --changed $(FIX_DIR)/changed_nets.txt --used $(SPARE_USED) \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	    --out $(FIX_DIR)/lsm_fix.png
