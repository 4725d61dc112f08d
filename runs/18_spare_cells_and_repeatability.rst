Spare cells and repeatability
=============================

Run 26 took commit 963b21b, the first with spare cells and the revision field,
through ``make signoff`` from a clean checkout on 8 threads. Run 27 took the same
commit through the tree and global route in a second checkout at the same
time, to find the first stage whose result differs between two runs. Run 28
repeated the global route twice from run 27's tree with the port leaf step in
name order. Run 30 took commit e093fed, with every fix below, through global
route twice from two clean checkouts.

Spare cells at placement and global route
-----------------------------------------

The spare cells went in as planned (doc/plan.rst, Spare cells): 578 cells in 34
clusters and the opposite tie cells of the eight revision bits, 586 in all, with
78.7 um2 or 1.03% of the placed standard-cell area (the check counts the
revision field as a 35th cluster)::

    spare_cells: 586 spare cells in 35 clusters
    spare_cells: 78.7 um2 of 7671.1 um2 standard-cell area (1.03%)
    revision_field: PASS version 0x01 drawn by eight tie cells, each with its opposite beside it

The first check of the placed database failed 66 of the 68 spare registers with
``SE`` on a net other than ``scan_enable``. Placement repair had buffered the
scan enable, as it does for every register. The check now follows the net back
through buffers and inverter pairs to the port (commit f534b2c), and passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - placement and global route
     - run 25
     - run 26
   * - lane registers in their band after detailed placement
     - 1,028 of 1,028
     - 1,028 of 1,028
   * - global route overflow
     - 0
     - 0
   * - port registers about the mean at SS, after the port leaf step (ps)
     - -25.3 to +26.7 (47 leaves)
     - -19.8 to +35.4 (48 leaves, 407 registers)
   * - setup after repair at global route (ps, 10-ps margin)
     - +11.7
     - +10.7
   * - hold endpoints at global route (buffers)
     - 344 (570)
     - 527 (870)

The late side of the port spread stays 11.5 ps inside the sign-off limit of
46.9 ps. The stage added 300 more hold buffers than run 25, 0.5% of the cells.
The rise was not traced. The tree stage's restitch put the 68 spare registers
on the chains (2,874, 2,874, 2,874 and 76 registers in 286, 259, 313 and 8
leaf runs).

Run 26 to sign-off
------------------

Run 26's detailed route took 2 h 4 min with a second flow running beside it,
from 17,925 markers after the first pass to 0. Its ECO found two slew
violations at extraction and began to route every signal net again, the stage's
behaviour at that commit. We stopped it and passed the router's database to
the final stage unchanged, so that the views and the checks on the final
database could go on. The two slew misses stayed in the final database.
``runs/17_eco_incremental.rst`` gives the new ECO on the same database.

``signoff run signoff/bgu.toml`` read SIGNOFF FAIL, with the four
``test=alternating`` rows open and four checks failed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - cause
   * - grid, ir
     - the eight revision tie cells had no supply connection, since the
       floorplan sets them dont_touch and the supply connection skips such
       cells (fixed in commit 56580ec, which the CI supply check found first)
   * - electrical
     - the two slew misses of the skipped ECO (16 pins at SS, worst 0.3262 ns
       against 0.32)
   * - equiv
     - 22 of the 68 spare registers undecided, all behind unit clock gates
       (below)

Every other check passed: routing (no marker), drc, lvs, timing at every corner
in both modes, clocks, structure, crossings, rtl and gate-level simulation but
for the listed run. Of the project's own checks on the final database, the scan
shift passed through all 4 chains (8,698 registers, the spare registers among
them), the reset X checks on RTL and netlist, the slice check (1,028 of 1,028),
the SLVT share (10.7%), the revision field, the views with their check and the
reset-to-port slack passed. The spare check failed, as described below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - run 25
     - run 26
   * - setup slack SS, TT, FF (ps)
     - +21.6, +154.4, +218.3
     - +27.2, +161.4, +230.6
   * - hold slack SS, TT, FF (ps)
     - +7.2, +16.1, +6.2
     - +22.4, +17.8, +9.6
   * - port skew at SS (ps, limit 46.9)
     - 25.8
     - 33.1
   * - cells, cell area (um2)
     - 57,462, 8,146
     - 58,473, 8,254.7
   * - power on the workload (mW)
     - 89.63
     - 89.79
   * - wire length (um)
     - 373,968
     - 377,999

Spare registers and the equivalence proof
-----------------------------------------

Run 26 clocked each spare register from the clock of its nearest twenty unit
registers, and 40 of them were behind a unit clock gate (``lane_clk``,
``link_clk``, ``pipe_clk``, ``config_clk``, ``valid_clk``). The equivalence
proof handles a gated register as one with an enable, so such a spare holds a
state of its own while the gate is off::

    error registers: 22 of 8688 registers' next states are undecided: spare_lane0_0_reg_1, ...

We moved the 65 spare registers of ``clk`` onto one free-running leaf of the
tree in a copy of run 26's final database and ran ``signoff run --only equiv``
on it. It passed (6 of 6 items). ``flow/spare_cells.tcl`` now takes each spare
register's clock from ahead of the unit's clock gates (commit e093fed), and
``scripts/spare_cells.py`` traces it to ``clk`` or ``reg_clk`` and fails on a
gate; on run 26's placement it failed the 40 gated registers.

On run 26's final layout the spare check of commit 963b21b failed 114 items.
Besides the scan enables, 25 spare registers drove their next scan input
through hold buffers of the global route stage's repair, which is a correct
chain link. The check now follows the link through buffers and delay cells
(commit 7c09fa7). Run on run 26's final layout, it then fails exactly the
40 gated registers, and every other spare cell is present, unmoved, with its
inputs tied and its outputs open.

First stage to differ
---------------------

Runs 26 and 27 wrote identical databases (md5 of the .odb files) from
synthesis through ``4_cts.odb`` and differed from ``5_1_grt.odb`` on. Their
global route logs differ only in the order of the port leaf step::

    run 26: port_leaves: 14 port registers of clknet_leaf_211_clk_regs (up to +34.2 ps) behind port_clock_buffer_1 ...
    run 27: port_leaves: 14 port registers of clknet_leaf_202_clk_regs (up to +38.3 ps) behind port_clock_buffer_1 ...

The step took the port registers from ``port_register_clock_pins``, which
sorted timing pin handles, whose names follow memory addresses. The same 48
leaves got their buffers in a different order, so the buffers were named,
placed and repaired differently. Both runs read +10.7 ps of setup and inserted
870 hold buffers at the stage, with 37 and 42 cells resized.

``flow/clock_report.tcl`` now sorts the pins by name, and
``flow/port_leaves.tcl`` takes leaves and registers in name order (commit
5d7be9b). Run 28 ran the global route stage twice, side by side at 8 threads,
from run 27's tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage, run 27's tree
     - first
     - second
   * - DEF and netlist written from ``5_1_grt.odb`` (md5)
     - 1f8f7581..., 66f18735...
     - identical
   * - ``route.guide``, ``5_1_grt.sdc``
     - dedbd855..., d8406d26...
     - identical
   * - setup after repair (ps), hold buffers
     - +10.1, 869
     - +10.1, 869

The two ``5_1_grt.odb`` files themselves differ in 4 bytes of length and in
internal order, while every design object written from them is the same. Not
run: a second detailed route of one global route, which would show whether
the router repeats at 8 threads here.

Run 30: the fixed flow at global route
--------------------------------------

Commit e093fed carries the supply connection of the revision tie cells, the
spare registers on the free-running clock and the port leaf step in name order.
Two clean checkouts took it through global route side by side at 8 threads.
Every odb through ``4_cts.odb`` was identical between them, and the DEF and
netlist written from ``5_1_grt.odb``, the guides and the SDC were identical as
well (md5 4b98fcc6, 95b554d7, 85f59aaf and 48974fa1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - global route stage
     - run 25
     - run 26
     - run 30
   * - overflow
     - 0
     - 0
     - 0
   * - setup after repair (ps, 10-ps margin)
     - +11.7
     - +10.7
     - +11.5
   * - hold endpoints (buffers)
     - 344 (570)
     - 527 (870)
     - 495 (314)
   * - port registers about the mean at SS before the leaf step (ps)
     - -19.4 to +43.3
     - -19.4 to +40.2
     - -16.2 to +34.1
   * - after the step (ps, sign-off limit 46.9)
     - -25.3 to +26.7 (47 leaves)
     - -19.8 to +35.4 (48 leaves)
     - -21.4 to +51.5 (28 leaves)

The spare registers behind unit clock gates cost most of run 26's extra hold
buffers: with them on the free-running clock the stage inserted 314.

The port leaf step made the late side worse in run 30. A probe of the stage
(the same session with a listing of every port register more than 36 ps late
after the step) found eleven registers of ``u_fetch`` on leaves 179, 180 and
181 under ``clkbuf_5_6__f_clk_regs`` at +46.2 to +50.2 ps::

    PROBE +50.2 u_fetch/beat[1]$_SDFFE_PN0P_/CLK net clknet_leaf_179_clk_regs (16) driver clkbuf_leaf_179_clk_regs ...
    PROBE +49.4 u_fetch/free[2]$_SDFF_PN1_/CLK net clknet_leaf_181_clk_regs (11) driver clkbuf_leaf_181_clk_regs ...

None of them was moved, since each was under 30 ps before the step, so each
arrived at least 16 ps later than before it. The step hung 13 of its 28 new
BUFx12 leaves on ``clknet_4_3_0_clk_regs``, the net above
``clkbuf_5_6__f_clk_regs``. Their input load on that net is the likely cause,
which was not measured apart. Sign-off read port skew 2 ps below the global route
stage's figure in run 26, so run 30's tree would likely fail the 46.9-ps limit.
The step must take the load it adds to a feed net into account before a
release run. Not tried yet: moving late registers onto their leaf buffer's
input net without a new buffer, limiting the new leaves per feed net, or a
second pass.
