# NLF speed grade: setup repair at placement, after the placement's design repair
#
# The placement's design repair fixes slew, capacitance and fan-out only, so the placed timing is that of the
# synthesized sizes on placed wires. In run r26 it read -110.9 ps at SS with ideal clocks: the worst paths were
# seven-level register-port, framer and packer paths of x1 cells driving long wires, not the lane broadcasts that
# the RTL had already fixed. Gate sizing and buffering mend such paths, so the speed grade repairs setup here,
# with the ideal clocks of placement, and the clock tree starts from a placement near its period. Hold is left to
# the repair after the clock tree, which sees the built tree. The script then removes the density cap that
# flow/band_density_p8.tcl made for global placement.

estimate_parasitics -placement
puts "place_repair: before setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup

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
