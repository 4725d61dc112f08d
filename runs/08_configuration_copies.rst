Configuration copies in the writeback
=====================================

Run 9's worst path after placement and at the trial global route started at
the configuration register ``u_regs/shift[2]`` at the west end and ended at the
writeback beat FIFO at the east end: about 120 ps of wire across some 200 um,
then the rounding masks and 15 levels of round, shift and saturate in the same
cycle (``runs/06_placed_timing.rst``).

SHIFT and the scales change only while the block is stopped and idle, so the
writeback now keeps copies of them one cycle behind, and registers the rounding
masks next to the datapath (commit 54beeec). The twelve bench runs and the CI
checks passed on the change. Run 11 is the same flow on that RTL::

    FIGURE place_setup_wns_ps 70.2
    FIGURE place_setup_tns_ps 0.0
    FIGURE place_hold_wns_ps -13.3
    FIGURE grt_setup_wns_ps 7.7
    FIGURE grt_setup_tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - global route WNS / TNS (ps)
     - overflow
   * - 9, before
     - +27.6
     - -26.8 / -120.3
     - 0
   * - 11, after
     - +70.2
     - +7.7 / 0
     - 0

The synthesized netlist grew by 418 cells (53,122 to 53,540), most of it the
99 copy and mask flops with their scan muxes and the masks' logic. The checks on
run 11's placement: utilization 52.7% with taps, SLVT 11.3% of 52,451 cells,
1,028 of 1,028 lane registers in their band. Not run on run 11: the trial
detailed route of the macro nets (the floorplan did not change), hold repair
and the clock tree.
