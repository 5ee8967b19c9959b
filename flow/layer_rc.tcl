# NLF wire estimates fitted to the routed extraction

# Scale the platform's layer values to sign-off's extraction
# On the routed layout of run r49 the global-route estimate with the platform's values read 16.4% more capacitance
# and 6.2% more resistance on signal nets than the extraction that sign-off times, and 12.7 ps less setup slack at
# the slow corner on the same netlist. Every layer is scaled alike.
set_layer_rc -layer M1 -resistance 6.6306e-02 -capacitance 1.0000e-10
set_layer_rc -layer M2 -resistance 4.3532e-02 -capacitance 1.5854e-01
set_layer_rc -layer M3 -resistance 3.4204e-02 -capacitance 1.3226e-01
set_layer_rc -layer M4 -resistance 1.9123e-02 -capacitance 1.6274e-01
set_layer_rc -layer M5 -resistance 1.8174e-02 -capacitance 1.4742e-01
set_layer_rc -layer M6 -resistance 1.1169e-02 -capacitance 1.5133e-01
set_layer_rc -layer M7 -resistance 1.1800e-02 -capacitance 1.2631e-01

# Scale the placement estimate of signal wires
# The placement estimate read 17.6% more capacitance and 9.5% less resistance than the same extraction.
set_wire_rc -signal -resistance 3.5707e-02 -capacitance 1.4738e-01
