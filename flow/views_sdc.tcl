# NLF hand-off constraints of one mode and corner

# Read the final layout at one corner
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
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
