# NLF final timing on the sign-off extraction

# Extract the final DEF with OpenROAD's extractor
# The router's own extraction, which the stock report reads, came out 11% higher in capacitance than sign-off's and
# read setup 8.7 ps worse on the same path (run r49). The SPEF serves every corner, as the rules have one model.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final_rcx.spef
exec openroad -exit -no_init [file join [file dirname [info script]] extract.tcl] \
    > $::env(LOG_DIR)/6_extract.log 2>@1
puts "final_timing: [exec grep RCX-0045 $::env(LOG_DIR)/6_extract.log]"

# Read it for each corner
foreach scene [sta::scenes] { read_spef -corner [$scene name] $::env(EXTRACT_SPEF) }

# Pick the port delays' reference pins again on the extracted tree
# The stage's SDC keeps the registers that stood nearest the mean clock arrival on the tree's estimates, whereas
# sign-off picks them on its extraction. The shift paths are then freed again.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] shift_timing.tcl]

# Drop the hold margin that the repairs keep at the SRAM clock pins
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] \
    -filter "direction == input && is_clock"]
unset_clock_uncertainty -hold $sram_clocks

# Report again
report_metrics 6 "finish"

# Compare the port registers with the mean clock arrival
source [file join [file dirname [info script]] report_port_clocks.tcl]
