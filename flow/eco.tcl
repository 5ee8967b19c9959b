# NLF ECO on the routed database

# Read the routed layout at its three corners
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(ECO_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode with the layout's extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_TIMER_SETUP)
source $::env(ECO_SET_RC)
read_spef $::env(ECO_START_SPEF)

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

proc worst_slack {corner delay} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
    if {![llength $ends]} { error "eco: no $delay path at $corner" }
    return [lindex [lsort -real [lmap end $ends { get_property $end slack }]] 0]
}

proc slack_line {} {
    set words {}
    foreach delay {max min} {
        foreach corner {SS TT FF} {
            lappend words [format "%s %s %.2f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [worst_slack $corner $delay]]
        }
    }
    return [join $words ", "]
}

# Path ends below a target, by corner, delay and endpoint
proc tight_ends {} {
    set ends [dict create]
    foreach delay {max min} {
        set target [expr {$delay eq "max" ? $::setup_target : $::hold_target}]
        foreach corner {SS TT FF} {
            foreach end [find_timing_paths -corner $corner -path_delay $delay -slack_max $target \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $end endpoint]]
                dict set ends "$corner $delay $pin" [list [get_property $end slack] $end]
            }
        }
    }
    return $ends
}

say "start: [$block getName], [llength [$block getInsts]] instances, [slack_line] ps"
set start_ends [tight_ends]
say "start: [dict size $start_ends] path ends below $setup_target ps setup or $hold_target ps hold"

# Slower Vt twin of a cell, with the same outline and pin shapes
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc slower {master} {
    global db slower_cache
    set name [$master getName]
    if {[info exists slower_cache($name)]} { return $slower_cache($name) }
    set twin ""
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
        set candidate [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
        set other [$db findMaster $candidate]
        if {$other ne "NULL" && [llength [get_lib_cells -quiet */$candidate]]
                && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
                && [pin_shapes $other] eq [pin_shapes $master]} {
            set twin $candidate
        }
    }
    set slower_cache($name) $twin
    return $twin
}

# Leave out the clock network and cells held by dont_touch
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$inst isDoNotTouch]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked || [string match ICG* [$master getName]]} { incr clock_cells; continue }
    lappend candidates $inst
}
say "Vt recovery: [llength $candidates] candidate cells, $clock_cells clock network cells left as they are"

proc cell_slack {inst} {
    set slack 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

# Path ends that fall below their target and below their start
proc misses {} {
    set misses {}
    dict for {key entry} [tight_ends] {
        lassign $entry slack end
        if {[dict exists $::start_ends $key] && $slack >= [lindex [dict get $::start_ends $key] 0] - 0.01} continue
        lappend misses $end
    }
    return $misses
}

proc path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
    }
    return [lsort -unique $cells]
}

proc path_neighbours {end} {
    global block
    set cells {}
    foreach name [path_cells $end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] { lappend cells [[$other getInst] getName] }
        }
    }
    return [lsort -unique $cells]
}

# Swap cells one Vt step slower where their slack exceeds each step's threshold, then take back the swaps on every
# path that falls below its target
set start_master [dict create]
set frozen [dict create]
foreach threshold $::env(ECO_VT_STEPS) {
    set swapped [dict create]
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $frozen $name]} continue
        set master [$inst getMaster]
        set twin [slower $master]
        if {$twin eq "" || [cell_slack $inst] < $threshold} continue
        dict set swapped $name [$master getName]
        if {![dict exists $start_master $name]} { dict set start_master $name [$master getName] }
        replace_cell [get_cells $name] $twin
    }
    set swap_count [dict size $swapped]

    set undone 0
    for {set round 1} {$round <= 30} {incr round} {
        set misses [misses]
        if {![llength $misses]} break
        set undo {}
        foreach end $misses {
            foreach name [path_cells $end] { if {[dict exists $swapped $name]} { lappend undo $name } }
        }
        if {![llength $undo]} {
            foreach end $misses {
                foreach name [path_neighbours $end] { if {[dict exists $swapped $name]} { lappend undo $name } }
            }
        }
        if {![llength $undo]} { set undo [dict keys $swapped] }
        if {![llength $undo]} { error "eco: [llength $misses] path ends miss with no swap left to take back" }
        foreach name [lsort -unique $undo] {
            replace_cell [get_cells $name] [dict get $swapped $name]
            dict unset swapped $name
            dict set frozen $name 1
            incr undone
        }
    }
    if {[llength [misses]]} { error "eco: path ends still miss after the Vt step at $threshold ps" }
    say "Vt step at $threshold ps: $swap_count swapped, $undone taken back, [slack_line] ps"
}

# Count the swaps by Vt, from the start
set moves [dict create]
set resized {}
dict for {name from} $start_master {
    set to [[[$block findInst $name] getMaster] getName]
    if {$to eq $from} continue
    lappend resized $name
    dict incr moves "[regsub {.*_ASAP7_75t_} $from {}] to [regsub {.*_ASAP7_75t_} $to {}]"
}
dict for {move count} $moves { say "Vt recovery: $count cells $move" }
say "Vt recovery: [llength $resized] cells swapped in all"

# Clear the fill, and open an incremental global route for the port buffers
# The Vt swaps above keep every outline and pin shape, so they stay outside the session and keep their wires.
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} { incr fill_count }
}
remove_fillers
say "fill: removed $fill_count fill and decap cells"
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental

# Buffer each data input whose net has more than one load, or one load that is no buffer or inverter
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set core [$block getCoreArea]
set margin [expr {$dbu / 2}]
set port_buffers {}
set changed_nets {}
foreach name [lsort $data_inputs] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load_master [[[lindex $loads 0] getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$load_master getName]] 0]
        if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    }

    # Place the buffer just inside the core, level with the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_port_buf_$label -net_name eco_port_$label]
    set inst [$block findInst [get_full_name $buffer]]
    lappend port_buffers [$inst getName]
    lappend changed_nets [$net getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend changed_nets [[$iterm getNet] getName] }
    }
    say "port buffer: $name had [llength $loads] loads, now [$inst getName] ($::env(ECO_PORT_BUFFER)) drives them"
}
say "port buffers: [llength $port_buffers] added"

# Legalize the new cells with every unchanged cell locked
set free [concat $port_buffers $resized]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $free || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set before [dict create]
foreach name $free {
    set inst [$block findInst $name]
    dict set before $name [$inst getLocation]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set moved {}
dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location && $name ni $port_buffers} { lappend moved $name }
}
say "placement: [llength $held] cells locked, [llength $free] free, [llength $moved] start cells moved"
check_placement

# Route again the nets whose pins changed or moved
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend changed_nets [$net getName] }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
say "routing: [llength $changed_nets] nets to route again: [join [lrange $changed_nets 0 9] { }]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set drc [open $::env(ECO_DRC_REPORT)]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
say "routing: $violations router violations"
if {$violations} { error "eco: the route is not clean" }

# Restore the fill
filler_placement $::env(ECO_FILL_CELLS)
global_connect
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} { incr fill_count }
}
say "fill: placed $fill_count fill and decap cells"
check_placement

# Time the result with new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
say "end: [llength [$block getInsts]] instances, [slack_line] ps"

write_db $::env(ECO_OUT_ODB)
say "written: $::env(ECO_OUT_ODB)"
close $report
