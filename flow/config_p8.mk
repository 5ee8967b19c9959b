# NLF speed grade P = 8 flow settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Floorplan
# Take the outline that outline.tcl derives by the 62% rule until the first placement fixes one
undefine OUTLINE_ROWS
undefine OUTLINE_SITES
export FOOTPRINT_TCL = $(flow_dir)/floorplan_p8.tcl

# Power grid
export PDN_TCL = $(flow_dir)/pdn_p8.tcl
