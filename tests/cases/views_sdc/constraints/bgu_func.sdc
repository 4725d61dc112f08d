# CLOCKS
create_clock -name clk -period 938 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {entry_tvalid mem_rdata[*] bev_ready reg_req rst_n}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_load 4 [get_ports {entry_tready bev_valid reg_ack}]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]
set_input_delay {*}$clk_outside -max 420 [get_ports {entry_tvalid mem_rdata[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {entry_tvalid mem_rdata[*]}]
set_output_delay {*}$clk_outside -max 420 [get_ports entry_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports entry_tready]
set_input_delay {*}$clk_outside -max 375 [get_ports bev_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports bev_ready]
set_output_delay {*}$clk_outside -max 375 [get_ports bev_valid]
set_output_delay {*}$clk_outside -min 0 [get_ports bev_valid]
set_input_delay {*}$reg_clk_outside -max 2500 [get_ports reg_req]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports reg_req]
set_output_delay {*}$reg_clk_outside -max 2500 [get_ports reg_ack]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports reg_ack]

# ASYNCHRONOUS RESET
# The pin is released through a synchronizer, so its path is bounded by one clk period and has no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# REG_CLK AND CLK CROSSING
# The clocks are asynchronous and the crossing ends in a synchronizer, so it has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
