# Deva-BGU

Deva-BGU is the bird's-eye-view gather unit of a driver-assist SoC. It takes a
stream of 64-bit gather entries, fetches the 8 x 8-pixel INT8 feature tiles they
name over a 256-bit AXI4 read port, computes bilinear taps in four gather lanes
and sends one 256-bit beat of INT8 results per BEV grid cell over valid/ready. It
is built as one flat ASAP7 hard macro, `bgu`, at 1,066 MHz (0.938 ns) with ten
kit SRAM macros.

![Routed layout of run 36, cells coloured by unit (flow/layout_image.py)](runs/layout_routed.png)

The block has been taken from RTL to GDS by `make signoff` from a clean
checkout (run 36) and through a whole sign-off run in both modes at every
corner. It is not signed off. Sign-off read SIGNOFF OPEN on run 36's final
database: 24 checks passed and nothing failed outside `signoff/pending`. The
pending rows are two listed misses of the rate, `test=alternating` (a dense
chunk after a short one, up to 38.5 cycles x lanes against 32) and
`test=short_tiles` (one-entry tiles in a row, 36.7), and the gate-level,
coverage and mutant checks that cannot run on the full bench while they miss.
Release 1.0 was cut from run 25 (see Release 1.0 below), and no release has
been cut from run 36.

## Targets and measured results

Every figure is from run 36 of `runs/runs.rst` unless the row says otherwise:
`make signoff` from a clean checkout of commit a5eefc3 with the default
settings, and `signoff run signoff/bgu.toml` on its final database with
extracted parasitics, 5% OCV and the specification's uncertainty, run again
from commit a4ee9be with the present bench (`runs/signoff.csv`,
runs/21_handshake_and_stop_layout.rst). SRAM timing and power rest on
typical-only views and are estimates.

| target | specification | measured (run 36) | state |
|---|---|---|---|
| throughput, cycles per entry x lanes | at most 32 where tiles average at least 16 entries | 32.0 on workload, uneven, one_per_cell (both series) and grouped_empty; 36.7 on short_tiles; up to 38.5 on alternating over 9,600 draws (38.3 over the bench's 24) | open, two listed misses |
| bench runs on RTL and netlists | all pass | 14 of 16 bench items on RTL; gate-level 20 of 24, all but alternating and short_tiles, on the synthesized and final netlists | open, two rate runs |
| line and branch coverage | 90% each | 100% and 99.1% (bench without the two rate runs) | met, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (bench without the two rate runs) | met, in CI |
| setup slack, func and shift | not negative | +20.8 ps at SS, +165.9 at TT, +230.0 at FF | met |
| hold slack, func and shift | not negative | +10.9 ps at SS, +12.9 at TT, +6.9 at FF | met |
| port buffers | a cell between each port and its logic | passed | met |
| port registers around the mean arrival | 5% of the period or 30 ps | 23.9 ps at SS (limit 46.9), none of 682 over | met |
| clock pin slew at TT | at most 60 ps | 20.2 ps | met |
| slew, capacitance, fanout | Liberty's limits | no violation | met |
| routing, DRC, LVS | no marker | no routing marker; drc and lvs passed | met |
| static IR drop per rail, both bump phases | at most 3% | even VDD 1.78%, VSS 2.40%; odd VDD 2.58%, VSS 1.91% | met |
| power on the workload, SS | none set | 89.3 mW | recorded |
| starting utilization and die | 53% at 4:1, die at most 30,224 um2 | 53.0% at RTL freeze, core 336.96 x 84.24 um, die 30,223.8 um2 | met, outline frozen |
| cells | about 50,000 placed | 54,361 synthesized; 57,569 in the final database; cell area 8,179.4 um2 | see doc/plan.rst |
| SLVT share | at most 35% | 9.8% of 57,569 cells | met |
| lane registers in their band | at least 98% | 1,028 of 1,028 after detailed placement and after routing | met |
| scan chains shift on the final netlist | every chain | 4 of 4, 2,874, 2,874, 2,874 and 76 flops | met |
| reset X check | no unknown control output | none on the RTL and on the final netlist, with the kit's cell models | met |
| reset to the handshake outputs | 10 ps of slack for the third-edge promise | +165.9 to +220.3 ps at SS; simulated with delays at SS and FF, 32 offsets, at least 1,435 ps to spare | met |
| hand-off views against the block | every item | every item passes; the wrapper timed from LEF and Liberty meets every budget | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 passed, open only the rows of the two rate runs | open, listed misses |

## RTL freeze

The RTL was frozen at commit 54beeec, and the outline derived from it is a core
of 336.96 x 84.24 um in a die of 341.28 x 88.56 um (doc/plan.rst, Outline). One
Two changes have been made since. In commit d29b0e7 the ROB hands its buffer to
the next chunk cell by cell, for the rate finding 18 of doc/design_review.rst.
In commit a5eefc3 the reset handshake gets a defined state at power-on and the
sorter refuses the first entry of a chunk on the edge after a STOP, for findings
27 and 28.

## Release 1.0

Release 1.0 is the tag `v1.0`, on the commit that carries this note. Its RTL,
constraints, flow and sign-off configuration are those of commit abc5a2e, from
which run 25 built the block; the commits after it change records and documents
only. Chip integration takes the views that `make views` writes from the final
database (GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist, SPEF
at each corner and the SDC of both modes), the slice placement scripts
`flow/lane_bands.tcl` and `flow/lane_order.tcl` with their check
`scripts/slice_bands.py` (doc/plan.rst, Lane bands), doc/integration.rst and the runs record.

The block is not signed off. Release 1.0 is cut from run 25's whole `signoff
run signoff/bgu.toml`, whose verdict was SIGNOFF OPEN with exactly the four rows
of `signoff/pending`, all one listed miss:

| pending row | why it is open |
|---|---|
| `bgu:bench:run/test=alternating` | a 64-entry chunk of one entry per cell between 16-entry chunks runs at 9.4278 cycles per entry against 8; three attempts did not meet the rate (runs/15_rate_attempts.rst) |
| `bgu:gatesim:*/test=alternating` | the same run misses its rate on the synthesized and final netlists; every other run passes on both |
| `bgu:coverage:run` | cannot run while the rate run fails; 100% of lines and 99.1% of branches on the other eleven runs |
| `bgu:mutants:run` | cannot run while the rate run fails; 30 of 30 and 18 of 20 in control on the other eleven runs |

`signoff run signoff/bgu.toml --release`, which allows nothing open, read
SIGNOFF FAIL on the same database, 25 checks passed and failed exactly bench,
gatesim, coverage and mutants, the four checks of these rows.

Known limits, besides the rate miss: the SRAM views are typical only, so timing
and power through the SRAMs are estimates; the static drop rests on an assumed
bump array that a chip bump map must confirm; LANES is 4, so the requirement's
eight lane bands are four; and an ECO with edits routes every signal net again.

## Since release 1.0

Main carries these changes, from which no release has been cut yet. Run 36
built the block with all of them.

- The reset handshake has a defined state at power-on: while both resets are
  low, `u_handshake_reset_sync` clears it without a `clk` edge, so CORE reads 1
  until `clk` has run and the core has left reset, whatever the flops powered
  up to (doc/integration.rst, Resets). The sorter takes RUNNING as it will be
  after the edge, so no first entry of a chunk is taken on the edge after a
  STOP. The ROB's latency assertions wait out a short reset.
- The bench powers the block on with `clk` stopped in each order of release,
  sweeps a STOP across the cycle in which a chunk buffer frees, measures
  `test=alternating` over 24 draws of its cells and runs `test=short_tiles`
  (runs/20_bench_power_on_stop_rate.rst). `test=sparse` is now the first
  series of `test=one_per_cell`, to keep twelve runs.

- Spare cells (doc/plan.rst, Spare cells): 34 clusters of gates, two scan
  registers, a clock gate and a tie cell each, 578 cells and about 1% of the
  cell area, placed after global placement by `flow/spare_cells.tcl`. The spare
  registers are on the scan chains like every register, clocked from `clk` or
  `reg_clk` ahead of the unit clock gates.
- A metal-programmable revision field: the ID register's version bits come
  from one tie cell each (`rtl/bgu_revision.sv`), kept through the floorplan's
  tie repair, each with its opposite beside it. The value is still 0x01.
- `scripts/spare_cells.py` and `scripts/revision_field.py` check both on the
  placed and final layouts, in `make checks`, CI and `make signoff`.
- The ECO stage routes only the nets whose pins change and holds every other
  net's wiring, and has a metal-only mode (`ECO_MODE=metal`) that takes
  reconnections of spare cells and fails on any added, moved or resized cell
  (runs/17_eco_incremental.rst). On a copy of run 26's routed database two
  slew buffers took 10 minutes, no other net's wiring changed, and sign-off's
  routing and drc passed on the result.
- The global route stage takes the late port registers in name order, and
  takes its port leaf step back where the step leaves a port register further
  from the mean than before (doc/plan.rst, Clock tree and Repeatability). Two
  runs of one commit at 8 threads give the same database through global route
  (run 30) and through detailed route (run 32).
- The ECO stage routes again the nets listed in `flow/eco_reroute.txt`, for
  markers that sign-off finds and the router does not.
- The hand-off SDCs are written by the timer with their reference pins
  resolved and need no sign-off helper (doc/integration.rst).
- `make reset-delay-sim` simulates the reset promise at the handshake outputs
  on the final netlist with delays at SS and FF (doc/design_review.rst,
  finding 21), and `make signoff` runs it.

Run 33, `make signoff` from a clean checkout of commit 6c496f2, was to be the
release run of 1.1 (runs/19_port_leaves_and_release_1_1.rst). Its sign-off
read SIGNOFF FAIL on one check: routing found a corner spacing on M3 between
`net6378` and `u_sorter/_00335_`, which the router's own check had not seen.
Every other check passed, and the open rows were the four of `signoff/pending`.
Setup was +17.2 ps at SS, hold +9.8 ps at FF, port skew 38.0 ps, with 58,055
cells and 89.6 mW. Release 1.1 was therefore not cut, and `v1.1` does not
exist. The ECO stage on main routes that net again (`flow/eco_reroute.txt`).
In run 36's netlist that name belongs to another net, which its ECO routed
again with no effect.
On a copy of run 33's router database (run 35) it routed seven nets, kept
every other net's wiring, and sign-off's routing, drc, slack, electrical and
clocks checks passed on the result. The metal-only mode put a spare buffer
into one net on another copy (run 34), and a scratch sign-off configuration
whose `[frozen]` table keeps the base layers read 0 cells added, removed,
resized or moved, with equiv passing.

Run 36, `make signoff` from a clean checkout of commit a5eefc3, built the block
with the RTL repairs above in 1 h 35 min
(runs/21_handshake_and_stop_layout.rst). Two of its steps failed. Sign-off's
crossings check found the two new masks unlisted, and the reset X check's
reader stopped on a declaration placed after its first use. Commits 9c8ea81 and
a4ee9be mend both without a change of logic. The sign-off run and the reset X
check, run again on run 36's final database from a4ee9be with the present
bench, passed or stayed open only on the pending rows. The flow was not run
again from those commits.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bgu_pkg.sv` sets LANES |
| `sim/` | behavioural models of the three kit SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench, and the gate-level bench of the reset promise |
| `model/` | the Python reference model |
| `tests/` | model tests, hand-worked cases and the tests of the project's own check scripts |
| `constraints/` | one SDC per mode, `func` and `shift`, and the SDC of the timing views |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, placement, clock tree, scan, ECO and view scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, slice bands, spare cells, revision field, macro pin access, reset X check, reset simulation with delays, scan shift, ECO wiring, views) and the `make signoff` driver |
| `signoff/` | the sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the runs table and the record of each run that decided something |

## Tools

The project needs the `signoff` command, the OpenROAD flow scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
the Debian and PyPI packages; the EDA tools are those of the machine. Only
SIGNOFF PASS from `signoff` signs the block off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the reset X check, `signoff run --only lock,design,bench,mutants,coverage` on `signoff/bgu.toml` and on `signoff/bgu_function.toml`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each stage, to GDS at `final`; each stage reruns only when the content of its inputs changes |
| `make views`, `make views-check` | the hand-off views from the final database into `build/views/` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC, doc/integration.rst), and their check against the routed block with a wrapper timed from LEF and Liberty |
| `make signoff` | everything above from the RTL, then `signoff run` (both bump phases), the function checks of `bgu_function.toml` with gate-level simulation, the scan shift and reset X checks, the layout checks on the placed and final databases (spare cells and revision field among them), the views and their check, the reset-to-port slack and the reset simulation with delays; every step runs and a summary follows |
| `make grt`, `make drt-trial` | a trial global route of the placed design and a detailed route of the macro nets |
| `make checks`, `make scan-shift` | the project's own checks and the scan shift on the placed database |
| `make reset-ports` | the slack at SS from the core reset synchronizer to the four handshake outputs, on the final database with the views' parasitics |
| `make reset-delay-sim` | the reset promise at the four handshake outputs, simulated on the final netlist with delays at SS and FF, `rst_n` falling at 32 offsets across a `clk` period |
| `make eco ECO_MODE=metal ECO_EDITS=FILE` | a metal-only ECO on the routed database: reconnections of existing cells only, with the slack of every touched pin |
| `make eco ECO_REROUTE=FILE` | the ECO with the nets listed in FILE routed again (default `flow/eco_reroute.txt`), for markers that only sign-off finds |

`make signoff` from a clean checkout of commit a5eefc3 (run 36, 8 threads, build
folder empty) took 1 h 35 min on the present machine. The flow to GDS took 61
min, 40 min of it in detailed route, the ECO added three buffers and routed six
nets in 54 s, and `signoff run` took 10 min. Run 25, the release run of 1.0,
took 3 h 27 min on an earlier machine. A clean CI run takes about 15 minutes. Build results go to `build/`, which
is not committed.

`signoff/bgu_function.toml` is `signoff/bgu.toml` with the bench of
`signoff/design_function.json`, which leaves out `test=alternating` and
`test=short_tiles`. While those runs miss the rate, the sign-off tool runs no
gate-level simulation, coverage or mutants on the full bench, so these are
judged on the other ten runs there.

## Open items

- Setup margin: +20.8 ps at SS in run 36, on `u_writeback/start_buf` to
  `u_writeback/next_cell`. Hold at FF is +6.9 ps.
- Release 1.1 is not cut. Run 33 failed sign-off's routing check on one
  corner spacing marker left by the detailed router, whose own check read none.
  Run 36 passed routing, but its `make signoff` failed two steps that were
  mended afterwards. A release needs a run that passes in one piece from a
  clean checkout, the metal-only trial on its database, the release note and
  the tag `v1.1`.
- ECO: at release 1.0 an ECO with edits routes every signal net again (1 h 49
  min in run 22). On main the stage extracts in a session of its own and routes
  only the changed nets (six nets in 136 s in run 33). Held clock nets lose
  their non-default spacing for that route, and no check looks for a changed
  net beside one. The list of nets to route again for sign-off markers is
  written by hand from a sign-off report for one database. It still names
  run 33's net, whose name another net carries in later netlists, and nothing
  checks that a listed net is the one with the marker.
- Port skew: the global route stage's port leaf step is taken back where it
  makes the spread worse, as on run 30's tree, where it left registers it did
  not move up to +51.5 ps after the mean. Run 33 read 38.0 ps at sign-off
  and run 36 23.9 ps (limit 46.9). The late registers sit below `clknet_1_0_0_clk_regs`, which
  the first global route takes round the south-west macros at about twice its
  length. Routing such clock nets again on purpose is not built
  (runs/19_port_leaves_and_release_1_1.rst).
- Rate: the specification asks for 32 cycles x lanes per entry where tiles
  average at least 16 entries. The block holds it under narrower conditions
  (doc/interface.rst, Throughput and latency), and two workloads that meet the
  specification's condition miss it. Both are listed misses in
  `signoff/pending`:
  - `test=short_tiles`, tiles of 1, 1, 1, 61 entries in gather order,
    measures 9.1719 cycles per entry on every draw at read latencies up to 64
    (36.7 x lanes), because two one-entry tiles in a row leave the two tile
    slots empty while the next burst is read.
  - `test=alternating` (64-entry chunks of one entry per cell between
    16-entry chunks) measures up to 9.5681 over the bench's 24 draws of the
    cells and up to 9.6250 (38.5 x lanes) over 9,600 draws at read latencies 1
    to 100 (runs/20_bench_power_on_stop_rate.rst). Writeback must read the
    dense chunk's 64 cells in grid order from one single-port macro, and the
    next dense chunk's first tile names cells over the whole grid. Three
    attempts were made on its first draw, and none meets the rate: the
    cell-by-cell ROB handover (commit d29b0e7, 9.65 to 9.43) is in the RTL,
    while cell pairing at 4 lanes (8.44) and pairing with release by slot and
    row (8.22) cost about 11,000 cells and are kept as patches
    (`runs/15_rate_attempts.rst`). A variant with cells in grid order measures
    8.08 (doc/plan.rst).

  While they miss, the sign-off tool runs no gate-level simulation, coverage
  or mutants on the full bench (pending rows), and these are judged on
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
49959f8, every bench run passed. After a pulse of `rst_n` alone it cannot be
seen at the ports. The gather clears `pass_valid` and `pass_end` on the first
edge of a core reset, so the pipe is empty after 7 edges in reset, or 8 with
`write_valid`. At the rated clocks such a pulse holds the internal reset
`core_rst_n` for at least 15 `clk` edges: `core_active` clears on the first
edge and `core_token` on the second, the register front end needs three
`reg_clk` edges (over 10 ns, so at least 10 `clk` edges) to raise `reset_seen`,
and the echo takes two more `clk` edges before `core_active` is set again.
During the reset the stale valid bits reach two kinds of state. Some is reset
with priority in the same process (slot valid bits, occupied counts,
`buffer_full`, `duplicate`). The rest is data without a reset in the design
either (the lane registers, the held half-row, and one ROB row whose valid bit
is clear and which writeback masks). `test=core_reset` resets the core with a
pass in every stage, and its shortest internal reset, from a `rst_n` pulse
shorter than a `clk` cycle, lasts 15 edges. This argument does not cover a
power-on: when `clk` starts after both resets are released, the internal reset
lasts four `clk` edges, so the mutant's stale valid bits could still be in the
pipe when it ends. The mutant has not been tried on a power-on.

A lost reset of the gather's `claimed` bits (`rtl/bgu_gather.sv`) is not in
the present draw either. A core reset between the first pass of a chunk and
the ROB marking its buffer busy then leaves that buffer claimed, and the gather
never issues to it again. `test=core_reset` asserts `rst_n` in each of the 16
cycles after the 16th read beat of a one-tile chunk, on each ROB buffer, and
then sends one chunk to each buffer. Applied by hand to the RTL of 4a4d0ba,
this fault fails `test=core_reset` at the second of those cycles on buffer 0,
and at the second on buffer 1 when that sweep runs alone. The nine other runs
of `signoff/bgu_function.toml` pass with it.
