Scan port hold, port reference and ECO routing
==============================================

Run 18 left one hold miss at sign-off, on ``scan_in[1]``, and an ECO stage that
could not route. We traced both on run 18's databases (runs 19 and 20), tried
the fixes through global route on run 18's placement (run 21), and then ran
``make signoff`` from a clean checkout of commit 1bd0bc4 (run 22). Run 22 found
three new failures, and the first fix went through global route (run 23).

Scan port hold
--------------

Sign-off timed ``scan_in[1]`` against the port reference
``u_writeback/copy_valid[110]``, clocked 322.2 ps after the pin at SS, while the
first register of chain 1 was clocked at 408.2 ps::

    scan_in[1] (in)                               0.3434
    hold8040/Y (BUFx2_ASAP7_75t_L)                0.3871
    u_fetch/bank_wdata[114]$_DFF_P_/SI            0.3992   data arrival
    clkbuf_leaf_207_clk_regs/Y                    0.4064
    library hold time                             0.4232   data required
    slack (VIOLATED)                             -0.0240

The restitch had begun chain 1 with the first leaf that the placement snake met,
86 ps later than the mean arrival. The flow's own view of the same path was
wrong as well. Run 20 timed run 18's routed database three ways:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - constraints and parasitics
     - ``scan_in[1]`` hold (ps)
     - ``entry_tdata[0]`` hold (ps)
   * - tree stage's reference, no parasitics
     - -42.0
     - +7.3
   * - tree stage's reference, extracted (as the ECO read it)
     - -2.3
     - +20.7
   * - reference chosen again after extraction
     - -22.0
     - +5.8
   * - sign-off, SS
     - -24.0
     -

The port budgets count from the register nearest the mean arrival, and the SDC
picks that register when it is read. The flow read it at the tree on placement
parasitics and kept it through routing, so every port path's hold was judged
about 20 ps off. Three changes went in (commit 1bd0bc4):

* ``flow/scan_restitch.tcl`` begins each chain with the leaf nearest its clock's
  mean arrival and ends it with the next nearest (0.0 to 1.3 ps off on run 18's
  placement).
* ``flow/grt_reference.tcl`` reads the constraints again before the timing
  repair of the global route stage.
* ``flow/eco.tcl`` reads them again after extraction.

ECO routing
-----------

Run 19 repeated run 18's ECO on the router's database with a hold margin of
12 ps, so that it had edits to make. It added 3 cells and removed the wires of
only the 6 nets they touched. The detailed router again reported 698,576
markers at 30% of its first pass, as run 18 had with no wires removed, so the
markers do not come from the changed nets. The ECO therefore keeps its
fallback of removing every signal wire and routing again from the guides, and
the flow's margins aim to leave it nothing to do.

Tree and global route on run 18's placement
-------------------------------------------

Run 21 took run 18's placement through the new tree stage and global route. The
flow is deterministic at 8 threads, and run 22 repeated these figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - run 18
     - run 21
   * - tree: hold endpoints, buffers
     - 2,089, 2,220 (run 17)
     - 1,961, 2,102
   * - global route: setup before repair
     - not kept
     - -97.9 ps, repaired to +10.1 ps
   * - global route: hold endpoints, buffers
     - 95, 93
     - 255, 404
   * - global route overflow
     - 0
     - 0

The global route stage now repairs hold on 255 endpoints, against 95, because the
port reference it reads is the one on the global route's parasitics.

Run 22
------

``make signoff`` from a clean checkout of commit 1bd0bc4, build folder empty,
started at 14:40 and reached the end of detailed route at 17:08 (2 h 28 min,
1 h 50 min of it in detailed route, 0 markers). The ECO then read, on its
extracted parasitics::

    worst slack max 4.50
    worst slack min -14.85
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    final |  1 |  1 |  0 | +0.0% | 5.369 | 0.000 | u_writeback/copy_valid[57]$_DFF_P_/SI
    eco: 2 cells added, resized, moved or removed, 4 nets to reroute

and began the full detailed route that its edits cost. That route took 1 h 49
min and ended with no marker, as the router's own had::

    eco: router violations 0 before, 0 after
    eco_wiring: 4 nets rerouted on purpose, 1 new, 0 removed
    eco_wiring: 11 of 57805 other nets keep their wiring, 57794 were changed by the router

This is the first ECO of the block to route in full. The final stage then ran
on its database at 19:07, 4 h 27 min after the start, and ``signoff run
signoff/bgu.toml --record`` on the final database read SIGNOFF FAIL, 22 checks
passed::

    fail pending/hold/*/*: nothing fails under the pending row bgu:slack:hold/*/*: remove the row
    fail port_skew/func/SS/clk: 0.051007 ns (at most 0.0469), u_fetch/bank_wdata[251]$_DFF_P_/CLK at 0.4006,
         mean 0.3496; 50 of 683 port registers over
    setup_slack_ns=0.023927 hold_slack_ns=0.003433 power_mw=89.34 cell_area_um2=8121.8

The ECO's hold buffer mended ``scan_in[1]`` and gave the port its buffer, so the
hold row and the port buffer failure of the router's database are gone, and
``runs/signoff.csv`` holds these figures. We did not wait for the rest of
``make signoff`` on this database. While the ECO ran, the final
stage and ``signoff run signoff/bgu.toml -D variant=pre_eco`` ran by hand on a
copy of the router's database (``5_route_drt.odb``), followed by the views, the
view check, the reset-to-port slack and the project's layout checks on the same
final database. Sign-off on the router's database read SIGNOFF FAIL, 21 checks
passed:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - run 22, router's database
     - run 18
   * - setup, SS
     - +2.5 ps, ``mem_rvalid`` to ``u_fetch/mem_araddr[26]``
     - +28.2 ps
   * - hold, SS / TT / FF
     - -16.2 / -1.9 / +3.3 ps, ``scan_in[1]`` to ``g_lane[1].u_lane/product[39]/SI``
     - -24.0 / -18.2 / -18.1 ps, ``scan_in[1]``
   * - electrical
     - fails: ``scan_in[1]`` meets logic with no buffer
     - passed
   * - clocks
     - fails: port registers 50.8 ps from the mean at SS (limit 46.9), 50 of 683
     - passed, 41.9 ps
   * - record
     - fails on the setup figure
     - recorded
   * - routing, drc, lvs, ir, power
     - passed; IR even VDD 1.77%, VSS 2.38%; 89.3 mW
     - passed
   * - views check
     - passed, LEF obstructions over the whole outline
     - failed on the LEF's east strip
   * - reset to the handshake outputs, SS
     - +124.4 ps (``bev_valid``) to +135.3 ps
     - +144.6 to +150.6 ps
   * - SLVT share, lane bands
     - 10.9% of 57,243 cells; 1,028 of 1,028 after placement and after routing
     - 10.9%; 1,028 of 1,028
   * - reset X check on ``6_final.v``
     - passed
     - passed

The hold path now has no cell at all between port and flop::

    u_writeback/g_single_fifo.g_fifo[0].g_group[0].held[30]$_DFF_P_/CLK   0.3254  (port reference)
    scan_in[1] (in)                                                       0.3669
    g_lane[1].u_lane/product[39]$_DFF_P_/SI                               0.3669  data arrival
    clkbuf_leaf_6_g_lane[1].u_lane/lane_clk/Y                             0.3681
    library hold time                                                     0.3831  data required
    slack (VIOLATED)                                                     -0.0162

The stitch connects each ``scan_in`` straight to its first flop. In run 18 a
hold buffer stood there, which also served as the port's buffer. With the head
leaf chosen near the mean the tree stage saw no hold miss and added none. In the
hold check at SS the head's late clock arrival stands 45 ps after the early
arrival of the port reference, most of it the 5% OCV on about 350 ps of
insertion, and a bare port wire does not cover that. The ECO saw the miss: its
worst hold slack on extracted parasitics, -14.85 ps, is this path at the slow
corner, and the flow's constraints with both corners loaded and sign-off's
parasitics read the same -14.85 ps. Its one hold buffer went on ``scan_in[1]``
(``eco_nets.txt``), which also gives the port its buffer. The global route
stage's repair, with a 15-ps margin, had not seen it.

The port skew and the setup figure move the same way. The tree stage's estimate
put the port registers -12.4 to +18.1 ps about a mean of 371.5 ps at SS; sign-off
reads a mean of 349.7 ps and ``u_fetch/bank_wdata[236]`` at 400.5 ps. The global
route stage added 404 hold buffers against run 18's 93, since it now judges port
hold against a reference on its own parasitics, and the worst setup paths are
``mem_rvalid`` to the ``mem_araddr`` registers, clocked from the same part of the
tree.

We timed the clock arrival at all 8,560 ``clk`` registers of run 22's final
database at SS twice, once on the tree stage's estimate (placement parasitics,
clock wires as M5) and once on sign-off's extraction. The mean fell from 371.5
to 349.7 ps. Against its own mean, a register moved by -12.3 to +49.4 ps, and
those that moved most are in the fetch and the gather, by +16.4 ps on average
over 645 fetch registers and +19.7 ps over 275 gather registers.
``u_fetch/bank_wdata[236]`` went from 385.2 to 400.5 ps. The head of chain 1
stayed near the mean (371.7 to 346.0 ps), so its hold miss comes from the port
path having no cell, not from the leaf. We have not yet found why the fetch and
gather leaves route slower than estimated (layers, detours near the bank
columns, or the hold buffers added there at global route).

The global route shows it already. ``flow/clock_report.tcl`` on run 22's global
route database, with parasitics from the global route, gives::

    clock    corner   pins     early_ps      late_ps
    clk      slow      717        -19.6         48.3
    clk      fast      717        -14.0         37.2

so the port registers are 48.3 ps late at SS there, over the 46.9-ps limit,
where the tree stage's report gave +18.1 ps. The next step is to report and
repair the port spread at global route, before the detailed route.

Run 23
------

``flow/scan_restitch.tcl`` now gives each scan input that meets its first flop
directly a BUFx2 at the port (``scan_in_buffer_1`` and ``scan_in_buffer_3`` on
run 18's placement). Run 23 took run 18's placement through the tree and global
route with it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage
     - run 22
     - run 23
   * - setup before repair
     - -97.9 ps
     - -65.0 ps
   * - setup after repair
     - +10.1 ps
     - +10.3 ps
   * - hold endpoints, buffers
     - 255, 404
     - 211, 318
   * - overflow
     - 0
     - 0

Run 23 was stopped at the start of detailed route, so that run 22's ECO had the
memory it needs. Neither the port buffer nor the port skew has been judged after
routing.
