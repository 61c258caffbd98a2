# Sign-off from a clean checkout: every result to the GDS, the hand-off views, the whole sign-off run and the
# project's own checks on the final layout

SIGNOFF_DIR     ?= $(dir $(BUILD_DIR))signoff/make
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS    ?=
FINAL_NETLIST    = $(BUILD_DIR)/final/lsm_final.v
OWN_CHECKS       = margins check-floorplan check-scan spare-check scan-sim reset-check reset-check-final power

.PHONY: signoff margins margins-bad-input reset-check-final

margins: $(FINAL_GDS)
	$(PNR_RUN) flow/margins.tcl 2>&1 | tee $(BUILD_DIR)/final/margins.log

# Must fail: margins of 50% on slew and load
margins-bad-input: $(FINAL_GDS)
	! MARGIN_PCT=50 $(PNR_RUN) flow/margins.tcl > $(BUILD_DIR)/final/margins_bad.log 2>&1
	grep -e '^least' -e 'margins:' $(BUILD_DIR)/final/margins_bad.log

reset-check-final: $(FINAL_GDS)
	$(MAKE) --no-print-directory reset-check RESET_CHECK_NETLIST=$(FINAL_NETLIST) RESET_CHECK_DIR=$(BUILD_DIR)/checks/final

# Each step runs even where an earlier one failed, and the target fails if any did, also where the miss is
# listed in signoff/pending, which the summary names. Sign-off's own verdict is OPEN (exit 0) where all that
# failed is listed there.
signoff:
	mkdir -p $(dir $(SIGNOFF_DIR))
	@failed=""; \
	run() { local name=$$1; shift; echo "=== $$name"; \
	    if "$$@" > $(SIGNOFF_DIR)-$$name.log 2>&1; then echo "=== $$name: pass"; \
	    else echo "=== $$name: FAIL, see $(SIGNOFF_DIR)-$$name.log"; tail -n 5 $(SIGNOFF_DIR)-$$name.log; failed="$$failed $$name"; fi; }; \
	run layout $(MAKE) --no-print-directory r24 final views views-check; \
	run signoff $(SIGNOFF) run signoff/lsm.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); \
	tail -n 1 $(SIGNOFF_DIR)-signoff.log; \
	for check in $(OWN_CHECKS); do run $$check $(MAKE) --no-print-directory $$check; done; \
	for step in $$failed; do \
	    keys=$$(awk -v step=$$step '$$1 !~ /:/ && ($$1 == step || index($$1, step "_") == 1) { print $$1 }' signoff/pending | tr '\n' ' '); \
	    echo "make signoff: $$step failed$${keys:+, listed open in signoff/pending as $$keys}"; \
	done; \
	echo "make signoff: failed steps:$${failed:- none}"; \
	test -z "$$failed"
