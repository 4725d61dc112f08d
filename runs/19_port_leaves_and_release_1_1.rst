Port leaves and release 1.1
===========================

Run 31 tried the global route stage's port leaf step in eight forms on run
30's tree, each in a checkout of its own from run 30's ``4_cts.odb`` on 4
threads, and judged each at global route. Run 32 routed run 26's global route
a second time in detail to see whether detailed routing repeats. Run 33 was the
release run of 1.1, ``make signoff`` from a clean checkout of commit 6c496f2.
Its sign-off failed on one routing marker, so release 1.1 was not cut. Run 34
was the metal-only trial on a copy of run 33's routed database, and run 35 the
ECO stage with the marker's net routed again, on another copy.

Port leaves on run 30's tree
----------------------------

Before the step the tree put the port registers of ``clk`` at -16.2 to +34.1 ps
about the mean at SS. The step of run 30 hung a BUFx12 leaf for every late leaf
on the feed net one buffer level up, 13 of them on ``clknet_4_3_0_clk_regs`` and
10 on ``clknet_4_2_0_clk_regs``, nets that had fed two buffers each. A listing
of the registers and of the arrival at each buffer above them, made in the
stage's session, shows the cost. The buffer below the loaded feed net switched
20 ps later than before the step (410.2 against 390.5 ps at SS), and a leaf
the step had not touched went from under +30 to +51.5 ps::

    +51.5 u_fetch/bank_wdata[248]$_DFF_P_/CLK : clknet_leaf_220_clk_regs(10) <- clkbuf_leaf_220_clk_regs Y@449.9
          | clknet_5_4__leaf_clk_regs(11) <- clkbuf_5_4__f_clk_regs Y@410.2
          | clknet_4_2_0_clk_regs(12) <- clkbuf_4_2_0_clk_regs Y@354.6

We tried seven other forms, each with a reason to expect less load on a shared
net:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - form of the step
     - port registers at SS after it (ps)
     - hold endpoints (buffers)
   * - none (the tree as built)
     - -16.2 to +34.1
     -
   * - run 30: a leaf per late leaf on the feed net one level up
     - -21.4 to +51.5
     - 495 (314)
   * - a new leaf beside the late one, on the leaf buffer's input net
     - -16.7 to +42.8
     -
   * - the late registers onto the leaf buffer's input net, no new cell
     - -16.8 to +67.1
     -
   * - as run 30, with the loaded feed nets' drivers made BUFx24
     - -23.6 to +46.0
     - 537 (351)
   * - the late registers of a feed net in groups of at most 20, sorted by x
     - -15.7 to +34.7
     - 408 (585)
   * - as run 30, the new leaves on a BUFx24 trunk per feed net, fed from the net above it
     - -31.6 to +46.8
     -
   * - groups of 20 on a trunk per feed net
     - -51.2 to +12.8
     - 302 (402)
   * - groups of 20, a trunk only where a feed net takes more than one group
     - -16.1 to +38.0
     -

The forms without hold figures were stopped once the step's report was out.
A new leaf on the leaf buffer's input net arrived later than the old leaf
(+42.8 ps), since that net already had up to 25 loads. The trunks moved the
load up one level, where it delayed every register below: in the last form the
two trunks on ``clknet_2_0_0_clk_regs`` made the level-5 buffers below it 7 to
10 ps later, and the sorter's ``r0_data`` registers rose to +38.0 ps.

The form with groups on four trunks was the only one with a low late side, and
not because of the step. Legalization after it moved ``clkbuf_1_0_0_clk_regs``
by one row, so the incremental route took ``clknet_1_0_0_clk_regs`` again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clknet_1_0_0_clk_regs``
     - run 30
     - groups on four trunks
   * - guides per layer (um)
     - M4 34.2, M5 88.3
     - M4 6.3, M5 25.1, M6 18.2
   * - ``clkbuf_2_0_0_clk_regs`` output at SS (ps)
     - 306.0
     - 278.1
   * - mean clock arrival at SS (ps)
     - 398.5
     - 392.0

The net's pins lie about 42 um apart. The first global route takes it round
the south-west macros, and the whole branch below it arrives 28 ps late, which
is why the port registers there are late at all. The form itself put the small
groups on trunks with a single leaf 41 and 51 ps early, over the limit on the
early side, and the reroute came by chance, so it was not adopted.

The stage now keeps the step only where it helps. It measures the worst port
register's distance from the mean at every corner before and after the step,
and where the step made it larger, it puts the registers back on their leaves,
removes the new buffers and routes the changed nets again (commit 6c496f2).
On run 30's tree::

    port_leaves: 28 leaf buffers added
    port_leaves: worst port register 51.6 ps from the mean after the step against 34.2 ps before, step taken back
    FIGURE port_register_spread_clk_slow_ps -16.1 35.6
    FIGURE port_register_spread_clk_fast_ps -16.0 26.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage on run 30's tree
     - run 30
     - commit 6c496f2 (run 31)
   * - port registers about the mean at SS (ps, limit 46.9)
     - -21.4 to +51.5
     - -16.1 to +35.6
   * - setup after repair (ps, 10-ps margin)
     - +11.5
     - +11.5
   * - hold endpoints (buffers)
     - 495 (314)
     - 348 (490)
   * - overflow
     - 0
     - 0

The late side is 1.5 ps above the tree's own, because the leaf nets were routed
again. Routing the detoured top-level clock nets again after the first global
route would remove the cause. That was not built or tried.

Detailed routing twice
----------------------

Run 32 copied run 26's ``5_1_grt.odb``, guides and constraints into a checkout
of commit 963b21b and ran the detailed route stage alone on 8 threads, as the
flow runs it, while the run 31 stages shared the machine. It took 2 h 18 min
against run 26's 2 h 04 min. The marker counts at every progress line and
after every pass (69 lines, from 17,925 after the first pass to 0) were the
same as run 26's, and the DEF written from each ``5_2_route.odb`` was
identical (md5 bc092f8f, 58,565 routed nets).

The release run's global route (run 33, on 8 threads under ``make signoff``)
wrote the same DEF, netlist and guides as run 31's stage of the same commit on
4 threads (md5 8c04936a, bfe86529 and 66487c81). Its SDC held the same lines,
with four timing derate lines of the SRAM masters in another order.

Run 33: the release run
-----------------------

``make signoff`` ran from a clean checkout of commit 6c496f2 with an empty
build folder on 8 threads and took 4 h 09 min, with runs 31, 32, 34 and 35 and
a second sign-off run sharing the machine for parts of it. It reached the final
database in 2 h 46 min, 1 h 49 min of it in detailed routing (17,555 markers after the first pass,
0 after the eighth). Its global route matched run 31's (above), and the stage
took the port leaf step back. The ECO stage found three slew violations and
one hold endpoint, added two buffers and one hold buffer, and routed six nets in
136 s, with every other net's wiring kept::

    eco: 3 edits, 6 nets to reroute
    eco_wiring: 58137 of 58137 other nets keep their wiring, 0 were changed by the router

Sign-off on the final database read::

    FAIL  routing      5 of 6 items passed, 1809 s
            fail rules/Corner_Spacing/M3: 1 in build/signoff/bgu/routing/violations.txt: net6378 and u_sorter/_00335_ at 63.315 40.401 um
    SIGNOFF FAIL bgu (not signed off): 23 passed; failed: routing; open: bench, coverage, mutants, gatesim

Neither net was routed by the ECO, and the router's own check had read no
marker, so the spacing comes from the detailed route itself. Runs 25 and 26
passed this check. Every other check passed, equiv, grid, ir and electrical
among them, which had failed in run 26, and the open rows are the four of
``signoff/pending``. ``signoff run signoff/bgu.toml --record`` in a checkout of
the same commit on the same database read the same verdict, and its lock
check passed there, where the locked limits were beside the checkout. In the
release checkout they were not, so ``lock`` read not applicable. Its
``runs/signoff.csv`` is not committed, since no release was cut from it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sign-off figure
     - run 25 (release 1.0)
     - run 33
   * - setup slack at SS, TT, FF (ps)
     - +21.6, +154.4, +218.3
     - +17.2, +165.4, +231.0
   * - hold slack at SS, TT, FF (ps)
     - +7.2, +16.1, +6.2
     - +16.4, +12.9, +9.8
   * - port registers about the mean (ps, limit 46.9)
     - 25.8
     - 38.0
   * - cells in the final database
     - 57,462
     - 58,055
   * - cell area (um2)
     - 8,146
     - 8,217.8
   * - utilization of the core in sign-off
     - not recorded
     - 55.7%
   * - hold buffers at global route and in the ECO
     - 570 and 0
     - 490 and 1
   * - power on the workload at SS (mW)
     - 89.63
     - 89.56
   * - static drop, even bump phase, VDD and VSS
     - 1.77%, 2.39%
     - 1.77%, 2.38%
   * - static drop, odd bump phase, VDD and VSS
     - 2.57%, 1.90%
     - 2.57%, 1.89%
   * - wire length (um)
     - 373,968
     - 377,418
   * - routing markers in sign-off
     - 0
     - 1

The port skew is 2.4 ps above the global route stage's figure (+35.6 ps) and
8.9 ps inside the limit.

The project's own checks in ``make signoff`` passed on run 33's final
database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run 33
   * - scan shift on the final netlist
     - 4 chains, 8,698 flops (2,874, 2,874, 2,874 and 76)
   * - reset X check, RTL and final netlist
     - no control output unknown after reset
   * - lane registers in their band
     - 1,028 of 1,028 after detailed placement and after routing
   * - SLVT share
     - 10.7% of 58,055 cells
   * - spare cells
     - 586 present, unmoved, inputs tied and outputs open, 0.96% of the cell area
   * - revision field
     - version 0x01 from eight tie cells, each with its opposite beside it
   * - floorplan and utilization
     - no fault
   * - function checks on ``bgu_function.toml``
     - bench 15 of 15, gatesim 22 of 22, lines 100%, branches 99.1%, mutants 30 of 30 and 18 of 20 in control
   * - views and their check
     - views written at SS, TT and FF, one corner a session; views_check PASS, the hand-off SDCs read without the sign-off helper
   * - reset simulation with delays, SS and FF
     - 32 offsets each for an eight-cycle reset and a 300-ps pulse: outputs fell 374 to 434 ps after ``rst_n`` at SS and 206 to 251 ps at FF, at least 1,373 ps before their deadline
   * - reset to the handshake outputs at SS
     - +52.6 ps (``mem_rready``) to +129.8 ps (``bev_valid``), at least 10 needed; run 25 read +143.5 to +153.0, and the drop was not traced

``make signoff`` builds the placed database through ``make final``, which runs
no checks, so the slice, spare and revision checks after detailed placement
were run by hand on run 33's placed DEF. ``make signoff`` now runs them itself.

Run 34: metal-only trial
------------------------

A copy of run 33's build took its routed database after the ECO
(``5_route.odb``) as the router's, and ran the ECO stage in metal-only mode with
the spare ``BUFx2`` of sorter cluster 1 put before the one load of
``u_sorter/_15267_``::

    connect spare_sorter_1_buf_2 A u_sorter/_15267_
    connect spare_sorter_1_buf_2 Y eco_spare_net
    connect u_sorter/_18776_ A1 eco_spare_net

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``u_sorter/_18776_/A1`` (ps)
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - before
     - +355.6
     - +602.2
     - +335.1
     - +180.9
   * - after, extracted
     - +324.2
     - +586.2
     - +361.4
     - +194.7

Three nets were routed in 83 s and ``eco_wiring.py`` found the other 58,141
nets unchanged. The final stage then wrote the GDS. A scratch sign-off
configuration, ``signoff/bgu.toml`` with a ``[frozen]`` table that takes run 33's
``6_final.odb`` as the start and keeps ``base_layers``, was run on the result
with ``--only frozen,equiv,structure,routing,drc,lvs,slack,electrical``::

    PASS  structure    7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  frozen       1 of 1 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 358 s
    PASS  slack        42 of 42 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  drc          3 of 3 items passed, 1481 s
    FAIL  routing      5 of 6 items passed, 1514 s
            fail rules/Corner_Spacing/M3: 1 in build/signoff/metal_trial/routing/violations.txt: net6378 and u_sorter/_00335_ at 63.315 40.401 um

``base_layers`` read 0 changes, with 0 cells added, removed, resized or moved
and 3 nets routed again. The equivalence proof passed with the spare buffer in
the netlist. The one routing marker is run 33's, on nets that the trial did not
touch. A metal-only change can therefore be made on this database without a
new cell, once the base has no marker. Extraction and the edit
session took 9 min 36 s together, and the final stage 5 min 53 s, with sign-off
checks of other runs sharing the machine.

Nothing of the trial is committed but this record.

Run 35: the marker's net routed again
-------------------------------------

The ECO stage now routes again every net listed in ``ECO_REROUTE``
(``flow/eco_reroute.txt``, which names ``net6378`` with the reason), and stops
if a listed net is not in the design. Since two runs of one commit give the
same layout (runs 30 to 32), a clean run of the same flow should meet the same
marker on the same net. A copy of run 33's build ran the changed stage as
``make eco`` runs it, from run 33's router database::

    eco: 3 edits, 7 nets to reroute
    eco_wiring: 58136 of 58136 other nets keep their wiring, 0 were changed by the router

Sign-off on the result, ``--only routing,drc,slack,electrical,clocks``::

    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  routing      6 of 6 items passed, 929 s
    PASS  clocks       16 of 16 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1115 s

Setup, hold and port skew read as in run 33 to within 0.01 ps. The other
checks were not run on this copy. The list is tied to run 33's net names, so a
release run that differs from run 33 before the ECO stage would stop at the
list rather than pass a marker by. A full ``make signoff`` from a clean
checkout of the commit with the list is the next release run.
