# Equivalence of the synthesized and the latest layout netlist with the RTL

EQUIV_DIR    ?= $(BUILD_DIR)/equiv
EQUIV_WALL   ?= 300
EQUIV_SYNTH  ?= $(NETLIST)
# The last database of the flow, whose netlist carries scan
EQUIV_LAYOUT ?= $(FINAL_DB)

EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_WALL=$(EQUIV_WALL) tools/equiv_run.sh

.PHONY: equiv equiv-synth equiv-layout equiv-layout-rtl equiv-layout-netlist

equiv: equiv-synth equiv-layout

equiv-synth: synth
	$(EQUIV_RUN) plain $(EQUIV_DIR)/synth $(EQUIV_SYNTH) $(SYNTH_DIR)/stages $(RTL_FILES)

# The layout netlist is proved equal to the synthesized one, which equiv-synth proves equal to the RTL, so
# the two proofs together cover the layout netlist against the RTL. Since release 1.1 the direct proof
# (equiv-layout-rtl) leaves the multipliers' compare points undecided within 300 s.
equiv-layout: equiv-synth
	$(MAKE) --no-print-directory equiv-layout-netlist

# The layout database is named late, once the stage that writes it is known, so make is asked for it here.
define layout_netlist
	$(MAKE) --no-print-directory $(EQUIV_LAYOUT)
	mkdir -p $(EQUIV_DIR)/layout
	EQUIV_DB=$(EQUIV_LAYOUT) EQUIV_NETLIST=$(EQUIV_DIR)/layout/lsm_layout.v $(PNR_RUN) tools/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/layout/netlist.log 2>&1 || { cat $(EQUIV_DIR)/layout/netlist.log; exit 1; }
endef

equiv-layout-netlist: synth
	$(layout_netlist)
	$(EQUIV_RUN) netlist $(EQUIV_DIR)/layout-netlist $(EQUIV_DIR)/layout/lsm_layout.v - $(EQUIV_SYNTH)

equiv-layout-rtl: synth
	$(layout_netlist)
	$(EQUIV_RUN) scan $(EQUIV_DIR)/layout $(EQUIV_DIR)/layout/lsm_layout.v $(SYNTH_DIR)/stages $(RTL_FILES)

# Must end with a counterexample: release 2.4's layout, whose ID reads interface version 2 and metal
# revision 2, against this RTL's netlist. Only the failing verdict (exit 1) passes. No answer (exit 2) fails
# the target too, since it also comes from a spent budget or a guessed register pairing and so shows nothing
# about the layout.
EQUIV_BAD_LAYOUT ?= $(R24_DB)
EQUIV_BAD_DIR    ?= $(EQUIV_DIR)-r24

.PHONY: equiv-bad-input
equiv-bad-input: synth $(R24_STAMP)
	rm -rf $(EQUIV_BAD_DIR)
	$(MAKE) --no-print-directory equiv-layout-netlist EQUIV_LAYOUT=$(EQUIV_BAD_LAYOUT) EQUIV_DIR=$(EQUIV_BAD_DIR) || true
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_BAD_DIR)/layout-netlist/eqcheck.log || \
	    { echo "equiv-bad-input: no counterexample for $(EQUIV_BAD_LAYOUT)"; exit 1; }
	grep -h -o -e 'Found difference.*' -e 'without partner (none found).*' $(EQUIV_BAD_DIR)/layout-netlist/eqcheck.log
	grep -h -o '"why": *"[^"]*"' $(EQUIV_BAD_DIR)/layout-netlist/report.json
