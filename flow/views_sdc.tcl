# NLF hand-off constraints of one mode and corner

# Read the final layout at one corner
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
source [file join [file dirname [info script]] views_liberty.tcl]
read_open_gates_liberty $::env(VIEWS_LIBS) [file join [file dirname $::env(VIEWS_RESOLVED_SDC)] liberty]
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)

# Resolve the mode's constraints on the built tree, as sign-off does
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
write_sdc -digits 4 $::env(VIEWS_RESOLVED_SDC)
puts "views_sdc: wrote $::env(VIEWS_RESOLVED_SDC)"

# Record the rising-edge arrival at every reference pin, early and late
set text [read [set file [open $::env(VIEWS_RESOLVED_SDC)]]]
close $file
set names {}
foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { lappend names $name }
set out [open $::env(VIEWS_REFERENCES) w]
foreach name [lsort -unique $names] {
    with_output_to_variable report [list report_arrival -digits 4 [get_pins $name]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
        error "views_sdc: no rising arrival at $name"
    }
    puts $out [list $name $clock $early $late]
    puts "views_sdc: reference $name ($clock) early $early late $late"
}
close $out

# List the ports on paths under a crossing bound that ignores clock latency
# The bound drops the reference pin's arrival too, so views_sdc.py gives each such port a bound of its own. Only
# ports whose -max delay has a reference pin are searched, and a path end lives only until the next search.
set text [regsub -all {\\\n\s*} $text " "]
set referenced {}
set pattern {^(set_input_delay|set_output_delay) \S+ -clock \[get_clocks \{([^\}]+)\}\] -max .*-reference_pin .*\[get_ports \{([^\}]+)\}\]$}
foreach {match command clock port} [regexp -all -inline -line -- $pattern $text] {
    dict lappend referenced $command,$clock $port
}

set out [open "[file rootname $::env(VIEWS_REFERENCES)].bounds" w]
set pattern {^set_max_delay -ignore_clock_latency -from \[get_clocks \{([^\}]+)\}\] -to \[get_clocks \{([^\}]+)\}\] }
foreach {match from to} [regexp -all -inline -line -- $pattern $text] {
    set names {}
    if {[dict exists $referenced set_output_delay,$to]} {
        set outputs [dict get $referenced set_output_delay,$to]
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_ports $outputs] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_path_delay]} { lappend names [get_full_name [[$end vertex] pin]] }
        }
    }

    # Search the inputs one by one only where some reach the other clock
    if {[dict exists $referenced set_input_delay,$from]} {
        set inputs [dict get $referenced set_input_delay,$from]
        if {[llength [find_timing_paths -from [get_ports $inputs] -to [get_clocks $to] -path_delay max]]} {
            foreach port $inputs {
                foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $to] -path_delay max] {
                    if {[$end is_path_delay]} { lappend names $port }
                }
            }
        }
    }

    foreach name [lsort -unique $names] {
        puts $out [list $name $from $to]
        puts "views_sdc: $name under the $from to $to bound"
    }
}
close $out
