# NLF speed grade: setup repair at placement, after the placement's design repair
#
# The placement's design repair fixes slew, capacitance and fan-out only, so the placed timing is that of the
# synthesized sizes on placed wires. In run r26 it read -110.9 ps at SS with ideal clocks: the worst paths were
# seven-level register-port, framer and packer paths of x1 cells driving long wires, not the lane broadcasts that
# the RTL had already fixed. Gate sizing and buffering mend such paths, so the speed grade repairs setup here,
# with the ideal clocks of placement, and the clock tree starts from a placement near its period. Hold is left to
# the repair after the clock tree, which sees the built tree. The script then removes the density cap that
# flow/band_density_p8.tcl made for global placement.

# Whether a port's net is buffered: one buffer or inverter as the input's only load, or as the output's driver
# with the port as its only load
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 0 }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return 0 }
    string match {[BI][UN][FV]*} [[[[lindex $iterms 0] getInst] getMaster] getName]
}

# Note the buffered ports, since the repair may rebuild logic onto a port's net
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[port_buffered $bterm]} { lappend buffered [$bterm getName] }
}

estimate_parasitics -placement
puts "place_repair: before setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup

# Buffer again each port whose buffer the repair took apart
# In the first build with this repair (run r29) it replaced the inverter on out_ready with an OR2x6 and a buffer,
# and sign-off's port_buffers check failed on it.
set rebuffered 0
foreach name $buffered {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[port_buffered $bterm]} continue
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer -net_name port_buffer
    if {![port_buffered $bterm]} { error "place_repair: $name still has no buffer of its own" }
    puts "place_repair: $name buffered again"
    incr rebuffered
}
puts "place_repair: [llength $buffered] buffered ports, $rebuffered buffered again"

# Remove the band's density cap of flow/band_density_p8.tcl, which serves global placement alone
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} { error "place_repair: found $removed soft partial blockages, expected the band's one" }
puts "place_repair: removed the band's density cap"
estimate_parasitics -placement
puts "place_repair: after setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
