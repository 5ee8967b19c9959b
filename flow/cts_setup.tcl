# NLF clock tree setup

# Fit the wire estimates and set the cells of the repairs
source [file join [file dirname [info script]] repair_setup.tcl]

# Price clock wires as M5, where the tree is routed, in place of the platform's average layer
set_wire_rc -clock -layer M5

# Time the shift paths while the tree is built, as after it
source [file join [file dirname [info script]] shift_timing.tcl]
