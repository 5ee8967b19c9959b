# NLF clock report

source $::env(SCRIPTS_DIR)/load.tcl
set report_lines {}

proc say {text} {
    upvar #0 report_lines report_lines
    puts "clock_report: $text"
    lappend report_lines $text
}

proc finish {code} {
    upvar #0 report_lines report_lines
    set file [open $::env(CLOCK_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
    exit $code
}

proc fail {text} {
    say "FAIL $text"
    finish 1
}

# Load the final database with its extracted parasitics
set results $::env(RESULTS_DIR)
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $results/$file]} { fail "no $results/$file" }
}
load_design 6_final.odb 6_final.sdc
read_spef $results/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]
say "database $results/6_final.odb with 6_final.sdc and 6_final.spef, scenes [join $scenes {, }]"

proc microns {value} {
    upvar #0 dbu dbu
    expr {double($value) / $dbu}
}

proc location {inst} {
    lassign [$inst getLocation] x y
    format "(%.1f, %.1f)" [microns $x] [microns $y]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Walk a clock tree from its port, through buffers and clock gates
# Each node keeps its cell level below the port, its gate depth and the gate it sits under.
proc walk {net level depth gate} {
    upvar #0 tree tree
    dict lappend tree nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            dict lappend tree gates [list $inst $level $depth $gate]
            set below [output_net $inst]
            if {$below ne "NULL"} { walk $below [expr {$level + 1}] [expr {$depth + 1}] [$inst getName] }
        } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
            dict lappend tree sinks [list $iterm $level $depth $gate]
        } elseif {[[$inst getMaster] isSequential]} {
            dict lappend tree sinks [list $iterm $level $depth $gate]
        } else {
            dict lappend tree buffers [list $inst $level $depth]
            set below [output_net $inst]
            if {$below ne "NULL"} { walk $below [expr {$level + 1}] $depth $gate }
        }
    }
}

# Read the early and late arrival of the rising edge at a pin
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    list $early $late
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

proc clock_pin {inst} {
    lindex [get_pins -of_objects $inst -filter "direction == input && is_clock"] 0
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    set parts [split $name .]
    if {[llength $parts] == 1} { return "top level" }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} { return [join [lrange $parts 0 1] .] }
    lindex $parts 0
}

set clocks {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clocks [list [get_name $clock] $port [get_property $clock period]]
}
if {![llength $clocks]} { fail "no clock in the SDC" }

set latency_summary {}
foreach entry $clocks {
    lassign $entry clock port period
    say ""
    say "== $clock, period [format %g $period] ps"

    # Report the entry pin
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$block getDieArea]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
        [$box xMin] <= [$die xMin] ? "west" : "east"}]
    say [format "entry pin %s on the %s edge at (%.2f, %.2f) um, %s" $port $edge $x $y [[$box getTechLayer] getName]]

    # Walk the tree
    set tree [dict create nets {} gates {} sinks {} buffers {}]
    walk [$bterm getNet] 0 0 $port
    set registers {}
    set macros {}
    foreach sink [dict get $tree sinks] {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            lappend macros $sink
        } else {
            lappend registers $sink
        }
    }
    set wire 0
    foreach net [dict get $tree nets] {
        if {[$net getWire] ne "NULL"} { incr wire [[$net getWire] getLength] }
    }
    say [format "sinks %d registers and %d SRAM clock pins, %d clock gates, %d buffers, %d nets, %.0f um of wire" \
        [llength $registers] [llength $macros] [llength [dict get $tree gates]] [llength [dict get $tree buffers]] \
        [llength [dict get $tree nets]] [microns $wire]]
    if {![llength $registers]} { fail "$clock reaches no register" }

    # Count the buffer cells
    set cells [dict create]
    foreach buffer [dict get $tree buffers] {
        lassign $buffer inst level depth
        set master [[$inst getMaster] getName]
        dict lappend cells $master $level
    }
    say "buffer cells:"
    foreach master [lsort [dict keys $cells]] {
        set levels [dict get $cells $master]
        say [format "  %-22s %5d  levels %d to %d" $master [llength $levels] \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    }
    set origins [dict create]
    foreach buffer [dict get $tree buffers] {
        regexp {^[A-Za-z_]+} [[lindex $buffer 0] getName] stem
        dict incr origins [string trimright $stem _]
    }
    say "buffers by name: [join [lmap {stem count} $origins { format {%s %d} $stem $count }] {, }]"
    set sink_levels [lmap sink $registers { lindex $sink 1 }]
    say "cell levels from the port to a register: [tcl::mathfunc::min {*}$sink_levels] to\
        [tcl::mathfunc::max {*}$sink_levels]"

    # Read the latency of every register
    set latency [dict create]
    foreach sink $registers {
        lassign $sink iterm level depth gate
        set pin [sta_pin $iterm]
        foreach scene $scenes {
            set times [arrival $pin $scene]
            if {$times eq ""} { fail "no rising clock arrival at [get_full_name $pin] in $scene" }
            dict set latency $scene [$iterm getInst] $times
        }
    }

    # Report latency and skew at the registers
    say "latency at the registers (ps): early and late include the OCV derates, mid is their mean"
    say [format "  %-6s %9s %9s %9s %9s %9s %11s" scene "min early" "max late" "min mid" "mean mid" "max mid" \
        "skew of mid"]
    foreach scene $scenes {
        set early [lmap times [dict values [dict get $latency $scene]] { lindex $times 0 }]
        set late [lmap times [dict values [dict get $latency $scene]] { lindex $times 1 }]
        set middle [lmap times [dict values [dict get $latency $scene]] {
            expr {([lindex $times 0] + [lindex $times 1]) / 2}
        }]
        lassign [span $middle] low average high
        say [format "  %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %11.1f" $scene [tcl::mathfunc::min {*}$early] \
            [tcl::mathfunc::max {*}$late] $low $average $high [expr {$high - $low}]]
        lappend latency_summary [list $clock $scene $average [expr {$high - $low}]]
    }
    say "skew between registers joined by a path (report_clock_skew, with uncertainty and CRPR, gate enables included):"
    foreach check {setup hold} {
        foreach scene $scenes {
            with_output_to_variable text [list report_clock_skew -$check -clocks $clock -scenes $scene -digits 1]
            if {![regexp {([-0-9.]+) (setup|hold) skew} $text -> value]} { fail "no $check skew of $clock in $scene" }
            say [format "  %-5s %-4s %7.1f ps" $check $scene $value]
        }
    }

    # Report latency by gate depth and by unit, at the first scene
    set scene [lindex $scenes 0]
    say "latency by clock gates above the register, $scene, mid (ps):"
    set by_depth [dict create]
    set by_unit [dict create]
    foreach sink $registers {
        lassign $sink iterm level depth gate
        set inst [$iterm getInst]
        lassign [dict get $latency $scene $inst] early late
        dict lappend by_depth $depth [expr {($early + $late) / 2}]
        dict lappend by_unit [unit_of [$inst getName]] [expr {($early + $late) / 2}]
    }
    foreach depth [lsort -integer [dict keys $by_depth]] {
        lassign [span [dict get $by_depth $depth]] low average high
        say [format "  %d gates  %6d registers  %7.1f %7.1f %7.1f" $depth [llength [dict get $by_depth $depth]] \
            $low $average $high]
    }
    say "latency by unit, $scene, mid (ps):"
    foreach unit [lsort [dict keys $by_unit]] {
        lassign [span [dict get $by_unit $unit]] low average high
        say [format "  %-34s %6d registers  %7.1f %7.1f %7.1f" $unit [llength [dict get $by_unit $unit]] \
            $low $average $high]
    }
    say "latency histogram, $scene, mid, 10 ps bins:"
    set bins [dict create]
    foreach times [dict values [dict get $latency $scene]] {
        dict incr bins [expr {int(floor(([lindex $times 0] + [lindex $times 1]) / 20.0)) * 10}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        say [format "  %4d to %4d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
    }

    # Report the clock gates by depth, and each gate that the RTL instantiates
    set gates [dict get $tree gates]
    if {[llength $gates]} {
        say "clock gates by depth:"
        set by_depth [dict create]
        foreach gate $gates {
            lassign $gate inst level depth above
            dict lappend by_depth [expr {$depth + 1}] $gate
        }
        foreach depth [lsort -integer [dict keys $by_depth]] {
            set masters [dict create]
            set levels {}
            foreach gate [dict get $by_depth $depth] {
                dict incr masters [[[lindex $gate 0] getMaster] getName]
                lappend levels [lindex $gate 1]
            }
            say [format "  depth %d  %5d gates at cell levels %d to %d: %s" $depth \
                [llength [dict get $by_depth $depth]] \
                [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
                [join [lmap {master count} $masters { format "%s %d" $master $count }] ", "]]
        }
        set sinks_under [dict create]
        foreach sink [concat $registers $macros] { dict incr sinks_under [lindex $sink 3] }
        say "instantiated clock gates (depth, cell level, place in um, sinks directly below, latency at CLK $scene):"
        foreach gate [lsort -index 0 -command compare_names $gates] {
            lassign $gate inst level depth above
            if {![regexp {u_icg$} [$inst getName]]} continue
            set times [arrival [get_pins "[$inst getName]/CLK"] $scene]
            set inner [regsub {\.u_icg$} [string map {\\ ""} [$inst getName]] ""]
            set count [expr {[dict exists $sinks_under [$inst getName]] ? [dict get $sinks_under [$inst getName]] : 0}]
            foreach other $gates { if {[lindex $other 3] eq [$inst getName]} { incr count } }
            say [format "  %-52s %d %2d %-16s %5d %7.1f" $inner [expr {$depth + 1}] $level [location $inst] $count \
                [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
        }
    }

    # Report the SRAM clock pins against the registers around them
    if {[llength $macros]} {
        say "SRAM clock pins, $scene, mid latency (ps), against the mean of the registers that launch into the macro"
        say "and of the read registers that its output reaches (skew is the macro pin minus the registers), with the"
        say "worst slack into the macro and out of it over every scene:"
        say [format "  %-42s %5s %6s %6s %6s %6s %6s %6s %6s %6s" macro gates clk launch skew read skew \
            "setup" "hold" "setup"]
        say [format "  %-42s %5s %6s %6s %6s %6s %6s %6s %6s %6s" "" "" "" "" "" "" "" "in" "in" "out"]
        foreach sink $macros {
            lassign $sink iterm level depth gate
            set name [[$iterm getInst] getName]
            lassign [arrival [sta_pin $iterm] $scene] early late
            set clock_time [expr {($early + $late) / 2}]
            set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_clock"]
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set launch {}
            foreach path [find_timing_paths -path_delay max -to $inputs -scenes $scene -group_path_count 500 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set start [get_property $path startpoint]
                if {[llength [get_ports -quiet [get_full_name $start]]]} continue
                lassign [arrival [clock_pin [$start instance]] $scene] start_early start_late
                lappend launch [expr {($start_early + $start_late) / 2}]
            }
            set read {}
            foreach path [find_timing_paths -path_delay max -through $outputs -scenes $scene -group_path_count 500 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                lassign [arrival [clock_pin [[get_property $path endpoint] instance]] $scene] end_early end_late
                lappend read [expr {($end_early + $end_late) / 2}]
            }
            set slacks {}
            foreach {delay through} [list max -to min -to max -through] {
                set pins [expr {$through eq "-to" ? $inputs : $outputs}]
                set found [find_timing_paths -path_delay $delay $through $pins -group_path_count 1]
                if {![llength $found]} { fail "no $delay path [string range $through 1 end] $name" }
                lappend slacks [get_property [lindex $found 0] slack]
            }
            if {![llength $launch] || ![llength $read]} { fail "no register path into or out of $name" }
            set launch_time [mean $launch]
            set read_time [mean $read]
            say [format "  %-42s %5d %6.1f %6.1f %+6.1f %6.1f %+6.1f %6.1f %6.1f %6.1f" [string map {\\ ""} $name] \
                $depth $clock_time $launch_time [expr {$clock_time - $launch_time}] $read_time \
                [expr {$clock_time - $read_time}] {*}$slacks]
        }
    }
}

# Summarize
say ""
say "summary (mid latency at the registers, mean and skew, ps):"
foreach row $latency_summary {
    say [format "  %-9s %-5s %7.1f %7.1f" {*}$row]
}
say "CLOCK REPORT DONE"
finish 0
