# NLF flow settings

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export PLATFORM = asap7
export DESIGN_NAME = nlf
export DESIGN_NICKNAME = nlf

# Synthesis
# The netlist comes from the project's own synthesis step, named by the Makefile.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/nlf.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(project_dir)/constraints/nlf_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Libraries and views
macro_names = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(macro_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(macro_names),$(LIB_DIR)/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so it stays barred in every repair. The platform sets this list with a plain
# assignment after this file is read, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Floorplan
# The outline was fixed at RTL freeze: a core of 634 rows of 4,755 sites.
export PRE_FLOORPLAN_TCL = $(flow_dir)/outline.tcl
export OUTLINE_ROWS = 634
export OUTLINE_SITES = 4755
export FOOTPRINT_TCL = $(flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Taps and keep-outs
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(flow_dir)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
# Buffer the inputs that the port buffering before global placement passed over, once the scan stitch has added
# the scan_en loads and before the design repair
export PRE_RESIZE_TCL = $(flow_dir)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L

# Spare cells
# One cluster of these RVT cells, with a tie-low cell for their inputs, stands on a grid whose pitch stays within
# SPARE_PITCH um in each direction.
export SPARE_CELLS = INVx2 BUFx2 NAND2x1 NOR2x1 XOR2x1 AOI22x1 OAI22x1 SDFHx1 TIEHIx1
export SPARE_VT_SUFFIX = _ASAP7_75t_R
export SPARE_PITCH = 30

# Clock tree
export PRE_CTS_TCL = $(flow_dir)/cts_setup.tcl
export POST_CTS_TCL = $(flow_dir)/cts.tcl
export FUNC_SDC_FILE = $(project_dir)/constraints/nlf_func.sdc
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The repairs keep 10 ps of setup in hand, also while they insert hold buffers. With the wire estimates fitted to
# sign-off's extraction they had no hidden margin left, and hold buffers on the stream inputs took their setup
# down to +8.4 ps at SS, below the 10 ps that the release asks for.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export REPAIR_DONT_USE = *_ASAP7_75t_SL

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/repair_setup.tcl

# Vt recovery on the routed database, ahead of fill
# Cells are swapped to a slower Vt of the same footprint where every corner has slack to spare, so no net is routed
# again. The targets hold every path end, in ps at both corners, and are set against the flow's own extraction,
# which reads the worst setup path lower than sign-off does. VT_RECOVERY=0 leaves the routed database as it is, as
# the ECO's start needs.
VT_RECOVERY ?= 1
ifeq ($(VT_RECOVERY),1)
export PRE_FILLCELL_TCL = $(flow_dir)/vt_recovery.tcl
endif
# The recovery's own timing read the worst port paths up to 3.6 ps better than the final report, which takes each
# corner in a session of its own as sign-off does (nlf_p8, out_data[27], run r54), so its setup target keeps that
# in hand above the 10 ps that the release asks for.
export VT_SETUP_TARGET ?= 16
export VT_HOLD_TARGET ?= 5
export VT_RECOVERY_STEPS ?= 150 100 70 50 40 32 26 21 17

# Final database and GDS
# The final report is timed again on sign-off's extraction, which flow/extract.tcl makes with OpenROAD.
export POST_FINAL_REPORT_TCL = $(flow_dir)/final_timing.tcl
# The flow's own drop analysis is left out, because the platform gives M8 and M9 no resistance and it stops on
# the mesh there. Sign-off computes the drop with the kit's resistances.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The SRAM models have a LEF view and no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
