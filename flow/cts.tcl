# NLF timing repair after the clock tree

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the shift paths along with the functional ones
source [file join [file dirname [info script]] shift_timing.tcl]

# Keep 10 ps more hold in hand at the SRAMs
# Their inputs need 50 ps of hold and reach the pins on M4 in the macro channels, where the routed wires came out
# up to 11 ps faster at sign-off than on global routes. A pin's uncertainty replaces the clock's 8 ps. The same
# margin everywhere cost several thousand more hold buffers, most of them on the scan chains.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] \
    -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 18 $sram_clocks

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
source [file join [file dirname [info script]] report_port_clocks.tcl]
