# Tool commands for each step

NUM_CORES ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = NUM_CORES=$(NUM_CORES) $(SYNTH) tools/synth.tcl

# Place and route, run by the ORFS flow as its OpenROAD
PNR := /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(NUM_CORES)
FLOW_TOOLS = OPENROAD_EXE=$(PNR)

# Simulation and equivalence
SIM := poppy sim
EQUIV := eqcheck --config
