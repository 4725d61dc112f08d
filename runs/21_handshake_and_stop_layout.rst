Run 36: the block laid out again with the reset handshake and STOP repairs
==========================================================================

Commit a5eefc3 changes the RTL in three places, all of them found by
simulations against the interface's rules (doc/design_review.rst, findings 27
and 28):

* ``bgu_regs``: ``core_token`` and the echo's synchronizer had no defined state
  after a power-on with ``clk`` stopped, so CORE could read 0 before ``clk`` had
  run, and the core could leave reset three edges after its synchronizer on an
  echo left over from power-up. A fourth ``bgu_reset_sync``
  (``u_handshake_reset_sync``), cleared while ``rst_n`` and ``reg_rst_n`` are
  low together, now clears the token and the echo's synchronizer and masks the
  token without a clock edge. The echo is masked by the synchronized
  ``reg_rst_n``.
* ``bgu_sorter``: the ready register took RUNNING from before the edge, so
  ``entry_tready`` stayed high for a cycle after a STOP was carried out. It now
  takes RUNNING as it will be after the edge (``running_next`` from
  ``bgu_regs``).
* ``bgu_rob``: the two latency assertions wait until the core has been out of
  reset for their whole look-back of 7 and 8 cycles.

The other places that judge whether a chunk is partly taken were read against
the port. ``bgu_regs`` ends a STOP on ``stop_pending`` with ``mid_chunk``, the
sorter's registered ``in_chunk``, which still lags the port by one edge. With
the ready register on ``running_next`` no first entry can be taken on the edge
at which the STOP ends, because RUNNING has been 0 after the edge since the
STOP was carried out, so the lag no longer matters there. A first entry taken on
the very edge that carries out the STOP was accepted while RUNNING was still 1,
and ``in_chunk`` then holds RUNNING up to the beat with ``entry_tlast``. IDLE
falls at the first ``clk`` edge after the edge that takes the first entry
(``r0_valid``, then ``status_idle``). A configuration write that still saw IDLE
= 1 would need a second core access on the edge after the STOP, which the
register handshake does not allow.

Before the layout, a scratch bench outside the repository powered the block up
150 times with random flop states (Verilator's ``+verilator+rand+reset+2``, 30
seeds in each of five release orders, ``clk`` starting at 100 ns). On a5eefc3
CORE read 1 until ``clk`` had run in every case, the core's reset lasted four
``clk`` edges and no assertion fired. On 9645a01 CORE read 0 early in four of
the five orders and the ROB assertions fired on 30 of the 150. The project's
bench tests are in ``runs/20_bench_power_on_stop_rate.rst``.

The run
-------

Run 36 is ``make signoff`` from a clean clone of a5eefc3 beside the locked
limits, with an empty build folder and an empty HOME, at 8 threads. It started
at 21:53 and ended after 1 h 35 min. The flow to GDS took 61 min, 40 min of it
in detailed route, which reached 0 violations after 8 passes. Global route had
no overflow, placed the port registers at -16.4 to +23.3 ps around the mean at
SS, added no port leaf, and repaired hold at 185 endpoints with 164 buffers.
The ECO stage added 2 slew buffers on one net and 1 hold buffer, routed 6 nets
in 54 s and held the wiring of the other 57,680::

    eco: 3 edits, 6 nets to reroute
    eco: 57680 routed nets held, 0 of eco_before.def no longer in the database
    eco: router violations 0 before, 0 after

One of the six is ``net6378`` from ``flow/eco_reroute.txt``, which names the net
of run 33's marker. In this netlist that name belongs to a hold buffer's output
(``hold6379/Y`` to ``u_fetch/bank_wdata[184]``), which was routed again for no
reason and with no harm.

``make signoff`` ended in FAIL on two of its 19 steps::

    step              minutes  result
    final                61.1  PASS
    signoff              10.2  FAIL (SIGNOFF FAIL, exit 1)
    reset_xcheck          0.0  FAIL (exit 1)

* ``signoff`` failed crossings and record. The masks of the token and the echo
  come from the other domain's reset synchronizer, and crossings found both
  unlisted::

      fail unlisted/func: 2 crossings with no [[crossing]] entry: u_handshake_reset_sync.held (clk) to u_regs.u_active_sync.meta (reg_clk), u_reg_reset_sync.held (reg_clk) to u_regs.u_seen_sync.meta (clk)

  Commit a4ee9be lists them as reset crossings. Record failed because run 25's
  figures were still in ``runs/signoff.csv``.
* ``reset_xcheck`` reads the RTL with ``read_slang`` without VCS
  compatibility, which stops on ``running`` used before its declaration in
  ``bgu_regs``. Synthesis and Verilator take it. Commit 9c8ea81 moves the
  declaration and changes no logic.

Every other step passed, among them the flow, both bump phases, the function
checks of ``signoff/bgu_function.toml``, scan shift, the reset X check on the
final netlist, the layout checks, the views and their check, the reset
simulation with delays and the reset-to-port slack.

Sign-off again
--------------

``signoff run signoff/bgu.toml -D variant=base --record -j 6`` then ran on run
36's final database from a clean clone of a4ee9be beside the locked limits,
with that commit's bench (commit 0763c0f: power-on with ``clk`` stopped, the
STOP sweep and the rate runs over many draws). It read SIGNOFF OPEN::

    SIGNOFF OPEN bgu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are exactly the rows of ``signoff/pending``: ``test=alternating``
(9.5681 cycles per entry, worst of 24 draws) and ``test=short_tiles`` (9.1719)
in the bench and on both netlists, and coverage and mutants, which cannot run on
the full bench while they fail. Every other bench run passed on the RTL, and on
the synthesized and final netlists from three random starts and from all ones,
the new power-on sequences among them. The rtl and equiv checks passed against
the RTL of a4ee9be, whose ``bgu_regs.sv`` differs from a5eefc3 only in the
place of one declaration. The crossings check passed with 7 of 7 items, and
the figures were written to ``runs/signoff.csv``. The reset X check on the RTL
of a4ee9be passed. The function checks of ``signoff/bgu_function.toml`` from
the same clone passed: the ten runs without the two rate runs on the RTL, on
both netlists (20 of 20), coverage (3 of 3) and mutants (30 of 30 and 18 of 20
in control, the survivors being the two of the README)::

    PASS  gatesim      20 of 20 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 170 s

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 25 (release 1.0)
     - run 33
     - run 36
   * - setup slack at SS, TT, FF (ps)
     - +21.6, +154.4, +218.3
     - +17.2, +165.4, +231.0
     - +20.8, +165.9, +230.0
   * - hold slack at SS, TT, FF (ps)
     - +7.2, +16.1, +6.2
     - +16.4, +12.9, +9.8
     - +10.9, +12.9, +6.9
   * - port registers around the mean at SS (ps, limit 46.9)
     - 25.8
     - 38.0
     - 23.9
   * - cells synthesized, in the final database
     - 54,020, 57,462
     - 54,020, 58,055
     - 54,361, 57,569
   * - cell area (um2)
     - 8,146
     - 8,217.8
     - 8,179.4
   * - utilization of the core in sign-off
     - not recorded
     - 55.7%
     - 55.5%
   * - hold buffers at global route and in the ECO
     - 570 and 0
     - 490 and 1
     - 164 and 1
   * - wire (um)
     - 373,968
     - 377,418
     - 360,340
   * - power on the workload at SS (mW)
     - 89.63
     - 89.56
     - 89.34
   * - static drop, even phase, VDD and VSS
     - 1.77%, 2.39%
     - 1.77%, 2.38%
     - 1.78%, 2.40%
   * - static drop, odd phase, VDD and VSS
     - 2.57%, 1.90%
     - 2.57%, 1.89%
     - 2.58%, 1.91%
   * - SLVT share
     - 10.8%
     - 10.7%
     - 9.8%
   * - lane registers in their band
     - 1,028 of 1,028
     - 1,028 of 1,028
     - 1,028 of 1,028
   * - scan chains that shift
     - 4 of 4
     - 4 of 4, 8,698 flops
     - 4 of 4, 8,698 flops
   * - reset to the handshake outputs at SS (ps)
     - +143.5 to +153.0
     - +52.6 to +129.8
     - +165.9 to +220.3
   * - sign-off
     - OPEN
     - FAIL (routing)
     - OPEN

The spare cells (586 in 35 clusters, 0.96% of the cell area) and the revision
field (0x01 from eight tie cells, each with its opposite) passed on the placed
and final databases. The reset simulation with delays passed at every one of
32 offsets at SS and FF, with the outputs falling 301 to 384 ps after ``rst_n``
at SS and 169 to 220 ps at FF, and at least 1,435 ps to spare.

Not done
--------

* The make signoff run itself did not pass in one piece. The two failing steps
  were run again from later commits on the same database, as above, and the
  flow was not run again from a clean checkout of those commits.
* No second detailed route of this global route was made, so repeatability
  rests on runs 30 and 32.
* ``flow/eco_reroute.txt`` still names a net of run 33. The list is written by
  hand for one database, and nothing checks that a listed net is the one with
  the marker.
* Gate-level simulation, coverage and mutants on the full bench stay open while
  the two rate runs miss.
