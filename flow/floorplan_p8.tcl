# NLF speed grade P = 8 floorplan

# Use the P = 5 macro rows and pin edges on the larger core until the speed grade's own floorplan is drawn
source [file join [file dirname [info script]] floorplan.tcl]
