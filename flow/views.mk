# Hand-off views of the final layout and their check

VIEWS_DIR    ?= $(BUILD_DIR)/views
VIEWS_RUN     = $(BUILD_DIR)/views_run
VIEWS_BAD     = $(BUILD_DIR)/views_bad
FINAL_DIR     = $(BUILD_DIR)/final
VIEW_CORNERS  = slow typ fast
VIEW_MODES    = func shift
VIEW_FILES    = lsm.lef $(foreach corner,$(VIEW_CORNERS),lsm_$(corner).lib lsm_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),lsm_$(mode).sdc) lsm.v lsm_pg.v lsm.gds
# The final stage writes its GDS last, so that file stands for all of them.
VIEW_SOURCE   = $(FINAL_DIR)/lsm_final.gds
VIEW_SCRIPTS  = flow/views.tcl flow/port_clocks.tcl flow/scale_spef.py flow/settings.tcl

# $(call view_session,FOLDER,STEP,LOG,SETTINGS): one session of flow/views.tcl
view_session = mkdir -p $(VIEWS_RUN) && VIEWS_DIR=$(1) VIEW_STEP=$(2) $(4) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_RUN)/$(3).log

# $(call view_manifest,FOLDER): file, corner and sha256 of each view
view_manifest = cd $(1) && { echo "file corner sha256"; for file in $(VIEW_FILES); do \
    corner=$$(echo $$file | sed -n 's/^lsm_\(slow\|typ\|fast\)\..*$$/\1/p'); \
    echo "$$file $${corner:-all} $$(sha256sum $$file | cut -d ' ' -f 1)"; \
    done; } | column -t > views.txt.part && mv views.txt.part views.txt

# $(call view_bad_folder,CASE,FILES): a copy of the views by links, without FILES
view_bad_folder = mkdir -p $(VIEWS_BAD)/$(1) && for file in $(filter-out $(2),$(VIEW_FILES)); do \
    ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD)/$(1)/$$file; done

# $(call view_check,FOLDER): every view there, as the manifest gives it, read back
view_check = ( cd $(1) && for file in $(VIEW_FILES) views.txt; do \
    test -s $$file || { echo "views-check: FAIL $$file missing or empty"; exit 1; }; done ) && \
    ( cd $(1) && awk 'NR > 1 { print $$3 "  " $$1 }' views.txt | sha256sum --check --quiet ) && \
    mkdir -p $(VIEWS_RUN)/check && for step in models parasitics $(VIEW_MODES); do \
    log=$(VIEWS_RUN)/check/$(notdir $(1))_$$step.log; \
    VIEWS_DIR=$(1) VIEW_CHECK=$$step $(PNR_RUN) flow/views_check.tcl 2>&1 | tee $$log || exit 1; \
    if grep -q '^views-check: FAIL' $$log; then exit 1; fi; done

# $(call view_must_fail,CASE,MESSAGE): the check on a bad folder fails, and for the reason expected
view_must_fail = ! ( $(call view_check,$(VIEWS_BAD)/$(1)) ) > $(VIEWS_BAD)/$(1).log 2>&1 && \
    grep -e 'views-check: FAIL' -e 'is .* slow, .* fast' $(VIEWS_BAD)/$(1).log && grep -q -e '$(2)' $(VIEWS_BAD)/$(1).log

.PHONY: views views-check views-bad-input integration-tables handoff

# Each session runs on THREADS threads, so the sessions go one at a time.
.NOTPARALLEL: $(VIEWS_DIR)/views.txt

views: $(VIEWS_DIR)/views.txt

$(VIEWS_DIR)/views.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(call view_manifest,$(VIEWS_DIR))
	cat $@

# A model session also writes the clock arrival at the port registers of its corner.
$(VIEWS_DIR)/lsm_%.lib $(VIEWS_DIR)/lsm_%.spef $(VIEWS_RUN)/$(notdir $(VIEWS_DIR))/model_%/port_clocks.tsv: \
		$(VIEW_SOURCE) $(VIEW_SCRIPTS) constraints/lsm_func.sdc
	$(call view_session,$(VIEWS_DIR),model,model_$*,VIEW_CORNER=$*)
	test -s $(VIEWS_DIR)/lsm_$*.lib

$(VIEWS_DIR)/lsm_func.sdc $(VIEWS_DIR)/lsm.lef &: $(VIEW_SOURCE) $(VIEW_SCRIPTS) constraints/lsm_func.sdc
	$(call view_session,$(VIEWS_DIR),func,func)
	test -s $(VIEWS_DIR)/lsm.lef

$(VIEWS_DIR)/lsm_shift.sdc: $(VIEW_SOURCE) $(VIEW_SCRIPTS) constraints/lsm_shift.sdc
	$(call view_session,$(VIEWS_DIR),shift,shift)
	test -s $@

$(VIEWS_DIR)/lsm.v: $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/lsm_final.v $@

$(VIEWS_DIR)/lsm_pg.v: $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/lsm_final_pg.v $@

$(VIEWS_DIR)/lsm.gds: $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_SOURCE) $@

# Hand-off copies
# The abstract, the models and the constraints of each mode are committed in handoff/, and sign-off's
# rebuilt group compares them with these copies, which leave out only the header line that names the
# writing tool.
HANDOFF_DIR   = $(BUILD_DIR)/handoff
HANDOFF_FILES = lsm.lef $(foreach corner,$(VIEW_CORNERS),lsm_$(corner).lib) $(foreach mode,$(VIEW_MODES),lsm_$(mode).sdc)

views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

$(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	mkdir -p $(HANDOFF_DIR)
	sed '1{/generated-by/d}' $< > $@

# Renews the committed copies from this build
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	mkdir -p handoff
	cp $^ handoff/

# Checks the views as they stand and builds none, so that a missing one fails.
views-check:
	$(call view_check,$(VIEWS_DIR))
	echo "views-check: passed"

# Each run below must fail: a fast model written with the slow corner loaded too, the slow model under
# the fast name, functional constraints that name the slow library, a model that gives the area of its
# instances instead of the outline's, an empty abstract, the slow SPEF under the fast name, a slow SPEF
# that doesn't say it is an estimate, and the functional constraints under the shift name.
views-bad-input: $(VIEWS_DIR)/views.txt
	rm -rf $(VIEWS_BAD)
	$(call view_bad_folder,loaded,lsm_fast.lib lsm_fast.spef)
	$(call view_session,$(VIEWS_BAD)/loaded,model,loaded_fast,VIEW_CORNER=fast VIEW_LOADED="slow fast") > /dev/null
	$(call view_manifest,$(VIEWS_BAD)/loaded)
	$(call view_must_fail,loaded,minimum period of clk is)
	$(call view_bad_folder,renamed,lsm_fast.lib)
	sed 's/^library (lsm_slow)/library (lsm_fast)/' $(VIEWS_DIR)/lsm_slow.lib > $(VIEWS_BAD)/renamed/lsm_fast.lib
	$(call view_manifest,$(VIEWS_BAD)/renamed)
	$(call view_must_fail,renamed,clock-to-output of .* is)
	$(call view_bad_folder,bound,lsm_func.sdc)
	cp $(VIEWS_RUN)/$(notdir $(VIEWS_DIR))/func/lsm_func.sdc $(VIEWS_BAD)/bound/lsm_func.sdc
	$(call view_manifest,$(VIEWS_BAD)/bound)
	$(call view_must_fail,bound,lsm_func.sdc unreadable)
	$(call view_bad_folder,area,lsm_slow.lib)
	sed '/^  cell ("lsm") {/,/area :/s/area : [0-9.]*;/area : 4351711.275;/' $(VIEWS_DIR)/lsm_slow.lib > $(VIEWS_BAD)/area/lsm_slow.lib
	$(call view_manifest,$(VIEWS_BAD)/area)
	$(call view_must_fail,area,gives an area of)
	$(call view_bad_folder,empty,lsm.lef)
	touch $(VIEWS_BAD)/empty/lsm.lef
	$(call view_manifest,$(VIEWS_BAD)/empty)
	$(call view_must_fail,empty,lsm.lef missing or empty)
	$(call view_bad_folder,swapped,lsm_fast.spef)
	ln -s $(abspath $(VIEWS_DIR))/lsm_slow.spef $(VIEWS_BAD)/swapped/lsm_fast.spef
	$(call view_manifest,$(VIEWS_BAD)/swapped)
	$(call view_must_fail,swapped,wire capacitance of lsm_fast.spef is 1.120 times)
	$(call view_bad_folder,unmarked,lsm_slow.spef)
	sed '/^\/\/ Estimate:/d' $(VIEWS_DIR)/lsm_slow.spef > $(VIEWS_BAD)/unmarked/lsm_slow.spef
	$(call view_manifest,$(VIEWS_BAD)/unmarked)
	$(call view_must_fail,unmarked,lsm_slow.spef is not marked as an estimate)
	$(call view_bad_folder,mode,lsm_shift.sdc)
	cp $(VIEWS_DIR)/lsm_func.sdc $(VIEWS_BAD)/mode/lsm_shift.sdc
	$(call view_manifest,$(VIEWS_BAD)/mode)
	$(call view_must_fail,mode,lsm_shift.sdc gives .* the shift constraints)
	echo "views-bad-input: the check failed on every bad input"

# Integration tables
# The pin, tap and clock tables of the integration notes come from the views of the layout in
# BUILD_DIR, so the target always rewrites them.
INTEGRATION_DIR = doc/integration
PORT_CLOCKS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/$(notdir $(VIEWS_DIR))/model_$(corner)/port_clocks.tsv)

integration-tables: $(VIEWS_DIR)/lsm.lef $(PORT_CLOCKS) signoff/lsm.toml flow/integration_tables.py
	mkdir -p $(INTEGRATION_DIR)
	python3 flow/integration_tables.py --output $(INTEGRATION_DIR)/pins.rst pins $(VIEWS_DIR)/lsm.lef
	python3 flow/integration_tables.py --output $(INTEGRATION_DIR)/taps.rst taps signoff/lsm.toml $(VIEWS_DIR)/lsm.lef
	python3 flow/integration_tables.py --output $(INTEGRATION_DIR)/clocks.rst clocks $(PORT_CLOCKS)
