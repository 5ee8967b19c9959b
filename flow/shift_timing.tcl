# NLF shift paths in the functional timing

# Free the shift enable, so that the scan inputs are timed as well
# The functional constraints hold scan_en at 0, which leaves every SI pin untimed, while sign-off also times the
# shift mode. scan_en itself is static in both modes, so its own paths stay out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Check hold between the two clocks
# In shift both clock pins are driven in phase, so every path between core_clk and cfg_clk has a hold check there.
# The functional constraints drop it, because the clocks are asynchronous in that mode.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
