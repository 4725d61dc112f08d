Power grid density on M8 and M9
===============================

M9 is the kit's top routing layer, so the block is fed by bumps that land on its
M9 straps. With no bump map given, we take a 40-um bump array over the block,
VDD and VSS in a checkerboard of two rows and eight columns (``[power]`` in
``signoff/bgu.toml``). Each rail then has eight bumps, 80 um apart along a row.

An estimate on run 11's placed database, with the flow's own drop analysis
(3 mW a macro, 20 mW over the cells by area, 0.7 V, the sign-off layer
resistances), compared the first grid with a denser M8 and M9 mesh. The rest of
the grid (rails, M5 to M7) is the same in both::

    first grid, bumps                Worstcase IR drop: 3.52e-02 V
    M8 and M9 every 6.4 um, bumps    Worstcase IR drop: 1.04e-02 V

.. list-table::
   :header-rows: 1

   * - grid
     - M8 and M9 straps of each rail
     - VDD worst drop, estimate
   * - first
     - 1.6 um every 20 um
     - 35.2 mV (5.0%)
   * - run 14
     - 1.6 um every 6.4 um
     - 10.4 mV (1.5%)

Fed over every M9 pin instead of bumps, the first grid read 1.2%, so most of
the drop was in spreading each bump's current along M9 and M8, which carry no
signals. Run 14 takes the denser mesh (commit 4d3b460); its placement is the same
as run 13's cell for cell, since the grid changed only on M8 and M9. The
estimate gave 0.7 V, 20 mW of cells and three points on one strap per bump, so it
is no sign-off figure; sign-off measures the drop on the routed database at SS
with the workload's power and every strap under each pad.
