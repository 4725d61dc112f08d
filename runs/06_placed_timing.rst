Placed timing of the four-lane RTL
==================================

Runs 8 and 9 of the table: the RTL at four lanes on the upright floorplan,
core 336.96 x 84.24 um, with scan flops swapped and stitched, the RTL's clock
gates, 5% OCV (10% on the SRAM macros) and 28 ps of setup uncertainty, at the
slow corner in ``func`` and with ideal clocks. Run 9 is the latest RTL
(53,122 cells)::

    FIGURE place_setup_wns_ps 27.6
    FIGURE place_setup_tns_ps 0.0
    FIGURE place_hold_wns_ps -12.7
    FIGURE grt_setup_wns_ps -26.8
    FIGURE grt_setup_tns_ps -120.3

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - placed WNS / TNS (ps)
     - global route WNS / TNS (ps)
   * - 8
     - 54,023
     - +38.2 / 0
     - +39.1 / 0
   * - 9
     - 53,122
     - +27.6 / 0
     - -26.8 / -120.3

The goal after placement was a WNS no worse than -47 ps; both placements meet
it. The global route's wires cost run 9 up to 54 ps, so the margin is thin
until the tree and repair after it. Hold is left for the clock tree step.

Of the 400 worst ``clk`` endpoints after placement, 368 are in
``bgu_writeback``, 25 in ``bgu_fetch`` and 7 in ``bgu_gather``. The worst path
starts at the configuration register ``u_regs/shift[2]`` at the west end and
ends at the writeback beat FIFO (``g_single_fifo.g_fifo[*].held``) at the east
end: about 120 ps of it carries the shift amount across some 200 um, and the
rest is 15 levels of the round, shift and saturate logic in front of the
FIFO, in one stage. In the eight-lane netlist
the worst stage was the writeback's cell search (``cells_left`` to
``second_cell``, about 20 logic levels and a 92-load buffer, +4.7 ps).

What the floorplan costs: the configuration registers (``shift``,
``scale_one``, ``scale_two``) live in ``bgu_regs`` at the west end and feed the
writeback at the east end, a whole block's length away. A copy of them in the
writeback, loaded while the block is idle, would take that wire out of every
cycle. The lanes and the bank read path are not among the 400 worst endpoints.

Not checked: timing with a built clock tree, hold repair, and parasitics from
a routed design.
