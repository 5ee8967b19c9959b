# NLF scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

source [file join [file dirname [info script]] scan_procs.tcl]

# Collect the scan flops by clock and find the synchronizer stages
set flops [scan_flops $block]
set total [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops cfg_clk]]}]
puts "scan_stitch: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops cfg_clk]] cfg_clk scan flops"
find_synchronizers $flops
puts "scan_stitch: [llength $::scan_first_stages] synchronizer first stages, [array size ::scan_second_stage] of them with a second stage"

# Order each clock's flops in a serpentine over bands about one flop pitch high, south to north
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $total)}]
set band [expr {max(1, round($pitch / $row_height)) * $row_height}]
puts [format "scan_stitch: serpentine bands of %.2f um" [expr {double($band) / $dbu}]]
set order {}
foreach clock {core_clk cfg_clk} {
    set points {}
    foreach inst [dict get $flops $clock] {
        if {[info exists ::scan_follows($inst)]} continue
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend points [list $row $key $inst]
    }
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        set inst [lindex $point 2]
        lappend order $inst
        if {[info exists ::scan_second_stage($inst)]} { lappend order $::scan_second_stage($inst) }
    }
}

# Start and end every chain on the flop nearest its scan pins, and cut the rest of the order between them
pick_chain_ends $block $flops $chain_count
set chains [cut_chains $order $total $chain_count]

# Take the tie cell off a port net, so that the chain can drive it
proc untie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        $iterm disconnect
        set others 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { incr others }
        }
        if {$others == 0} { odb::dbInst_destroy $inst }
    }
}

# Stitch each chain from its scan_in buffer to its scan_out buffer
set ::scan_lockup_master $lockup_master
set ::scan_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$core yMax] - $row_height}]

    # Buffer the scan input
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    place_cell $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin_y
    set previous [link_chain $block $chain $members $previous]

    # Buffer the scan output in place of its tie
    set out_net [$out_port getNet]
    untie $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_cell $buffer $pin_x $pin_y
}

# Remove the nets that held the scan inputs until now
foreach net [$block getNets] {
    if {[string match *_scan_hold [$net getName]] && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
global_connect

# Write the chain order for the shift simulation
set order_file [write_chain_order $chains]
set lengths [lmap members $chains { llength $members }]
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $::scan_lockups lockup latch"
puts "scan_stitch: chain order written to $order_file"

# Split any net of the scan enable tree that drives more than 64 pins
# The placer's buffering of scan_en usually stays within 64 pins a net, but not always. The east half of the
# loads moves to a new buffer of the same cell beside them, so that the shift-mode slew stays bounded.
set enable_limit 64
proc enable_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend nets {*}[enable_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}
set splits 0
foreach net [enable_nets [[$block findBTerm scan_en] getNet]] {
    set loads {}
    set driver_master $buffer_master
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_master [[$iterm getInst] getMaster]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $enable_limit} continue
    if {![regexp {^BUF} [$driver_master getName]]} { set driver_master $buffer_master }
    set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    incr splits
    set name "scan_en_split_$splits"
    set split_net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block $driver_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $split_net
        incr sum_x $x
        incr sum_y $y
    }
    place_cell $buffer [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
}
global_connect
puts "scan_stitch: $splits scan_en nets over $enable_limit pins split"

# Report the scan enable tree
proc enable_tree {net level} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr ::scan_enable_buffers
            enable_tree [[$inst findITerm Y] getNet] [expr {$level + 1}]
        }
    }
    set ::scan_enable_fanout [expr {max($::scan_enable_fanout, $loads)}]
    set ::scan_enable_levels [expr {max($::scan_enable_levels, $level)}]
}
set ::scan_enable_buffers 0
set ::scan_enable_fanout 0
set ::scan_enable_levels 0
enable_tree [[$block findBTerm scan_en] getNet] 0
puts "scan_stitch: scan_en tree of $::scan_enable_buffers buffers and inverters, $::scan_enable_levels levels, fanout up to $::scan_enable_fanout"
if {$::scan_enable_fanout > $enable_limit} {
    error "scan_stitch: a scan_en net drives $::scan_enable_fanout pins, over $enable_limit"
}
