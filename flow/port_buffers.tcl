# NLF input port buffers

# Buffer each data input whose net has more than one load, or one load that is no buffer or inverter
# The placement's own port buffering passes over inputs held by case analysis, so scan_en, whose enable tree the
# scan stitch has just built, gets its buffer here. The clock inputs are left to the clock tree's root buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {$dbu / 2}]
set added 0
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
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_$label -net_name port_$label]
    puts "port_buffers: $name had [llength $loads] loads, now [get_full_name $buffer] ($::env(PORT_BUFFER_CELL)) drives them"
    incr added
}
puts "port_buffers: $added added"
