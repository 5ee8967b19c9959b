# Tool commands for each step

NUM_CORES ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = NUM_CORES=$(NUM_CORES) SYNTH_DEFINES="$(SYNTH_DEFINES)" $(SYNTH) tools/synth.tcl

# Place and route, run by the ORFS flow as its OpenROAD
# The flow's Vt recovery times the routed layout under the timer settings of the views.
PNR := /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(NUM_CORES)
FLOW_TOOLS = OPENROAD_EXE=$(PNR) PLATFORM_TCL=$(abspath tools/flow_setup.tcl) VT_TIMER_SETUP=$(abspath $(PNR_VIEWS_SETUP))

# Timer settings that the timing views are written under
PNR_VIEWS_SETUP = tools/views_setup.tcl

# Simulation and equivalence
SIM := poppy sim
EQUIV := eqcheck --config

# Project checks: a simulation that takes the top module, then sources and plusargs, and the equivalence run
# Specify blocks are off, because the cell models are used without timing. The RTL and testbench set no
# timescale, so one is given: without it the 0.709 ns clock half-period rounds to 0 and the run stalls at time 0.
SIM_RUN = $(SIM) --threads $(NUM_CORES) --timescale 1ns/1ps -nospecify --top
EQUIV_RUN = NUM_CORES=$(NUM_CORES) python3 tools/equiv.py

# Gate-level workload runs, whole or over one activity window
GATE_SIM = env SIM_THREADS=2 bash tools/gate_sim.sh
