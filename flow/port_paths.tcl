# NLF stream port path slack

source $::env(SCRIPTS_DIR)/load.tcl
set report_lines {}

proc say {text} {
    upvar #0 report_lines report_lines
    puts "port_paths: $text"
    lappend report_lines $text
}

proc finish {code} {
    upvar #0 report_lines report_lines
    set file [open $::env(PORT_PATHS_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
    exit $code
}

proc fail {text} {
    say "FAIL $text"
    finish 1
}

# Load the stage's database, with extracted parasitics after the route and estimated ones before it
set results $::env(RESULTS_DIR)
set stage $::env(PORT_PATHS_STAGE)
foreach file [list $stage.odb $stage.sdc] {
    if {![file exists $results/$file]} { fail "no $results/$file" }
}
load_design $stage.odb $stage.sdc
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    say "database $results/$stage.odb with $stage.spef"
} else {
    estimate_parasitics -placement
    say "database $results/$stage.odb with parasitics estimated from placement"
}

# Report the worst setup and hold path from each stream input
foreach port {in_valid in_last in_data out_ready} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports $port*] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} { fail "no $delay path from $port" }
        set path [lindex $paths 0]
        set slack [format %.1f [get_property $path slack]]
        set end [get_full_name [get_property $path endpoint]]
        say [format "%-9s %-5s %8s ps  to %s" $port [expr {$delay eq "max" ? "setup" : "hold"}] $slack $end]
    }
}
finish 0
