# NLF settings of the timing repairs after the tree and after global routing

# Fit the wire estimates to the routed extraction
source [file join [file dirname [info script]] layer_rc.tcl]

# Keep the repairs off the SLVT cells
# Given them, the repair after the tree swapped cells to SLVT wherever it found a path short, and the routed nlf
# layout held 7.0% SLVT before the Vt recovery. Without them the repairs met +10 ps with 1.1% SLVT, all of it from
# synthesis, and left more slack for the recovery.
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
puts "repair_setup: repairs keep off [llength [get_lib_cells $::env(REPAIR_DONT_USE)]] cells of $::env(REPAIR_DONT_USE)"
