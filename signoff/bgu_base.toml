[files]
synth = "build/flow/orfs/results/asap7/bgu/$variant/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/bgu/$variant/6_final.odb"
gds = "build/flow/orfs/results/asap7/bgu/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# PORT DRIVERS AND LOADS
# Clock ports are driven by a BUFx8, the largest driver allowed at a port.
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Other inputs come from a neighbour's BUFx4 port buffer. Outputs see about 4 fF: a port buffer's
# input and up to 20 um of M4 and M5 beyond the edge.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports are idle in func, so they get a tenth of their clock's period outside: 94 ps for chains 0 to 2 on
# clk and 500 ps for chain 3 on reg_clk, as constraints/bgu_func.sdc sets them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Shift mode: the tester gets 4 ns of each 10-ns shift cycle on either side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their func budgets in shift mode, where they are not the ports under test.
[[timing.port]]
name = ["entry_*", "mem_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["bev_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SCAN
# The flow swaps every flop but the synchronizers' first stages and the reset synchronizers' flops to SDFH after
# floorplan, stitches four chains by placement (chains 0 to 2 on clk and chain 3 on reg_clk, so no chain crosses
# a domain) and restitches them by clock leaf after the tree. The clock gates' test input is on scan_enable in
# the RTL already.
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in and stitched by placement after synthesis, and the RTL ties scan_out low"

# CROSSINGS
# The reset bypass in scan_mode takes both pins straight to the registers, so the reset entry holds only in func.
# Shift mode needs no entry of its own, since a mode that only shifts is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held", "u_core_pin_sync.meta", "u_core_pin_sync.held", "u_reg_reset_sync.meta", "u_reg_reset_sync.held", "u_handshake_reset_sync.meta", "u_handshake_reset_sync.held"]
modes = ["func"]
reason = "asynchronous resets, released through bgu_reset_sync in each domain that they reset"

# The core's internal reset, which core_active holds, also clears the second stage of u_req_sync. A request cut by
# it is withdrawn by the front end and raised again once the core is back. The token and the echo are masked by the
# synchronized resets, which assert without a clock edge, so that both are defined at power-on with a clock stopped.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.reset_seen", "u_regs.core_token", "u_regs.cross_ack"]
gated_by = ["u_regs.core_active", "u_handshake_reset_sync.held", "u_reg_reset_sync.held"]
reason = "handshake levels of the register port, each through a two-flop bgu_sync"

# The masks themselves come from the other domain's reset synchronizer, and each reaches only the first stage of
# one bgu_sync.
[[crossing]]
scheme = "reset"
from = ["u_handshake_reset_sync.held", "u_reg_reset_sync.held"]
modes = ["func"]
reason = "synchronized reset levels that mask the token and the echo of the reset handshake at their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_we", "u_regs.cross_addr", "u_regs.cross_wdata"]
reason = "request fields held by reg_clk from before cross_req rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held by clk from before cross_ack rises until the next request"

# NETLIST EXCEPTIONS
[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_araddr[6]", "mem_araddr[7]", "mem_araddr[8]", "mem_araddr[9]", "mem_araddr[10]"]
reason = "every burst is 64 INCR beats of 32 bytes from a 2,048-byte boundary"

[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 29 bits, so bits 31:29 of a write belong to no field"

# POWER
# The feed points stand for a regular 40-um bump array over the block, VDD and VSS in a checkerboard of two rows
# and nine columns. Each 16-um pad feeds every M9 strap of its rail beneath it at three points. The lists are
# printed by flow/bump_points.tcl from the floorplan database.
[power]
corner = "SS"                        # the drop limit holds at 0.63 V, as every other requirement
workload = "test=workload"
from_ns = "steady_from_ns"           # steady state, chunk 2 to the last chunk
to_ns = "steady_to_ns"
