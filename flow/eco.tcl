# NLF ECO on the routed database

# Read the routed layout at its three corners
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(ECO_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode with the layout's extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_TIMER_SETUP)
source $::env(ECO_SET_RC)
read_spef $::env(ECO_START_SPEF)

# Vt recovery settings, reported under the ECO's name
source [file join [file dirname [info script]] vt_swap.tcl]
set vt::corners {SS TT FF}
set vt::setup_target $::env(ECO_SETUP_TARGET)
set vt::hold_target $::env(ECO_HOLD_TARGET)
set vt::prefix eco
set report [open $::env(ECO_REPORT) w]
set vt::report $report
interp alias {} say {} vt::say

say "start: [$block getName], [llength [$block getInsts]] instances, [vt::slack_line] ps"
say "start: [vt::start] path ends below $vt::setup_target ps setup or $vt::hold_target ps hold"

# Swap cells one Vt step slower by slack
set resized [vt::recover $::env(ECO_VT_STEPS)]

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
say "end: [llength [$block getInsts]] instances, [vt::slack_line] ps"

write_db $::env(ECO_OUT_ODB)
say "written: $::env(ECO_OUT_ODB)"
close $report
