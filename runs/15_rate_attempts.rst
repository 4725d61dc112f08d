Rate of a short chunk after a dense one
=======================================

Bench run ``test=alternating`` alternates 64-entry chunks with one entry per
cell (four tiles of 16) and 16-entry chunks of one tile, with the cells at
random. Tiles average 16 entries, so the specification's rate of 32 cycles per
entry x lanes applies, which is 8.0 at LANES = 4. The run misses it. We made
three attempts on the RTL, and none reaches 8.0. Only the first is in the RTL.
The other two were made on copies of the tree and are kept as patches in
``runs/rate_attempts/``.

Every figure below is from seed 1 unless a range over seeds is given. The bench
counts 720 entries (nine pairs of chunks) in its steady window, so 8.0 cycles per
entry is 640 cycles a pair.

Attempt 1: ROB handover by cell
-------------------------------

The frozen RTL handed each ROB buffer over whole, with an early release, and
measured 9.6500. Commit d29b0e7 hands a buffer over cell by cell. Writeback keeps
a bound per buffer below which every cell has been read, and the gather holds a
pass until the bound has passed its cell (doc/plan.rst, ROB handover). The run
went to 9.4278, which is 754 cycles a pair::

    throughput: 9.4278 cycles per entry over 720 entries (6788 cycles), limit 8.0000
    ERROR 8829000 cycle 9412: throughput: 9.4278 cycles per entry x 4 lanes is above 32

Over seeds 1 to 5 the current RTL measures 9.43 to 9.50. Writeback reads the
dense chunk's 64 cells in grid order, one cell every 4 cycles from one
single-port macro per slot, so it needs 256 cycles. The short chunk gathers in
128, and the next dense chunk's first tile names cells over the whole grid, so
the gather waits about 110 cycles a pair.

Attempt 2: cell pairing at 4 lanes
----------------------------------

Writeback already pairs cells at 8 lanes. A cell with one valid slot is read in
the same cycles as the next cell when that cell holds only the other slot, and
the second cell goes through a second arithmetic path. This attempt turns the
pairing on at 4 lanes as well (``attempt2_pairing.patch``, ``bgu_writeback.sv``
only). A pair puts two beats into the output FIFO every 4 cycles, so the FIFO
must grow from 3 beats:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - output FIFO
     - cycles per entry
   * - 4 beats
     - 8.7722
   * - 6 beats (the patch)
     - 8.4444
   * - 8 beats
     - 8.4444

With 6 beats writeback reads the dense chunk in about 175 cycles after its
gather ends, against 256. Sign-off read::

    PASS  design       14 of 14 items passed, 7 s
    OPEN  bench        15 of 16 items passed, 35 s
            fail run/test=alternating: BENCH FAIL: 1 errors in test alternating, after:
            ERROR 8014000 cycle 8543: throughput: 8.4444 cycles per entry x 4 lanes is above 32

Every other bench run passed at its old rate. Over seeds 1 to 5 the run measures
8.42 to 8.49. About 36 cycles a pair are still lost, because the first tile of
the next dense chunk needs high cells in its first 32 cycles, before writeback
has read them in grid order.

Attempt 3: release by slot and row
----------------------------------

Attempt 3 keeps the pairing and adds four changes to the ROB handover and the
fetch (``attempt3_release.patch``: ``bgu.sv``, ``bgu_writeback.sv``,
``bgu_gather.sv``, ``bgu_rob.sv`` and ``bgu_fetch.sv``). Each step was measured
on its own, on the bench built by the sign-off run's command:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - change, each added to the ones above
     - cycles per entry
   * - pairing at 4 lanes (attempt 2)
     - 8.4444
   * - a read enables only the ROB macros of the slots it reads, and a write
       holds only reads of its own macro (``write_next`` and ``read_valid`` per
       macro)
     - 8.4347
   * - a paired cell is released when its pair finishes
     - 8.4292
   * - the fetch requests bucket 0 of a chunk that is still filling, whose tag is
       fixed by its first entry, which closes the gap between sorter and fetch
     - 8.4264
   * - the gather waits only if writeback still has to read that {cell, slot}
     - 8.2542
   * - a pass of channel group g waits only for row (cell, g) of the cell being
       read
     - 8.2222

Sign-off on the whole patch read::

    PASS  design       14 of 14 items passed, 8 s
    OPEN  bench        15 of 16 items passed, 39 s
            fail run/test=alternating: BENCH FAIL: 1 errors in test alternating, after:
            ERROR 7794000 cycle 8309: throughput: 8.2222 cycles per entry x 4 lanes is above 32

Every other bench run passed at its old rate. Over seeds 1 to 5 the run measures
8.19 to 8.38. Without the pairing, the other four changes give 9.0153.

The ROB's single-port assertion now checks each macro rather than each buffer.
With writeback's read hold removed it fired, so it does catch a read and a write
of one macro in one cycle.

Cost
----

Cells come from a flat Yosys and ABC map of each unit onto the ASAP7 RVT
libraries at SS, except the fetch and the ROB, which are generic Yosys counts.
This map is not the flow's synthesis, which counts writeback at 13,434 cells in
run 11, so only the differences mean anything.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - unit
     - current RTL
     - attempt 2
     - attempt 3
   * - writeback
     - 11,143
     - 22,415
     - 22,433
   * - gather
     - 1,592
     - 1,592
     - 1,949
   * - fetch (generic)
     - 2,495
     - 2,495
     - 2,510
   * - ROB (generic)
     - 2,439
     - 2,439
     - 2,461

Pairing doubles writeback. About 11,000 more cells is roughly 20% of the
53,540 cells that the flow synthesizes, on a block whose outline was frozen for
about 50,000.

Remaining cause
---------------

Attempt 3 still loses about 18 cycles a pair (657.8 against 640). ROB port
contention is not the cause: attempt 3 with every ROB macro replaced by an
ideal dual-port memory and no read hold measured 8.1806. Writeback reads the 64 cells of the dense chunk in
grid order in about 170 cycles, while the next dense chunk starts 128 cycles
after the dense gather ends, and its first tile needs some high cells early.

To remove the rest, writeback would have to start reading a buffer before the
chunk's last pass, taking each cell once its rows are written. The hazard is a
duplicate {cell, slot} in the last tile, where the entry gathered last must win,
so one "row written" bit per {cell, slot} is not enough. This was not attempted.

Decision
--------

Three attempts have not met the rate, so ``test=alternating`` stays a listed
miss at 9.4278 in ``signoff/pending`` (rows bench, gatesim, coverage and
mutants). Attempts 2 and 3 are not adopted. Neither meets the rate, and both
cost about 11,000 cells against a cell count that was frozen with the outline.

Repeating a measurement
-----------------------

A patch applies to ``rtl/`` of the current tree from its root. The design check
reads the plan, the flow settings and the constraints, so the copy must hold
the whole tree, not only ``rtl/``::

    cp -a <checkout> <copy>
    cd <copy>
    patch -p0 < runs/rate_attempts/attempt3_release.patch
    signoff run signoff/bgu.toml --only design,bench --out <folder>

Other seeds run on the bench that this builds::

    <folder>/bench/obj/bench +verilator+seed+1 +test=alternating +seed=3 +period_ns=0.938

Not checked
-----------

* Neither attempt went through the flow's synthesis, so the cell counts above
  are from the quick map only.
* Timing of attempt 3 was not checked. Three paths look long: the {cell, slot}
  bit lookup from the entry RAM output into the gather's hold decision, the
  wires from writeback to the gather at opposite ends of the block, and a
  64-way select in writeback's read hold.
* No gate-level simulation, coverage or mutants were run on either attempt.
