ECO route of the changed nets alone
===================================

Since run 18 the ECO stage has removed every signal net's wires after its edits
and routed the whole block again, because runs 18 and 19 met about 700,000
markers in the first pass of a detailed route that kept the other nets' wires.
In run 22 that route took 1 h 49 min and changed the wiring of 57,794 of 57,805
nets. A metal-only ECO cannot work that way. We traced the markers, changed
``flow/eco.tcl`` to route only the nets whose pins change, and gave it a
metal-only mode.

Run 25's databases were not available, because the build machine was replaced.
The trials below use copies of run 26's routed database (``5_route_drt.odb``,
its guides, SDC and router report) in a build folder of their own. Run 26 is
``make signoff`` of commit 963b21b, the flow of run 25 with the spare cells and
the revision field. Its detailed route took 2 h 4 min (24.8 GB) and left no
marker.

Cause
-----

We first compared the ECO's ``detailed_route`` with the route stage's. ORFS
called it with ``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5`` and
the report files, and the ECO with ``-verbose 1`` and its report. Sixty-four
iterations is the router's default, and the rest only writes reports. Both
sessions take their routing layers from the block (``set_routing_layers`` of
the platform's global route script, M2 to M7 and M4 to M7 for clocks), and the
flow sets no via-in-pin layers. The call is not the cause.

The ECO extracted parasitics in the same session, before it routed. We wrote
run 26's routed database to DEF once before and once after
``extract_parasitics`` in one session and compared the two net by net
(``scripts/eco_wiring.py``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - run 26's routed database, after extraction in the same session
     - nets
   * - routed nets
     - 58,563
   * - wiring written again in another order
     - 58,563
   * - wiring changed in shape
     - 39,174
   * - patches (``RECT``) lost
     - 98,476 on 39,159 nets

Extraction orders each net's wiring in place for its RC network and writes it
back without the router's patches. The only other difference is a zero-length
segment at 360 points. A detailed route in that session therefore starts from
39,159 nets without their patches all over the block, which accounts for the
markers of runs 18 and 19. We did not repeat that route on run 26, since its
first pass alone takes about 50 min at 25 GB. The same order
of steps on the ``gcd`` example of ORFS gave 5,682 markers in the first pass and
``checkConnectivity break`` errors, as run 15 had, against 4 markers with
extraction in a session of its own.

With extraction moved out, the router still changed a few nets that it was not
given on ``gcd``, among them the clock root, whose non-default spacing at the
buffer pins reads as markers in a new session. The router is known to move
clock trunks and neighbours this way, and neither wire type FIXED nor dont_touch
stops it.

Fix
---

``flow/eco.tcl`` now works as follows:

* The stage runs twice under ``make eco``. ``ECO_STEP=extract`` extracts and
  writes ``eco_before.spef`` and nothing else. The edit session reads that SPEF
  for both corners.
* The nets to route again are those of new, moved and resized cells, those that
  changed pins or lost their wiring, and those that the router's report names.
  The timing repair takes the wiring off nets that it only tried a move on (133
  of 431 nets of the ``gcd`` trial, which had 45 setup violations), so the
  check for lost wiring is needed.
* Every other routed net is held. It is made special for the route, with its
  shapes as special wires built from ``eco_before.def`` by
  ``scripts/eco_wiring.py held``. Its wiring and guides are set aside during the
  route and put back unchanged, because the router rewrites the wiring of
  special nets. Every pin's access points are cleared first, since on ``gcd``
  the router stopped with a segmentation fault while writing its own back over
  the route stage's.
* The stage fails if the route leaves more markers than the router did or a
  net without wiring. ``scripts/eco_wiring.py compare`` then counts the nets
  whose wiring changed.

Trial on run 26
---------------

One buffer was inserted by a script (``ECO_SCRIPT``) before the first load of
``u_sorter/_15261_``, with the stage's usual margins. The repair added two slew
buffers of its own::

    worst slack max 28.09
    worst slack min 9.61
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    trial: buffer on u_sorter/_15261_ before u_sorter/_26734_/A1
    eco: 3 edits, 6 nets to reroute
    eco: 58560 routed nets held, 0 of eco_before.def no longer in the database
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route of 6 nets in 200 s
    eco: router violations 0 before, 0 after
    eco_wiring: 6 nets rerouted on purpose, 3 new, 0 removed
    eco_wiring: 58574 of 58574 other nets keep their wiring, 0 were changed by the router

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - run 22, full route
     - run 26 copy, changed nets
   * - cells added or resized
     - 2
     - 3
   * - nets routed
     - every signal net
     - 6
   * - other nets whose wiring changed
     - 57,794 of 57,805
     - 0 of 58,574
   * - detailed route
     - 1 h 49 min
     - 3 min 20 s
   * - extraction session, edit session
     -
     - 1 min, 7 min 47 s
   * - router markers after
     - 0
     - 0
   * - peak memory of the edit session
     -
     - 8.1 GB

The power wiring in ``SPECIALNETS`` is the same before and after. The refill
joins the filler cells' supply pins, which the route stage's fill left
unconnected.

Metal-only mode
---------------

``ECO_MODE=metal`` takes its edits from ``ECO_EDITS``, one a line:
``connect INST PIN NET``, ``disconnect INST PIN`` and ``tie INST PIN TIE_CELL``.
A net named but not yet present is created. The mode lifts dont_touch on the
cells it edits and on their nets for the edit, and sets it again on the nets.
It removes no filler and adds no clock buffer, repair or detailed placement. It
fails if any cell was added, moved, resized or removed. After the route it
writes ``eco_metal.odb`` and the DEF, then extracts the result in the same
session and reports the slack of every touched pin at both corners. It stops
with an error on a negative slack or on more slew or capacitance violations
than before. ``5_route.odb`` is then not written, so the final stage cannot go
on from the edit.

We rehearsed it once on a second copy of run 26's database, with the spare
``BUFx2`` of sorter cluster 1 put before one load of ``u_sorter/_15267_``::

    connect spare_sorter_1_buf_2 A u_sorter/_15267_
    connect spare_sorter_1_buf_2 Y eco_spare_net
    connect u_sorter/_18776_ A1 eco_spare_net

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``u_sorter/_18776_/A1`` (ps)
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - before
     - +376.7
     - +623.2
     - +314.0
     - +163.7
   * - after, extracted
     - +343.0
     - +605.9
     - +342.6
     - +178.7

Three nets were routed (the load's net, the new net and the cluster's tie net)
in 68 s, the whole session took 7 min 25 s, and ``eco_wiring.py`` found the
other 58,575 nets unchanged. Slew and capacitance violations in the flow's own
view stayed at 16 and 0. The failures were also seen once each on ``gcd``:
a buffer added by a script stopped the mode (``a metal-only ECO changed 1
cells``), an edit onto the worst path stopped it at -561.1 ps of setup, and an
unknown edit stopped it before any change.

Corner spacing to the held wiring
---------------------------------

We took a second copy of run 26's routed database through the stage as
``make eco`` runs it (extraction session, then edit session) and on through the
final stage. The repair added two slew buffers, four nets were routed in 235 s
with no router marker, and ``eco_wiring.py`` found the other 58,575 nets
unchanged. Sign-off (``--only timing,routing,antenna,grid,drc,lvs,structure``)
passed timing, LVS and structure, but failed on three places next to the two
changed sorter nets::

    FAIL  drc  rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (60.58, 27.13)
    FAIL  routing rules/Corner_Spacing/M2: 2: u_sorter/_12553_ and u_sorter/net5525 at 57.773 26.865 um,
                  u_sorter/_16154_ and u_sorter/net5525 at 60.581 27.135 um
          rules/Corner_Spacing/M3: 1: u_sorter/_06528_ and u_sorter/net9470 at 59.715 30.953 um

The grid check failed as well, on the revision field's tie cells, which have no
supply connection in commit 963b21b. That fault does not come from the ECO.

In each place a patch that the router put on the changed net ends 3 nm short
of a held net's via enclosure, which lies 18 nm to the side, so the two corners
are 18.2 nm apart against 20 nm. At 57.773 um the patch of ``u_sorter/net5525``
ends at x = 57.772 um and the VIA23 enclosure of ``u_sorter/_12553_`` starts at
57.775 um. The router missed this because it saw the held wiring longer than it
is. ``hold_nets`` built every held wire and patch as a special box of shape
type NONE, and the router reads such a box as a path along its long side with
both ends extended by half the width. The wire of ``_12553_`` that leaves the
via therefore reached 9 nm further west during the route, past the end of the
patch. The router took the pair for parallel wires 18 nm apart, which is legal,
and the corner rule did not apply.

The held boxes are now created with shape type COREWIRE, which the router reads
with square ends, exactly as drawn. The special wiring is removed after the
route, as before, and the metal-only mode uses the same procedure. We repeated
the trial on a fresh copy of the same database with the changed
``flow/eco.tcl``, then ran the final stage and
``signoff run signoff/bgu.toml -D variant=base --only routing,drc``. The router
now makes each of the three patches 4 nm longer, so that it overlaps the
neighbouring enclosure by 1 nm and the pair reads as parallel edges 18 nm
apart. Both checks passed::

    PASS  routing      6 of 6 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1021 s
            note: the deck ran on 63 of the die's 315 windows; --seed draws others

The deck drew the same 63 windows as in the failing run, one of which holds
the M2.S.6 place, and found the same 109,614 markers in the rules that stock
blocks break too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run 26 copy, two slew buffers
     - held boxes NONE
     - held boxes COREWIRE
   * - nets routed
     - 4
     - 4
   * - router markers in the first pass, then after
     - 29, 0
     - 32, 0
   * - detailed route
     - 235 s
     - 195 s
   * - router peak memory
     - 8.0 GB
     - 8.1 GB
   * - both sessions and the wiring comparison
     - 10 min 13 s
     - 10 min 10 s
   * - other nets whose wiring changed
     - 0 of 58,575
     - 0 of 58,575
   * - sign-off routing
     - FAIL, 3 corner spacing
     - PASS
   * - sign-off drc
     - FAIL, 1 M2.S.6
     - PASS

We also tried a second ``detailed_route`` on the whole block after the held
nets are put back, with every net regular and its wiring in place, so that the
router would check the new wiring against the old. It ran once, in a session
of its own, on the failing result with every pin's access points cleared as in
the stage. Pin access took 6 min 30 s (37,233 groups against 10,760 in the
stage), and the first iteration, which routes no net and only checks, took
26 min 52 s at a peak of 25.2 GB::

    [INFO DRT-0199]   Number of violations = 217.
    Viol/Layer          M1     M2
    Metal Spacing       79    138

None of the 217 markers is a corner spacing marker, so this route would not
have found the three places either. Most likely the router loads nets that are
already routed as fixed shapes in these first iterations, and its corner check
skips a pair of fixed shapes. We stopped the run at the second iteration and
did not look into the spacing markers. The stage keeps its single route of the
changed nets (195 s, 8.1 GB).

Not checked
-----------

* Only the routing and drc checks of sign-off were run on the repair trial
  with COREWIRE boxes. The metal-only mode was not rehearsed again after the
  change.
* Held clock nets lose their non-default spacing for the route, so a changed
  net may pass them at the default spacing. We did not look for such a place.
* The held nets' pins keep no access point in the database. The final stage
  does not use them, and a later ECO works them out again.
* DRT-1231 (a pin without access) did not occur, and the stage has no fallback
  for it.
* The metal-only trial on release 1.1's database, against a scratch sign-off
  configuration, is not part of this record.
