# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# MODE
# Chains shift with scan_en high. scan_en is left free, so its change before and after each capture
# is timed at the shift clock from the port to every SE pin. The capture paths are timed here too, at
# 10 ns, and at speed in the functional mode.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {req_* rmw_* ret_* rsp_* csr_* scan_* rst_n cfg_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# atomic request
set_input_delay {*}$clk_outside -max 4000 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$clk_outside -max 4000 [get_ports req_credit]
set_output_delay {*}$clk_outside -min 0 [get_ports req_credit]

# RMW request
set_output_delay {*}$clk_outside -max 4000 [get_ports {rmw_valid rmw_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rmw_valid rmw_data[*]}]
set_input_delay {*}$clk_outside -max 4000 [get_ports rmw_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rmw_ready]

# RMW return
set_input_delay {*}$clk_outside -max 4000 [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {ret_valid ret_data[*]}]

# atomic response
set_output_delay {*}$clk_outside -max 4000 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$clk_outside -max 4000 [get_ports rsp_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rsp_ready]

# register port
set_input_delay {*}$cfg_outside -max 4000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {csr_ack csr_rdata[*]}]

# scan, chains 0 to 6 on clk and chain 7 on cfg_clk
set_input_delay {*}$clk_outside -max 4000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Each crossing passes a two-flop synchroniser, or carries data that a
# toggle handshake holds stable for two destination cycles, so the path is bounded to one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Same bound from cfg_clk to clk (merge enables, counter request and its held index).
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# RESETS
# The resets get a launching clock only so that the bounds below apply to them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# rst_n asserts the reset synchronisers asynchronously and is released through them, so its wire is bounded only.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronised, so removal at the synchronisers has no clock relation to keep.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n works as rst_n does, in the cfg_clk domain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The release is resynchronised, so removal at the synchronisers has no clock relation to keep.
set_false_path -hold -from [get_ports cfg_rst_n]
