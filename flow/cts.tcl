# NLF timing repair after the clock tree

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no clock arrival at $pin" }
    list $early $late
}

# Mean latency of a clock at its registers, each the mean of early and late arrival
proc mean_latency {clock scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lassign [clock_arrival $pin $scene] early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    expr {$sum / $count}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc is_gate {iterm} {
    string match ICG* [[[$iterm getInst] getMaster] getName]
}

estimate_parasitics -placement
set block [ord::get_db_block]

# Stop if clock reconvergence pessimism removal is off, because every hold repair below counts on it
if {![sta::crpr_enabled]} { error "cts: clock reconvergence pessimism removal is off" }
set scenes [lmap item [sta::scenes] { $item name }]
set slow [lindex $scenes 0]
set fast [lindex $scenes end]
set tree_cell [lindex $::env(CTS_BUF_LIST) 0]

# Delay cfg_clk to the latency of core_clk
# In shift both clock pins are driven in phase, so every path between the two clocks has a hold check. The cfg_clk
# tree alone is about 200 ps shorter than the core_clk tree, which took about 450 hold buffers on the register
# port's crossing paths in run r06b. Tree buffers are chained at the cfg_clk pin until the two means meet.
set core_latency [mean_latency core_clk $slow]
set cfg_latency [mean_latency cfg_clk $slow]
set cfg_net [get_nets -of_objects [get_ports cfg_clk]]
set step 0.0
set chain 0
while {$cfg_latency + $step / 2 < $core_latency} {
    insert_buffer -net $cfg_net -buffer_cell $tree_cell -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    estimate_parasitics -placement
    set latency [mean_latency cfg_clk $slow]
    set step [expr {$latency - $cfg_latency}]
    set cfg_latency $latency
    incr chain
    if {$step <= 0 || $chain > 40} { error "cts: cfg_clk delay chain stopped at $chain cells, step $step ps" }
}
puts [format "cts: cfg_clk delayed by %d cells of %s, mean latency %.1f ps against %.1f ps of core_clk (%s)" \
    $chain $tree_cell $cfg_latency $core_latency $slow]

# Clock the SRAMs ahead of their registers
# Every macro input needs 50 ps of hold, which took about 1,700 hold buffers in run r06b, while the paths into the
# macros had over 80 ps of setup slack and those out of them over 300 ps. Each macro's clock gate is therefore fed by
# a tree buffer of its own, which is moved up the gate's branch one net at a time, to the driver of that net, until
# the gate's clock pin is sram_lead earlier at the fast corner. It never takes a net driven by another clock gate,
# whose weak output would slow the whole unit behind it. The buffer keeps the long wire to the gate off the tree's
# own nets, which would otherwise slow every register below them.
set sram_lead 40.0
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue

    # Find the macro's own clock gate
    set gate [[driver_of [[$macro findITerm clk] getNet]] getInst]
    while {![string match ICG* [[$gate getMaster] getName]] && [$gate findITerm A] ne "NULL"} {
        set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} { error "cts: [$macro getName] has no clock gate of its own" }
    set gate_pin [get_pins "[$gate getName]/CLK"]
    set start [lindex [clock_arrival $gate_pin $fast] 1]

    # Feed the gate from a buffer at its present driver
    lassign [[[driver_of [[$gate findITerm CLK] getNet]] getInst] getLocation] x y
    set buffer [insert_buffer -load_pins $gate_pin -buffer_cell $tree_cell -buffer_name sram_clock \
        -net_name sram_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set buffer [$block findInst [get_full_name $buffer]]
    set buffer_input [$buffer findITerm A]
    estimate_parasitics -placement
    set lead [expr {$start - [lindex [clock_arrival $gate_pin $fast] 1]}]

    # Move the buffer up the branch
    set moves 0
    while {$lead < $sram_lead} {
        set driver [driver_of [$buffer_input getNet]]
        if {$driver eq "" || [is_gate $driver]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set above_driver [driver_of $above]
        if {$above_driver eq "" || [is_gate $above_driver]} break
        $buffer_input disconnect
        $buffer_input connect $above
        lassign [[$above_driver getInst] getLocation] x y
        $buffer setLocation $x $y
        estimate_parasitics -placement
        set lead [expr {$start - [lindex [clock_arrival $gate_pin $fast] 1]}]
        incr moves
    }
    puts [format "cts: %s clock gate fed %d nets higher, %.1f ps earlier (%s)" [$macro getName] $moves $lead $fast]
}

# Stitch the scan chains again along the built tree
# The chains were stitched by location before the tree existed, so most hops joined flops under different clock
# gates. The clock pessimism that CRPR cannot remove on such a hop took most of the hold buffers (2,468 of 3,858 in
# the baseline of run r50). Flops under one clock net now follow each other, so their hold check shares the whole
# tree.
source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement
puts [format "cts: core_clk mean latency %.1f ps before the SRAM clock buffers, %.1f ps after (%s)" $core_latency \
    [mean_latency core_clk $slow] $slow]

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the shift paths along with the functional ones
source [file join [file dirname [info script]] shift_timing.tcl]

# Keep 10 ps more hold in hand at the SRAMs
# Their inputs need 50 ps of hold and reach the pins on M4 in the macro channels, where the routed wires came out
# up to 11 ps faster at sign-off than on global routes. A pin's uncertainty replaces the clock's 8 ps. The same
# margin everywhere cost several thousand more hold buffers, most of them on the scan chains.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] \
    -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 18 $sram_clocks

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
source [file join [file dirname [info script]] report_port_clocks.tcl]
