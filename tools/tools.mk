# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# COMMON OPTIONS
THREADS ?= 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate
# A netlist with the kit's cell models, without their timing; the top follows.
GATE_SIM_RUN = $(SIM) sim -nospecify --threads $(THREADS) --top
EQUIV_RUN = $(EQUIV) --config

# HOOKS
export PNR_ESTIMATE_HOOK := tools/pnr_estimates.tcl
export PNR_CTS_HOOK := tools/pnr_cts.tcl
