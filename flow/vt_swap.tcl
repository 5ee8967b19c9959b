# NLF Vt recovery procedures

# The flow sources its hooks inside a procedure, so the state lives in this namespace.
namespace eval vt {
    variable corners {}
    variable setup_target 0
    variable hold_target 0
    variable prefix vt
    variable report ""
    variable start_ends {}
    variable slower_cache
    array set slower_cache {}
}

proc vt::say {text} {
    variable prefix
    variable report
    puts "$prefix: $text"
    if {$report ne ""} {
        puts $report $text
        flush $report
    }
}

proc vt::worst_slack {corner delay} {
    variable prefix
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
    if {![llength $ends]} { error "$prefix: no $delay path at $corner" }
    return [lindex [lsort -real [lmap end $ends { get_property $end slack }]] 0]
}

proc vt::slack_line {} {
    variable corners
    set words {}
    foreach delay {max min} {
        foreach corner $corners {
            lappend words [format "%s %s %.2f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [worst_slack $corner $delay]]
        }
    }
    return [join $words ", "]
}

# Path ends below a target, by corner, delay and endpoint
proc vt::tight_ends {} {
    variable corners
    variable setup_target
    variable hold_target
    set ends [dict create]
    foreach delay {max min} {
        set target [expr {$delay eq "max" ? $setup_target : $hold_target}]
        foreach corner $corners {
            foreach end [find_timing_paths -corner $corner -path_delay $delay -slack_max $target \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $end endpoint]]
                dict set ends "$corner $delay $pin" [list [get_property $end slack] $end]
            }
        }
    }
    return $ends
}

# Record the path ends that start below their target, which may stay there
proc vt::start {} {
    variable start_ends
    set start_ends [tight_ends]
    return [dict size $start_ends]
}

# Slower Vt twin of a cell, with the same outline and pin shapes
proc vt::pin_shapes {master} {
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

proc vt::slower {master} {
    variable slower_cache
    set name [$master getName]
    if {[info exists slower_cache($name)]} { return $slower_cache($name) }
    set twin ""
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
        set candidate [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
        set other [[ord::get_db] findMaster $candidate]
        if {$other ne "NULL" && [llength [get_lib_cells -quiet */$candidate]]
                && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
                && [pin_shapes $other] eq [pin_shapes $master]} {
            set twin $candidate
        }
    }
    set slower_cache($name) $twin
    return $twin
}

# Standard cells by Vt flavour, leaving out fill, taps and macros as the Vt mix report does
proc vt::mix_line {} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            error "vt: no Vt flavour in the name of standard cell [$master getName]"
        }
        dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set words [list "$total cells"]
    dict for {flavour count} $counts {
        lappend words [format "%s %d (%.2f%%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
    return [join $words ", "]
}

proc vt::cell_slack {inst} {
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
proc vt::misses {} {
    variable start_ends
    set misses {}
    dict for {key entry} [tight_ends] {
        lassign $entry slack end
        if {[dict exists $start_ends $key] && $slack >= [lindex [dict get $start_ends $key] 0] - 0.01} continue
        lappend misses $end
    }
    return $misses
}

proc vt::path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
    }
    return [lsort -unique $cells]
}

proc vt::path_neighbours {end} {
    set block [ord::get_db_block]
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

# Take back or redo the swaps of names between two prefix lengths
proc vt::move_prefix {names swapped twins from to} {
    if {$to > $from} {
        foreach name [lrange $names $from [expr {$to - 1}]] { replace_cell [get_cells $name] [dict get $swapped $name] }
    } else {
        foreach name [lrange $names $to [expr {$from - 1}]] { replace_cell [get_cells $name] [dict get $twins $name] }
    }
    return $to
}

# Find a swap that no failing path shows, such as one that moves a clock arrival: the shortest prefix of the swaps
# whose take-back clears every miss, found by halving. Every swap is in place again on return.
proc vt::hidden_swap {swapped twins} {
    set names [dict keys $swapped]
    set low 0
    set high [llength $names]
    set undone 0
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        set undone [move_prefix $names $swapped $twins $undone $middle]
        if {[llength [misses]]} { set low $middle } else { set high $middle }
    }
    move_prefix $names $swapped $twins $undone 0
    return [lindex $names [expr {$high - 1}]]
}

# Swap cells one Vt step slower where their slack at every corner exceeds each threshold, then take back the swaps
# on every path that falls below its target. Clock network cells and cells held by dont_touch are left out. Returns
# the names of the swapped cells.
proc vt::recover {thresholds} {
    variable prefix
    set block [ord::get_db_block]

    # Collect the candidates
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

    # Swap and take back, one threshold at a time
    set start_master [dict create]
    set frozen [dict create]
    foreach threshold $thresholds {
        set swapped [dict create]
        set twins [dict create]
        foreach inst $candidates {
            set name [$inst getName]
            if {[dict exists $frozen $name]} continue
            set master [$inst getMaster]
            set twin [slower $master]
            if {$twin eq "" || [cell_slack $inst] < $threshold} continue
            dict set swapped $name [$master getName]
            dict set twins $name $twin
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
            if {![llength $undo] && [dict size $swapped] && $round <= 20} {
                set end [lindex $misses 0]
                set hidden [hidden_swap $swapped $twins]
                say "Vt step at $threshold ps: [llength $misses] path ends miss with no swap on or beside them,\
                    first [get_full_name [get_property $end endpoint]]; taking back $hidden"
                set undo [list $hidden]
            }
            if {![llength $undo]} { set undo [dict keys $swapped] }
            if {![llength $undo]} { error "$prefix: [llength $misses] path ends miss with no swap left to take back" }
            foreach name [lsort -unique $undo] {
                replace_cell [get_cells $name] [dict get $swapped $name]
                dict unset swapped $name
                dict set frozen $name 1
                incr undone
            }
        }
        if {[llength [misses]]} { error "$prefix: path ends still miss after the Vt step at $threshold ps" }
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
    return $resized
}
