Port registers at global route, and the release run
===================================================

Run 22 failed one check on the design: the port registers of ``clk`` spread
51.0 ps about the mean arrival at SS against 46.9 ps. We traced the spread on
run 22's global route, tried a repair on its tree through the global route stage
(run 24), and then ran ``make signoff`` from a clean checkout of commit abc5a2e
(run 25). Run 25 is the release run.

Cause
-----

We timed every ``clk`` register of run 22 twice, once on the tree stage's
estimate (placement parasitics, clock wires as M5) and once on the global
route's parasitics. The late port registers all hang below ``clkbuf_1_0_0`` of
the register tree, in the south-west, where the fetch and the sorter's input
stage sit between the bank and chunk buffer macros. Along one of those branches
the two estimates part like this (arrival at SS, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin
     - placement
     - global route
     - wire (um, global route)
   * - ``clkbuf_1_0_0_clk_regs/Y``
     - 229.8
     - 242.9
     -
   * - ``clkbuf_2_0_0_clk_regs/A``
     - 236.1
     - 261.5
     - 102.0 (slew 66.5 ps)
   * - ``clkbuf_5_4__f_clk_regs/Y``
     - 346.6
     - 391.7
     - 77.0
   * - ``clkbuf_leaf_187_clk_regs/Y``
     - 384.7
     - 438.9
     - 24.5

The net ``clknet_1_0_0_clk_regs`` runs 51 um between its pins, and the global
route takes it 102 um round the macros, 77.5 um of it on M5. The tree builder
balanced the branch on the shorter estimate. The whole tree's mean moved by
+21.2 ps, this branch by +41 ps, so its leaves arrived up to +48.3 ps after the
mean. The registers there are the fetch's ``bank_wdata`` (243 of the 366 late
ones), ``mem_araddr`` and state registers and the sorter's ``r0_data``.

Repair
------

``flow/port_leaves.tcl`` runs in the global route stage after the design
repair and before the timing repair. Every port register more than 30 ps after
the mean at SS moves to a new BUFx12 at the centre of its leaf's late
registers, fed from the net one buffer level above its leaf buffer. The step
passes only over buffers, so no register leaves its clock gate. The port list
takes every register that launches to an output, since the first trial, which
took only each output's worst launcher, left ``u_regs/core_active`` at +49.2 ps:
it became the worst launcher of its output once the others had moved. A second
trial stopped the timing repair with EST-0104. The estimator had recorded the
step's edits, so the stage now runs the design repair once more before the step,
which ends that record.

On run 22's tree (run 24) the step added 47 leaves for 366 registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage, run 22's tree
     - before the step
     - after the step and repair
   * - port registers about the mean, SS (ps)
     - -19.6 to +48.3
     - -23.8 to +27.4
   * - setup WNS after repair (ps)
     - +10.1
     - +11.1
   * - hold endpoints repaired (buffers)
     - 255 (404)
     - 345 (560)

The moved registers launch earlier into their neighbours, which costs about 150
more hold buffers.

Run 25
------

``make signoff`` ran from a clean checkout of commit abc5a2e with an empty
build folder, in 3 h 27 min on 8 threads. No stage needed a second
attempt, and the ECO had nothing to do.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - synthesis to the tree
     - 54,020 cells synthesized, placed and the tree built by 21:31
   * - global route
     - 18 min; port registers -19.4 to +43.3 ps, then -25.3 to +26.7 ps after 47
       new leaves; setup +11.7 ps after repair (10-ps margin); 344 hold
       endpoints, 570 buffers
   * - detailed route
     - 1 h 47 min; 18,235 markers after the first pass, then 2,070, 1,240, 16, 2,
       2 and 0
   * - ECO
     - extracted setup +23.46 ps and hold +6.15 ps, both above the 5-ps
       margins, so no edit and no new routing
   * - sign-off
     - SIGNOFF OPEN, 25 checks passed, open only the four rows of
       ``test=alternating``

Sign-off read (``runs/signoff.csv`` renewed from this database with
``--record``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +21.6
     - +154.4
     - +218.3
   * - hold slack, func and shift (ps)
     - +7.2
     - +16.1
     - +6.2
   * - port registers about the mean, ``clk`` (ps, limit 46.9)
     - 25.8
     - 21.8
     - 19.2
   * - mean clock arrival, ``clk`` (ps)
     - 350.1
     - 266.2
     - 219.2

The worst register of the port skew is ``u_sorter/r0_last`` at 375.9 ps against
a mean of 350.1 ps at SS, and no port register of 683 is over. The clock-pin
slew at TT is 39.9 ps at worst. Static drop is VDD 1.77% and VSS 2.39% in the
even bump phase and VDD 2.57% and VSS 1.90% in the odd phase. Power on the
workload at SS is 89.63 mW, of which the SRAM macros' stated 3 mW each and
their pins give 71.8 mW. Wire length is 373,968 um with 612,973 vias, and drc,
lvs and routing found nothing.

On the same database ``signoff run signoff/bgu.toml --record`` renewed
``runs/signoff.csv`` (SIGNOFF OPEN, the same four rows open), and ``signoff run
signoff/bgu.toml --release``, which allows nothing open, read SIGNOFF FAIL with
25 checks passed and exactly bench, gatesim, coverage and mutants failed.
Release 1.0 is cut from the SIGNOFF OPEN run of ``make signoff``.

The project's own checks on the same database all passed: the lane registers
are 1,028 of 1,028 in their band after detailed placement and after routing,
SLVT is 10.8% of 57,462 cells, the four chains (2,852, 2,852, 2,852 and 74
flops) shift through the final netlist, the reset X check finds no unknown
control output with the kit's cell models, the slack from the core reset
synchronizer to the four handshake outputs is +143.5 to +153.0 ps at SS, and the
views pass their check, with the wrapper timed from LEF and Liberty meeting
every budget.

Worst paths
-----------

The three worst setup paths at SS are all ``mem_rvalid`` to the ``mem_araddr``
registers (+21.6, +22.0 and +22.1 ps for bits 11, 22 and 14). The input's
budget leaves 0.420 ns after the port reference, a hold buffer and the input
buffer take 0.136 ns, and six cells of the fetch's request logic take 0.270 ns,
one of them a buffer on a 58-pin net. Sign-off's report gives each stage's
cell and wire delay as one figure, so the split between them was not read. The capture registers are among those
that the step moved up (``port_clock_buffer_20``). Retiming ``mem_rvalid`` through a register in the fetch
would free these paths, at a cycle of read latency.

The three worst hold paths are ``scan_in[2]`` to the head of chain 2 at SS
(+7.2 ps), ``u_rob/write_cell[3]`` to the address pins of a ROB macro at FF
(+6.1 ps), and ``entry_tdata[53]`` to the sorter's input register at FF
(+8.6 ps). The global route stage's repair leaves every hold path at least
15 ps on its own parasitics, so these lost 7 to 9 ps to extraction and
sign-off's derates.

What was not checked
--------------------

The rate run ``test=alternating`` still misses (9.4278 cycles per entry against
8.0), so sign-off runs no gate-level simulation, coverage or mutants on the full
bench. ``signoff/bgu_function.toml`` runs them on the other eleven runs, on this
database. The SRAM views are typical only, so every path through an SRAM and the
macros' power are estimates.
