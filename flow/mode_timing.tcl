# NLF timing of one mode and corner on the final extraction

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(TIMING_SPEF)

# Read the mode's constraints after the parasitics, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack with their ends
set mode [file rootname [lindex [split [file tail $::env(TIMING_SDC)] _] end]]
foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $end endpoint]]
        }
    }
    if {$worst eq ""} { error "mode_timing: no $check path in $mode" }
    puts [format "mode_timing: %-5s %-4s %-5s %+7.2f ps  %s" $mode $::env(CORNERS) $check $worst $endpoint]
}
