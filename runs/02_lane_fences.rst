Lane fences: one fence per lane, stage order after placement
============================================================

The first lane band script fenced each lane's cells into five exclusive
regions, one slice of rows per register stage (taps, partial products,
products, sum, write register), sized from each stage's cell area at 60%
density. Global placement of the skip-IO step then ran 41 Nesterov regions and
stopped::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The main region's overflow stayed near 0.97 for 250 iterations and then rose
while its wirelength grew 40%. The stage slices were two to 33 rows tall, and
the partial-product stage held 1,969 of a lane's 2,636 cells in 33 rows.

We now fence each lane as a whole, in its band of W/8 (43.5 um) and 13.5 um
of rows, and record each cell's stage on the instance. After global placement
``flow/lane_order.tcl`` deals the lane's placed heights out again in stage
order, so the taps take the lowest rows and the write register the highest,
with every cell keeping its column and the set of locations unchanged. With
nine regions the skip-IO placement converged in 444 iterations (3 min 10 s).

.. list-table::
   :header-rows: 1

   * - fences
     - regions
     - skip-IO placement
   * - one per lane and stage
     - 41
     - diverged (GPL-0307) after 4 min 23 s
   * - one per lane, stage order by script
     - 9
     - converged, overflow 0.099, 3 min 10 s
