# NLF floorplan and scan check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set config_file [file join [file dirname [info script]] config.mk]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    incr failures
    puts "check_floorplan: FAIL $text"
}

proc pass {text} {
    puts "check_floorplan: ok   $text"
}

# Read the views and the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Read the flow settings that the check holds the layout to
set config [read [open $config_file]]
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![regexp -line "^export $name = (\\S+)\$" $config -> value]} {
        error "check_floorplan: $name is not set in $config_file"
    }
    set setting($name) $value
}
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]

# Check the routing layer limit
if {$setting(MAX_ROUTING_LAYER) eq "M7"} {
    pass "MAX_ROUTING_LAYER is M7"
} else {
    fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName], above M7"
                incr high_pins
            }
        }
    }
}
if {$high_pins == 0} { pass "no signal pin above M7" }

# Check utilization: cells, taps and macros over the core, within a band around 62%
set cell_area 0.0
set macros {}
set flops 0
set scan_flops 0
set lockups 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match DLL* $name]} {
        incr lockups
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
        incr flops
        if {[string match SDFH* $name]} {
            incr scan_flops
        } else {
            lappend other_flops "[$inst getName] ($name)"
        }
    }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization >= 58.0 && $utilization <= 68.0} {
    pass [format "utilization %.1f%% within 58 to 68%%" $utilization]
} else {
    fail [format "utilization %.1f%% outside 58 to 68%%" $utilization]
}

# Check the macros: count, orientation, placement grid, west clearance and keep-outs
if {[llength $macros] != 12} { fail "[llength $macros] macros placed, not 12" }
set bad_macros 0
set north_row_east [$core xMin]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is oriented [$inst getOrient], not R0 or MY"
        incr bad_macros
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
        incr bad_macros
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        fail "$name is off the placement grid"
        incr bad_macros
    }
    if {[$box xMin] - [$core xMin] < 10 * $dbu} {
        fail "$name stands less than 10 um from the west edge"
        incr bad_macros
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set north_row_east [expr {max($north_row_east, [$box xMax])}]
    }
}
if {$bad_macros == 0} { pass "[llength $macros] macros R0 or MY, fixed, on the grid, 10 um off the west edge" }

# Check the pin channels: each macro's pin edge (east for MY, west for R0) faces open core for the channel width
set channel [dict create fakeram_256x128 10.0 fakeram_256x64 7.0]
set bad_channels 0
foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set open [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_east && [$other_box xMin] >= [$box xMax]} {
            set open [expr {min($open, [$other_box xMin] - [$box xMax])}]
        } elseif {!$facing_east && [$other_box xMax] <= [$box xMin]} {
            set open [expr {min($open, [$box xMin] - [$other_box xMax])}]
        }
    }
    if {$open < [dict get $channel $master] * $dbu - 1} {
        fail [format "[$inst getName] has %.2f um in front of its pins, under %.0f um" [expr {double($open) / $dbu}] \
            [dict get $channel $master]]
        incr bad_channels
    }
}
if {$bad_channels == 0} { pass "every macro's pin edge faces a channel of at least 10 um (tile) or 7 um (256x64)" }

# Check that no macro overlaps another and no cell enters a macro keep-out
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] <= $x0 || [$obox xMin] >= $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1} continue
        if {[[$other getMaster] isBlock]} {
            set ibox [$inst getBBox]
            if {[$obox xMax] <= [$ibox xMin] || [$obox xMin] >= [$ibox xMax] || [$obox yMax] <= [$ibox yMin] || [$obox yMin] >= [$ibox yMax]} continue
            fail "[$other getName] overlaps [$inst getName]"
        } else {
            fail "[$other getName] lies in the keep-out of [$inst getName]"
        }
        incr intruders
    }
}
if {$intruders == 0} { pass "no macro overlap, no cell in a macro keep-out" }

# Check the pin sides: in_ west, out_ east, the rest north, east of the macro row
set misplaced 0
set sides [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side south
    }
    if {[string match in_* $name]} {
        set wanted west
    } elseif {[string match out_* $name]} {
        set wanted east
    } else {
        set wanted north
    }
    if {$side ne $wanted} {
        fail "pin $name on the $side edge, not $wanted"
        incr misplaced
    } elseif {$side eq "north" && [$box xMin] < $north_row_east} {
        fail "pin $name on the north edge above the macro row"
        incr misplaced
    } else {
        dict incr sides $side
    }
}
if {$misplaced == 0} {
    pass "pins by prefix: [dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north"
}

# Check the supplies: every power and ground pin of every instance is on a supply net of its kind
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
            if {$floating < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
            incr floating
        }
    }
}
if {$floating == 0} {
    pass "every supply pin is on a supply net"
} else {
    fail "$floating supply pins are not on a supply net"
}

# Check that every macro lies inside the core
set outside 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
        incr outside
    }
}
if {$outside == 0} { pass "every macro lies inside the core" }

# Check the scan flops: every flop is a scan flop but the four reset synchronizer flops
set synchronizers [llength [lsearch -all $other_flops *DFFASRHQN*]]
if {$flops == 0} {
    fail "no flops found"
} elseif {[llength $other_flops] == 4 && $synchronizers == 4} {
    pass "$scan_flops of $flops flops are scan flops, the other 4 are the reset synchronizers"
} else {
    fail "[llength $other_flops] of $flops flops are not scan flops: [lrange $other_flops 0 9]"
}

# Check the chains: each scan_in reaches a scan input and each scan_out comes from a scan flop or lockup
# latch, through port buffers only
proc through_buffers {net direction} {
    set seen {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set buffer [expr {[regexp {^(BUF|HB)} [$master getName]]}]
            if {$direction eq "load" && [$iterm isInputSignal]} {
                if {!$buffer} { lappend seen [[$iterm getMTerm] getName] ; continue }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
                if {!$buffer} { return [$master getName] }
                foreach in [[$iterm getInst] getITerms] {
                    if {[$in isInputSignal]} { set next [$in getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return $seen
}
set bad_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        incr bad_chains
        continue
    }
    if {"SI" ni [through_buffers [$in_term getNet] load]} {
        fail "scan_in\[$chain\] reaches no scan input"
        incr bad_chains
    }
    set driver [through_buffers [$out_term getNet] driver]
    if {![string match {SDFH*} $driver] && ![string match {DLL*} $driver]} {
        fail "scan_out\[$chain\] is driven by {$driver}, not by a scan flop or lockup latch"
        incr bad_chains
    }
}
if {$bad_chains == 0} { pass "16 chains from scan_in to scan_out, $lockups lockup latches" }

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
