Placed timing of the four-lane RTL
==================================

Run 8 of the table: the RTL at four lanes (54,023 cells, 6,986 um2 at
synthesis) on the upright floorplan, core 336.96 x 84.24 um, with scan flops
swapped and stitched, the RTL's clock gates, 5% OCV (10% on the SRAM macros)
and 28 ps of setup uncertainty, at the slow corner in ``func`` and with ideal
clocks. Timing repair after placement had 28 endpoints to fix and fixed them::

    FIGURE place_setup_wns_ps 38.2
    FIGURE place_setup_tns_ps 0.0
    FIGURE place_hold_wns_ps -13.6
    FIGURE grt_setup_wns_ps 39.1
    FIGURE grt_setup_tns_ps 0.0

The goal after placement was a WNS no worse than -47 ps; the placed design
has 38 ps to spare, and the trial global route keeps it. Hold is left for the
clock tree step.

All 400 worst ``clk`` endpoints are in ``bgu_writeback``. The worst path
starts at the configuration register ``u_regs/shift[4]`` at the west end and
ends at the writeback beat FIFO (``g_single_fifo.g_fifo[*].held``) at the east
end: 184 ps of it is three buffers carrying the shift amount across about
250 um, and the rest is the round and shift logic. In the eight-lane netlist
the worst stage was the writeback's cell search (``cells_left`` to
``second_cell``, about 20 logic levels and a 92-load buffer, +4.7 ps).

What the floorplan costs: the configuration registers (``shift``,
``scale_one``, ``scale_two``) live in ``bgu_regs`` at the west end and feed the
writeback at the east end, a whole block's length away. A copy of them in the
writeback, loaded while the block is idle, would take that wire out of every
cycle. The lanes and the bank read path are not among the 400 worst endpoints.

Not checked: timing with a built clock tree, hold repair, and parasitics from
a routed design.
