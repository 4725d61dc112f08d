Runs
====

Each row is one run of the flow on the full RTL, in order. Timing is at the
slow corner in ``func`` with 5% OCV, 28 ps setup uncertainty and scan flops and
clock gates in; hold is at the fast corner. Up to run 11 the clocks are ideal.
From run 12 on the figures after the tree are the flow's own, with propagated
clocks, and the sign-off figures are in the run's record.
Figures that rest on the typical-only SRAM models are estimates. A record of
each run that decided something is beside this table. Rows numbered B are bench
runs of the RTL alone, with no flow stage.

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 9 9 9 9 8 12

   * - run
     - netlist and floorplan
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - 8 lanes, first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 9,341 (73,063 cells)
   * - 2
     - 8 lanes, turned macros, 41 stage fences
     - skip-IO placement diverged (GPL-0307)
     -
     -
     -
     -
     -
     -
   * - 3
     - 8 lanes (89,386 cells), turned macros, routability on
     - detailed placement failed (DPL-0033)
     - -53.6 at global placement
     -
     -
     - 1.5% tiles (placer's estimate)
     -
     -
   * - 4
     - as 3, macro halo blockages
     - global placement diverged (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - 5
     - as 3, routability off, density 0.55
     - detailed placement failed (DPL-0033)
     -
     -
     -
     -
     -
     -
   * - 6
     - as 5, placement improver off
     - trial detailed route stopped in pin access (DRT-0073)
     - +4.7 placed, -47.8 at global route
     - 0.0 placed, -479 at global route
     - -10.4
     - 0
     - not reached
     - 19,867 (56%)
   * - 7
     - 4 lanes (71,807 cells), upright floorplan
     - trial detailed route of the ROB and bank nets
     - -2.4 placed, -42.0 at global route
     - -5.6 placed, -1,361 at global route
     - -10.2
     - 0
     - 0; 1,896 of 1,896 macro pins reached
     - 17,386 (56%)
   * - 8
     - 4 lanes (54,023 cells), upright, core 336.96 x 84.24 um
     - trial detailed route of the ROB and bank nets
     - +38.2 placed, +39.1 at global route
     - 0 placed, 0 at global route
     - -13.6
     - 0
     - 0; 1,896 of 1,896 macro pins reached
     - 15,120 (53%)
   * - 9
     - 4 lanes (53,122 cells), upright, core 336.96 x 84.24 um, register order in lanes
     - trial detailed route of the ROB and bank nets
     - +27.6 placed, -26.8 at global route
     - 0 placed, -120 at global route
     - -12.7
     - 0
     - 0; 1,896 of 1,896 macro pins reached
     - 15,016 (53%)
   * - 10
     - as 9, stock clock tree (trial)
     - clock tree step stopped in hold repair (RSZ-0060)
     -
     -
     - -99 before repair, -39 at the stop
     -
     -
     -
   * - 11
     - 4 lanes (53,540 cells), upright, local copies of SHIFT and the scales in the writeback
     - trial global route
     - +70.2 placed, +7.7 at global route
     - 0 placed, 0 at global route
     - -13.3
     - 0
     - not run
     - 15,081 (53%)
   * - 12
     - as 11, scripted tree, SRAM clock pins on the nearest leaf
     - clock tree and hold repair
     - no violation after the tree (flow, placement parasitics)
     - 0
     - repaired, 2,475 hold buffers
     -
     -
     -
   * - 13
     - as 12, a BUFx12 for each SRAM clock
     - detailed route, stopped in favour of run 14
     - 2 endpoints repaired at global route
     - 
     - repaired, 2,655 + 824 hold buffers
     - 0
     - not reached
     -
   * - 14
     - as 13, M8 and M9 straps every 6.4 um (commit 4d3b460)
     - GDS, whole sign-off run
     - +0.46 at sign-off
     - 0
     - +1.08 at sign-off
     - 0
     - 1 routing marker; drc passed
     - 8,307 cells (59,379 cells)
   * - 15
     - ECO on run 14 (commit 458aa49): 5 clock buffers, 5 slew buffers, 2 hold buffers
     - detailed route failed, no global routing in the session (1,914,436 markers)
     -
     -
     -
     -
     -
     -
   * - 16
     - run 14's flow and RTL (commit 49959f8) rebuilt on a new machine
     - clock tree (hold-buffer and clock-leaf analysis, grid estimate)
     - as run 14
     -
     - 4,862 endpoints before repair; 4,029 ``hold*`` cells
     -
     -
     -
   * - 17
     - frozen RTL, closure flow of commit 5918858 but run 14's grid
     - global route; detailed route stopped in favour of run 18
     - +72.0 placed; no violation at global route
     - 0
     - 2,089 endpoints before repair; 1,050 ``hold*`` cells; 68 buffers at global route
     - 0
     - not reached
     -
   * - 18
     - ROB handover by cell (commit d29b0e7), closure flow and grid, ``make signoff`` from a clean checkout of commit 82aea95
     - GDS and a whole sign-off run; the ECO was stopped (it routed every net again) and the final stage ran on the router's database
     - +28.2 at sign-off
     - 0
     - -24.0 at sign-off, one scan port path; 1,121 ``hold*`` cells
     - 0
     - 0 routing markers; drc and lvs passed
     - 8,099 (56,934 cells)
   * - 19
     - ECO on run 18's router database with a 12-ps hold margin, wires of the 6 changed nets removed
     - detailed route stopped at 30% of its first pass (698,576 markers)
     -
     -
     -
     -
     -
     -
   * - 20
     - run 18's routed database timed with the port reference chosen at the tree and again after extraction
     - timing only
     -
     -
     - ``scan_in[1]`` -2.3 with the tree's reference, -22.0 with the new one
     -
     -
     -
   * - 21
     - run 18's placement, chains from the leaf nearest the mean, constraints read again at global route (commit 1bd0bc4)
     - global route
     - +10.1 after repair
     -
     - 1,961 endpoints at the tree (2,102 buffers); 255 at global route (404 buffers)
     - 0
     -
     -
   * - 22
     - ``make signoff`` from a clean checkout of commit 1bd0bc4
     - GDS; the ECO routed again with no marker; sign-off on the final database and, by hand, on the router's
     - +23.9 at sign-off (+2.5 before the ECO)
     - 0
     - +3.4 at sign-off (-16.2 before the ECO, ``scan_in[1]`` with no port buffer)
     - 0
     - 0 routing markers; drc and lvs passed; port skew 51.0 ps
     - 8,122 (57,243 cells)
   * - 23
     - run 22's flow with a buffer on each bare scan input, from run 18's placement
     - global route
     - +10.3 after repair
     -
     - 211 endpoints at global route (318 buffers)
     - 0
     -
     -
   * - 24
     - run 22's tree, global route stage with late port registers moved one level up (commit abc5a2e)
     - global route
     - +11.1 after repair
     -
     - 345 endpoints at global route (560 buffers)
     - 0
     - port registers -23.8 to +27.4 ps about the mean at SS, against -19.6 to +48.3 before the step
     -
   * - 25
     - ``make signoff`` from a clean checkout of commit abc5a2e
     - GDS; the ECO had no edit; sign-off on the final database (SIGNOFF OPEN, release run)
     - +21.6 at sign-off (+23.5 at the ECO's extraction)
     - 0
     - +6.2 at sign-off; 344 endpoints at global route (570 buffers)
     - 0
     - 0 routing markers; drc and lvs passed; port skew 25.8 ps
     - 8,146 (57,462 cells)
   * - B1
     - rate attempts 2 and 3 on copies of the tree (``runs/15_rate_attempts.rst``)
     - design and bench only; ``test=alternating`` 8.4444 and 8.2222 cycles per entry against 8.0, not adopted
     -
     -
     -
     -
     -
     - not synthesized; writeback 22,415 and 22,433 cells against 11,143 in a quick map
   * - 26
     - ``make signoff`` from a clean checkout of commit 963b21b, with the spare cells and the revision field (``runs/18_spare_cells_and_repeatability.rst``)
     - GDS; the ECO was stopped and the router's database passed on; sign-off on the final database (SIGNOFF FAIL: equiv, grid, ir, electrical)
     - +10.7 after repair at global route; +27.2 at sign-off
     - 0
     - +9.6 at sign-off; 527 endpoints at global route (870 buffers)
     - 0
     - 0 routing markers; drc and lvs passed; port skew 33.1 ps
     - 8,254.7 (58,473 cells)
   * - 27
     - commit 963b21b again in a second checkout, beside run 26
     - global route; identical to run 26 through the tree, different from global route on
     - +10.7 after repair
     -
     - 527 endpoints at global route (870 buffers)
     - 0
     -
     -
   * - 28
     - run 27's tree, global route stage twice with the port leaf step in name order (commit 5d7be9b)
     - global route; both runs wrote the same DEF, netlist, SDC and guides
     - +10.1 after repair
     -
     - 526 endpoints at global route (869 buffers)
     - 0
     -
     -
   * - 29
     - ECO on copies of run 26's router database with the stage that routes only changed nets (``runs/17_eco_incremental.rst``)
     - ECO: 3 buffers, 6 nets routed; metal-only rehearsal, 3 nets routed; the stage under make, 2 slew buffers, 4 nets routed
     -
     -
     -
     -
     - 0 router markers; 0 other nets changed in each
     -
   * - 30
     - ``make cts`` and the global route stage of commit e093fed from two clean checkouts side by side (``runs/18_spare_cells_and_repeatability.rst``)
     - global route; both runs wrote the same DEF, netlist, SDC and guides
     - +11.5 after repair
     -
     - 495 endpoints at global route (314 buffers)
     - 0
     - port registers -21.4 to +51.5 ps about the mean at SS after the leaf step, over the 46.9-ps limit
     -
   * - 31
     - eight forms of the port leaf step on run 30's tree, a global route stage each, and the stage of commit 6c496f2 that takes the step back where it makes the spread worse (``runs/19_port_leaves_and_release_1_1.rst``)
     - global route
     - +11.5 after repair (6c496f2)
     -
     - 348 endpoints at global route (490 buffers) (6c496f2)
     - 0
     - port registers -16.1 to +35.6 ps about the mean at SS (6c496f2); the other forms -51.2 to +67.1
     -
   * - 32
     - run 26's global route, detailed route stage again in a second checkout of commit 963b21b (``runs/19_port_leaves_and_release_1_1.rst``)
     - detailed route; the same markers after every pass and the same DEF as run 26
     -
     -
     -
     -
     - 0 routing markers
     -
   * - 33
     - ``make signoff`` from a clean checkout of commit 6c496f2, for release 1.1 (``runs/19_port_leaves_and_release_1_1.rst``)
     - GDS; the ECO added 2 slew buffers and 1 hold buffer and routed 6 nets; sign-off on the final database (SIGNOFF FAIL: routing, one corner spacing marker on M3)
     - +11.5 after repair at global route; +17.2 at sign-off
     - 0
     - +9.8 at sign-off; 348 endpoints at global route (490 buffers)
     - 0
     - 1 routing marker in sign-off, 0 in the router; drc and lvs passed; port skew 38.0 ps
     - 8,217.8 (58,055 cells)
   * - 34
     - metal-only ECO on a copy of run 33's routed database, a spare BUFx2 put before one load, against a scratch ``[frozen]`` configuration keeping ``base_layers``
     - GDS; sign-off subset: frozen (0 changes), equiv, drc, lvs, slack, electrical passed, routing failed on run 33's marker
     -
     -
     -
     -
     - 3 nets routed; 0 other nets changed
     -
   * - 35
     - ECO stage with ``flow/eco_reroute.txt`` on a copy of run 33's router database
     - GDS; sign-off routing, drc, slack, electrical and clocks passed
     - +17.2 at sign-off
     - 0
     - +9.8 at sign-off
     -
     - 0 routing markers; 7 nets routed, 0 other nets changed
     -
   * - B2
     - bench of commit 0763c0f on the RTL of commit a5eefc3, and on a copy of the tree at 9645a01 (``runs/20_bench_power_on_stop_rate.rst``)
     - design and bench only; on a5eefc3 every run passes but ``test=alternating`` (9.5681 worst of 24 draws) and ``test=short_tiles`` (9.1719); on 9645a01 ``test=core_reset``, ``test=reg_reset`` and ``test=config`` fail as well
     -
     -
     -
     -
     -
     - not synthesized
   * - 36
     - ``make signoff`` from a clean checkout of commit a5eefc3, the reset handshake and STOP repairs (``runs/21_handshake_and_stop_layout.rst``)
     - GDS; the ECO added 2 slew buffers and 1 hold buffer and routed 6 nets; sign-off again from commit a4ee9be on the final database (SIGNOFF OPEN, open only the rows of ``signoff/pending``)
     - +11.3 after repair at global route; +20.8 at sign-off
     - 0
     - +6.9 at sign-off; 185 endpoints at global route (164 buffers)
     - 0
     - 0 in the router and in sign-off; drc and lvs passed; port skew 23.9 ps
     - 8,179.4 (57,569 cells)
   * - B3
     - bench with ``rst_n`` swept across the first pass of a chunk in ``test=core_reset``, on the RTL of commit 4a4d0ba, and on a copy without the reset of the gather's ``claimed`` bits
     - design, bench, coverage and mutants on ``signoff/bgu_function.toml`` passed (lines 100%, branches 99.1%, mutants 30 of 30 and 18 of 20); with the fault ``test=core_reset`` fails at the second cycle of the sweep on either ROB buffer, and the other nine runs pass
     -
     -
     -
     -
     -
     - not synthesized
