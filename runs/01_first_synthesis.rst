First synthesis at 8 lanes
==========================

The first synthesis of the full RTL (``make synth``, LANES = 8, CORNER = WC,
LVT with SLVT allowed, ``-noabc``, empty adder map, hierarchical with every
module kept) gave 73,063 standard cells and 9,341 um2 before scan, the clock
tree and repair. The plan expected about 45,000 at this point (50,000 placed,
less 5,000 for tree, scan and repair).

.. list-table::
   :header-rows: 1

   * - unit
     - plan (cells)
     - synthesized (cells)
     - area (um2)
     - SLVT
   * - ``bgu_writeback``
     - 6,000
     - 22,050
     - 2,908
     - 10.6%
   * - ``bgu_lane`` x 8
     - 20,000
     - 21,216 (2,652 each)
     - 2,665
     - 17.2%
   * - ``bgu_sorter``
     - 9,000
     - 17,125
     - 2,182
     - 17.4%
   * - ``bgu_regs``
     - 3,000
     - 4,469
     - 569
     - 22.5%
   * - ``bgu_fetch``
     - 4,000
     - 4,031
     - 508
     - 19.1%
   * - ``bgu_rob``
     - 2,000
     - 2,871
     - 351
     - 9.7%
   * - ``bgu_gather``
     - 2,000
     - 1,203
     - 142
     - 18.3%
   * - top level, reset synchronizers, wrappers
     -
     - 98
     - 15
     -
   * - total
     - 45,000
     - 73,063
     - 9,341
     - 15.4%

Lines from ``flow/unit_cells.py`` on the Yosys statistics::

    bgu_writeback                    1    22050    2907.9  10.6%
    bgu_lane                         8    21216    2664.6  17.2%
    bgu_sorter                       1    17125    2182.4  17.4%
    total                                 73063    9340.7  15.4%

The lanes came in as planned. The writeback is 3.7 times its estimate: of its
3,995 flops, 2,048 are the eight-beat output FIFO of 256 bits, and the read
multiplexer of that FIFO is most of its logic. The sorter is twice its
estimate, mostly the two sets of 128 seven-bit next links in flops and their
read multiplexers.

At LANES = 4 the lanes would shrink by about 10,600 cells, to about 62,000 in
all, which is still 24% over the plan. The die was sized from this netlist
(53% of 9,346 um2 of cells and 7,464 um2 of macros), giving a core of
356.40 x 89.10 um in place of the planned 307 x 77 um.

Not checked: the netlist was taken while the RTL was still changing, so the
figures move by a few hundred cells between snapshots.

Later syntheses
---------------

LANES was then set to 4 in the RTL, and the writeback was reduced twice:

.. list-table::
   :header-rows: 1

   * - netlist
     - lanes
     - writeback
     - sorter
     - total cells
     - area (um2)
   * - first
     - 20,981 (8)
     - 22,050
     - 17,125
     - 73,063
     - 9,341
   * - four lanes
     - 10,328 (4)
     - 31,716
     - 17,135
     - 71,807
     - 9,087
   * - writeback reduced
     - 10,328 (4)
     - 13,961
     - 17,107
     - 54,023
     - 6,986
   * - latest (run 9)
     - 10,372 (4)
     - 13,016
     - 17,107
     - 53,122
     - 6,888

The sorter is now the largest unit, at 1.9 times its estimate.
