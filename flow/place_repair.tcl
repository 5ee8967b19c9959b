# NLF speed grade: setup repair at placement, after the placement's design repair
#
# The placement's design repair fixes slew, capacitance and fan-out only, so the placed timing is that of the
# synthesized sizes on placed wires. In run r26 it read -110.9 ps at SS with ideal clocks: the worst paths were
# seven-level register-port, framer and packer paths of x1 cells driving long wires, not the lane broadcasts that
# the RTL had already fixed. Gate sizing and buffering mend such paths, so the speed grade repairs setup here,
# with the ideal clocks of placement, and the clock tree starts from a placement near its period. Hold is left to
# the repair after the clock tree, which sees the built tree.

estimate_parasitics -placement
puts "place_repair: before setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup
estimate_parasitics -placement
puts "place_repair: after setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
