# NLF placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and Vt, leaving out fill, taps and decap
set counts [dict create logic 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 macros 0 taps 0]
set vt_count [dict create R 0 L 0 SL 0]
set vt_area [dict create R 0.0 L 0.0 SL 0.0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr vt_count $vt
        dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[$master isSequential]} {
        dict incr counts flops
        if {[string match SDF* $name]} { dict incr counts scan_flops }
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set standard [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]
set standard_area [expr {[dict get $vt_area R] + [dict get $vt_area L] + [dict get $vt_area SL]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "placed: cells (no fill, taps or decap) $standard"
dict for {kind count} $counts { puts [format "placed:   %-12s %7d" $kind $count] }
foreach vt {SL L R} {
    puts [format "placed: Vt %-2s %6d cells %5.1f%%, area %5.1f%%" $vt [dict get $vt_count $vt] \
        [expr {100.0 * [dict get $vt_count $vt] / $standard}] \
        [expr {100.0 * [dict get $vt_area $vt] / $standard_area}]]
}
puts [format "placed: core %.2f x %.2f um, utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# Report setup at the slow corner with ideal clocks
puts "placed: setup at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
