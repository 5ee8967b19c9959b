# NLF hold buffer census

source $::env(SCRIPTS_DIR)/load.tcl
set report_lines {}

proc say {text} {
    upvar #0 report_lines report_lines
    puts "hold_buffers: $text"
    lappend report_lines $text
}

proc finish {code} {
    upvar #0 report_lines report_lines
    set file [open $::env(HOLD_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
    exit $code
}

proc fail {text} {
    say "FAIL $text"
    finish 1
}

proc hold_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# Name the buffers that the repair after the clock tree inserted
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
set tree_stage [dict create]
foreach name [hold_names] { dict set tree_stage $name 1 }
ord::clear

# Load the final database in the repair's own timing view
# The final SDC is the one the repair wrote: functional constraints with the shift enable free, hold checked
# between the clocks, and the extra hold uncertainty at the SRAM clock pins.
load_design 6_final.odb 6_final.sdc
read_spef $results/6_final.spef
set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set holds [hold_names]
say "database $results/6_final.odb with 6_final.sdc and 6_final.spef"
if {![sta::crpr_enabled]} { fail "clock reconvergence pessimism removal is off in the census's timer" }
say "clock reconvergence pessimism removal on"
say "[llength $holds] hold buffers, [dict size $tree_stage] of them from the repair after the clock tree,\
    [expr {[llength $holds] - [dict size $tree_stage]}] from the repair after global routing"
if {![llength $holds]} { fail "no instance named hold<N> in the final database" }

# Check the count against the repair's own log lines
# Each stage repairs hold more than once, and its later setup passes can remove some of those buffers again, so the
# database may hold fewer than the logs count but never more.
# The speed grade's setup repair at placement can add a few hold buffers too (one in run r30); they stand in the
# database after the clock tree, so they count with the tree's. Only the placement log may have none.
set logged [dict create]
foreach stem {3_4_place_resized 4_1_cts 5_1_grt} {
    set log_file [file join $::env(HOLD_LOGS) $stem.log]
    if {![file exists $log_file]} { fail "no log $log_file" }
    set text [read [open $log_file]]
    set counts [regexp -all -inline {Inserted (\d+) hold buffers} $text]
    if {![llength $counts] && $stem ne "3_4_place_resized"} { fail "no hold buffer count in $log_file" }
    set total 0
    foreach {line count} $counts { incr total $count }
    dict set logged $stem $total
}
set place_logged [dict get $logged 3_4_place_resized]
if {$place_logged} { say "the placement's repair log counts $place_logged, counted with the clock tree's" }
set tree_logged [expr {$place_logged + [dict get $logged 4_1_cts]}]
set route_logged [dict get $logged 5_1_grt]
set route_count [expr {[llength $holds] - [dict size $tree_stage]}]
if {[dict size $tree_stage] > $tree_logged || $route_count > $route_logged} {
    fail "the database holds more hold buffers than the logs count: $tree_logged after the clock tree,\
        $route_logged after global routing"
}
say "the repair logs count $tree_logged after the clock tree and $route_logged after global routing,\
    [expr {$tree_logged + $route_logged - [llength $holds]}] of them removed again by later repair"

# Early and late latency of the rising clock edge at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc clock_pin {inst} {
    lindex [get_pins -of_objects $inst -filter "direction == input && is_clock"] 0
}

proc is_sram {inst} {
    string match fakeram_* [get_property $inst ref_name]
}

# Mean latency of a clock at its registers, which the port delays count from
proc mean_latency {clock scene} {
    upvar #0 mean_cache mean_cache
    if {![info exists mean_cache($clock,$scene)]} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[is_sram [$pin instance]]} continue
            lassign [clock_arrival $pin $scene] early late
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
        set mean_cache($clock,$scene) [expr {$sum / $count}]
    }
    return $mean_cache($clock,$scene)
}

# Nearest clock gate above a clock pin, or the clock port for a free branch
proc clock_gate_above {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return "" }
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} { return [get_full_name $port] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { return "" }
        set inst [$driver instance]
        if {[string match ICG* [get_property $inst ref_name]]} { return [get_full_name $inst] }
        set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
}

proc endpoint_group {name} {
    set name [string map {\\ ""} $name]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    set parts [split $name .]
    if {[llength $parts] == 1} { return "top level" }
    join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}

proc tally {key} {
    upvar #0 census census
    expr {[dict exists $census $key] ? [dict get $census $key] : 0}
}

# Classify each buffer by the worst hold path through it
set scenes [lmap item [sta::scenes] { $item name }]
set census [dict create]
set groups [dict create]
set done 0
foreach name $holds {
    set through [get_pins $name/A]
    set worst ""
    foreach scene $scenes {
        set found [find_timing_paths -path_delay min -through $through -scenes $scene -group_path_count 1]
        if {![llength $found]} continue
        set path [lindex $found 0]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $path $slack $scene] }
    }
    incr done
    if {$done % 1000 == 0} { puts "hold_buffers: $done of [llength $holds] buffers traced" }
    if {$worst eq ""} {
        dict incr census "no timed path"
        continue
    }
    lassign $worst path slack scene
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set start_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
    set end_port [expr {[llength [get_ports -quiet [get_full_name $end]]] > 0}]
    set start_inst [expr {$start_port ? "" : [$start instance]}]
    set end_inst [expr {$end_port ? "" : [$end instance]}]

    # Pick the class
    if {!$end_port && [is_sram $end_inst]} {
        set class "SRAM input"
    } elseif {$start_clock ne $end_clock} {
        set class "between cfg_clk and core_clk"
    } elseif {$start_port || $end_port} {
        set class "port path"
    } elseif {[is_sram $start_inst]} {
        set class "SRAM output to read register"
    } elseif {[get_name $end] eq "SI"} {
        set class "scan path in one clock"
    } else {
        set class "functional path in one clock"
    }

    # Sum the delay of the hold buffers on the path
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name [get_property $point pin]]]} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        }
        set previous $arrival
    }

    # Split the clock skew into the tree's own and the derates
    # A port launches at the mean latency of its clock, as its delay counts from there.
    if {$start_port} {
        set launch_early [get_property [lindex [get_property $path points] 0] arrival]
        set launch_mid [mean_latency $start_clock $scene]
        set launch_gate [get_full_name $start]
    } else {
        lassign [clock_arrival [clock_pin $start_inst] $scene] launch_early launch_late
        set launch_mid [expr {($launch_early + $launch_late) / 2}]
        set launch_gate [clock_gate_above [clock_pin $start_inst]]
    }
    set capture_late [expr {[$path target_clk_delay] * 1e12}]
    if {$end_port} {
        set capture_mid [mean_latency $end_clock $scene]
        set capture_gate [get_full_name $end]
    } else {
        lassign [clock_arrival [clock_pin $end_inst] $scene] capture_early capture_late
        set capture_mid [expr {($capture_early + $capture_late) / 2}]
        set capture_gate [clock_gate_above [clock_pin $end_inst]]
    }
    set crpr [expr {[$path check_crpr] * 1e12}]
    set tree_skew [expr {$capture_mid - $launch_mid}]
    set clock_skew [expr {$capture_late - $launch_early - $crpr}]

    # Test whether the path would meet the margin without its buffers if the skew were gone
    set bare_slack [expr {$slack - $buffer_delay}]
    set short [expr {$bare_slack < $margin}]
    set by_tree [expr {$short && $bare_slack + max(0.0, $tree_skew) >= $margin}]
    set by_clock [expr {$short && $bare_slack + max(0.0, $clock_skew) >= $margin}]

    dict incr census $class
    dict incr census "$class|by tree" $by_tree
    dict incr census "$class|by clock" $by_clock
    dict incr census "$class|scene $scene"
    dict incr census "$class|gates [expr {$launch_gate eq $capture_gate ? {same} : {other}}]"
    dict incr census "$class|stage [expr {[dict exists $tree_stage $name] ? {tree} : {route}}]"
    dict set census "$class|endpoints" [get_full_name $end] 1
    dict lappend census "$class|tree skew" $tree_skew
    dict lappend census "$class|clock skew" $clock_skew
    set group [expr {$end_port ? "output ports" : [endpoint_group [get_full_name $end_inst]]}]
    dict incr groups "$class|$group"
}

# Report the classes
proc median {values} {
    set values [lsort -real $values]
    if {![llength $values]} { return 0.0 }
    lindex $values [expr {[llength $values] / 2}]
}

set classes {"SRAM input" "between cfg_clk and core_clk" "port path" "SRAM output to read register"
    "scan path in one clock" "functional path in one clock"}
set total [llength $holds]
say ""
say [format "%-30s %7s %6s %6s %6s %6s %5s %6s %6s %6s %7s %7s" class buffers share ends tree route fast \
    gates2 "skew" "clock" "by skew" "by clk"]
set counted 0
set by_tree 0
set by_clock 0
foreach class $classes {
    set number [tally $class]
    incr counted $number
    incr by_tree [tally "$class|by tree"]
    incr by_clock [tally "$class|by clock"]
    if {!$number} {
        say [format "%-30s %7d %5.1f%%" $class 0 0.0]
        continue
    }
    say [format "%-30s %7d %5.1f%% %6d %6d %6d %5d %6d %6.1f %6.1f %7d %7d" $class $number \
        [expr {100.0 * $number / $total}] [dict size [dict get $census "$class|endpoints"]] \
        [tally "$class|stage tree"] [tally "$class|stage route"] [tally "$class|scene fast"] \
        [tally "$class|gates other"] \
        [median [dict get $census "$class|tree skew"]] [median [dict get $census "$class|clock skew"]] \
        [tally "$class|by tree"] [tally "$class|by clock"]]
}
set untimed [tally "no timed path"]
if {$untimed} {
    incr counted $untimed
    say [format "%-30s %7d %5.1f%%" "no timed path through it" $untimed [expr {100.0 * $untimed / $total}]]
}
if {$counted != $total} { fail "classified $counted of $total buffers" }
say ""
say "Each buffer is classed by the worst hold path through it, over the scenes [join $scenes {, }]. ends counts"
say "the distinct endpoints, tree and route the buffers from the repair after the clock tree and after global"
say "routing, fast the paths worst at the fast scene, gates2 the paths whose launch and capture registers sit"
say "under different clock gates (or a port). skew is the median of the capture register's latency minus the"
say "launch register's, each the mean of early and late, and clock the same with the derates and CRPR, as the"
say "hold check sees it. A port launches at the mean latency of its clock. \"by skew\" counts buffers on paths"
say "whose slack without their hold buffers is under the $margin ps repair margin and would reach it without"
say "the skew, \"by clk\" the same without the clock term."
say [format "Buffers that the tree's skew alone called for: %d of %d (%.1f%%)" $by_tree $total \
    [expr {100.0 * $by_tree / $total}]]
say [format "Buffers that the skew and the derates on the clock paths called for: %d of %d (%.1f%%)" $by_clock \
    $total [expr {100.0 * $by_clock / $total}]]

# Report the endpoint groups of each class
say ""
foreach class $classes {
    set rows {}
    dict for {key count} $groups {
        lassign [split $key |] group_class group
        if {$group_class eq $class} { lappend rows [list $group $count] }
    }
    if {![llength $rows]} continue
    say "$class, by endpoint group:"
    foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 11] {
        say [format "  %-50s %6d" {*}$row]
    }
    if {[llength $rows] > 12} { say "  ([expr {[llength $rows] - 12}] smaller groups)" }
}
say "HOLD BUFFERS DONE"
finish 0
