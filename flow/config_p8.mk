# NLF speed grade P = 8 flow settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Floorplan
# The outline was fixed at the first placement by the 62% rule: a core of 692 rows of 5,190 sites,
# 280.26 x 186.84 um, in a die of 282.42 x 189.00 um (53,377 um2).
export OUTLINE_ROWS = 692
export OUTLINE_SITES = 5190
export FOOTPRINT_TCL = $(flow_dir)/floorplan_p8.tcl

# Power grid
export PDN_TCL = $(flow_dir)/pdn_p8.tcl

# Placement
# The tile band's south end is capped at 45% density during global placement, and setup is repaired after the
# placement's design repair, with ideal clocks (reasons in the scripts).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/band_density_p8.tcl
export POST_RESIZE_TCL = $(flow_dir)/place_repair.tcl

# Vt recovery
# One more step at 14 ps, because with the steps down to 17 ps the cell leakage at TT came out 0.02% above
# release 1.2's (run r53).
export VT_RECOVERY_STEPS = 150 100 70 50 40 32 26 21 17 14
