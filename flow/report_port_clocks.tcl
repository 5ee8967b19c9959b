# NLF port register clocks

# Find the registers that a port reaches, or is reached from, through logic
proc port_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set registers {}
    set seen [dict create]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $forward} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                lappend registers $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                if {[$other isOutputSignal] == $forward} { lappend nets [$other getNet] }
            }
        }
    }
    lsort -unique $registers
}

# Read the clock and the mean of early and late arrival at a register clock pin
proc pin_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} { return {} }
    list $clock [expr {($early + $late) / 2}]
}

# Load the mean arrival of the sign-off constraints, which the tree is judged by
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }

# Collect the port registers
set block [ord::get_db_block]
set registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(in_|out_|csr_|scan_in|scan_out)} [$bterm getName]]} continue
    lappend registers {*}[port_registers $bterm]
}
set registers [lsort -unique $registers]
puts "port_clocks: [llength $registers] registers on port paths"

# Compare each with the mean arrival of its clock, at every corner
set limit 30.0
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set worst [dict create]
    foreach inst $registers {
        set pin [get_pins "[$inst getName]/CLK"]
        set found [pin_arrival $pin $corner]
        if {$found eq ""} continue
        lassign $found clock arrival
        if {![dict exists $worst $clock]} {
            dict set worst $clock [list 0.0 "" [mean_clock_arrival $clock $corner] 0]
        }
        lassign [dict get $worst $clock] gap name mean count
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > abs($gap)} {
            set gap $offset
            set name [$inst getName]
        }
        dict set worst $clock [list $gap $name $mean [incr count]]
    }
    dict for {clock figures} $worst {
        lassign $figures gap name mean count
        puts [format "port_clocks: %-5s %-8s mean arrival %6.1f ps, %4d port registers, farthest %+6.1f ps (%s)%s" \
            $corner $clock $mean $count $gap $name [expr {abs($gap) > $limit ? ", over $limit ps" : ""}]]
    }
}
