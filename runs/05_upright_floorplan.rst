Upright floorplan
=================

Every macro now stands upright, so that each M4 edge pin faces along the M4
tracks and is reached by an M4 wire leaving the macro. The block is laid out as
a pipeline along its long axis, west to east:

- chunk buffers, MY (pins east), stacked against the west edge from the south
  edge, with the register port above them and the sorter beside them;
- the four banks, MY (pins east), in two columns of two from the south edge,
  the first column's pins facing a 12-um channel, the second's facing the
  lanes; ``mem_*`` pins on the south edge beside them, ``entry_*`` west of
  them;
- the lanes, one band each between the banks and the ROB, every lane's stages
  from the taps (west, nearest the banks) to the write register (east,
  nearest the ROB), fenced and ordered by script;
- the ROB at the east end, flush with the north and east edges: two pairs,
  slot 0 MY (pins east) facing slot 1 R0 (pins west) across a 15-um channel
  that holds the pair's write register and first writeback stages;
  ``bev_*`` pins on the north edge over the ROB.

The 84-um ROB macro sets the least core height. The core height is now a
multiple of eight rows (2.16 um), so that a macro flush with the north edge
has its pins on M4 tracks, and never less than 84.24 um.

Trial on the netlist of 71,807 cells (four lanes, before the writeback was
reduced): placement legal, placed WNS -2.4 ps and TNS -5.6 ps, no overflow in
the trial global route, and the detailed route of the 1,609 nets on the ROB
and bank macros, on the full placement and power grid::

    [INFO DRT-0199]   Number of violations = 199.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    macro_pin_access: PASS 1896 of 1896 connected pins reached, 0 pins unconnected

.. list-table::
   :header-rows: 1

   * - floorplan
     - ROB and bank pins with access
     - trial route violations
   * - plan (ROB and banks turned)
     - none (DRT-0073 in pin access)
     - not routed
   * - upright
     - 1,896 of 1,896
     - 0 after four iterations

The same trial on the reduced RTL (run 9: 53,122 cells) gave the same result:
1,896 of 1,896 pins reached and no violation after four iterations (92, 16,
17, 0).

Costs of the change, to be weighed against the plan:

- with the reduced RTL (53,122 cells, 6,888 um2) the 53% rule gives a core
  82.6 um tall, less than the ROB macro, so the core is held at
  336.96 x 84.24 um and the starting utilization is 50.6% rather than 53%;
- the ROB spans the core's height at the east end, so the writeback has its
  two channels and the area west of the ROB, and none north or south of it;
- the bank read data run east to the lanes instead of north;
- global placement leaves the second ROB channel nearly empty: buffer B's
  write and read logic sits west of the ROB and reaches its pins across the
  abutted A1 and B0 macros, about 50 um on M5 and up.

Not checked here: a full detailed route of every net.
