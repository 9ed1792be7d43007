source constraints/afe_func.sdc

# scan_en stays free in the flow, so the shift paths from each QN to the next SI get hold repair.
unset_case_analysis [get_ports scan_en]
