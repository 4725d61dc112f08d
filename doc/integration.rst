Deva-BGU integration notes
==========================

``bgu`` is a flat ASAP7 hard macro. It is placed upright between the NoC spine
(south) and the BEV network accelerator (north), and is read by the chip flow
through its abstract, its timing models and its netlist. The RTL, the ports and
the register map are described in ``doc/interface.rst``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 341.28 x 88.56 um, origin at the south-west corner
   * - core
     - 336.96 x 84.24 um (39 rows), 2.16 um inside the die on every side
   * - signal layers
     - M1 to M7 inside the block
   * - signal pins
     - M5 on the south and north edges, M4 on the west edge
   * - supply pins
     - VDD and VSS, M9 straps 1.8 um wide, a strap of each every 5.714 um,
       over the whole core
   * - obstructions
     - every layer from M1 to M9 over the block

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - ports
     - place (um from the core's west edge)
   * - south
     - ``entry_*``
     - 16.7 to 60
   * - south
     - ``mem_*``
     - 60 to 115
   * - north
     - ``bev_*``
     - 210.1 to 234.9 (run 36), inside a span of 210.1 to 270.1
   * - west
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_*``
     - beside the register front end

M8 and M9 over the block belong to its grid. The chip can route over the block
on no layer, and must land its supply on the block's M9 straps.

Supply
------

The block runs from one supply (VDD, 0.7 V nominal, 0.63 V at SS). Its static
drop is signed off from feed points that stand for a regular 40-um bump array
over the block, VDD and VSS in a checkerboard of two rows and nine columns, nine
bumps per rail. Each 16-um pad covers three M9 straps of its rail and feeds each
at three points. Both phases of the checkerboard are signed off, with the feed
points in ``signoff/bumps_even.toml`` and ``signoff/bumps_odd.toml``. A chip
bump map with fewer or farther supply bumps over the block must be checked again
against the 3% limit.

Clocks and timing views
-----------------------

Both clocks enter on the west edge. In functional mode ``clk`` must run at least
as fast as ``reg_clk``. Port budgets count from the mean clock
arrival at the port registers, so a timing model of the block carries the clock
insertion delay in its arcs. The chip's tree must balance the block's clock pin
to that mean arrival, not to the model's longest clock path. In run 36 at SS the
registers of ``clk`` were clocked 326.4 ps after the pin on average, and the
model's ``max_clock_tree_path`` is 384.0 ps. Balancing to the latter takes 57.6
ps from every input's setup slack. For ``reg_clk`` the two are 57.5 ps and 63.9
ps. Other corners follow from the Liberty views of the same run.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - ports
     - clock
     - budget outside the block (ns)
   * - ``entry_*``, ``mem_*``
     - ``clk``
     - 0.420 on inputs and outputs
   * - ``bev_*``
     - ``clk``
     - 0.375 on inputs and outputs
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 on inputs and outputs
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 0.094 in func, 4.0 in shift
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``reg_clk``
     - 0.5 in func, 4.0 in shift

``make views`` writes the hand-off views from the final database into
``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``bgu.gds``
     - the layout, with the SRAMs as abstracts (the kit ships no SRAM layout)
   * - ``bgu.lef``
     - the abstract
   * - ``bgu_slow.lib``, ``bgu_typical.lib``, ``bgu_fast.lib``
     - timing models at SS, TT and FF, each written with only its own corner
       loaded
   * - ``bgu_slow.spef`` and the others
     - the parasitics each model was written from
   * - ``bgu.v``, ``bgu_pg.v``
     - the final netlist, and the same with supply pins for LVS
   * - ``bgu_func.sdc``, ``bgu_shift.sdc``
     - the block's constraints of the functional and the scan shift mode, as
       the timer writes them back with the reference pins resolved

The models are written from ``constraints/bgu_views.sdc``, which sets no driving
cell and no OCV derate. A driving cell on the clock port would be counted into
every arc, and the chip applies its own drivers and derates.

The two SDC files stand alone. ``flow/views_sdc.tcl`` reads each mode's
constraints on the final database with ``bgu_slow.spef``, as sign-off reads
them, and writes them back with ``write_sdc``. Each port budget then names the
register clock pin that the sign-off helper picked at SS as its
``-reference_pin``, so the files source no file and call no procedure. A timing
session needs only the Liberty files, ``bgu.v`` and ``bgu_slow.spef`` to read
them. The files state their units (ps and fF) with ``set_units``, set both
clocks as propagated, and keep the comments that the mode's constraints give
for case analysis, exceptions, budgets, drivers and derates. Because they name
pins of this netlist, they belong to the run that wrote them and are written
again with every new netlist.

The reference pins are chosen at SS, while sign-off picks again at each corner.
A session at TT or FF counts the budgets from the SS registers, whose arrival
there lies a little off that corner's mean. On the final database of run 26,
timed with each corner's Liberty and SPEF in a session outside the flow, the
``clk`` register of ``bgu_func.sdc`` arrives 3.9 ps before the mean at TT and
5.8 ps before it at FF, and the ``reg_clk`` register 0.1 ps before it. At FF the
input hold slacks and the output setup slacks therefore read up to 5.8 ps
smaller with these files than in sign-off.

``make views-check`` reads each file in two sessions without the helper, in
which a ``source`` fails. In OpenROAD on the database it must give the same
constraints, as ``write_sdc`` returns them, and the same slack at every port
and the same worst setup and hold slack as the mode's own SDC file read with
the helper. In plain OpenSTA (``sta``) on ``bgu.v`` and ``bgu_slow.spef`` it
must load without a warning and give the same slacks again. Slacks agree when
they differ by at most 0.01 ps. On run 26's final database both files passed.
Each holds 1,446 input and output delays, all with a reference pin, and every
port gave the same setup and hold slack, rise and fall (2,916 values), in all
three sessions.

Resets
------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released through a ``bgu_reset_sync`` (two flops with
asynchronous clear) in their own domain, which releases two to three cycles of
its clock after the pin rises. Every other flop resets synchronously from the
synchronized level.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - reset
     - clock
     - resets
     - synchronizers
   * - ``rst_n``
     - ``clk``
     - the core: chunks, tiles, gather, reorder buffers, output, configuration
       registers, ``STATUS`` and counters
     - ``u_core_reset_sync`` on ``clk``, and ``u_core_pin_sync`` on ``reg_clk``
       for CORE_RESET
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register front end, with ``reg_ack`` and ``reg_rdata``
     - ``u_reg_reset_sync`` on ``reg_clk``

Neither reset alone clears the other domain's state, and either can be applied
alone while the other domain runs. While both are low together, a third
synchronizer on ``clk`` (``u_handshake_reset_sync``) clears the reset handshake
between the domains. What each does at the ports and registers is given
in ``doc/interface.rst`` (Resets). The chip must provide the following:

* Assertion may come at any time, asynchronous to both clocks. A pulse of
  ``rst_n`` of any width resets the core, even one that spans no ``clk`` edge,
  as long as it reaches the clear pins of the synchronizer wider than the
  minimum pulse of ``DFFASRHQNx1`` (about 30 to 40 ps at SS in the kit library).
  A pulse of ``reg_rst_n`` of any width resets the register front end, under
  the same condition at the clear pins of its synchronizer. The bench holds
  ``reg_rst_n`` low for at least three ``reg_clk`` edges.
* Release may come at any phase of the clock, because the synchronizer takes up
  the metastability. The bench releases ``rst_n`` at random phases.
* ``rst_n`` is asserted together with the reset of the entry source and of the
  read port, which abandon their outstanding transfers. After the reset the
  block expects no data from bursts issued before it, and takes the next entry
  as the first of a new chunk. The output sink should be reset with it, since a
  chunk cut by the reset is not completed.
* ``reg_rst_n`` is asserted together with the reset of the register requester.
* Both clocks must run for the core to leave reset. The core holds its internal
  reset until the register front end has seen the reset, so after ``rst_n``
  rises the core stays in reset while ``reg_clk`` is stopped or ``reg_rst_n``
  is low. After a short pulse this hold outlasts the synchronizer.

``reg_clk`` may stop while the core runs. The core and its traffic go on, and an
access in flight completes once ``reg_clk`` runs again.

At power-on both resets must be asserted, because each clears only its own
domain, and they must be low together for at least the minimum pulse above.
That clears the reset handshake without a ``clk`` edge, so CORE_RESET reads 1
from then until ``clk`` has run and the core has left reset, whatever the flops
powered up to and whether ``clk`` runs or not. The order of release is free.
When ``rst_n`` rises first, the core waits for the front end as above. When
``clk`` starts only after both resets are released, the core's internal reset
lasts four ``clk`` edges. The bench's start-up releases ``reg_rst_n`` first and
the reset X check (``scripts/reset_xcheck.py``) releases ``rst_n`` first. Both
hold the two resets low for about 30 ns with both clocks running, and no other
power-on sequence has been simulated.

``entry_tready``, ``mem_arvalid``, ``mem_rready`` and ``bev_valid`` fall without
a ``clk`` edge after the fall of ``rst_n``. They are low at the latest at the
third rising edge of ``clk`` after the fall, counting the first edge after the
fall as one, also when ``rst_n`` has risen again before then. They stay low while
``rst_n`` is low and until the core has left reset. A transfer on either of the
first two edges may still take place at the port, and is lost with the reset
like the transfers that the sources abandon.

The register port answers as follows while a reset is in progress:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - condition
     - ``ID``, ``CORE``
     - other registers
   * - core in reset (``rst_n`` low, or the core not yet out of reset)
     - acknowledged as usual
     - the access waits without ``reg_ack`` until the core has left reset, and
       is then carried out once on the reset values
   * - ``reg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` stay zero
     - the access in flight is abandoned. A write that the core had already
       taken stays done, and one that it had not taken is not done

CORE_RESET reads 1 from the assertion of ``rst_n`` until the core can take
accesses. After a reset of the front end alone it may read 1 for up to 3
``reg_clk`` cycles, and a request raised within 4 ``reg_clk`` cycles of the rise
of ``reg_rst_n`` may take up to 4 cycles more.

Programming
-----------

A driver brings the block up and runs chunks with the register accesses below.
Addresses are word addresses on ``reg_addr``, and every access is one four-phase
handshake.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - step
     - access
     - purpose
   * - 1
     - read ``CORE`` (0x01) until bit 0 is 0
     - the core has left reset. A core register access made earlier simply
       waits for ``reg_ack``
   * - 2
     - read ``ID`` (0x00)
     - 0x4247_0104 at LANES = 4
   * - 3
     - read ``STATUS`` (0x03)
     - 0x0000_0002 after reset (RUNNING = 0, IDLE = 1)
   * - 4
     - write ``SCALE`` (0x04), and ``BASE[c]`` (0x08 + c) and ``PITCH[c]``
       (0x10 + c) for every camera in use
     - configuration. Bases and pitches are in units of 2,048 bytes (address
       bits 39:11)
   * - 5
     - write any value to each counter (0x20 to 0x25), and 0x4 to ``STATUS`` if
       CFG_ERR is set
     - optional, clears the counters and CFG_ERR
   * - 6
     - write 0x1 to ``CTRL`` (0x02)
     - START. RUNNING rises and ``entry_tready`` follows whenever the block has
       room
   * - 7
     - read ``STATUS`` and the counters
     - progress and errors. ``CHUNKS`` counts chunks whose last beat has left
   * - 8
     - write 0x2 to ``CTRL``
     - STOP at the next chunk boundary
   * - 9
     - read ``STATUS`` until RUNNING = 0 and IDLE = 1
     - the block has drained. Continue at step 4 to reconfigure, or at step 6

Configuration writes take effect only while RUNNING is 0 and IDLE is 1. At any
other time a write to ``SCALE``, ``BASE`` or ``PITCH`` is acknowledged, has no
effect and sets CFG_ERR (``STATUS`` bit 2), which stays set until a 1 is
written to it. The values apply to every chunk taken after the next START.

STOP makes the block refuse the first entry of the next chunk. RUNNING falls
after the beat with ``entry_tlast``, or at once when no chunk is partly taken.
IDLE waits for the last beat of the last chunk to leave, so ``bev_ready`` must
let the output drain before step 9 completes. A START written while a STOP
waits for the end of a chunk withdraws that STOP, and the block goes on to take
the next chunk. START and STOP written together act as START alone, and a START
while running with no STOP waiting has no effect.

The block has no interrupt. Faults show only in ``STATUS`` and the counters:

* CFG_ERR, a configuration write refused as above,
* ``ILLEGAL``, entries dropped as illegal or past the 128th of a chunk,
* ``READ_ERR``, read beats with an error response or a misplaced ``mem_rlast``,
  which are used as they came,
* ``DUPLICATE`` and ``SPILL``, entries overwritten by a later duplicate and
  entries placed on the spill list. Neither is a fault of the block, but spill
  entries are gathered without read-ahead and cost rate.

Counters wrap at 2^32, and a write of any value clears one. An event in the cycle
of the clear is lost.

Test
----

The block is full scan with four chains, all entered and left on the west edge.
Every flop is an ``SDFH`` scan flop on a chain except ten: the first stage of
each of the four ``bgu_sync`` instances and both flops of each of the three
reset synchronizers (``DFFASRHQNx1``, which has no scan form with a clear). The
clock gates take ``scan_enable`` as their test enable, so every gated clock runs
while shifting.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - width
     - use
   * - ``scan_enable``
     - 1
     - 1 selects the scan input of every scan flop
   * - ``scan_mode``
     - 1
     - 1 in test. The reset synchronizers then pass their pins, so ``rst_n``
       and ``reg_rst_n`` drive the reset logic directly
   * - ``scan_in``
     - 4
     - bit c enters chain c
   * - ``scan_out``
     - 4
     - bit c leaves chain c, through a buffer beside its last flop

Both controls are held at 0 in functional use. In shift, ``scan_enable`` and
``scan_mode`` are 1 and both clocks run at 100 MHz (10 ns). Each chain shifts on
the rising edge of its own clock and stays inside its domain:

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - chain
     - clock
     - flops (run 36)
     - contents, and the bit at ``scan_out`` after N shifts
   * - 0
     - ``clk``
     - 2,874
     - west third of the core flops, true
   * - 1
     - ``clk``
     - 2,874
     - middle third, true
   * - 2
     - ``clk``
     - 2,874
     - east third, true
   * - 3
     - ``reg_clk``
     - 76
     - register front end, true

The shift constraints give the tester 4 ns of each 10-ns cycle outside the block
on either side, counted from the mean clock arrival at the port registers.
``scan_in`` may arrive up to 4 ns after the clock edge, and ``scan_out`` must be
at the port 4 ns before the next edge. The minimum delay is 0 on both. The
functional ports keep their functional budgets in shift.

The ``SDFH`` flops have only QN, so every flop passes on the inverse of the bit
it took.
A bit presented at ``scan_in[c]`` before a rising edge appears at
``scan_out[c]`` after the N-th rising edge of that chain's clock, counting that
edge as the first, with N the chain's flop count. It comes out true when N is
even and inverted when N is odd, which gives the last column above for chains
with no inverter between flops. On the way, flop k (counted from ``scan_in``)
captures it inverted k - 1 times. Until N shifts have passed, ``scan_out`` shows
what the chain held before.

``scripts/scan_shift.py`` traces each chain of a netlist from ``scan_in`` to
``scan_out`` through buffers and inverters, then flushes a random pattern of the
longest chain's length plus 64 bits through all four chains at once in Icarus,
with both clocks at 10 ns and both resets held high. For each chain it finds the
delay and polarity under which ``scan_out`` returns the pattern, and fails unless
they equal the traced length and parity, every bit after the first N is known
and every scan flop is on a chain. Run 22's final netlist passed with the counts
above. ``make scan-shift`` runs it on the placed database and ``make signoff`` on
the final one.

Placement stitches each chain as a snake through 20-um columns
(``flow/scan_stitch.tcl``). After the clock tree, ``flow/scan_restitch.tcl``
restitches every chain with the same flops but takes each clock leaf's flops in
one run, where the snake first meets that leaf. The order of flops in a chain
therefore follows the leaves of the tree, and it changes whenever the tree is
built again. Each chain begins and ends in the leaves nearest the mean clock
arrival, and a scan input that would meet its first flop directly gets a BUFx2
at the port. Any change to the netlist moves the counts as well. The chains are given only by the final netlist (``bgu.v``
from ``make views``), and the chip's ATPG must read them from there. The RTL
ties ``scan_out`` low and leaves ``scan_in`` unused.

Estimates and open checks
-------------------------

These figures rest on models or assumptions rather than on a sign-off of the real
item:

* The kit's three SRAMs (``fakeram7_128x64``, ``fakeregfile_128x64``,
  ``fakeram_256x128``) have typical views only. The same view is loaded at SS,
  TT and FF, both in sign-off, where their arcs get a 10% derate in place of 5%,
  and in the three timing models of ``make views``. Every timing and power
  figure that touches them is an estimate. The kit's simulation model of
  ``fakeram7_128x64`` is an empty black box, so a gate-level simulation of the
  netlist takes the behavioural models of the three SRAMs in ``sim/``.
* Power is measured at SS on the activity of the bench run ``test=workload``
  over its steady window (chunk 2 to the last chunk), with the specification's
  3 mW for each of the ten SRAM macros. Run 36 read 89.3 mW, against the
  plan's estimate of 50 mW before layout. Another workload or another SRAM
  figure gives another power.
* The static drop is judged at SS and at that power, from ideal sources at the
  feed points of the assumed 40-um bump array, in both phases of its
  checkerboard (`Supply`_). Any drop in the bumps, the package and the chip's
  grid above the block comes on top. The block is flat with one level of
  sign-off and takes the whole 3% as its own. The present grid read VDD 1.78%
  and VSS 2.40% in the even phase and VDD 2.58% and VSS 1.91% in the odd phase
  (run 36).
* The promise that the four handshake outputs are low by the third ``clk`` edge
  after ``rst_n`` falls rests on about 87 ps from clear to output in the reset
  synchronizer, taken from the kit library, which no timer checks, and on 10 ps
  of slack on the paths from ``u_core_reset_sync`` to the four ports, which run
  25 meets with +143.5 ps at SS (``make reset-ports``). No gate-level
  simulation with delays of a fall just before an edge has been run. The
  minimum reset pulse of 30 to 40 ps is likewise taken from the kit library and
  not checked.
* Run 25 met hold by 6.2 ps in the block alone. The plan expects hold paths
  inside the block to read 4 to 6 ps worse in flat timing of a top level, and
  sets the ECO's hold margin at 5 ps for that.
* Only the ``func`` and ``shift`` modes are constrained and signed off. A capture
  cycle (``scan_mode`` at 1, ``scan_enable`` at 0) uses the functional paths with
  the reset pins driving the reset logic directly, and has no constraints of its
  own.
