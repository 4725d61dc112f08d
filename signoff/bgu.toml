include = "signoff/bgu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/bgu/base/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/bgu/base/6_final.odb"
gds = "build/flow/orfs/results/asap7/bgu/base/6_final.gds"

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
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in and stitched by placement after synthesis"

# POWER
[power]
workload = "test=workload"
