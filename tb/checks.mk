# Four-state reset check, on the RTL or on a netlist (RESET_CHECK_NETLIST=FILE)

RESET_CHECK_DIR     = $(BUILD_DIR)/checks
RESET_CHECK_NETLIST ?=
RESET_CHECK_DESIGN  ?= $(if $(RESET_CHECK_NETLIST),$(RESET_CHECK_DIR)/netlist.f,tb/checks/lsm_rtl.f)

# $(call reset_list,DESIGN_LIST,FILE)
reset_list = cat tb/checks/lsm_models.f $(1) > $(2); echo tb/checks/lsm_reset_check_tb.sv >> $(2)

.PHONY: reset-check reset-check-bad-input

reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	$(if $(RESET_CHECK_NETLIST),echo $(RESET_CHECK_NETLIST) > $(RESET_CHECK_DIR)/netlist.f)
	$(call reset_list,$(RESET_CHECK_DESIGN),$(RESET_CHECK_DIR)/reset_check.f)
	$(call SIM_UNIT,$(RESET_CHECK_DIR)/reset_check.f,lsm_reset_check_tb) 2>&1 | tee $(RESET_CHECK_DIR)/reset_check.log

# Must fail: the attenuation register of the gain controller without its reset
reset-check-bad-input:
	rm -rf $(RESET_CHECK_DIR)/no_reset
	mkdir -p $(RESET_CHECK_DIR)/no_reset
	cp rtl/*.v $(RESET_CHECK_DIR)/no_reset/
	sed -i "/^      atten <= 6'd63;$$/d" $(RESET_CHECK_DIR)/no_reset/lsm_gain_ctrl.v
	! cmp -s rtl/lsm_gain_ctrl.v $(RESET_CHECK_DIR)/no_reset/lsm_gain_ctrl.v
	sed 's#^rtl/#$(RESET_CHECK_DIR)/no_reset/#' tb/checks/lsm_rtl.f > $(RESET_CHECK_DIR)/no_reset.f
	$(call reset_list,$(RESET_CHECK_DIR)/no_reset.f,$(RESET_CHECK_DIR)/no_reset_check.f)
	! $(call SIM_UNIT,$(RESET_CHECK_DIR)/no_reset_check.f,lsm_reset_check_tb) > $(RESET_CHECK_DIR)/no_reset.log 2>&1
	grep -m 3 -e 'code_atten' -e 'RESET CHECK FAIL' $(RESET_CHECK_DIR)/no_reset.log
