# Tool commands for the Makefile

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
VIEWER     ?= openroad
SIGNOFF    ?= signoff

SYNTH_RUN  = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl
PNR_RUN    = $(PNR) -no_init -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit
