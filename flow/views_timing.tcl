# NLF timing view of one mode at one corner

# Read the final database with this corner's libraries alone
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# Constrain the mode on the built tree
# The SDC here has no set_driving_cell, because the model would count the clock port's driving cell into every arc.
set ::clock_tree_built 1
source $::env(VIEWS_MODEL_SDC)

# Time the block as the sign-off timer does
source $::env(VIEWS_TIMER_SETUP)

# Find the ports under a bound that ignores clock latency, with the clock slew at the register of each
# Their arcs come from models with ideal clocks below. A port with paths both under such a bound and outside it
# fits neither model, so it stops the view.
set bounded {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set input [expr {[get_property $port direction] eq "input"}]
    set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay max \
        -group_path_count 100 -endpoint_path_count 100]
    set kinds [lsort -unique [lmap end $ends { $end is_path_delay }]]
    if {$kinds eq {0 1}} { error "views_timing: [get_full_name $port] has paths both under a bound and outside it" }
    if {$kinds ne {1}} continue
    set end [lindex $ends 0]
    set clock [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
    set register [get_cells -of_objects [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]]
    set pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
    if {$clock eq "" || [llength $pin] != 1} {
        error "views_timing: the bound of [get_full_name $port] meets no register"
    }
    set slews [lmap side {max_rise max_fall min_rise min_fall} { get_property $pin slew_$side }]
    lappend bounded [list [get_full_name $port] [get_name $clock] $slews]
}
if {![llength $bounded]} { error "views_timing: no port under a bound, where the resets have one" }

# Write the model
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set library [file rootname [file tail $::env(VIEWS_LIB)]]
set raw $::env(VIEWS_LIB).raw
write_timing_model -library_name $library -cell_name $::env(VIEWS_CELL) $raw

# Write the model again with scan_en free, for its own arcs
# The shift SDC holds scan_en at 1, which leaves the pin without arcs. The integrator times the enable against both
# clocks, so its arcs are taken from this model and every other arc stays as the shift SDC means it.
set free {}
if {$mode eq "shift"} {
    set free $::env(VIEWS_LIB).free
    unset_case_analysis [get_ports scan_en]
    write_timing_model -library_name $library -cell_name $::env(VIEWS_CELL) $free
    set_case_analysis 1 [get_ports scan_en]
}

# Write the model again with ideal clocks for each port under a bound
# The resets and the crossing bounds are set_max_delay -ignore_clock_latency. Their arcs must then hold the wire,
# the register and the recovery time alone, without the clock latency inside the block, or the bound reads the
# latency as slack or as delay. An ideal clock has no slew, though, which put the recovery time and the clock to
# output delay off by up to 4.9 ps at SS, so each model gives the clock the slew at that port's register.
unset_propagated_clock [all_clocks]
set ideals {}
foreach entry $bounded {
    lassign $entry name clock slews
    foreach side {{-max -rise} {-max -fall} {-min -rise} {-min -fall}} slew $slews {
        set_clock_transition {*}$side $slew [get_clocks $clock]
    }
    set ideal $::env(VIEWS_LIB).ideal[llength $ideals]
    write_timing_model -library_name $library -cell_name $::env(VIEWS_CELL) $ideal
    lappend ideals $ideal
    puts "views_timing: $name with $clock at [format %.1f [lindex $slews 0]] ps slew"
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Index range of a group, from its head to its closing brace
proc group_range {text head} {
    set start [string first $head $text]
    if {$start < 0} { error "views_timing: no group $head" }
    set depth 0
    for {set at [expr {$start + [string length $head] - 1}]} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $at] } }
        }
    }
    error "views_timing: group $head has no end"
}

# Put the pins of another model into the text, with their own table templates renamed by prefix
proc take_pins {text other prefix pins} {
    set templates {}
    foreach pin $pins {
        lassign [group_range $other "pin(\"$pin\") \{"] start end
        set group [string range $other $start $end]
        foreach {match number} [regexp -all -inline {template_(\d+)\)} $group] {
            if {$number ni $templates} { lappend templates $number }
        }
        set group [regsub -all {template_(\d+)\)} $group "${prefix}_template_\\1)"]
        lassign [group_range $text "pin(\"$pin\") \{"] start end
        set text [string replace $text $start $end $group]
    }
    set definitions ""
    foreach number $templates {
        lassign [group_range $other "lu_table_template(template_$number) \{"] start end
        append definitions [regsub {template_} [string range $other $start $end] "${prefix}_template_"] "\n  "
    }
    set first [string first "lu_table_template(" $text]
    return [string range $text 0 [expr {$first - 1}]]$definitions[string range $text $first end]
}

# Take each bounded port from its ideal model, and scan_en from the free one
set text [read_file $raw]
foreach entry $bounded ideal $ideals {
    set text [take_pins $text [read_file $ideal] [string trimleft [file extension $ideal] .] [list [lindex $entry 0]]]
}
puts "views_timing: [join [lmap entry $bounded { lindex $entry 0 }] {, }] arcs without the clock latency"
if {$free ne ""} {
    set text [take_pins $text [read_file $free] free scan_en]
    puts "views_timing: scan_en arcs with scan_en free"
}

# Replace the writer's comment lines by the generator's
# Each arc stands twice: plain with the late delays, and under sdf_cond "1'b1" with the early ones.
set out [open $::env(VIEWS_LIB) w]
puts $out "/* Generated by 'make views' from the final database, $mode mode at $corner (flow/views_timing.tcl); do not edit. */"
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue
    puts $out $line
}
close $out
file delete $raw {*}$ideals {*}$free
puts "views_timing: wrote $::env(VIEWS_LIB)"
