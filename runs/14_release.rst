Release run
===========

Run 18 left one hold miss at sign-off, on ``scan_in[1]``, and an ECO stage that
could not route. We traced both on run 18's databases (runs 19 and 20), tried
the fixes through global route on run 18's placement (run 21), and then ran
``make signoff`` from a clean checkout (run 22), which is the release run.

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
