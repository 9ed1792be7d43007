source constraints/afe_func.sdc

# scan_en stays free in the flow, so the shift paths from each QN to the next SI get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test, where the shift mode gives its tree one 10 ns shift cycle after the
# port's 4 ns. The flow times it to the same bound, not to the functional 1.25 ns, which its tree and
# the scan enables of the cfg_clk registers could never meet. Its hold paths stay timed.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
