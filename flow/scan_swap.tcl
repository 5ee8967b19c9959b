# NLF scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every DFFHQNx* for its scan twin SDFHx*, keeping name, place and nets
# The reset synchronizers use DFFASRHQNx1, which has no scan twin and stays out of the chains. Until the chains
# are stitched, each scan input is tied to the flop's own output, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_hold]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

# Join the test enable of every clock gate that synthesis inferred to scan_en
# Synthesis ties those enables low, so that the gated flops would get no shift clock.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr joined
    if {$net ne "NULL" && $net ni $tie_nets} { lappend tie_nets $net }
}

# Remove the tie cells that drove only those enables
foreach net $tie_nets {
    if {[llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Count what is left
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    incr flops
    if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
puts "scan_swap: $swapped flops swapped, $joined clock-gate test enables joined to scan_en"
puts "scan_swap: $scan_flops of $flops flops are scan flops"
