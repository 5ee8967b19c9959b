# NLF input port buffers

# Buffer each data input whose net has more than one load, or one load that is no buffer or inverter
# The placement's own port buffering passes over inputs held by case analysis, so scan_en, whose enable tree the
# scan stitch has just built, gets its buffer here. The clock inputs are left to the clock tree's root buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_core [$block getCoreArea]
set ::port_margin [expr {$dbu / 2}]
set added 0

# Find the point just inside the core level with a pin, in database units
proc pin_point {bterm} {
    set core $::port_core
    set margin $::port_margin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

foreach name [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    }

    # Place the buffer just inside the core, level with the pin
    lassign [pin_point $bterm] x y
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_$label -net_name port_$label]
    puts "port_buffers: $name had [llength $loads] loads, now [get_full_name $buffer] ($::env(PORT_BUFFER_CELL)) drives them"
    incr added
}
puts "port_buffers: $added added"

# Keep every port buffer beside its pin, and its input net as it is
# The timing-driven global placement had moved the placement's own port buffers up to 63 um inward, and the later
# repairs rebuffered the scan_en net ahead of its buffer, which the buffer removal of the resizer then took out.
# Each buffer goes back to its pin, for the detailed placement to legalize, and the net from the pin is set
# dont_touch, so that repairs buffer only behind it.
set kept 0
foreach name [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} { error "port_buffers: $name drives [llength $loads] pins after buffering" }
    set inst [[lindex $loads 0] getInst]
    lassign [pin_point $bterm] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
    incr kept
}
puts "port_buffers: $kept port buffers moved to their pins, their input nets set dont_touch"

