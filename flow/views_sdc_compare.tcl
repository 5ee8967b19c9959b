# NLF port slack under one SDC at one corner

# Read the final netlist with its parasitics
foreach lef $::env(COMPARE_LEFS) { read_lef $lef }
source [file join [file dirname [info script]] views_liberty.tcl]
read_open_gates_liberty $::env(COMPARE_LIBS) [file join [file dirname $::env(COMPARE_SLACKS)] liberty]
read_verilog $::env(FINAL_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(FINAL_SPEF)

# Take the SDC on the built tree, as sign-off does
set ::clock_tree_built 1
source $::env(COMPARE_SDC)

# Write each port's worst setup and hold slack, then the count as an end mark
set ports [concat [all_inputs] [all_outputs]]
set out [open $::env(COMPARE_SLACKS) w]
foreach port $ports {
    puts $out [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
puts $out [list end [llength $ports]]
close $out
puts "views_sdc_compare: [llength $ports] ports in $::env(COMPARE_SLACKS)"
