include = "signoff/bgu.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"                     # the flow's VARIANT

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

# Scan ports are idle in func, so they get a tenth of the clk period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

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
# The flow swaps every flop but the synchronizers' first stages to SDFH after floorplan, and stitches four chains
# by placement: chains 0 to 2 on clk and chain 3 on reg_clk, so no chain crosses a domain. The clock gates' test
# input is on scan_enable in the RTL already.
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
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held", "u_core_pin_sync.meta", "u_core_pin_sync.held", "u_reg_reset_sync.meta", "u_reg_reset_sync.held"]
modes = ["func"]
reason = "asynchronous resets, released through bgu_reset_sync in each domain that they reset"

# The core's internal reset, which core_active holds, also clears the second stage of u_req_sync. A request cut by
# it is withdrawn by the front end and raised again once the core is back.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.reset_seen", "u_regs.core_token", "u_regs.cross_ack"]
gated_by = ["u_regs.core_active"]
reason = "handshake levels of the register port, each through a two-flop bgu_sync"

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
sources.VDD = [
  ["M9", 6.360, 18.28], ["M9", 6.360, 24.28], ["M9", 6.360, 30.28],
  ["M9", 12.760, 18.28], ["M9", 12.760, 24.28], ["M9", 12.760, 30.28],
  ["M9", 19.160, 18.28], ["M9", 19.160, 24.28], ["M9", 19.160, 30.28],
  ["M9", 89.560, 18.28], ["M9", 89.560, 24.28], ["M9", 89.560, 30.28],
  ["M9", 95.960, 18.28], ["M9", 95.960, 24.28], ["M9", 95.960, 30.28],
  ["M9", 166.360, 18.28], ["M9", 166.360, 24.28], ["M9", 166.360, 30.28],
  ["M9", 172.760, 18.28], ["M9", 172.760, 24.28], ["M9", 172.760, 30.28],
  ["M9", 179.160, 18.28], ["M9", 179.160, 24.28], ["M9", 179.160, 30.28],
  ["M9", 249.560, 18.28], ["M9", 249.560, 24.28], ["M9", 249.560, 30.28],
  ["M9", 255.960, 18.28], ["M9", 255.960, 24.28], ["M9", 255.960, 30.28],
  ["M9", 326.360, 18.28], ["M9", 326.360, 24.28], ["M9", 326.360, 30.28],
  ["M9", 332.760, 18.28], ["M9", 332.760, 24.28], ["M9", 332.760, 30.28],
  ["M9", 51.160, 58.28], ["M9", 51.160, 64.28], ["M9", 51.160, 70.28],
  ["M9", 57.560, 58.28], ["M9", 57.560, 64.28], ["M9", 57.560, 70.28],
  ["M9", 127.960, 58.28], ["M9", 127.960, 64.28], ["M9", 127.960, 70.28],
  ["M9", 134.360, 58.28], ["M9", 134.360, 64.28], ["M9", 134.360, 70.28],
  ["M9", 140.760, 58.28], ["M9", 140.760, 64.28], ["M9", 140.760, 70.28],
  ["M9", 211.160, 58.28], ["M9", 211.160, 64.28], ["M9", 211.160, 70.28],
  ["M9", 217.560, 58.28], ["M9", 217.560, 64.28], ["M9", 217.560, 70.28],
  ["M9", 287.960, 58.28], ["M9", 287.960, 64.28], ["M9", 287.960, 70.28],
  ["M9", 294.360, 58.28], ["M9", 294.360, 64.28], ["M9", 294.360, 70.28],
  ["M9", 300.760, 58.28], ["M9", 300.760, 64.28], ["M9", 300.760, 70.28],
]
sources.VSS = [
  ["M9", 47.960, 18.28], ["M9", 47.960, 24.28], ["M9", 47.960, 30.28],
  ["M9", 54.360, 18.28], ["M9", 54.360, 24.28], ["M9", 54.360, 30.28],
  ["M9", 60.760, 18.28], ["M9", 60.760, 24.28], ["M9", 60.760, 30.28],
  ["M9", 131.160, 18.28], ["M9", 131.160, 24.28], ["M9", 131.160, 30.28],
  ["M9", 137.560, 18.28], ["M9", 137.560, 24.28], ["M9", 137.560, 30.28],
  ["M9", 207.960, 18.28], ["M9", 207.960, 24.28], ["M9", 207.960, 30.28],
  ["M9", 214.360, 18.28], ["M9", 214.360, 24.28], ["M9", 214.360, 30.28],
  ["M9", 220.760, 18.28], ["M9", 220.760, 24.28], ["M9", 220.760, 30.28],
  ["M9", 291.160, 18.28], ["M9", 291.160, 24.28], ["M9", 291.160, 30.28],
  ["M9", 297.560, 18.28], ["M9", 297.560, 24.28], ["M9", 297.560, 30.28],
  ["M9", 9.560, 58.28], ["M9", 9.560, 64.28], ["M9", 9.560, 70.28],
  ["M9", 15.960, 58.28], ["M9", 15.960, 64.28], ["M9", 15.960, 70.28],
  ["M9", 86.360, 58.28], ["M9", 86.360, 64.28], ["M9", 86.360, 70.28],
  ["M9", 92.760, 58.28], ["M9", 92.760, 64.28], ["M9", 92.760, 70.28],
  ["M9", 99.160, 58.28], ["M9", 99.160, 64.28], ["M9", 99.160, 70.28],
  ["M9", 169.560, 58.28], ["M9", 169.560, 64.28], ["M9", 169.560, 70.28],
  ["M9", 175.960, 58.28], ["M9", 175.960, 64.28], ["M9", 175.960, 70.28],
  ["M9", 246.360, 58.28], ["M9", 246.360, 64.28], ["M9", 246.360, 70.28],
  ["M9", 252.760, 58.28], ["M9", 252.760, 64.28], ["M9", 252.760, 70.28],
  ["M9", 259.160, 58.28], ["M9", 259.160, 64.28], ["M9", 259.160, 70.28],
  ["M9", 329.560, 58.28], ["M9", 329.560, 64.28], ["M9", 329.560, 70.28],
  ["M9", 335.960, 58.28], ["M9", 335.960, 64.28], ["M9", 335.960, 70.28],
]
