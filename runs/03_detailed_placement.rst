Detailed placement failures in the ROB channel
==============================================

Three placements of the synthesized RTL stopped in detailed placement with the
same lines::

    [INFO DPL-0310] Assigned 87716 cells into segments.  Movement in X-direction is 4732776.000000, ...
    [WARNING DPL-0200] Unexpected displacement during legalization.
    [INFO DPL-0311] Found 563 overlaps between adjacent cells.
    [ERROR DPL-0033] detailed placement checks failed.

In each, 800 to 1,200 cells were left overlapping, nearly all of them in the
ROB channel (y = 60 to 90 um, x = 80 to 240 um): about 85% from
``bgu_writeback``, the rest from ``bgu_rob`` and a few lane cells.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A
     - routability-driven placement, target density 0.62
     - 25 min of global placement, then DPL-0033, 1,171 cells
   * - B
     - hard placement blockages on the 2-um macro halos
     - global placement diverged (GPL-0305): all eight lane fences stuck at
       overflow 1.06 for 1,700 iterations
   * - C
     - no blockages, routability off, target density 0.55, end lanes fenced
       level with the lower ROB row
     - 8 min of global placement, then DPL-0033, 792 cells
   * - D
     - as C, with the placement improver off (``ENABLE_DPO = 0``)
     - legal; ``check_placement`` clean

We first read the failure as a channel packed beyond its rows (the rows are cut
2 um round each macro, so 11 of the channel's 15 um hold cells), and runs B and
C tried to relieve it. The utilization script then gave the channel 51% on run
C, well short of full. The log showed that legalization itself had passed
(67,659 cells moved, no failures, largest move 23.7 um) and that the overlaps
came from the improvement pass run after it (``improve_placement``), whose
segment assignment moved cells 4.7 mm in all and left them overlapping. A
legalization of run C's database without that pass was clean, and so was run D.

Kept from B and C: routability-driven placement off, density 0.55, and the end
lanes level with the lower ROB row, which leaves the channel's open ends free
for the writeback as the plan intends. The blockages of run B were removed.
