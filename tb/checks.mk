# Four-state reset check, on the RTL or on a netlist (RESET_CHECK_NETLIST=FILE)

RESET_CHECK_DIR     = $(BUILD_DIR)/checks
RESET_CHECK_NETLIST ?=
RESET_CHECK_DESIGN  ?= $(if $(RESET_CHECK_NETLIST),$(RESET_CHECK_DIR)/netlist.f,tb/checks/lsm_rtl.f)

# Lanes of the design under check: the flow's LANES for the RTL, the width of code_valid for a netlist
netlist_lanes = awk '$$1 == "output" && $$3 == "code_valid;" { gsub(/[^0-9:]/, "", $$2); split($$2, width, ":"); print width[1] + 1 }' $(1)

# $(call reset_list,DESIGN_LIST,FILE,LANES): an empty lane count leaves the define empty, and the check then
# fails to compile
reset_list = { echo "+define+RESET_CHECK_LANES=$(3)"; \
               $(if $(RESET_CHECK_NETLIST),echo "+define+RESET_CHECK_NETLIST";) \
               cat tb/checks/lsm_models.f $(1); echo tb/checks/lsm_reset_check_tb.sv; } > $(2)

.PHONY: reset-check reset-check-bad-input reset-check-bad-lane3

reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	$(if $(RESET_CHECK_NETLIST),echo $(RESET_CHECK_NETLIST) > $(RESET_CHECK_DIR)/netlist.f)
	$(call reset_list,$(RESET_CHECK_DESIGN),$(RESET_CHECK_DIR)/reset_check.f,$(if $(RESET_CHECK_NETLIST),$$($(call netlist_lanes,$(RESET_CHECK_NETLIST))),$(LANES)))
	$(call SIM_UNIT,$(RESET_CHECK_DIR)/reset_check.f,lsm_reset_check_tb) 2>&1 | tee $(RESET_CHECK_DIR)/reset_check.log

# Must fail: the attenuation register of the gain controller without its reset
reset-check-bad-input:
	rm -rf $(RESET_CHECK_DIR)/no_reset
	mkdir -p $(RESET_CHECK_DIR)/no_reset
	cp rtl/*.v $(RESET_CHECK_DIR)/no_reset/
	sed -i "/^      atten <= 6'd63;$$/d" $(RESET_CHECK_DIR)/no_reset/lsm_gain_ctrl.v
	! cmp -s rtl/lsm_gain_ctrl.v $(RESET_CHECK_DIR)/no_reset/lsm_gain_ctrl.v
	sed 's#^rtl/#$(RESET_CHECK_DIR)/no_reset/#' tb/checks/lsm_rtl.f > $(RESET_CHECK_DIR)/no_reset.f
	$(call reset_list,$(RESET_CHECK_DIR)/no_reset.f,$(RESET_CHECK_DIR)/no_reset_check.f,$(LANES))
	! $(call SIM_UNIT,$(RESET_CHECK_DIR)/no_reset_check.f,lsm_reset_check_tb) > $(RESET_CHECK_DIR)/no_reset.log 2>&1
	grep -m 3 -e 'code_atten' -e 'RESET CHECK FAIL' $(RESET_CHECK_DIR)/no_reset.log

# Must fail: bit 0 of lane 3's attenuation code unknown at the port, every other bit as built
reset-check-bad-lane3:
	rm -rf $(RESET_CHECK_DIR)/lane3_unknown
	mkdir -p $(RESET_CHECK_DIR)/lane3_unknown
	cp rtl/*.v $(RESET_CHECK_DIR)/lane3_unknown/
	sed -i -e 's/\.code_atten(code_atten\[6\*i +: 6\]),/.code_atten(code_atten_built[6*i +: 6]),/' \
	    -e '/^  wire core_rst_n;$$/i\  wire [6*LANES-1:0] code_atten_built;' \
	    -e "/^  wire core_rst_n;$$/i\  assign code_atten = code_atten_built ^ {{(6*LANES-19){1'b0}}, 1'bx, 18'd0};" \
	    $(RESET_CHECK_DIR)/lane3_unknown/lsm.v
	grep -q 'code_atten_built\[6\*i' $(RESET_CHECK_DIR)/lane3_unknown/lsm.v
	sed 's#^rtl/#$(RESET_CHECK_DIR)/lane3_unknown/#' tb/checks/lsm_rtl.f > $(RESET_CHECK_DIR)/lane3_unknown.f
	$(call reset_list,$(RESET_CHECK_DIR)/lane3_unknown.f,$(RESET_CHECK_DIR)/lane3_unknown_check.f,$(LANES))
	! $(call SIM_UNIT,$(RESET_CHECK_DIR)/lane3_unknown_check.f,lsm_reset_check_tb) > $(RESET_CHECK_DIR)/lane3_unknown.log 2>&1
	grep -m 3 -e 'code_atten' -e 'RESET CHECK FAIL' $(RESET_CHECK_DIR)/lane3_unknown.log
