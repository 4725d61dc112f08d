Deva-BGU design review
======================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings 1 to 10 come from the first round.
Findings 11 to 14 come from a second round on the revised plan, which covered
the changes to the fetch, the ROB handover, writeback and the status bits.
Findings 15 to 17 come from later work that changed the architecture (the first
placements and routes, and the bench at 8 lanes), worked through in the same
way. Findings 18 to 22 come from a third round, on the plan, the interface and
the integration notes after the first routed block, with each case checked
against run 14. Every fix that has landed is part of ``doc/plan.rst`` and
``doc/interface.rst``, and no requirement was eased. Finding 18 stands as a
listed miss. Findings 19 and 20 are closed by run 18. Finding 21 rests on its
timing argument and on a gate-level simulation with delays of run 26.
Findings 23 to 26 come from a fourth round, on the plan for spare cells, the
revision field and a metal-only ECO. Findings 27 to 29 come from simulations of
the laid-out RTL against the interface's rules: a power-on with ``clk`` stopped,
a STOP carried out as a chunk buffer frees, and rate workloads whose tiles
average 16 entries.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - With whole-tile slots and one request ahead, the next fill starts only when
       a slot frees and takes 40 cycles of latency plus 64 beats, so a 16-entry
       tile costs 104 cycles (52 against 32 for cycles per entry x lanes). Even
       with no latency the slot hand-over costs 2 to 3 passes a tile (about 33).
     - high
     - Up to two bursts outstanding, tile n + 1 requested when tile n - 1
       starts. Slots are filled and freed one channel group at a time, and
       ``mem_rready`` follows the free groups.
     - ``test=workload`` (``FIGURE cycles_per_entry``), ``test=random``
       (read latency up to 64 cycles, ``mem_rvalid`` gaps)
   * - 2
     - Tiles alternating 28 and 4 entries average 16, but a whole-tile gather
       needs 112 + 64 cycles for each pair (44 against 32).
     - medium
     - Gather channel-group-major inside a bucket, replaying the entry list from
       the sealed buffer for each group.
     - ``test=uneven``
   * - 3
     - Chunk 0 in ROB buffer A and a 60-entry chunk 1 in B: chunk 2 starts
       writing A while writeback of chunk 0 is still near cell 60, and unread
       rows and valid bits are overwritten. A long ``bev_ready`` stall does the
       same.
     - high
     - The gather claims a ROB buffer only after writeback has released it.
       Valid bits are cleared on release. Since finding 18 writeback hands the
       buffer back when it starts it, clears the valid bits then, and the gather
       holds each pass until writeback has passed its cell.
     - ``test=one_per_cell`` (sparse series), ``test=stall`` (1,000 cycles of ``bev_ready`` low),
       bit-exact
   * - 4
     - Writeback that reads all 64 cells spends 256 cycles on every chunk: a
       48-entry chunk then needs 256 cycles against 192 of gather (43 against
       32).
     - high
     - Read occupied cells only. Send the zero beat of an empty cell without a
       read while the reads run ahead.
     - ``test=one_per_cell`` (sparse series of 48- and 64-entry chunks)
   * - 5
     - A core reset with 20 of 64 beats taken: after release the fetch takes the
       44 stale beats as its next tile and every later tile is shifted. A cut
       chunk on the entry stream fails the same way.
     - high
     - ``rst_n`` is asserted together with the resets of the entry source and the
       read port, which abandon their transfers. STATUS.IDLE shows when nothing
       is held, and the interface states the rule.
     - ``test=core_reset``
   * - 6
     - The core carries out START and acknowledges. A core reset clears the
       acknowledge before ``reg_clk`` sees it, and the held request applies
       START again on reset values, or the write is lost, by clock phase.
     - medium
     - ID and CORE answer from the ``reg_clk`` domain at any time. Other accesses
       wait during a core reset and are carried out once afterwards. The core
       stays in reset until the front end has seen it and takes only a request
       raised after.
     - ``test=core_reset`` (reset at each handshake phase), ``test=reg_reset``
   * - 7
     - A base of 0x0C00 gives a 64-beat burst from 0x0C00 to 0x13FF across
       0x1000, which AXI4 forbids. A row pitch of 0x1C00 fails on odd rows.
     - medium
     - BASE and PITCH hold address bits 39:11 only.
     - ``test=tags`` (BASE and PITCH written with all ones), 4 KiB check on
       every burst in every run
   * - 8
     - Two chunk buffers side by side at the east edge: the east one's pins face
       the west one's M1 to M4 obstruction and cannot be reached.
     - medium
     - Stack both against the core edge with pins toward the sorter. Since
       finding 15 they stand MY against the west edge, pins east.
     - ``scripts/check_floorplan.py``, trial detailed route of the macro nets
       (``scripts/macro_pin_access.py``)
   * - 9
     - The ROB channel holds about 8,000 cells and the hold buffers of 552
       macro inputs in 168 x 12 um: 50%, and 74% after the macro halos, above
       the placer's 60%.
     - medium
     - Channel of about 15 um, centre strip of about 20 um, writeback scale and
       round stages at the channel's open ends. Since finding 15 each ROB pair
       has its own 15-um channel, and the later writeback stages go west of the
       ROB.
     - ``scripts/utilization.py`` on every placement (51% in the turned
       floorplan's channel, detailed placement record in ``runs/``)
   * - 10
     - At 4 lanes the first half-row waits a cycle for the second, so the ROB
       write lands in cycle 8 of 8 and no reserve is left.
     - low
     - Stated in the plan. LANES = 4 is taken only after a trial placement shows the
       lane-to-ROB transport in one stage. The trial placement of the upright
       floorplan at 4 lanes came within 2.4 ps of setup with one stage, and
       LANES is 4 (finding 16).
     - RTL latency assertions in ``bgu_rob``, upright floorplan record in
       ``runs/``, routed timing at sign-off
   * - 11
     - After a cold start the first tile has 4 entries and beats arrive one a
       cycle: once beats 0 to 15 are written the tile starts, its four group-0
       passes take 4 cycles, and the next pass reads group 1 with about 4 of its
       16 words written. A 16-entry tile fails the same way when ``mem_rvalid``
       drops for one cycle during group 1.
     - high
     - Issue a pass of group g only after all 16 beats of group g of that tile
       are written.
     - ``test=core_reset`` (its cold-start sequence)
   * - 12
     - The status bit reads idle while accepted chunks still need the old bases
       and scales (last chunk sealed, ``bev_ready`` low, tiles 2 to 7 not yet
       fetched), so a driver that writes the next frame's bases changes the
       results.
     - high
     - IDLE is set only when chunk buffers, fetch, gather, ROB and output are
       all empty. BASE, PITCH and SCALE are written only while RUNNING is 0 and
       IDLE is 1, and otherwise set CFG_ERR.
     - ``test=config``
   * - 13
     - 64-entry chunks, one entry per cell, four 16-entry tiles: buffer A is
       issued in cycles 0 to 255, last written in 262 and read back in 263 to
       518, so the gather can reuse it only in 519 (4.05 cycles per entry, 32.4
       against 32).
     - medium
     - Writeback releases a buffer early, so that the gather's first write
       follows its last read directly, once output beat storage is reserved and
       ``bev_ready`` can no longer delay the remaining reads. Finding 18 replaced
       the early release with a handover cell by cell.
     - ``test=one_per_cell``
   * - 14
     - 32 entries in two 16-entry tiles filling cells 0 to 31 of one slot: the
       gather takes 128 cycles, writeback 128 cycles of reads and 32 zero beats,
       and with one beat waiting and one in the output register a chunk takes
       152 cycles (4.75 per entry).
     - medium
     - An output beat FIFO that lets the reads run ahead of the zero beats,
       planned at 8 beats for 8 lanes. The RTL has 12 at 8 lanes and 3 at
       LANES = 4, where the gather leaves writeback twice its reads.
     - ``test=grouped_empty``
   * - 15
     - The plan's turned ROB (R90, R270) and bank (R270) macros: the pin edge lies
       along the M4 tracks, so the only way in is a via to M5 on the 24 x 24 nm
       pin, whose M4 enclosure is larger than the pin. The trial detailed route
       finds no access point for bank and ROB pins (DRT-0073), with the pins on
       M5 tracks and with via-in-pin access alike.
     - high
     - Every macro upright, and the block laid out as a pipeline along its long
       axis: chunk buffers, sorter and registers at the west end, the banks in
       two columns, the lane bands, and the ROB spanning the core height at the
       east end, each pair facing across its own channel.
     - trial detailed route of the macro nets (upright floorplan record in
       ``runs/``, 1,896 of 1,896 pins reached), ``scripts/macro_pin_access.py``,
       ``scripts/check_floorplan.py`` (orientation)
   * - 16
     - At 8 lanes writeback spends 4 cycles per occupied cell and the gather 4
       per entry. A chunk of 64 one-slot cells needs 256 cycles of writeback,
       one single-port ROB macro per slot, while the next 48-entry chunk gathers
       in 192, so the gather waits for the ROB buffer (sparse series at 8 lanes,
       4.003 cycles per entry against 4).
     - medium
     - LANES = 4, which also comes nearest the planned cell count. The gather
       then takes 8 cycles per entry against writeback's 4 per occupied cell,
       and writeback drops the paired-cell reads and second arithmetic path that
       only 8 lanes need.
     - ``test=one_per_cell`` (8.0 cycles per entry at LANES = 4 in both
       series), with ``test=workload``, ``test=uneven`` and
       ``test=grouped_empty``
   * - 17
     - At LANES = 4 run 11's synthesized netlist (53,540 cells, 6,949.8 um2) and
       the macros give, at the specification's 53% and 4:1, a core 82.45 um
       tall, lower than the 84-um ROB macro that spans the upright floorplan's
       height.
     - medium
     - Starting utilization is counted on the netlist that enters placement,
       with the scan flops swapped in. There the rule gives a core 84.24 um tall
       (39 rows) and 336.96 um wide, at 53.0%, which holds the upright ROB. The
       outline is frozen at that size (doc/plan.rst, Outline).
     - ``flow/die_size.tcl``, ``scripts/utilization.py`` on the placed database
   * - 18
     - A 64-entry chunk (one entry per cell, four 16-entry tiles) alternates with
       a 16-entry chunk (one tile). The gather takes 512 + 128 cycles a pair, but
       writeback reads the dense chunk's ROB buffer for 64 x 4 = 256 cycles, so
       the next dense chunk waits about 127 cycles for that buffer. That gives
       about 767 cycles per 80 entries (38.4 against 32). Tiles average 16 entries, so the
       requirement's rate applies, yet the plan's writeback condition and the
       interface's rate statement leave the case out.
     - high
     - The ROB handover goes cell by cell, with two buffers of one single-port
       macro per slot as before. Writeback keeps a bound per buffer below which
       every cell has been read and hands the buffer back when it starts it, and
       the gather holds a pass in a two-entry stage until writeback has passed
       its cell. The miss remains: writeback reads the dense chunk's 64 cells
       in grid order in 256 cycles, and the next dense chunk's first tile names
       cells over the whole grid, so the gather waits about 110 cycles a pair.
       A read order not tied to the grid or a third buffer would remove it, both
       outside the required organisation. Two further attempts within it, cell
       pairing in writeback at 4 lanes and then a release by slot and by row,
       did not meet the rate and cost about 11,000 cells, so they are not in
       the RTL. Listed as a miss after three attempts, with the case stated in
       the plan and the interface.
     - ``test=alternating``: up to 9.5681 cycles per entry over its 24 draws
       and 9.6250 (38.5 against 32) over 9,600 draws; 9.4278 on the first
       draw, 9.6500 (38.6) there before the change. Pairing measured 8.4444 and the release by
       slot and row 8.2222 (``runs/15_rate_attempts.rst``). With the cells in
       grid order a pair takes 646 cycles against 640. Listed miss in
       ``signoff/pending``. The plan bounds the case (A short chunk after a
       dense one): read one cell at a time in grid order, writeback is 82 to
       112 cycles a pair short of the window at 4 lanes, so the specification's
       condition and the required organisation cannot both hold for this run.
   * - 19
     - Run 14 reads VSS 3.40% at chunk buffer 0 in the south-west corner, 44 um
       or more from the nearest VSS bump, and VDD 2.52% with a VDD bump above it.
       The VDD and VSS grids are built alike, so the assumed checkerboard with its
       phase mirrored moves the 3.4% to VDD. One rail fails under either phase.
     - high
     - Both rails must hold 3% under both phases of the assumed array, and the
       feed points are not moved to pass. The grid now has M6 and M7 straps
       0.544 um wide every 5.4 um and M8 and M9 straps 1.8 um wide, each pad over
       three straps of each rail.
     - ``signoff run`` ir in both phases, run 18: even VDD 1.77% and VSS 2.38%,
       odd VDD 2.57% and VSS 1.90% (``runs/13_closure.rst``)
   * - 20
     - The stage budgets left out clock-path OCV, about 15 ps where launch and
       capture sit on opposite sides of the trunk split, and took the lane-to-ROB
       wire as 180 um where it is about 215 um. At LANES = 4 no spare latency
       cycle is left for a second transport stage.
     - medium
     - Clock-OCV term and the 215-um wire in the plan's stage budgets (757 ps for
       each lane stage, 567 ps estimated after the bank read). Run 14 closed at
       +0.46 ps, so the case does not fail today. If the worst sign-off paths of
       the next run are the transport or the bank fan-out, the lanes are retimed
       (the four products merged as carry-save rows in one add, rounding a cycle
       earlier) to free a transport stage within the 8 cycles.
     - worst paths of run 18: the three worst setup paths are logic in the
       writeback correction, the gather's entry-read index and a read-port input
       (+28.2 ps and up at SS), not the transport or the bank fan-out, so the
       lanes are not retimed (``runs/13_closure.rst``)
   * - 21
     - The interface promised ``entry_tready``, ``mem_arvalid``, ``mem_rready``
       and ``bev_valid`` low from the first ``clk`` edge after ``rst_n`` falls.
       They are gated with ``core_rst_n``, which falls through the asynchronous
       clear of ``u_core_reset_sync``, and the pin-to-clear path is bounded only
       by the 938-ps max delay. A fall just before an edge can clear the
       synchronizer a period later, and the ports then take up to their port
       budget to fall.
     - medium
     - The interface promises the four outputs low at the third rising ``clk``
       edge after the fall at the latest, and low while ``rst_n`` is low and until
       the core has left reset. The plan gives the timing argument (Clocks and
       resets, Core reset at the ports).
     - the timing argument, on sign-off's check of the ``rst_n`` max delay and
       the port budgets (run 14), and ``make reset-ports``, which times the
       paths from the synchronizer to the four ports at SS and fails below the
       10 ps that the argument needs (+143.5 ps in run 25). ``make
       reset-delay-sim`` simulates the final netlist with SDF from the final
       database and its extracted parasitics, at SS and FF, with ``rst_n``
       falling at 32 offsets across a ``clk`` period, both for an eight-cycle
       reset and for a 300-ps pulse. On run 26 the four outputs fell 371 to
       440 ps after ``rst_n`` at SS and 204 to 258 ps at FF at every offset,
       at least 1,368 ps before their deadline, and stayed low until
       ``CORE_RESET`` read 0. Recovery, removal and pulse width checks are not
       simulated and rest on the timer.
   * - 22
     - The plan kept every macro flush with a core edge or 14 um from it, "since
       shorter rows get no taps", yet the bank channel is 12 um and the ROB
       channels 15 um (8 and 11 um of rows inside the halos), and run 14's
       placement check passed. The sizing table counted 54,023 synthesized cells
       and the outline derivation 53,540, two different netlists.
     - low
     - The tap step cuts the rows 2 um from every macro and puts a tap cell at
       both ends of every row segment, with a 25-um checkerboard of taps
       between, so every row gets taps however short it is. The plan states this in place of the
       rule. Both tables now use run 11's synthesized netlist (53,540 cells),
       from which the outline was derived.
     - ``signoff run`` placement, every cell within 30 um of a tap (passed, run
       14), ``flow/unit_cells.py``
   * - 23
     - The spare registers meet three tools that take every scan flop. The
       stitch puts each scan flop it finds on a chain, the scan shift check fails
       on a scan flop on no chain, and the tree builder stops at a dont_touch flop
       (ODB-0370). A spare register kept off the chains and dont_touch would stop
       the tree, and one left free but unstitched would fail the shift check.
     - medium
     - The spare registers are scan flops like every other register. Each is
       clocked from the free-running clock of its nearest twenty unit
       registers, has ``SE`` on ``scan_enable`` and ``D`` on its cluster's tie
       cell, and is fixed in place but not dont_touch. The stitch and the
       restitch after the tree chain it, and the tree builder balances it with
       its neighbours. The plan gives the treatment (Spare cells, Spare
       registers).
     - ``scripts/spare_cells.py`` (free-running clock, scan enable and chain
       of each spare register); the scan shift check through every chain and
       the clock tree on run 26. Run 26 clocked 40 spare registers behind unit
       clock gates, and sign-off's equivalence proof left 22 of them undecided.
       With their clocks moved ahead of the gates on a copy of run 26's final
       database, the proof passed (``runs/18_spare_cells_and_repeatability.rst``).
   * - 24
     - The stock floorplan step repairs tie fanout by replacing every tie cell
       that drives a net with new ones beside its loads. It would replace the
       revision field's eight tie cells, and a later change of the version
       would then need new cells.
     - high
     - ``flow/revision_keep.tcl`` sets the eight cells and their nets dont_touch
       before the floorplan step, and the repair leaves them. After global
       placement the flow fixes each one in place with its opposite beside it.
     - a floorplan without the script replaced all eight (plan, Revision field);
       ``scripts/revision_field.py`` on the final layout of run 26
   * - 25
     - Run 25's database holds no spare cell, so a metal-only trial on it can
       only add cells and cannot show that the ECO stage keeps the base layers.
     - medium
     - The metal-only trial is made on the routed database of the release run
       that carries the spare cells, once that run exists.
     - the metal-only trial on a copy of run 33's routed database, the run
       made for release 1.1, against a scratch sign-off configuration whose
       ``[frozen]`` table keeps ``base_layers``: 0 cells added, removed,
       resized or moved, equiv passed (``runs/19_port_leaves_and_release_1_1.rst``,
       run 34). Release 1.1 itself is not cut yet, so the trial is repeated on
       its database.
   * - 26
     - The ECO stage inserts clock buffers, repairs slew and timing, removes and
       places fillers and legalizes. Under a metal-only edit each of these adds
       or moves cells, which breaks the frozen base layers.
     - high
     - The ECO stage has a metal-only mode that takes reconnections of existing
       spare and tie cells only, skips filler removal, clock buffers, repair and
       detailed placement, reports the slack of the touched paths instead of
       repairing them, and fails if any instance is added, moved, resized or
       removed.
     - the metal-only mode of ``flow/eco.tcl``, rehearsed on a copy of run
       26's routed database (``runs/17_eco_incremental.rst``); the trial on a
       copy of run 33's routed database, where sign-off's ``base_layers`` read 0
       changes (run 34)
   * - 27
     - Power-on with ``clk`` stopped. ``core_token`` and the echo's
       synchronizer have no reset and change only on ``clk`` edges, so they keep
       their power-up values. With the token at 1, CORE reads 0 before ``clk``
       has run when ``rst_n`` is released first. With it at 0, the core takes
       the front end's echo from power-up for the echo of its reset and leaves
       reset three edges after its synchronizer, and the ROB's latency
       assertions then compare with ``pass_valid`` from before the reset.
     - high
     - ``u_handshake_reset_sync`` clears the token and the echo's synchronizer
       while both resets are low and masks the token without a ``clk`` edge. The
       echo is masked by the synchronized ``reg_rst_n``. The latency assertions
       wait until the core has been out of reset for their whole look-back.
     - ``test=core_reset`` and ``test=reg_reset`` (power-on with ``clk``
       stopped in each order of release, ``runs/20_bench_power_on_stop_rate.rst``)
   * - 28
     - A STOP carried out in the cycle in which a chunk buffer frees. The
       sorter's ready register took RUNNING from before the edge, so
       ``entry_tready`` rose for one cycle after the STOP and the first entry of
       a chunk was taken while RUNNING fell. STATUS then read RUNNING = 0 and
       IDLE = 0 while the chunk was being taken.
     - medium
     - The ready register takes RUNNING as it will be after the edge
       (``running_next``), so no first entry is taken on the edge after a STOP.
     - ``test=config`` (a STOP swept across the cycle in which the buffer frees)
   * - 29
     - The plan's conditions for the rate are narrower than the
       specification's. Tiles of 1, 1, 1, 61 entries average 16 but two
       one-entry tiles in a row leave the tile slots empty (9.1719 cycles per
       entry), and the alternating case varies with the draw of its cells (up
       to 9.6250 over 9,600 draws, against the 9.4278 of one draw).
     - medium
     - None in the RTL. Both are listed misses with the worst figure measured,
       and the interface states the specification's condition and the narrower
       ones.
     - ``test=short_tiles``, ``test=alternating`` (24 draws), listed in
       ``signoff/pending``
