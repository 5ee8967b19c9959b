# NLF clock arrival at one corner

foreach name {CORNER CORNER_LIBS CORNER_NETLIST CORNER_SPEF CORNER_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_corners: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)

# Load one corner only
# Latencies mix when several corners share a session, so each corner gets a session of its own.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CORNER_NETLIST)
link_design nlf
read_spef $::env(CORNER_SPEF)
report_parasitic_annotation

# Read the functional constraints with the clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
puts "clock_corners: $corner, [llength $::env(CORNER_LIBS)] libraries, $::env(CORNER_SPEF)"

# Read the early and late arrival of the rising edge at a pin
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    list $early $late
}

proc span {values} {
    set count [llength $values]
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}] \
        [tcl::mathfunc::max {*}$values] $count
}

# Sort the clock pins of each clock into registers and SRAMs
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "lib_pin_name == clk"]
if {[llength $sram_pins] != 12} {
    puts "clock_corners: FAIL [llength $sram_pins] SRAM clock pins, expected 12"
    exit 1
}
set failed 0
set rows {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend registers $pin
    }
    set macros [lmap pin $sram_pins { expr {[arrival $pin $clock] eq "" ? [continue] : $pin} }]
    if {![llength $registers]} {
        puts "clock_corners: FAIL $clock reaches no register"
        set failed 1
        continue
    }

    # Take the mean of early and late arrival at every pin
    foreach {group label} {registers registers macros SRAMs} {
        set middle {}
        set early {}
        set late {}
        foreach pin [set $group] {
            set times [arrival $pin $clock]
            if {$times eq ""} {
                puts "clock_corners: FAIL no rising $clock arrival at [get_full_name $pin]"
                set failed 1
                continue
            }
            lassign $times first last
            lappend early $first
            lappend late $last
            lappend middle [expr {($first + $last) / 2}]
        }
        if {![llength $middle]} continue
        lassign [span $middle] low average high count
        lappend rows [list $clock $label $count [tcl::mathfunc::min {*}$early] $low $average $high \
            [tcl::mathfunc::max {*}$late]]
        puts [format "clock_corners: %s %s, %d %s clock pins" $corner $clock $count $label]
    }
}

# Report the arrivals in ps
puts ""
puts "clock arrival at $corner (ps), mid is the mean of early and late arrival at a pin"
puts [format "%-8s %-9s %6s %9s %8s %8s %8s %9s %6s" clock pins count "min early" "min mid" "mean mid" "max mid" \
    "max late" skew]
foreach row $rows {
    lassign $row clock group count early low average high late
    puts [format "%-8s %-9s %6d %9.1f %8.1f %8.1f %8.1f %9.1f %6.1f" $clock $group $count $early $low $average \
        $high $late [expr {$high - $low}]]
}
if {$failed} {
    puts "CLOCK CORNERS FAIL"
    exit 1
}
puts "CLOCK CORNERS DONE $corner"
