# Simulator command of the power runs

# $(call SIM_ACTIVITY,FILE_LIST,SAIF,FROM,PLUSARGS): the top-level testbench on a netlist at zero delay, with the
# SAIF activity of lsm_tb.dut from time FROM (in ps, the bench's precision) to the end of the run
SIM_ACTIVITY = $(SIM) sim -f $(1) --top lsm_tb --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) \
               --activity $(2) --activity-scope lsm_tb.dut --activity-from $(3) $(4)

# $(call SIM_ACTIVITY_SDF,FILE_LIST,SAIF,FROM,PLUSARGS,SDF): the same with the layout's delays on lsm_tb.dut, timing
# checks off. The router writes one corner's delays into the min and max fields and leaves typ empty, and an
# empty field reads as no delay, so the max field is taken.
SIM_ACTIVITY_SDF = $(SIM) sim -f $(1) --top lsm_tb --seed 1 -sdf max:lsm_tb.dut=$(5) -notimingchecks --threads $(THREADS) \
                   --build-threads $(THREADS) --activity $(2) --activity-scope lsm_tb.dut --activity-from $(3) $(4)
