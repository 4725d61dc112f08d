First routed block and whole sign-off run
=========================================

Run 14 took the flow of commit 4d3b460 (the scripted tree, M8 and M9 straps
every 6.4 um) from the synthesized netlist to GDS on 8 threads, and
``signoff run signoff/bgu.toml -D variant=grid`` (configuration of commit
f18216f) judged the result in ``func`` and ``shift`` at SS, TT and FF.

Global route had no overflow, so the congestion map has no congested tile. Its
usage by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              585242        213929           36.55%             0 /  0 /  0
    M3              779890        202693           25.99%             0 /  0 /  0
    M4              603735        118484           19.63%             0 /  0 /  0
    M5              657072         38602            5.87%             0 /  0 /  0
    M6              491679         88677           18.04%             0 /  0 /  0
    M7              495981          1492            0.30%             0 /  0 /  0
    Total          3613599        663877           18.37%             0 /  0 /  0

``runs/layout_routed.png`` shows the routed block's cells by unit. The flow's repair at global route found 2 setup
endpoints and 456 hold endpoints, and added 531 hold buffers. Detailed route
converged in the first iterations and then held one violation to the end of its
64 iterations::

    18252 2479 1468 55 7 7 1 1 1 ...
    violation type: Metal Spacing
        srcs: inst:u_sorter/g_buffers\[0\].u_sram/u_macro net:u_sorter/buffer_rdata\[64\]
        bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

The verdict was SIGNOFF FAIL with 24 checks passed. Setup and hold met in both
modes at every corner, with little to spare:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - pass, setup +0.46 ps, hold +1.08 ps
     -
   * - routing
     - 1 M4 spacing marker
     - the router's one violation, at a pin of chunk buffer 0
   * - clocks
     - 7 of 8,513 clock pins over 60 ps at TT (81.6 ps)
     - one leaf of a writeback FIFO group clock: its buffer stands west of
       ROB macro A0 and its seven registers in the ROB channel, 30 um east
   * - electrical
     - 1 pin over 320 ps at SS (320.9 ps)
     - ``u_rob/place4998/A``, a repair buffer's input
   * - ir
     - VDD 3.26%, VSS 3.96%
     - worst at chunk buffer 0 (x = 10.5 um). The feed points began at
       x = 34 um, so the west 34 um of the block had no bump column
   * - record
     - error
     - ``runs/signoff.csv`` not yet written

Other figures: 53,540 synthesized cells, cell area 8,307 um2, wire length
389,550 um, power 89.1 mW on the workload at SS. drc passed (63 of 315
windows), lvs, equiv, rtl, gatesim, crossings, bench, coverage and mutants
passed. The own checks on the final database passed: 1,028 of 1,028 lane
registers in their band, SLVT 10.5% of 59,379 cells, all four chains
(2,810, 2,810, 2,809 and 74 flops) shift through ``6_final.v``.

The fixes go into an ECO on the routed database (``flow/eco.tcl``, run 15)
rather than a new run: a BUFx12 at the far sinks of any leaf over 55 ps, slew
repair with a 5% margin, hold and setup repair at no margin, and a new route of
the nets with the router's violation. The feed points now stand for a regular
40-um array over the whole block, nine columns from x = 14 um, so that no point
is more than 20 um from a bump column (commit 458aa49).

A second whole run on the same database with those feed points and
``--record`` (which wrote ``runs/signoff.csv``) gave the same verdict and
figures, with the drop now at VDD 2.52% (at bank 0) and VSS 3.40% (at chunk
buffer 0), and the same three other failures. The chunk buffer in the
south-west corner is 44 um or more from the nearest VSS bump of the array.

Run time on 8 threads, with a second flow sharing the machine for parts of it:
placement 6 min, tree 9 min, global route 15 min, detailed route 118 min,
final report and GDS 5 min, sign-off 26 min.
