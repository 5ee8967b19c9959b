# NLF scan chains along the clock tree

source [file join [file dirname [info script]] scan_procs.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set ::scan_lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Find the net above a clock net in the tree, through a buffer, inverter or clock gate, or "" at the clock port
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set input [[$inst findITerm A] getNet]
        } else {
            error "scan_restitch: clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        return [expr {$input eq "NULL" ? "" : $input}]
    }
    return ""
}

# List the clock nets from a clock net up to its clock port
proc clock_path {net} {
    if {![info exists ::scan_clock_path($net)]} {
        set parent [clock_parent $net]
        set ::scan_clock_path($net) [concat [list $net] [expr {$parent eq "" ? {} : [clock_path $parent]}]]
    }
    return $::scan_clock_path($net)
}

# Count the hops of a chain set by the tree levels between each flop and the branch point of their two clock paths
proc hop_levels {chains} {
    set counts {0 0 0 0}
    foreach members $chains {
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
            set from_path [lreverse [clock_path [[$from findITerm CLK] getNet]]]
            set to_path [lreverse [clock_path [[$to findITerm CLK] getNet]]]
            set common 0
            foreach a $from_path b $to_path {
                if {$a ne $b} break
                incr common
            }
            set levels [expr {min(3, max([llength $from_path], [llength $to_path]) - $common)}]
            lset counts $levels [expr {[lindex $counts $levels] + 1}]
        }
    }
    return $counts
}

# Report the length and the tree levels of a chain set
proc report_chains {label chains dbu} {
    lassign [hop_levels $chains] same one two more
    puts [format "scan_restitch: %s order, %.0f um of hops, %d hops on one clock net, %d branching 1 level up,\
        %d 2 levels up, %d 3 or more" $label [hop_length $chains $dbu] $same $one $two $more]
}

# Collect the scan flops by clock and find the synchronizer stages
set flops [scan_flops $block]
set total [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops cfg_clk]]}]
find_synchronizers $flops
puts "scan_restitch: $total scan flops, [llength $::scan_first_stages] synchronizer first stages"

# Find the flop whose scan input a net reaches, through buffers and lockup latches, or ""
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return $inst }
        if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            return [scan_successor [[$inst findITerm Q] getNet]]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
            set found [scan_successor $output]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Trace the chains from each scan_in buffer, and check that they hold every scan flop once
proc trace_chains {block chain_count total} {
    set chains {}
    set seen 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set buffer [$block findInst "scan_in_buffer_$chain"]
        if {$buffer eq "NULL"} { error "scan_restitch: no scan_in_buffer_$chain" }
        set members {}
        set net [[$buffer findITerm Y] getNet]
        while {[set inst [scan_successor $net]] ne ""} {
            if {[incr seen] > $total} { error "scan_restitch: chain $chain runs in a loop" }
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
        }
        lappend chains $members
    }
    set distinct [llength [lsort -unique [concat {*}$chains]]]
    if {$seen != $total || $distinct != $total} {
        error "scan_restitch: the chains hold $seen flops, $distinct of them distinct, of $total scan flops"
    }
    return $chains
}

# Trace the chains of the placement's stitch
set old_chains [trace_chains $block $chain_count $total]
report_chains placement $old_chains $dbu

# Build the clock tree above the scan flops
# Each clock net is a node, with the flops it clocks and the nets it drives below it. Second synchronizer stages
# stay out, as they follow their first stage.
array unset ::tree_flops
array unset ::tree_children
foreach clock {core_clk cfg_clk} {
    foreach inst [dict get $flops $clock] {
        if {[info exists ::scan_follows($inst)]} continue
        set net [[$inst findITerm CLK] getNet]
        lappend ::tree_flops($net) $inst
        while {[set parent [clock_parent $net]] ne ""} {
            if {[info exists tree_parent($net)]} break
            set tree_parent($net) $parent
            lappend ::tree_children($parent) $net
            set net $parent
        }
        if {$parent eq ""} { set root($clock) $net }
    }
}
puts "scan_restitch: [array size ::tree_flops] clock nets with scan flops, [array size tree_parent] tree nets in all"

# Find the box around the flops below each tree net
proc tree_box {net} {
    set box {}
    foreach inst [expr {[info exists ::tree_flops($net)] ? $::tree_flops($net) : {}}] {
        lassign [$inst getLocation] x y
        set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
            [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
    foreach child [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}] {
        lassign [tree_box $child] x0 y0 x1 y1
        set box [expr {$box eq "" ? [list $x0 $y0 $x1 $y1] : [list [expr {min([lindex $box 0], $x0)}] \
            [expr {min([lindex $box 1], $y0)}] [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]}]
    }
    set ::tree_box($net) $box
    return $box
}
array unset ::tree_box
foreach clock {core_clk cfg_clk} { tree_box $root($clock) }

# Walk the tree depth first, taking the nearest flop or branch next
# Every flop under one clock net is taken before the walk leaves that net, and every branch under one clock gate
# before it leaves the gate. The distance to a branch is the distance to the box around its flops.
proc walk {net} {
    set items {}
    foreach inst [expr {[info exists ::tree_flops($net)] ? $::tree_flops($net) : {}}] {
        lassign [$inst getLocation] x y
        lappend items [list flop $inst $x $y $x $y]
    }
    foreach child [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}] {
        lappend items [list net $child {*}$::tree_box($child)]
    }
    while {[llength $items]} {
        set best -1
        set index 0
        foreach item $items {
            lassign $item kind object x0 y0 x1 y1
            set dx [expr {$::walk_x < $x0 ? $x0 - $::walk_x : ($::walk_x > $x1 ? $::walk_x - $x1 : 0)}]
            set dy [expr {$::walk_y < $y0 ? $y0 - $::walk_y : ($::walk_y > $y1 ? $::walk_y - $y1 : 0)}]
            if {$best < 0 || $dx + $dy < $best_distance} {
                set best $index
                set best_distance [expr {$dx + $dy}]
            }
            incr index
        }
        lassign [lindex $items $best] kind object
        set items [lreplace $items $best $best]
        if {$kind eq "net"} {
            walk $object
            continue
        }
        lappend ::walk_order $object
        if {[info exists ::scan_second_stage($object)]} { lappend ::walk_order $::scan_second_stage($object) }
        lassign [$object getLocation] ::walk_x ::walk_y
    }
}
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set ::walk_x [$pin_box xMin]
set ::walk_y [$pin_box yMin]
set ::walk_order {}
foreach clock {core_clk cfg_clk} { walk $root($clock) }
if {[llength $::walk_order] != $total} {
    error "scan_restitch: the walk took [llength $::walk_order] of $total scan flops"
}

# Cut the walk into chains between the heads and tails nearest the scan pins
pick_chain_ends $block $flops $chain_count
set chains [cut_chains $::walk_order $total $chain_count]

# Remove a net that lost its last load, with the buffers that fed only it
proc prune {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]] || [string match scan_in_buffer_* [$driver getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_pruned
    if {$input ne "NULL"} { prune $input }
}

# Take the old chains apart
# The scan inputs, the lockup latches and the scan output buffers are disconnected, and the buffers that the
# placement's repair put on the old scan hops alone are removed with their nets.
set ::scan_pruned 0
set loose {}
foreach inst [concat {*}[dict values $flops]] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL"} continue
    lappend loose [[$scan_input getNet] getName]
    $scan_input disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} { error "scan_restitch: no scan_out_buffer_$chain" }
    lappend loose [[[$buffer findITerm A] getNet] getName]
    [$buffer findITerm A] disconnect
}
set latches [lmap inst [$block getInsts] { expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]} }]
foreach latch $latches {
    foreach pin {D Q} {
        if {[[$latch findITerm $pin] getNet] ne "NULL"} { lappend loose [[[$latch findITerm $pin] getNet] getName] }
    }
    odb::dbInst_destroy $latch
}
foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { prune $net }
}
puts "scan_restitch: old chains taken apart, [llength $latches] lockup latch and $::scan_pruned buffers removed"

# Stitch each chain from its scan_in buffer to its scan_out buffer
set ::scan_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findNet "scan_lockup_q_$chain"] ne "NULL"} { error "scan_restitch: scan_lockup_q_$chain is still there" }
    set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set previous [link_chain $block $chain [lindex $chains $chain] $previous]
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $previous
}
global_connect

# Keep each lockup latch beside the core_clk flop that it follows
# The tree is built, so the latch joins that flop's leaf clock net as it stands. Placed halfway to the cfg_clk
# flop, it drew a 67 um branch on a gated leaf net, whose slew broke the clock slew limit at TT (run r57).
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set launch ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set launch [$iterm getInst] }
    }
    if {$launch eq ""} { error "scan_restitch: [$inst getName] has no driver on its D" }
    lassign [$launch getLocation] x y
    place_cell $inst $x $y
}

# Check the stitch against the order, and write the order for the shift simulation
if {[trace_chains $block $chain_count $total] ne $chains} { error "scan_restitch: the stitched chains differ from the order" }
set order_file [write_chain_order $chains]
set lengths [lmap members $chains { llength $members }]
puts "scan_restitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $::scan_lockups lockup latch, order written to $order_file"
report_chains "clock tree" $chains $dbu
