# NLF clock tree setup

# Fit the wire estimates to the routed extraction
source [file join [file dirname [info script]] layer_rc.tcl]

# Price clock wires as M5, where the tree is routed, in place of the platform's average layer
set_wire_rc -clock -layer M5

# Time the shift paths while the tree is built, as after it
source [file join [file dirname [info script]] shift_timing.tcl]
