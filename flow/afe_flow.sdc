source constraints/afe_func.sdc

# scan_en stays free in the flow, so the shift paths from each QN to the next SI get hold repair.
unset_case_analysis [get_ports scan_en]

# Both signed-off modes hold scan_en constant, so no setup path starts at it. Timed at the flow's
# 1.25 ns, its buffer tree and the scan enables of the cfg_clk registers would take setup repair away
# from the functional paths. Its hold paths stay timed.
set_false_path -setup -from [get_ports scan_en]
