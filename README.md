# Deva-BGU

Deva-BGU is the bird's-eye-view gather unit of a driver-assist SoC. It takes a
stream of 64-bit gather entries, fetches the 8 x 8-pixel INT8 feature tiles they
name over a 256-bit AXI4 read port, computes bilinear taps in four gather lanes
and sends one 256-bit beat of INT8 results per BEV grid cell over valid/ready. It
is built as one flat ASAP7 hard macro, `bgu`, at 1,066 MHz (0.938 ns) with ten
kit SRAM macros.

![Routed layout, cells coloured by unit](runs/layout_routed.png)

The block has been taken from RTL to GDS and through a whole sign-off run in
both modes at every corner. It is not signed off: the verdict of the last run
was SIGNOFF FAIL with 24 checks passed and four failed, each listed in
`signoff/pending` and under Open items.

## Targets and measured results

Layout and timing figures are from `signoff run signoff/bgu.toml -D
variant=grid` (configuration of commit 458aa49) on run 14 of
`runs/runs.rst`, the flow of commit 4d3b460 from RTL to GDS, with extracted
parasitics, 5% OCV and the specification's uncertainty. Function figures are
from the same run, and the project's own checks (SLVT share, lane bands, scan
shift) ran on the same final database. SRAM timing and power rest on
typical-only views and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| throughput, cycles per entry x lanes | at most 32 | 32.0 (8.0 x 4 lanes), every rate run | met |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL, gatesim 24 of 24 | met |
| line and branch coverage | 90% each | 100% and 99.4% | met, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | met, in CI |
| setup slack, func and shift, SS | not negative | +0.46 ps | met |
| hold slack, func and shift, FF | not negative | +1.08 ps | met |
| clock pin slew at TT | at most 60 ps | 7 of 8,513 pins over, up to 81.6 ps | open |
| port registers around the mean arrival | 5% of the period or 30 ps | 20.9 ps at SS (limit 46.9) | met |
| slew, capacitance, fanout | Liberty's limits | 1 pin at 320.9 ps against 320 ps (SS) | open |
| routing, DRC, LVS | no marker | 1 M4 spacing marker; drc and lvs passed | open |
| static IR drop per rail | at most 3% | VDD 2.52%, VSS 3.40% | open |
| power on the workload, SS | none set | 89.1 mW | recorded |
| starting utilization | 53% at 4:1 | 53.0%, core 336.96 x 84.24 um | met, outline frozen |
| cells | about 50,000 placed | 53,540 synthesized, 59,379 routed (without taps and fillers) | see doc/plan.rst |
| SLVT share | at most 35% | 10.5% | met |
| lane registers in their band after routing | at least 98% | 1,028 of 1,028 | met |
| scan chains shift on the final netlist | every chain | 4 of 4 (2,810, 2,810, 2,809 and 74 flops) | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, four checks | open |

## RTL freeze

The RTL is frozen at commit 54beeec (the files in `rtl/` have not changed since).
The outline derived from it is a core of 336.96 x 84.24 um in a die of
341.28 x 88.56 um (doc/plan.rst, Outline). From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bgu_pkg.sv` sets LANES |
| `sim/` | behavioural models of the three kit SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, hand-worked cases and the tests of the project's own check scripts |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, placement, clock tree, ECO and view scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, slice bands, macro pin access, reset X check, scan shift) and the `make signoff` driver |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the runs table and the record of each run that decided something |

## Tools

The project needs the `signoff` command, the OpenROAD flow scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. `.ci/run` installs
the Debian and PyPI packages; the EDA tools are those of the machine.

## Use

A clean CI run (`.ci/run` in a fresh clone with an empty HOME) took about 15
minutes on this machine.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, reset X check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to each stage, to GDS at `final`; each stage reruns only when the content of its inputs changes |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`), in a variant of its own; its detailed route fails as it stands (`runs/12_eco_attempt.rst`) |
| `make views` | the hand-off views from the final database into `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists and SDC (doc/integration.rst) |
| `make signoff` | everything above from the RTL, then `signoff run`, the scan shift and reset X checks, the layout checks on the final database and the views; every step runs and a summary follows |
| `make grt`, `make drt-trial` | a trial global route of the placed design and a detailed route of the macro nets |
| `make checks`, `make scan-shift` | the project's own checks and the scan shift on the placed database |

The flow runs on 8 threads. Run 14, from the synthesized netlist to GDS, took
about 2 h 37 min, 1 h 58 min of it in detailed route, on a machine shared with a
second flow for part of the time. A whole sign-off run took about 26 min and the
views 3 min. `make signoff` has not been run from a clean checkout in one piece;
its stages were run one at a time as above. Build results go to `build/`, which is not committed.

## Open items

The block is routed and has been through a whole sign-off run. What is still
open, with its figure:

- Four sign-off checks fail on run 14 (`runs/11_first_routed.rst`), each a
  row of `signoff/pending`: one M4 spacing marker at a pin of chunk buffer 0,
  seven clock pins of one writeback FIFO leaf at up to 81.6 ps against 60 at TT,
  one data pin at 320.9 ps against 320 at SS, and a VSS drop of 3.40% at chunk
  buffer 0 in the south-west corner.
- The ECO meant to clear the first three (`make eco`, `flow/eco.tcl`) made its
  edits but its detailed route failed, because the session held no global
  routing (`runs/12_eco_attempt.rst`). It is not part of `make signoff` until
  it routes.
- LANES is 4, the nearest to the planned 50,000 cells. The requirement's eight
  lane bands become four, one per lane. At 8 lanes the sparse run misses the
  throughput by 0.003 cycles per entry (doc/plan.rst).
- Three mutants survive. Two no input can reach: bit 7 of bucket 7's count (a
  chunk holds at most 121 entries there) and the gather's entry count in its
  spill state, which nothing reads there. The third drops the reset of the ROB's
  pass pipeline valid bits; we read it as unobservable, because the core's
  internal reset lasts longer than the 8-cycle pipe and the valid bits it would
  set are cleared by the same reset, but no test shows that.
- Icarus cannot read the RTL's multi-dimensional packed arrays, so the reset X
  check (`scripts/reset_xcheck.py`) simulates Verilog elaborated by Yosys
  without optimisation. It has not run on the final netlist, for which it has
  no cell models.
- The static drop is judged from feed points that stand for an assumed bump
  array (doc/integration.rst, Supply). A chip bump map must be checked again.
- The SRAMs have typical views only, so every timing and power figure that
  touches them is an estimate. drc ran on 63 of the die's 315 windows, as the
  command draws them.
- Setup and hold are met with less than 2 ps to spare at the worst endpoint.
