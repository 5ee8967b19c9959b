# NLF functional mode

# core_clk
set core_period 709
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
set cfg_period 5000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold the shift enable low, so that every flip-flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Input stream
set stream_in [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_outside -max 285 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 285 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Output stream
set stream_out [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_outside -max 355 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 355 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Register port
set csr_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2250 $csr_in
set_input_delay {*}$cfg_outside -min 0 $csr_in
set_output_delay {*}$cfg_outside -max 2250 $csr_out
set_output_delay {*}$cfg_outside -min 0 $csr_out

# Scan ports
# The scan outputs carry data only in shift, yet they keep the budget that the specification's limits give every
# port in this mode too. The top then times them as the block was signed off, with their hold check, whether it
# ties them to pins or to another block's scan inputs. In this mode scan_out[15] is launched by a cfg_clk flop
# and falls under the register-port crossing bound below.
set test_budget [expr {0.4 * $core_period}]
set test_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $test_budget $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# core_rst_n clears the first two synchronizer stages asynchronously and is released through them, so only its
# wire is bounded, to the share of the period that the other ports get.
set_max_delay -ignore_clock_latency [expr {0.4 * $core_period}] -from [get_ports core_rst_n]
# The release of core_rst_n is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is handled like core_rst_n in its own domain.
set_max_delay -ignore_clock_latency [expr {0.4 * $cfg_period}] -from [get_ports cfg_rst_n]
# The release of cfg_rst_n is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register-port crossing
# The request level reaches core_clk through a two-stage synchronizer, and address, write enable and write data
# stay stable while it is high. Bound every cfg_clk to core_clk path to one core_clk period, whatever the latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous and the crossing data is held stable, so no hold check applies.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge level returns through a two-stage synchronizer in cfg_clk, and the read data stays stable while
# it is high. Bound every core_clk to cfg_clk path to one cfg_clk period, whatever the latency.
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous and the crossing data is held stable, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
