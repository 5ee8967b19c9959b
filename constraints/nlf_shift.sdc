# NLF scan shift mode

# Clocks
# Both clock pins are driven from one tester clock in phase, so paths between them are timed as synchronous.
set shift_period 10000
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# Hold the shift enable high, so that every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]
set_load 10 [get_ports out_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set outside_budget [expr {0.4 * $shift_period}]

# Ports on core_clk
set core_in [get_ports {in_valid in_last in_data[*] out_ready scan_en scan_in[*]}]
set core_out [get_ports {in_ready out_valid out_last out_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $outside_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $outside_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Ports on cfg_clk
set cfg_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set cfg_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max $outside_budget $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max $outside_budget $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# Resets
# core_rst_n clears the first two synchronizer stages asynchronously and is released through them, so only its
# wire is bounded, to the share of the period that the other ports get.
set_max_delay -ignore_clock_latency $outside_budget -from [get_ports core_rst_n]
# The release of core_rst_n is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is handled like core_rst_n in its own domain.
set_max_delay -ignore_clock_latency $outside_budget -from [get_ports cfg_rst_n]
# The release of cfg_rst_n is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]
