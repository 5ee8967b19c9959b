# NLF scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
    if {[info exists ::scan_clock_source($net)]} { return $::scan_clock_source($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            continue
        }
        if {[$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
    set ::scan_clock_source($net) $source
    return $source
}

# Find the register that drives a net, through buffers and inverters
proc driving_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} { return $inst }
        if {[regexp {^(BUF|INV|HB)} [$master getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
            return [driving_register [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Collect the scan flops by clock
set flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not from core_clk or cfg_clk"
    }
    dict lappend flops $clock $inst
    set domain($inst) $clock
}
set total [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops cfg_clk]]}]
puts "scan_stitch: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops cfg_clk]] cfg_clk scan flops"

# Find the synchronizer stages
# A first stage takes its D from a register of the other clock. It is kept directly ahead of its second stage, so
# that its output reaches no other flop and no chain ends on it.
set first_stages {}
foreach inst [concat {*}[dict values $flops]] {
    set source [driving_register [[$inst findITerm D] getNet]]
    if {$source eq "" || ![info exists domain($source)] || $domain($source) eq $domain($inst)} continue
    lappend first_stages $inst
}
foreach inst [concat {*}[dict values $flops]] {
    set source [driving_register [[$inst findITerm D] getNet]]
    if {$source in $first_stages && $domain($source) eq $domain($inst) && ![info exists second_stage($source)]} {
        set second_stage($source) $inst
        set follows($inst) $source
    }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages, [array size second_stage] of them with a second stage"

# Order each clock's flops in a serpentine over bands about one flop pitch high, south to north
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $total)}]
set band [expr {max(1, round($pitch / $row_height)) * $row_height}]
puts [format "scan_stitch: serpentine bands of %.2f um" [expr {double($band) / $dbu}]]
set order {}
foreach clock {core_clk cfg_clk} {
    set points {}
    foreach inst [dict get $flops $clock] {
        if {[info exists follows($inst)]} continue
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend points [list $row $key $inst]
    }
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        set inst [lindex $point 2]
        lappend order $inst
        if {[info exists second_stage($inst)]} { lappend order $second_stage($inst) }
    }
}

# Find the free flop of a clock nearest a scan pin
proc nearest_flop {candidates bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $candidates {
        if {[info exists ::scan_reserved($inst)]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set ::scan_reserved($best) 1
    return $best
}

# Start and end every chain on the flop nearest its scan pins
# The port paths are timed in the functional mode, so the long hops are kept inside the chains. The chain that
# takes the cfg_clk flops ends on one of them.
foreach clock {core_clk cfg_clk} {
    set free($clock) [lmap inst [dict get $flops $clock] {
        expr {$inst in $first_stages || [info exists follows($inst)] ? [continue] : $inst}
    }]
}
set last_chain [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head($chain) [nearest_flop $free(core_clk) [$block findBTerm "scan_in\[$chain\]"]]
    set tail_clock [expr {$chain == $last_chain && [llength $free(cfg_clk)] ? "cfg_clk" : "core_clk"}]
    set tail($chain) [nearest_flop $free($tail_clock) [$block findBTerm "scan_out\[$chain\]"]]
}
set order [lmap inst $order { expr {[info exists ::scan_reserved($inst)] ? [continue] : $inst} }]

# Cut the rest of the order into balanced chains, keeping each synchronizer pair in one chain
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$start + $base + ($chain < $longer ? 1 : 0) - 2}]
    for {set tries 0} {[lindex $order $end-1] in $first_stages} {incr tries} {
        if {$tries > 4} { error "scan_stitch: chain $chain cannot end off a synchronizer first stage" }
        set last [lindex $order $end-1]
        if {[info exists second_stage($last)]} {
            set order [lreplace $order $end-2 $end [lindex $order $end-1] [lindex $order $end] [lindex $order $end-2]]
        } else {
            set order [lreplace $order $end-2 $end-1 [lindex $order $end-1] [lindex $order $end-2]]
        }
    }
    lappend chains [concat $head($chain) [lrange $order $start $end-1] $tail($chain)]
    set start $end
}
if {$start != [llength $order]} { error "scan_stitch: [expr {[llength $order] - $start}] flops left out of the chains" }

# Place a new cell at a point in database units
proc place_cell {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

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
# SDFHx1 has only QN, so each flop inverts the shifted data.
set lockups 0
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
    set previous_inst ""

    foreach inst $members {
        # Put a lockup latch where the chain passes from core_clk to cfg_clk
        if {$previous_inst ne "" && $domain($previous_inst) ne $domain($inst)} {
            if {$domain($previous_inst) ne "core_clk"} { error "scan_stitch: chain $chain passes from cfg_clk to core_clk" }
            incr lockups
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $previous
            lassign [$previous_inst getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            place_cell $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
    }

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

# Write the chain order for the shift simulation, one chain a line from scan_in to scan_out
set order_file [file join $::env(WORK_HOME) nlf_scan_chains.txt]
set out [open $order_file w]
foreach members $chains {
    puts $out [join [lmap inst $members { string map {\\ ""} [$inst getName] }] " "]
}
close $out
set lengths [lmap members $chains { llength $members }]
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latch"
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
