# NLF scan chain procedures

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

# Collect the scan flops of a block by clock, into scan_domain
proc scan_flops {block} {
    array unset ::scan_domain
    set flops [dict create core_clk {} cfg_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue

        # Leave out the spare flops, whose pins stay tied until an ECO uses them
        if {[string match spare_* [$inst getName]]} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {![dict exists $flops $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', not from core_clk or cfg_clk"
        }
        dict lappend flops $clock $inst
        set ::scan_domain($inst) $clock
    }
    return $flops
}

# Find the synchronizer stages, into scan_first_stages, scan_second_stage and scan_follows
# A first stage takes its D from a register of the other clock. It is kept directly ahead of its second stage, so
# that its output reaches no other flop and no chain ends on it.
proc find_synchronizers {flops} {
    set ::scan_first_stages {}
    array unset ::scan_second_stage
    array unset ::scan_follows
    foreach inst [concat {*}[dict values $flops]] {
        set source [driving_register [[$inst findITerm D] getNet]]
        if {$source eq "" || ![info exists ::scan_domain($source)] || $::scan_domain($source) eq $::scan_domain($inst)} {
            continue
        }
        lappend ::scan_first_stages $inst
    }
    foreach inst [concat {*}[dict values $flops]] {
        set source [driving_register [[$inst findITerm D] getNet]]
        if {$source in $::scan_first_stages && $::scan_domain($source) eq $::scan_domain($inst)
            && ![info exists ::scan_second_stage($source)]} {
            set ::scan_second_stage($source) $inst
            set ::scan_follows($inst) $source
        }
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

# Pick the head and tail flop of every chain, nearest its scan pins, into scan_head and scan_tail
# The port paths are timed in the functional mode, so the long hops are kept inside the chains. The chain that
# takes the cfg_clk flops ends on one of them.
proc pick_chain_ends {block flops chain_count} {
    array unset ::scan_reserved
    foreach clock {core_clk cfg_clk} {
        set free($clock) [lmap inst [dict get $flops $clock] {
            expr {$inst in $::scan_first_stages || [info exists ::scan_follows($inst)] ? [continue] : $inst}
        }]
    }
    set last_chain [expr {$chain_count - 1}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set ::scan_head($chain) [nearest_flop $free(core_clk) [$block findBTerm "scan_in\[$chain\]"]]
        set tail_clock [expr {$chain == $last_chain && [llength $free(cfg_clk)] ? "cfg_clk" : "core_clk"}]
        set ::scan_tail($chain) [nearest_flop $free($tail_clock) [$block findBTerm "scan_out\[$chain\]"]]
    }
}

# Cut an order of flops into balanced chains between their heads and tails, keeping each synchronizer pair in one
# chain
proc cut_chains {order total chain_count} {
    set order [lmap inst $order { expr {[info exists ::scan_reserved($inst)] ? [continue] : $inst} }]
    set base [expr {$total / $chain_count}]
    set longer [expr {$total % $chain_count}]
    set start 0
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {$start + $base + ($chain < $longer ? 1 : 0) - 2}]
        for {set tries 0} {[lindex $order $end-1] in $::scan_first_stages} {incr tries} {
            if {$tries > 4} { error "scan: chain $chain cannot end off a synchronizer first stage" }
            set last [lindex $order $end-1]
            if {[info exists ::scan_second_stage($last)]} {
                set order [lreplace $order $end-2 $end [lindex $order $end-1] [lindex $order $end] [lindex $order $end-2]]
            } else {
                set order [lreplace $order $end-2 $end-1 [lindex $order $end-1] [lindex $order $end-2]]
            }
        }
        lappend chains [concat $::scan_head($chain) [lrange $order $start $end-1] $::scan_tail($chain)]
        set start $end
    }
    if {$start != [llength $order]} { error "scan: [expr {[llength $order] - $start}] flops left out of the chains" }
    return $chains
}

# Place a new cell at a point in database units
proc place_cell {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Link the scan inputs of a chain's flops from a net, and return the net of the last flop's output
# SDFHx1 has only QN, so each flop inverts the shifted data. A lockup latch goes where the chain passes from
# core_clk to cfg_clk.
proc link_chain {block chain members previous} {
    set previous_inst ""
    foreach inst $members {
        if {$previous_inst ne "" && $::scan_domain($previous_inst) ne $::scan_domain($inst)} {
            if {$::scan_domain($previous_inst) ne "core_clk"} { error "scan: chain $chain passes from cfg_clk to core_clk" }
            incr ::scan_lockups
            set latch [odb::dbInst_create $block $::scan_lockup_master "scan_lockup_$chain"]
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
    return $previous
}

# Write the chain order for the shift simulation, one chain a line from scan_in to scan_out
proc write_chain_order {chains} {
    set order_file [file join $::env(WORK_HOME) nlf_scan_chains.txt]
    set out [open $order_file w]
    foreach members $chains {
        puts $out [join [lmap inst $members { string map {\\ ""} [$inst getName] }] " "]
    }
    close $out
    return $order_file
}

# Manhattan length in um of the hops between consecutive flops of the chains
proc hop_length {chains dbu} {
    set length 0
    foreach members $chains {
        lassign [[lindex $members 0] getLocation] x0 y0
        foreach inst [lrange $members 1 end] {
            lassign [$inst getLocation] x y
            incr length [expr {abs($x - $x0) + abs($y - $y0)}]
            set x0 $x
            set y0 $y
        }
    }
    expr {double($length) / $dbu}
}
