# Deva-BGU

Deva-BGU is the bird's-eye-view gather unit of a driver-assist SoC. It takes a
stream of 64-bit gather entries, fetches the 8 x 8-pixel INT8 feature tiles they
name over a 256-bit AXI4 read port, computes bilinear taps in four gather lanes
and sends one 256-bit beat of INT8 results per BEV grid cell over valid/ready. It
is built as one flat ASAP7 hard macro, `bgu`, at 1,066 MHz (0.938 ns) with ten
kit SRAM macros.

![Routed layout of run 22, cells coloured by unit (flow/layout_image.py)](runs/layout_routed.png)

The block has been taken from RTL to GDS and through whole sign-off runs in
both modes at every corner, most recently by `make signoff` from a clean
checkout (run 22). It is not signed off, and release 1.0 has not been cut. On run
22's final database sign-off read SIGNOFF FAIL, 22 checks passed. One check
fails on the design: the port registers of `clk` spread 51.0 ps about the mean
arrival at SS against 46.9 ps. The other failure was a stale pending row for the
hold miss that the ECO mended, and that row is gone. The bench run of a dense
chunk after a short one misses the rate (37.7 cycles x lanes against 32), a limit
of the required ROB organisation that one RTL change narrowed but did not close.
Both stand in `signoff/pending`.

## Targets and measured results

Layout, timing and power figures are from run 22 of `runs/runs.rst`: `make
signoff` from a clean checkout of commit 1bd0bc4, with the default settings, and
`signoff run signoff/bgu.toml` on its final database after the ECO, with extracted
parasitics, 5% OCV and the specification's uncertainty (`runs/signoff.csv`).
Figures marked "router's database" come from the final stage and sign-off run by
hand on the database before the ECO, while the ECO routed. SRAM timing and power
rest on typical-only views and are estimates. Figures marked run 18 come from
run 18 (commit 82aea95), where run 22 has not repeated them.

| target | specification | measured | state |
|---|---|---|---|
| throughput, cycles per entry x lanes | at most 32 | 32.0 on workload, uneven, sparse, one_per_cell and grouped_empty; 37.7 on alternating | open, listed miss |
| bench runs on RTL and netlists | all pass | 15 of 16 bench items on RTL; gate-level 22 of 24, all but alternating, on the synthesized and final netlists (run 22); 22 of 22 without alternating (run 22, router's database) | open, alternating |
| line and branch coverage | 90% each | 100% and 99.1% (bench without alternating, run 22, router's database) | met, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (bench without alternating, run 22, router's database) | met, in CI |
| setup slack, func and shift | not negative | +23.9 ps at SS (run 22; +2.5 ps on the router's database) | met |
| hold slack, func and shift | not negative | +3.4 ps (run 22; -16.2 ps at SS on `scan_in[1]` on the router's database, mended by the ECO's hold buffer) | met |
| port buffers | a cell between each port and its logic | passed (run 22; `scan_in[1]` failed on the router's database) | met |
| port registers around the mean arrival | 5% of the period or 30 ps | 51.0 ps at SS (limit 46.9), 50 of 683 registers over (run 22); 41.9 ps in run 18 | open |
| clock pin slew at TT | at most 60 ps | passed (run 22); 32.6 ps in run 18 | met |
| slew, capacitance, fanout | Liberty's limits | no violation (run 22) | met |
| routing, DRC, LVS | no marker | no routing marker; drc and lvs passed (run 22) | met |
| static IR drop per rail, both bump phases | at most 3% | even VDD 1.77%, VSS 2.38% (run 22); odd VDD 2.57%, VSS 1.90% (run 18) | met |
| power on the workload, SS | none set | 89.3 mW (run 22) | recorded |
| starting utilization and die | 53% at 4:1, die at most 30,224 um2 | 53.0% at RTL freeze, core 336.96 x 84.24 um, die 30,223.8 um2 | met, outline frozen |
| cells | about 50,000 placed | 54,020 synthesized; cell area 8,121.8 um2 (run 22) | see doc/plan.rst |
| SLVT share | at most 35% | 10.9% of 57,243 cells (run 22, router's database) | met |
| lane registers in their band | at least 98% | 1,028 of 1,028 after detailed placement and after routing (run 22, router's database) | met |
| scan chains shift on the final netlist | every chain | 4 of 4, 2,852, 2,852, 2,852 and 74 flops (run 22, router's database) | met |
| reset X check on the final netlist | no unknown control output | none, with the kit's cell models (run 22, router's database) | met |
| reset to the handshake outputs | 10 ps of slack for the third-edge promise | +124.4 to +135.3 ps at SS (run 22, router's database) | met |
| hand-off views against the block | every item | every item passes, LEF obstructions over the whole outline (run 22, router's database) | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 22 (clocks, and a stale pending row for hold; alternating open) | open |

## RTL freeze

The RTL was frozen at commit 54beeec, and the outline derived from it is a core
of 336.96 x 84.24 um in a die of 341.28 x 88.56 um (doc/plan.rst, Outline). One
change has been made since, in commit d29b0e7: the ROB hands its buffer to the
next chunk cell by cell, for the rate finding 18 of doc/design_review.rst.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bgu_pkg.sv` sets LANES |
| `sim/` | behavioural models of the three kit SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, hand-worked cases and the tests of the project's own check scripts |
| `constraints/` | one SDC per mode, `func` and `shift`, and the SDC of the timing views |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, placement, clock tree, scan, ECO and view scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, slice bands, macro pin access, reset X check, scan shift, ECO wiring, views) and the `make signoff` driver |
| `signoff/` | the sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the runs table and the record of each run that decided something |

## Tools

The project needs the `signoff` command, the OpenROAD flow scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
the Debian and PyPI packages; the EDA tools are those of the machine. Only
SIGNOFF PASS from `signoff` signs the block off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the reset X check, `signoff run --only lock,design,bench,mutants,coverage` on `signoff/bgu.toml` and on `signoff/bgu_function.toml`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each stage, to GDS at `final`; each stage reruns only when the content of its inputs changes |
| `make views`, `make views-check` | the hand-off views from the final database into `build/views/` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC, doc/integration.rst), and their check against the routed block with a wrapper timed from LEF and Liberty |
| `make signoff` | everything above from the RTL, then `signoff run` (both bump phases), the function checks of `bgu_function.toml` with gate-level simulation, the scan shift and reset X checks, the layout checks on the final database, the views and their check, and the reset-to-port slack; every step runs and a summary follows |
| `make grt`, `make drt-trial` | a trial global route of the placed design and a detailed route of the macro nets |
| `make checks`, `make scan-shift` | the project's own checks and the scan shift on the placed database |
| `make reset-ports` | the slack at SS from the core reset synchronizer to the four handshake outputs, on the final database with the views' parasitics |

`make signoff` from a clean checkout of commit 1bd0bc4 (run 22, 8 threads)
built the block from the RTL to the end of detailed route in 2 h 28 min, 1 h 50
min of it in detailed route. Its ECO then found one setup endpoint under its
5-ps margin and one hold miss on extracted parasitics, made two edits, and
routed every signal net again in 1 h 49 min with no marker. The final stage and
sign-off on the router's database were run by hand beside it: the final stage
took about 15 min, `signoff run` 32 min and the views with their check about 10
min. A clean CI run takes about 19 minutes. Build results go to
`build/`, which is not committed.

`signoff/bgu_function.toml` is `signoff/bgu.toml` with the bench of
`signoff/design_function.json`, which leaves out `test=alternating`. While that
run misses its rate, the sign-off tool runs no gate-level simulation, coverage or
mutants on the full bench, so these are judged on the other eleven runs there.

## Open items

- Hold and port buffer: on the router's database `scan_in[1]` reached the head
  of chain 1 with no cell between and missed hold by 16.2 ps at SS. The ECO saw
  it on extracted parasitics and put a hold buffer there, and the final database
  passes both. The global route stage's repair had not seen it.
  `flow/scan_restitch.tcl` now buffers every scan input that meets its first
  flop directly; that has been run through global route only (run 23).
- Port skew: the port registers of `clk` spread 50.8 ps about the mean arrival at
  SS (limit 46.9) in run 22, against 41.9 ps in run 18 and -12.4 to +18.1 ps on
  the tree stage's estimate. Once routed, the fetch and gather registers are
  clocked 16 to 20 ps later against the mean than the estimate gave (up to 49
  ps). The clock report on the global route's parasitics already reads +48.3
  ps, but the flow judges port skew only at the tree stage.
- Setup margin: +23.9 ps at SS after the ECO, +2.5 ps on the router's database,
  on `mem_rvalid` to `u_fetch/mem_araddr`, port paths that move with the port
  registers' clock. `runs/signoff.csv` now holds run 22's final database.
- ECO: with edits, the detailed router cannot keep the other nets' wires. Run 19
  removed only the six changed nets' wires and still read 698,576 markers at 30%
  of the first pass, so `flow/eco.tcl` routes every signal net again. In run 22
  that took 1 h 49 min and left no marker. A `make signoff` whose ECO has
  edits therefore runs about six hours, by run 22's stage times.
- Rate: `test=alternating` (64-entry chunks of one entry per cell between
  16-entry chunks) measures 9.43 cycles per entry against 8. Writeback must read
  the dense chunk's 64 cells in grid order from one single-port macro, and the
  next dense chunk's first tile names cells over the whole grid. Three attempts
  were made, and none meets the rate: the cell-by-cell ROB handover (commit
  d29b0e7, 9.65 to 9.43) is in the RTL, while cell pairing at 4 lanes (8.44) and
  pairing with release by slot and row (8.22) cost about 11,000 cells and are
  kept as patches (`runs/15_rate_attempts.rst`). A variant with cells in grid
  order measures 8.08 (doc/plan.rst). The run is a listed miss. While it
  misses, the sign-off tool runs no gate-level simulation, coverage or mutants
  on the full bench (pending rows), and these are judged on
  `signoff/bgu_function.toml`.
- LANES is 4, the nearest to the planned 50,000 cells. The requirement's eight
  lane bands become four, one per lane.
- The static drop is judged from feed points that stand for an assumed bump
  array in two phases (doc/integration.rst, Supply). A chip bump map must be
  checked again.
- The SRAMs have typical views only, so every timing and power figure that
  touches them is an estimate. drc ran on the windows that the command draws.

## Mutants

Two mutants of the current draw survive, and no input can reach either: bit 7 of
bucket 7's count in the sorter (a chunk holds at most 121 entries there) and the
gather's entry count in its spill state, which nothing reads there.

A third mutant, drawn before the ROB handover changed, drops the reset of the
ROB's pass pipeline valid bits (`stage_valid`, `stage_end` and `write_valid` in
`bgu_rob`). It is not in the present draw. Applied by hand to the RTL of
49959f8, every bench run passed. It cannot be seen at the ports. The gather
clears `pass_valid` and `pass_end` on the first edge of a core reset, so the pipe
is empty after 7 edges in reset, or 8 with `write_valid`. The internal reset
`core_rst_n` lasts at least 15 `clk` edges: after `rst_n` falls, `core_active`
clears on the first edge and `core_token` on the second, the register front end
needs three `reg_clk` edges (over 10 ns, so at least 10 `clk` edges) to raise
`reset_seen`, and the echo takes two more `clk` edges before `core_active` is
set again. During the reset the stale valid bits reach two kinds of state. Some
is reset with priority in the same process (slot valid bits, occupied counts,
`buffer_full`, `duplicate`). The rest is data without a reset in the design
either (the lane registers, the held half-row, and one ROB row whose valid bit
is clear and which writeback masks). `test=core_reset` resets the core with a
pass in every stage, and its shortest internal reset, from a `rst_n` pulse
shorter than a `clk` cycle, lasts 15 edges.
