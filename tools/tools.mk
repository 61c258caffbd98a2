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

# $(call SIM_UNIT,FILE_LIST,TOP): one unit bench in the four-state simulator
SIM_UNIT   = $(SIM) sim -f $(1) --top $(2) --seed 1
