# CLOCKS
create_clock -name clk -period 938 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Inputs are taken as driven by a neighbour's BUFx4 port buffer, a mid-size driver a block edge usually has.
set data_inputs [get_ports {rst_n reg_rst_n entry_tvalid entry_tdata[*] entry_tlast mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast bev_ready reg_req reg_we reg_addr[*] reg_wdata[*] scan_enable scan_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

# Clock ports are taken as driven by a BUFx8, the largest driver the limits allow at a port.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]

# Outputs see about 4 fF: a neighbour's port buffer input (0.5 fF) and up to 20 um of M4 and M5 beyond the edge.
set_load 4 [get_ports {entry_tready mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready bev_valid bev_data[*] bev_last reg_ack reg_rdata[*] scan_out[*]}]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The three SRAM libraries have only a typical view, so their arcs get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# South edge: entry stream and feature read
set south_inputs [get_ports {entry_tvalid entry_tdata[*] entry_tlast mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast}]
set south_outputs [get_ports {entry_tready mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready}]
set_input_delay {*}$clk_outside -max 420 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs
set_output_delay {*}$clk_outside -max 420 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# North edge: output stream
set north_inputs [get_ports bev_ready]
set north_outputs [get_ports {bev_valid bev_data[*] bev_last}]
set_input_delay {*}$clk_outside -max 375 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 375 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# West edge: register port on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 2500 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 2500 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# West edge: scan chains, idle in this mode
# Chains 0 to 2 shift on clk and chain 3 on reg_clk, and their ends lie anywhere on the die. The ports carry
# no data in this mode, so they get a tenth of their clock's period outside. Shift mode times them fully.
set_input_delay {*}$clk_outside -max 94 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$clk_outside -max 94 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$reg_clk_outside -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg_clk_outside -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[3]}]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain.
# The pin-to-synchronizer path is bounded by one period of that domain's clock. Hold does not apply to an asynchronous assertion.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REG_CLK AND CLK CROSSING
# The clocks are asynchronous. Each crossing ends in a two-flop synchronizer or in a register that the four-phase
# handshake holds stable until it is sampled, so the path is bounded by one clk period and has no hold relation.
set_max_delay 938 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
