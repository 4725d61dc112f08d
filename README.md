# Deva-BGU

Deva-BGU is the bird's-eye-view gather unit of a driver-assist SoC. It takes a
stream of 64-bit gather entries, fetches the 8 x 8-pixel INT8 feature tiles they
name over a 256-bit AXI4 read port, computes bilinear taps in four gather lanes
and sends one 256-bit beat of INT8 results per BEV grid cell over valid/ready. It
is built as one flat ASAP7 hard macro, `bgu`, at 1,066 MHz (0.938 ns) with ten
kit SRAM macros.

![Placed layout](runs/layout_placed.png)

The block is not signed off. This release carries the RTL, the testbench, the
constraints and the flow through placement, a trial global route and a trial
route of every macro pin; clock tree, full routing, GDS and the whole sign-off
run are open (see Open items).

## Targets and measured results

Flow figures are from run 11 of `runs/runs.rst` (RTL of commit 54beeec), at the
slow corner in `func` with 5% OCV, 28 ps setup uncertainty, scan flops and clock
gates, and ideal clocks; the macro pin trial is from run 9 on the same
floorplan. Function figures are from the CI run of `signoff run --only
lock,design,bench,mutants,coverage` on the same RTL. SRAM timing rests on
typical-only views and is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| throughput, cycles per entry x lanes | at most 32 | 32.0 (8.0 x 4 lanes), every rate run | met on RTL |
| bench runs on RTL | all pass | 12 of 12 | met |
| line and branch coverage | 90% each | 100% (828 of 828) and 99.4% (310 of 312) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | met |
| placed setup WNS at SS | -47 ps or better | +70.2 ps (TNS 0) | met |
| setup WNS at trial global route | none set | +7.7 ps (TNS 0) | met before the tree |
| hold at FF, placed | not negative | -13.3 ps | open, repaired after the tree |
| cells | about 50,000 placed | 53,540 synthesized, 52,451 placed before the tree | see doc/plan.rst |
| starting utilization | 53% at 4:1 | 50.8% at 4:1 (core 336.96 x 84.24 um) | open until RTL freeze |
| SLVT share | at most 35% | 11.3% | met at placement |
| lane registers in their band | at least 98% | 1,028 of 1,028 after detailed placement | met at placement |
| trial global route overflow | none | none | met |
| ROB and bank pins reached | all | 1,896 of 1,896, no violation | met |
| clock tree, routing, GDS | routed macro | not run | open |
| static IR drop per rail | at most 3% | not run | open |
| sign-off | SIGNOFF PASS | not run as a whole | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bgu_pkg.sv` sets LANES |
| `sim/` | behavioural models of the three kit SRAMs and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, hand-worked cases and the tests of the project's own check scripts |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin, power grid, placement and clock scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, slice bands, macro pin access, reset X check, scan shift) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface and design review |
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
| `make synth`, `make floorplan`, `make place`, `make grt` | the flow up to each stage; each stage reruns only when the content of its inputs changes |
| `make drt-trial` | a detailed route of the nets on the ROB and bank macros |
| `make checks` | the project's own checks on the placed database |
| `make scan-shift` | the scan shift simulation through every chain of the placed design |

Build results go to `build/`, which is not committed.

## Open items

The block has been taken through placement, a trial global route and a trial
route of the macro nets. What is still open, with its figure where there is one:

- The clock tree, hold repair, full routing, GDS, the hand-off views and a whole
  `signoff run` in both modes have not been run. A first tree with the stock
  builder stopped in hold repair after 11,431 buffers
  (`runs/07_clock_tree_trial.rst`); the tree is to be designed as a script.
- Starting utilization is 50.8% at 4:1 instead of 53%. The 84-um ROB macro
  stands upright, because turned it has no pin access, and 53% at 4:1 would give
  a core 82.6 um tall. The outline is fixed at RTL freeze (signoff/pending).
- LANES is 4, the nearest to the planned 50,000 cells. The requirement's eight
  lane bands become four, one per lane. At 8 lanes the sparse run misses the
  throughput by 0.003 cycles per entry (doc/plan.rst).
- Three mutants survive in the CI draw. Two no input can reach: bit 7 of bucket
  7's count (a chunk holds at most 121 entries there) and the gather's entry
  count in its spill state, which nothing reads there. The third drops the
  reset of the ROB's pass pipeline valid bits; we read it as unobservable,
  because the core's internal reset lasts longer than the 8-cycle pipe and the
  valid bits it would set are cleared by the same reset, but no test shows
  that.
- The scan shift simulation (`make scan-shift`) has run on the placed design
  only: all 8,430 scan flops shift through their four chains (2,786, 2,786 and
  2,784 on `clk`, 74 on `reg_clk`). It has not run on a netlist after the tree.
- Icarus cannot read the RTL's multi-dimensional packed arrays, so the reset X
  check (`scripts/reset_xcheck.py`) simulates Verilog elaborated by Yosys
  without optimisation.
- The power grid's via cut pitches have not been through DRC, and IR drop has not
  been run.
