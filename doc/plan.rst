Deva-BGU design plan
====================

Deva-BGU gathers camera feature maps onto the bird's-eye-view grid. It is one
flat ASAP7 hard macro, ``bgu``, clocked at 1,066 MHz (0.938 ns) and signed off
at SS (0.63 V, 100 C) with 5% OCV. It has four gather lanes (LANES = 4) and ten
SRAM macros, and we expect about 60,000 placed cells against the specification's
estimate of 50,000 (see `Sizing`_). What is seen at the ports and registers is
specified in ``doc/interface.rst``.

Design
------

Entries arrive one a cycle on the 64-bit entry stream. The sorter writes each
entry into the fill buffer at its arrival index and matches its tag {camera,
tile_x, tile_y} against 16 bucket tags. When ``entry_tlast`` seals the chunk, the
fill buffer becomes the sealed buffer of the gather, and the next chunk fills the
other one. The fetch reads the tiles in gather order and writes each 256-bit beat
across four tile banks by pixel parity. The gather issues one pass a cycle: it
reads the entry again from the sealed buffer, addresses the four banks with the
entry's taps and sends the bank words and the permuted weights to the lanes. A
pass waits in the gather until writeback of the chunk two places earlier has
passed its ROB cell. The lanes compute the bilinear sum of one channel each and
write their values into the reorder buffer (ROB), indexed by cell and channel
group. Writeback walks the finished ROB buffer in cell order, scales, rounds and
saturates, and sends one beat per cell.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - function
   * - sorter
     - ``bgu_sorter``
     - two chunk buffers (ping-pong), 16 bucket tags, and per buffer the head,
       tail and count of each bucket and a 7-bit next link per entry, all in
       flops, with a spill list for tags that find no free bucket
   * - fetch
     - ``bgu_fetch``
     - AXI4 read master with one 64-beat INCR burst per tile and up to two
       bursts outstanding, writing the four banks with two tile slots per bank,
       one channel group (16 beats) at a time
   * - gather
     - ``bgu_gather``
     - walks the sealed buffer bucket by bucket, then the spill list, issuing
       channel group 0 of every entry in a bucket, then groups 1, 2 and 3, with
       8 / LANES passes (halves) per entry and group on consecutive cycles, and
       holds up to two passes whose cells writeback has not yet passed
   * - lanes
     - ``bgu_lane`` x LANES
     - in half h lane c takes byte LANES h + c of each bank word (channel
       8 cg + 4 h + c at LANES = 4), four INT8 x Q0.8 products, exact sum,
       round half to even by 4 bits
   * - reorder buffer
     - ``bgu_rob``
     - buffers A and B, each one macro per camera slot, row {cell, cg}, with
       valid bits per {buffer, cell, slot} in flops and the duplicate count
   * - writeback
     - ``bgu_writeback``
     - reads occupied cells only, 4 rows a cell from both slots at once, then
       slot sum, scale, round and saturate into a 3-beat output FIFO that feeds
       ``bev_*``, and gives the gather a bound per ROB buffer below which every
       cell has been read or is empty
   * - registers
     - ``bgu_regs``
     - register front end on ``reg_clk``, configuration, STATUS and counters on
       ``clk``, core reset handshake
   * - wrappers
     - ``bgu_sram_*``, ``bgu_icg``, ``bgu_sync``, ``bgu_reset_sync``
     - SRAMs with their own behavioural models, clock gates, synchronizers

Chunk k, counted from reset, uses chunk buffer k mod 2 and ROB buffer k mod 2.
Every chunk, even one with no legal entry, passes through gather, ROB and
writeback in order, so the output order needs no tracking.

The RTL still holds the 8-lane form of the writeback (paired reads of two
one-slot cells, a second arithmetic path and a 12-beat FIFO), selected by
LANES = 8 and unused at LANES = 4.

Pipeline and latency
--------------------

An issued pass reads its entry from the sealed buffer in the next cycle and may
then wait in the gather for its ROB cell (see `ROB handover and writeback`_). Once
it leaves for the banks (``pass_valid``) it never stalls, so the path from bank
read to ROB write has a fixed length.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - stage
     - placement
   * - 0
     - pass leaves the gather: bank address registers drive the four bank macros
     - beside the bank columns
   * - 1
     - bank read, fan-out to every lane, tap and weight registers
     - lane bands, west end
   * - 2
     - multiply, partial products reduced to two rows
     - lane bands
   * - 3
     - multiply, carry-propagate add
     - lane bands
   * - 4
     - exact four-product sum (18 bits)
     - lane bands
   * - 5
     - round half to even by 4, lane write register
     - lane bands, east end
   * - 6
     - transport to the ROB write register
     - ROB channels
   * - 7
     - ROB macro write
     - ROB macros

The latency constant is 7 (``WRITE_STAGE`` in ``bgu_rob``). A pass with
``pass_valid`` in cycle N writes the ROB macro in cycle N + 7. The macro has no
write mask, so at LANES = 4 the first half of a row waits one cycle for the
second and is written with it, 8 cycles after its own issue. The specification
allows 8 cycles from bank read to ROB write with the registered read counted,
that is a write no later than N + 8, so LANES = 4 uses the cycle that 8 lanes
kept spare and leaves no room for a second transport stage. Two assertions in
``bgu_rob`` hold the full-row write to N + 7 and the held half to N + 8. The
trial placement of the upright floorplan at 4 lanes came within 2.4 ps of setup
(WNS -2.4 ps) with the transport in one stage (runs record of the upright
floorplan), and routed run 14 met setup at sign-off with +0.46 ps (runs record
of the first routed block).

Throughput
----------

Each entry takes 32 / LANES passes (four channel groups, 8 / LANES passes each),
so at LANES = 4 the gather runs at one entry every 8 cycles. A chunk swap costs
the gather nothing, because every pass carries its ROB buffer bit and the
sorter's two chunk buffers let the next chunk be sealed while the current one is
gathered. The rate is the gather's own as long as the fetch, the ROB handover
and the writeback keep up with it. Each of them was first worked at 8 lanes,
where it only just kept up. At 4 lanes the gather takes twice as long, which
leaves the fetch conditions loose. Writeback still falls behind when a short chunk
follows one with many occupied cells, a known miss (see `ROB handover and
writeback`_). The conditions come from a cycle count of the schedule, so the
register stages of the RTL can move each bound by a cycle or two, and the bench
runs in `Measurement`_ measure the rate.

Fetch and gather
~~~~~~~~~~~~~~~~

A tile of k entries takes 8 k cycles to gather and 64 beats to fill, and the read
port carries one beat a cycle. Fill and gather therefore balance at 8 entries a
tile.

* Two tile slots per bank are filled and freed one channel group at a time.
  Group g of a slot is freed (``group_done``) once the last group-g pass of its
  tile has left the gather for the banks, not at its issue, because the pass may
  be held. The bank read of that pass comes before any new write.
  ``mem_rready`` follows the free groups.
* A pass of group g of a tile is issued only when all 16 beats of group g of that
  tile have been written. This holds for every group, not only group 0, because
  a short tile or one cycle without ``mem_rvalid`` would otherwise let the gather
  read a group that is still being filled.
* The fetch keeps up to two bursts outstanding and requests tile n + 1 when tile
  n - 1 starts, looking across the chunk boundary.

Two bursts in flight must cover the gather of two tiles, 16 k cycles. A burst
takes L + 64 cycles plus any cycles without ``mem_rvalid``, with L the cycles
from the address handshake to the first beat. Tiles of 16 entries therefore allow
up to 192 cycles of latency and gaps a burst, and tiles of 8 entries allow L of
up to 64 cycles with no gaps.

Conditions
~~~~~~~~~~

The specification's condition for the rate is that tiles average at least 16
entries. At LANES = 4 the rate of one entry every 8 cycles holds when all of
these narrower conditions are met. A workload that meets the specification's
condition but not the first, second or fifth of them misses the rate, and two such
workloads are listed misses (``test=short_tiles`` and ``test=alternating`` in
`Measurement`_):

* Tiles average at least 8 entries over every two neighbouring tiles in gather
  order, across chunk boundaries too. An average over the chunk is not enough,
  because two short tiles in a row use up the look-ahead of the two tile slots.
* Every burst, latency and gaps included, takes no more than 16 k cycles, with k
  the average entries of the two tiles in flight.
* No chunk has more than 16 tags. Each spill entry is fetched and gathered on its
  own with no read-ahead, at a cost of about L + 64 cycles.
* The entry source keeps ``entry_tvalid`` high while ``entry_tready`` is high.
  This was worked at 8 lanes, and at 4 lanes the sorter takes entries eight times
  as fast as the gather uses them.
* Writeback keeps up with the gather (``3 O + 64 <= 8 E``, below), and
  ``bev_ready`` is high.

ROB handover and writeback
~~~~~~~~~~~~~~~~~~~~~~~~~~

Writeback starts a ROB buffer once the last pass of its chunk has marked the
valid bits and every read of the other buffer has issued. In the start cycle
writeback copies the buffer's valid bits, the ROB clears them, and the ROB hands
the buffer back to the gather (``rob_free``) for the chunk two places later. That
chunk's first pass issues only after ``rob_free`` rises, so it cannot mark a
valid bit before the clear.

Writeback reads 4 rows per occupied cell, in grid order, one row a cycle, and
sends one beat a cycle. An empty cell gets its zero beat without a read, while
the reads run ahead into the output beat FIFO. A chunk with O occupied cells is
therefore read and sent within about 4 O + (64 - O) cycles. At LANES = 4 the
FIFO holds 3 beats. A beat is popped in the ninth cycle after its first read, so
three beats in hand keep one cell read every four cycles.

The next chunk into the buffer may start while these reads go on. Writeback
keeps a bound per buffer, ``free_below``, below which every cell has been read
or holds nothing:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - ``free_below`` of that buffer
   * - writeback starts the buffer
     - 0, and 64 for the other buffer
   * - the fourth read of occupied cell c issues
     - c + 1
   * - every read of the buffer has issued
     - 64

The gather compares each pass with the bound of its ROB buffer in the cycle after
issue, when the entry comes out of the sealed buffer. A pass whose cell is at or
above the bound waits in a two-entry register stage, and no pass issues while one
waits. Issue stops on the registered count of waiting passes, which keeps the
entry read data off the issue path, so the pass issued in the cycle behind a
blocked one waits as well. Waiting passes leave in order once the bound has
passed their cell, and the two halves of an entry leave on consecutive cycles, as
the ROB's held half-row needs. A pass leaves for the banks only after the last
read of its cell has issued, and writes the ROB 7 or 8 cycles later, so no write
reaches a row that writeback has still to read.

The ROB macros are single-port. The ROB flags every macro write one cycle ahead
(``write_next``), and writeback issues no read of that buffer in that cycle, so a
read gives way to a write. While the gather writes into the buffer that
writeback reads, a row is written every second cycle at LANES = 4 and writeback
reads at most every other cycle. Assertions in ``bgu_rob`` check that no buffer
is read and written in one cycle and that no pass marks a buffer in the cycle
writeback starts it.

The gather reaches the chunk two places later after the 8 E cycles of the chunk
in between, with E legal entries. If writeback has read the earlier chunk by
then, no pass waits, so the rate holds when for every two neighbouring chunks

.. code-block:: text

   3 O + 64 <= 8 E

Any next chunk of at least 32 entries meets this, whatever the chunk before it.
Two chunks of the same size with one entry per cell meet it from 13 entries on.
Where the condition fails, a pass waits only until writeback has passed its own
cell, so the loss depends on where the cells fall in the gather order.

``bev_ready`` stalls first fill the FIFO and then stop the reads. The gather goes
on with the chunk in the other buffer and with cells that writeback has passed,
so a stall delays the gather only once it needs a cell beyond them, and longer
stalls cost their length. Results never depend on stalls.

A short chunk after a dense one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This case misses the rate. In ``test=alternating`` 64-entry chunks with one
entry per cell (four 16-entry tiles) alternate with 16-entry chunks (one tile),
with the cells at random. Tiles average 16 entries, so the specification's rate
applies. The run draws the cells 24 times and measures up to 9.5681 cycles per
entry (38.3 x lanes against 32). Over 9,600 draws at read latencies 1 to 100
the worst is 9.6250 (38.5) and the median 9.4681
(``runs/20_bench_power_on_stop_rate.rst``). The figures below are for the
run's first draw, 9.4278 (37.7), for which the frozen RTL, which handed over
whole buffers with an early release, measured 9.6500 (38.6).

The specification's condition allows 80 x 32 / LANES cycles for a pair of
chunks, 640 at 4 lanes and 320 at 8, and the run takes 754 at 4 lanes. We can
bound the case from the counts in the bench. The dense chunk fills all 64
cells, each in one slot drawn at random, so its ROB buffer holds 256 rows. A row
takes one macro cycle to be written by the gather and one to be read by
writeback. Over a pair the two macros of that buffer see these 256 reads and
the 256 writes of the next dense chunk, about 256 cycles each, so the macro
ports alone would allow the rate at both lane counts.

The order of the accesses is what limits the run. Writeback starts the dense
buffer once the chunk's last row is written. The short chunk then gathers into
the other buffer for 16 x 32 / LANES cycles (128 at 4 lanes), and the dense
buffer's macros are free for reads in that time. The next dense chunk's first
tile issues its group 0 passes over another 15 x 8 / LANES cycles, and a pass
may write its row only after writeback has read the same row of the dense
chunk. The tile names 16 of the 64 cells at random, the highest being cell 60
on average (16 x 65 / 17 - 1). Writeback must reach that cell within the window:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - writeback reads of the dense chunk
     - cycles before cell 60
     - LANES = 4, window 128 to 158
     - LANES = 8, window 64 to 79
   * - one cell at a time in grid order (the RTL)
     - 240
     - short by 82 to 112
     - short by 161 to 176
   * - both slot macros at once, each in grid order
     - about 120
     - 8 to 38 to spare
     - short by 41 to 56

With one cell at a time the run cannot reach the rate at either lane count, and
the measured loss of 114 cycles a pair is close to the top of that range. A
buffer start before the chunk's last pass would gain at most 4 x 32 / LANES
cycles (32 at 4 lanes), because grid order stops at the lowest cell of the last
tile, cell 3 on average, until its group 3 row is written in the chunk's last
4 x 32 / LANES cycles. That still leaves at least 50 cycles a pair at 4 lanes.

Reading both slot macros at once meets the bound at 4 lanes only, and its
margin assumes an even split of the slots. The slot of cell 60 holds 30 of the
cells below it on average, with a spread of about 4 cells (16 cycles), which is
as large as the margin, and a single pair that waits puts the figure above 8.0.
A buffer start before the last pass would add up to 32 cycles. The beats must
still leave in grid order, so the output FIFO would hold those of the macro that
runs ahead. A third ROB buffer would meet the rate at 4 lanes with room to
spare. Each buffer is then written again only after the two chunks that follow
it have been gathered, and writeback reads 4 rows for each of the 80 occupied
cells of a pair, which is 320 cycles against 640 at 4 lanes and against 320 at
8. It adds two 256x128 macros.

By this bound, the specification's condition and the organisation that it
names, two ROB buffers of one single-port macro per slot read in grid order,
hold together for this run only with both slot macros read at once, and then
without a margin for the random slots. For the case to pass, either the
condition or the organisation has to change, and that choice is one for the
specification.

A variant of the run with the cells in grid order (tile i holding cells 16 i to
16 i + 15) takes 646 cycles a pair against 640 (8.0750 cycles per entry). Its
first tile needs only cells 0 to 15, which writeback has read 64 cycles after it
starts. The last 6 cycles are in the sorter and the fetch. In the 128 cycles of
the one-tile chunk the next dense chunk must be taken in, its first tile
requested about 10 cycles after sealing, the 40-cycle latency waited out and 16
beats filled, about 134 cycles in all.

A read order not tied to the grid would also remove the wait, but like a third
buffer it falls outside the required organisation. Three attempts were made
within it, and only the first, the cell-by-cell handover above, is in the RTL:

* Pairing one-slot cells in writeback at 4 lanes, with a 6-beat output FIFO,
  reads the dense chunk in about 175 cycles instead of 256 and measures 8.4444.
* The pairing together with a release by {cell, slot} and by row, read
  enables per macro and an early fetch of a filling chunk's first bucket
  measures 8.2222 (8.19 to 8.38 over five seeds).

Both cost about 11,000 cells in writeback, and neither meets the rate, so
neither is adopted. Pairing reads two cells together only when they are
neighbours in grid order and lie in opposite slots, a narrow form of reading
both slot macros at once. About 18 cycles a pair remain, because the 64 cells
are still read in grid order in about 170 cycles while the next dense chunk
starts 128 cycles after the dense gather ends. Removing them would need
writeback to start on a buffer before the chunk's last pass. A duplicate in the
last tile must still leave the entry gathered last in its slot, so one written
bit per {cell, slot} would not be enough, and this was not attempted. The case
stands as a listed miss in ``signoff/pending``, and ``runs/15_rate_attempts.rst``
holds the measurements.

What limits 8 lanes
~~~~~~~~~~~~~~~~~~~

At 8 lanes the gather spends 4 cycles per entry, the same as writeback spends per
occupied cell, so the condition above becomes 4 O <= 4 E. Two one-slot cells
share their read cycles only when they fall in opposite slots, so a chunk with
more occupied cells than the next chunk has entries holds up the gather. In the
sparse series of the bench's ``test=one_per_cell`` a chunk of 64 one-slot cells
needs 256 cycles of writeback
while the next 48-entry chunk gathers in 192, and the run measured 4.003 cycles
per entry against 4, while the other four throughput runs reached 4.0 (both with
the earlier whole-buffer handover). This miss, together with the cell count in
`Sizing`_, is why LANES is 4.

Measurement
~~~~~~~~~~~

The bench measures ``cycles_per_entry`` from the acceptance of the first entry
of chunk 2 to the acceptance of the first entry of the run's last chunk, over the
entries of chunk 2 up to the chunk before the last (chunks counted from 0 in the
run). Chunks 0 and 1 are left out, so that the figure covers the full pipe.
Every rate run below prints it as ``FIGURE cycles_per_entry`` with ``FIGURE
lanes`` and the window as ``FIGURE steady_from_ns`` and ``steady_to_ns``, and
fails when cycles_per_entry x lanes is above 32. The window of ``test=workload``
is also the steady state for the power analysis.

Every rate run uses a read latency of 40 cycles without ``mem_rvalid`` gaps,
``mem_arready`` and ``bev_ready`` always high, and an entry source that is always
valid.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - bench run
     - workload
     - cycles per entry, LANES = 4
   * - ``test=workload``
     - 10 chunks of 128 entries, 8 tiles of 16 entries a chunk, every {cell,
       slot} once
     - 8.0000
   * - ``test=uneven``
     - 12 chunks, tiles alternating 28 and 4 entries
     - 8.0000
   * - ``test=one_per_cell``
     - two series measured one after the other: 21 chunks alternating 48 and
       64 entries in 16-entry tiles (the sparse series), and 16 chunks of 64
       entries in four 16-entry tiles, one entry per cell in both
     - 8.0000 and 8.0000 (the sparse series 4.003 at 8 lanes)
   * - ``test=grouped_empty``
     - 20 chunks of 32 entries in two 16-entry tiles filling cells 0 to 31 of
       one slot
     - 8.0000
   * - ``test=alternating``
     - 21 chunks alternating 64 entries in four 16-entry tiles and 16 entries in
       one tile, one entry per cell, cells at random
     - up to 9.5681 over the run's 24 draws of the cells, listed miss (see `A
       short chunk after a dense one`_)
   * - ``test=short_tiles``
     - 10 chunks of 128 entries, 8 tags a chunk with tiles of 1, 1, 1, 61, 1,
       1, 1, 61 entries in gather order, one entry per {cell, slot}, cells at
       random, over 6 draws
     - 9.1719 on every draw, listed miss (two one-entry tiles in a row break
       the first two conditions of `Conditions`_)

The other six runs (``random``, ``stall``, ``tags``, ``core_reset``,
``reg_reset``, ``config``) check function under read latency up to 64 cycles with
``mem_rvalid`` gaps, ``bev_ready`` held low for 1,000 cycles, spill and illegal
entries, each reset alone and the register rules. ``test=core_reset`` starts with
the cold starts, short first tiles from the first START and again after a core
reset. It then asserts ``rst_n`` in each of the 16 cycles after the 16th read
beat of a chunk's first tile, on each ROB buffer, which covers the cycles in
which the gather has claimed the buffer and the ROB has not yet marked it busy.
Two chunks sent after each of these resets, one on each buffer, must come out
whole. ``test=core_reset`` and ``test=reg_reset`` also power on with ``clk``
stopped, with the flops left by traffic or by the start of a core reset, in
each order of release, and ``test=config`` ends with a STOP swept across the
cycle in which a chunk buffer frees for the first entry of a waiting chunk.
Every run checks every beat and counter bit-exact against the bench's own
model of the interface's arithmetic, which ``model/bgu_model.py`` also follows.

Gate-level simulation, coverage and mutants need a bench on which every run
passes. While ``test=alternating`` and ``test=short_tiles`` miss the rate they
run from ``signoff/bgu_function.toml``, whose bench is the same without those
two runs, and
``signoff/bgu.toml`` runs the whole bench with the miss listed.

Configuration and idle
----------------------

The configuration registers (BASE, PITCH, SCALE with SHIFT) drive the fetch and
writeback directly and must not change under accepted work. STATUS.IDLE is the
registered AND of the units' idle levels, each 1 only when that unit holds
nothing: no entry in a chunk buffer, no burst outstanding and no tile data held,
no pass in flight, both ROB buffers empty and no beat waiting in writeback, the
output FIFO or the output register. A configuration write is carried out only
while RUNNING is 0 and IDLE is 1, and otherwise sets CFG_ERR. A status that reads
idle while a sealed chunk waits for ``bev_ready`` would let a driver change the
bases under tiles not yet fetched, which this rule excludes. ``bgu_regs`` holds
every configuration output stable while IDLE is 0.

Sizing
------

LANES in ``rtl/bgu_pkg.sv`` sets the size. A channel group of 8 channels must
split into whole passes, so within the specification's 4 to 8 lanes only 4 and 8
are possible. Before synthesis we estimated about 45,000 synthesized cells at 8
lanes, and 5,000 more for scan, the clock tree and repair. The synthesized counts
(Yosys at the slow corner, before scan, from ``flow/unit_cells.py``) are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - 8 lanes, first synthesis
     - LANES = 4, frozen RTL (run 11)
   * - sorter
     - 17,125
     - 17,107
   * - writeback
     - 22,050
     - 13,434
   * - lanes
     - 21,216 (8 x 2,652)
     - 10,372 (4 x 2,593)
   * - registers
     - 4,469
     - 4,460
   * - fetch
     - 4,031
     - 3,707
   * - ROB
     - 2,871
     - 3,140
   * - gather
     - 1,203
     - 1,222
   * - top level, synchronizers, wrappers
     - 98
     - 98
   * - total cells
     - 73,063
     - 53,540
   * - cell area (um2)
     - 9,341
     - 6,950

The sorter is twice its estimate, mostly the two sets of 128 next links in flops
and their read multiplexers. At 4 lanes with the first writeback the count was
71,807. The writeback then lost the paired-cell reads and the second arithmetic
path, which only 8 lanes need, and came down to 13,961 cells (54,023 in all, run
8), then to 13,016 in run 9. Its local copies of SHIFT and the scales added 418
cells in run 11, whose netlist of the frozen RTL is the one counted above and the
one the outline is derived from (see `Outline`_).

LANES = 4 comes nearest the specification's 50,000, and 8 lanes also miss the
rate (see `What limits 8 lanes`_). Scan flops replace the flops one for one, so
placement adds only the clock tree, hold and repair buffers to the 53,540, and
about 4,000 tap cells besides. Run 14 counted 59,379 cells after routing, taps
and fillers not counted, so those buffers came to about 5,800.

Memories
--------

Every macro stands upright (R0 or MY), because the router finds no access to the
kit macros' M4 edge pins when they are turned (DRT-0073, runs record of the
turned macros). Places are given from the core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 16 34

   * - role
     - macro
     - count
     - size (um)
     - orientation and place
   * - chunk buffers
     - ``fakeram7_128x64`` (1RW)
     - 2
     - 16.72 x 21.60
     - MY, pins east, stacked against the west edge 0.48 um apart, chunk 0 at
       the south edge
   * - tile banks
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - 8.36 x 33.60
     - MY, pins east, two columns of two from the south edge at x = 70.00 and
       90.36 (banks 0 and 1, then 2 and 3), a 12-um channel between them
   * - ROB slot 0 (A and B)
     - ``fakeram_256x128`` (1RW)
     - 2
     - 16.72 x 84.00
     - MY, pins east, flush with the north edge, at x = 240.08 (A) and 288.52 (B)
   * - ROB slot 1 (A and B)
     - ``fakeram_256x128`` (1RW)
     - 2
     - 16.72 x 84.00
     - R0, pins west, flush with the north edge, facing slot 0 across a 15-um
       channel, B flush with the east edge

Together they cover 7,464 um2. The kit's views of all three macros are typical
only, so every timing and power figure that rests on them is an estimate, and
sign-off derates them by 10%. ``fakeram7_128x64`` ships no model, and every
SRAM wrapper carries its own behavioural model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - west
     - 0.938 ns (func), 10 ns (shift)
     - everything but the register front end
   * - ``reg_clk``
     - west
     - 5.0 ns (func), 10 ns (shift)
     - register front end, asynchronous to ``clk``

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. The register
request crosses to ``clk`` through a ``bgu_sync`` on ``reg_req`` and the
acknowledge returns through another. Address and data are held stable by the
handshake, so they cross without synchronizers under a bounded
``set_max_delay``.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a
``bgu_reset_sync`` (two flops with asynchronous clear) in their own domain. In
scan mode the synchronizer passes the pin. Every other flop resets synchronously
or not at all, because ASAP7 scan flops have no asynchronous reset. ``bgu_regs``
holds the core's internal reset (``core_rst_n``) until the register front end has
seen the core reset, as the interface's reset rules require. The token that
carries the core's state to the front end has no reset of its own, because it
must stay low through a core reset until the front end has echoed it. A third
``bgu_reset_sync`` on ``clk`` (``u_handshake_reset_sync``), cleared while both
reset pins are low, clears the token and the echo's synchronizer and masks the
token without a clock edge. This gives the handshake a defined state at power-on
with ``clk`` stopped, while a pulse of ``rst_n`` alone keeps the four-phase
order. The echo is masked in the same way by the synchronized ``reg_rst_n``, so
it is defined while ``reg_clk`` is stopped.

Clock gates are ``bgu_icg`` instances (``ICGx1_ASAP7_75t_L``, test enable on
``scan_enable``), 24 at LANES = 4: one per lane, one per sorter buffer, one for
the ROB valid bits, one for the configuration registers, and in writeback one per
valid-bit copy, one for the data pipeline, one for the output beat and one per
channel group of each FIFO entry.

Clock tree
~~~~~~~~~~

Both clocks enter on the west edge. The tree is built by ``flow/cts.mk`` and two
scripts around the tree builder:

* The tree uses BUFx12 (LVT) at the root and in every level. The builder's
  H-tree splits the 4:1 register region along the long axis first, so the trunk
  runs east from the clock pin, and the root nets take a double-width,
  double-spaced rule.
* Clock wires are estimated on M5 and routed on M4 to M7.
* The ten SRAMs' 14 clock pins are taken off the clock net before the tree is
  built. Afterwards each SRAM gets a BUFx12 beside its pins, driven from the
  branch that feeds the leaf of its nearest registers, so it is clocked with the
  logic around it rather than from a macro tree of its own.
* Registers more than 20 um from their leaf buffer then get a BUFx12 of their
  own at their centre, driven from the leaf buffer's input net, so that they
  stay at the same depth of the tree. A leaf whose registers are all far has its
  buffer moved to them instead. Placement splits some writeback FIFO groups
  across ROB macro A0, and the tree builder clusters registers by distance
  alone, so a leaf buffer can land on the macro and be legalized to one side of
  it. Run 14's seven clock pins over 60 ps at TT were one such leaf.
* The scan chains are restitched by leaf (see `Scan`_).
* After the tree the constraints are read again with ``clock_tree_built``, so
  the port budgets count from the built tree's mean arrival, and then setup and
  hold are repaired. Hold repair may use the HB delay cells from then on.
* The port budgets count from the register nearest the mean arrival, chosen
  when the constraints are read. Chosen on placement parasitics at the tree, it
  stood about 20 ps off the routed mean in run 18: on that routed database
  ``scan_in[1]`` read -2.3 ps of hold with the tree's choice and -22.0 ps with
  the constraints read again after extraction, against -24.0 ps at sign-off.
  The global route stage's timing repair (``flow/grt_reference.tcl``) and the
  ECO therefore read the constraints again on their own parasitics.

``flow/clock_report.tcl`` reports the insertion delay and skew of each clock at
each corner, the spread of the port registers around the mean arrival, which
sign-off holds to 5% of the period or 30 ps, and each leaf's worst clock-pin
slew per corner against the 60-ps limit.

The report is made on placement parasitics, with clock wires taken as M5. The
routed tree differs by tens of picoseconds. In run 22 the report put the port
registers of ``clk`` at -12.4 to +18.1 ps about a mean of 371.5 ps at SS, and
sign-off read a mean of 349.7 ps and a spread of 50.8 ps, over the 46.9-ps
limit. On the global route's parasitics the same report reads -19.6 to +48.3
ps. The late registers are the fetch's ``bank_wdata``, ``mem_araddr`` and state
registers and the sorter's input stage, under two branches of the tree in the
south-west. The global route takes those branches' wires round the macros
there, about twice their estimated length (``clknet_1_0_0_clk_regs`` is 102 um
against 51 um between its pins, with 66 ps of slew at its far end), and the
tree builder never saw the detour.

The global route stage therefore repairs the spread before its timing repair
(``flow/port_leaves.tcl``). Every port register more than 30 ps after the mean
at SS (``PORT_LEAF_LATE_PS``) leaves its leaf, and the late registers of a
leaf share a new BUFx12 at their centre, fed from the net one buffer level
above their leaf buffer. That takes about one buffer delay off their arrival.
The step passes only over buffers, so no register leaves its clock gate. The
port registers here are every register that an input reaches and every
register that launches to an output, since the worst launcher of an output
changes when the tree moves. On run 22's tree the step added 47 leaves for 366
registers and the stage then read -23.8 to +27.4 ps. The timing repair that
follows met setup again with 70 resized cells and 3 buffers, and found 345 hold
endpoints and inserted 560 hold buffers, against 255 and 404 without the step,
since the moved registers now launch earlier into their neighbours. The design
repair runs once more
before the step, because the estimator otherwise keeps a record of the step's
edits and the timing repair stops with EST-0104. The new leaves load their feed
net, and on run 30's tree, where 13 of them hung on one net, registers below
it that the step left in place arrived 16 ps or more later, up to +51.5 ps.

The stage therefore measures the worst port register's distance from the mean
at every corner before and after the step, and takes the step back (registers
onto their old leaves, new buffers removed, the changed nets routed again) when
it made that distance larger. On run 30's tree the step is taken back and the
stage reads -16.1 to +35.6 ps (run 31). Seven other forms of the step were
tried on that tree (runs/19_port_leaves_and_release_1_1.rst). None brought the
late side below the +34.1 ps that the tree had without the step, but for one
that put six registers 51.2 ps early, and that one showed the cause of the late
branch. There legalization moved the driver of
``clknet_1_0_0_clk_regs`` by one row, the incremental route took that net over
M6 in 50 um of guides instead of 122 um round the macros, and the buffer below
it switched 28 ps earlier. The first global route's detour of that top-level net is what
makes the south-west registers late, and routing such nets again on purpose is
the better repair, which the flow does not make yet.

Core reset at the ports
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` reaches the four handshake outputs without a clock edge. It clears
both flops of ``u_core_reset_sync`` (``DFFASRHQNx1``), whose output goes through
``core_rst_n = rst_n && core_active`` in ``bgu_regs``, and ``bgu.sv`` gates
``entry_tready``, ``mem_arvalid``, ``mem_rready`` and ``bev_valid`` with
``core_rst_n``. The path from the pin to these ports has three parts:

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - part
     - bound at SS
     - checked by
   * - pin to the clear pins of the synchronizer
     - 938 ps, the ``set_max_delay`` on ``rst_n``
     - sign-off timing
   * - clear to the synchronizer's output
     - about 87 ps, about 10 ps more than its clock-to-output (kit library,
       20-ps slew, 2.9 fF)
     - nothing, because the timer does not follow clear arcs
   * - synchronizer output through ``core_rst_n`` to the port
     - the output budget of a path launched by ``clk`` at the synchronizer
     - sign-off timing

Let ``rst_n`` fall just before edge n, the first rising edge after the fall. The
clear arrives one period later at the latest, at edge n + 1. From there the ports
fall as they would after a clock edge at the synchronizer, about 10 ps later,
so a receiver that meets the port budget sees them low at edge n + 2, the third
edge counted from the fall. This needs the paths from ``u_core_reset_sync`` to
the four ports to keep 10 ps of slack. ``make reset-ports`` times them at SS on
the final database and fails below 10 ps. Run 25 gave +143.5 ps (``bev_valid``)
to +153.0 ps.

The synchronizer stays clear while ``rst_n`` is low and releases on the second
edge after the rise, so the ports stay low until the core has left reset. This
holds also after a pulse that ends before edge n, provided it reaches the clear
pins wider than the cell's minimum reset pulse (about 30 to 40 ps at SS in the
kit library).

The interface promises the third edge. The second edge would need the whole path
from the pin to the ports held to the port budget (490 ps on the south edge),
which the constraints do not do.

Scan
----

The design is full scan. The flow replaces every flop with ``SDFHx1`` except the
first stage of each ``bgu_sync`` and the six flops of the three reset
synchronizers, which are ``DFFASRHQNx1`` and have no scan form with a clear. It
stitches four chains by placement, one clock per chain:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - contents
   * - 0, 1, 2
     - ``clk``
     - core flops in three runs from west to east, balanced in length
   * - 3
     - ``reg_clk``
     - register front end

Shift runs at 100 MHz (10 ns on both clocks) with ``scan_enable`` and
``scan_mode`` at 1. No unswapped flop is on a chain. ``SDFHx1`` has only QN, so
each chain inverts between flops, and the scan shift simulation allows for it.

Placement stitches each chain as a snake through 20-um columns. A hop between
registers of two clock leaves sees their skew and may need hold buffers, while a
hop inside one leaf needs none. On one placement of the base flow the snake had
2,320 hops inside a leaf, with no hold buffer, and 6,179 across leaves, served by
3,603 hold buffers, about 90% of the 4,029 hold buffers at the tree stage. After
the tree, ``flow/scan_restitch.tcl`` therefore restitches every chain with the
same registers in the same snake order, but takes each leaf's registers in one
run, where the snake first meets that leaf. The chains then have 294, 288, 286
and 8 leaf runs, and the tree's hold repair fell from 4,862 endpoints (2,655
buffers) to 2,089 endpoints (2,220 buffers).

The first register of a chain times against ``scan_in`` and the last against
``scan_out``, whose budgets count from the mean clock arrival. In run 18 chain 1
began in a leaf clocked 86 ps after the mean, and ``scan_in[1]`` missed hold at
sign-off by 24 ps. The restitch therefore runs once the tree has been estimated,
and each chain begins with the run of the leaf whose mean arrival at the slow
corner is nearest its clock's mean, and ends with the next nearest. On run 18's
placement these leaves stand 0.0 to 1.3 ps from the mean, and the tree's hold
repair took 1,961 endpoints (2,102 buffers).

The stitch takes each ``scan_in`` straight to its first flop. Sign-off wants a
cell between every port and its logic, and in run 22 the new head of chain 1 had
none: run 18's hold buffer on that port had gone with the old head, and the
port's hold path had no cell delay at all. The restitch therefore puts a BUFx2
at each scan input that meets its first flop directly. The head leaf of chain 1
stayed near the mean once routed, but in the hold check at SS its late arrival
stands 45 ps after the port reference's early arrival, mostly the 5% OCV on
about 350 ps of insertion, which a bare port wire does not cover. The head's
hold therefore rests on the port buffer and on the repair after the tree and at
global route. Run 25, the first full run with the port buffers, met hold on
every scan input with no ECO edit (``scan_in[2]`` at +7.2 ps at SS).

Spare cells
-----------

The block carries spare cells, so that a late fix can be made in the metal
layers alone. A fix late in a block like this is a few gates and one or two
registers in a control unit: a missed condition in the sorter's seal, a fetch
request held one cycle longer, a status bit of the register port, or a writeback
flag. One cluster holds what such a fix needs:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``INVx1``
     - 2
     - inversion, and the select of a mux built from ``AO22x1``
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - complex terms
   * - ``AO22x1``
     - 1
     - a 2-input mux with one inverter, because the kit has no mux cell
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater or a delay on a changed net
   * - ``SDFHx1``
     - 2
     - registers, of the kind every functional register is
   * - ``ICGx1``
     - 1
     - a clock gate
   * - ``TIELOx1``
     - 1
     - the cluster's own tie cell

A cluster is 2.30 um2 in two rows, 4.7 um wide. We place 34 clusters, 78 um2 in
all, which is 1% of the 8,146 um2 of standard cells of run 25. Each cluster
serves one fix of the kind above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - clusters
     - reason
   * - sorter, writeback
     - 7 each
     - the largest control units
   * - fetch, register port
     - 5 each
     - control only; the port's last cluster sits among its ``reg_clk`` registers
   * - gather, ROB
     - 3 each
     - small control
   * - each lane
     - 1
     - datapath, inside the lane's fence

``flow/spare_cells.tcl`` creates them after global placement. It splits each
unit's cells, as placed, into equal shares from west to east, and looks for a
free place for one cluster near the middle of each share, in rows that hold no
fixed cell and outside every other lane's fence. The cells are fixed (FIRM) at
that place, so that legalization and every later step places around them. The
inputs of the gates, the clock gate and the registers' D hang on the cluster's
``TIELOx1``, and outputs stay open. Names begin with ``spare_`` and contain no
``/``, so the lane band check never takes a spare for a lane register. The gates,
the tie cells and the tie nets are dont_touch, so that no repair buffers,
resizes or removes them. The flow writes the cells with their places to
``spare_cells.txt`` beside its reports.

Spare registers
~~~~~~~~~~~~~~~

The kit's scan flop has no reset, the scan stitch takes every scan flop it
finds, and the scan shift check fails on a scan flop on no chain. A dont_touch
flop also stops the tree builder (ODB-0370). The spare registers are therefore
scan flops like the others:

* each is clocked from the free-running clock of the nearest twenty registers
  of its unit (``clk``, or ``reg_clk`` in the register port's last cluster),
  taken from ahead of the unit's clock gates, and the tree builder balances it
  with the other registers. Behind a gate a spare register would hold its state
  while the gate is off, and the equivalence proof of the final netlist then
  leaves its next state undecided (22 of run 26's 68 spare registers). A fix
  that needs a gated register puts it behind the cluster's spare clock gate;
* ``SE`` is on ``scan_enable``, and the stitch and the restitch after the tree
  put it on a chain like any register, so the scan shift check covers it;
* ``D`` is on the cluster's tie cell, and ``QN`` drives only the next scan input;
* they are fixed in place but not dont_touch. Nothing in the flow resizes a
  register whose data input is constant, and ``scripts/spare_cells.py`` fails if
  one was.

A fix that uses a spare register moves its ``D`` from the tie net to the new
logic. Its reset, where the fix needs one, must be built from spare gates into
``D``.

Revision field
~~~~~~~~~~~~~~

The version field of the ID register (bits 15:8) comes from ``bgu_revision``, a
wrapper that instantiates one kit tie cell per bit, ``TIEHIx1`` for a one and
``TIELOx1`` for a zero. Synthesis keeps them as they are. The stock floorplan step
repairs tie fanout by replacing every tie cell that drives a net with new ones
beside its loads. With the wrapper's cells left free, the repair replaced all
eight of them (27 new ``TIELOx1`` against 20). ``flow/revision_keep.tcl`` runs
before that repair and sets the eight cells and their nets dont_touch, and the
repair then leaves them. After global placement ``flow/spare_cells.tcl`` fixes
each one at a free place and puts the opposite tie cell beside it
(``spare_revision_0`` to ``spare_revision_7``). A change of value is then a
change of wires and vias only. ``scripts/revision_field.py`` confirms on the
final layout that each bit is driven by its wrapper's tie cell with its
opposite beside it.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze (commit of the freeze in the README). The
core is a 4:1 rectangle, long axis east-west, between the NoC spine (south) and
the BEV accelerator (north), sized for a starting utilization of 53%:

.. code-block:: text

   core area = (cell area + macro area) / 0.53
   H = sqrt(core area / 4),  W = 4 H

Starting utilization is counted on the netlist that enters placement. That is
run 11's synthesized netlist of the frozen RTL (53,540 cells, the count in
`Sizing`_) with every flop swapped to its scan form except the synchronizers'
first stages and the reset synchronizers' flops (``SDFHx1`` is 0.073 um2 larger
than ``DFFHQNx1``).
``flow/die_size.tcl`` rounds H to whole rows of 2.16 um (also a multiple of the
0.048-um M4 pitch), so that a macro flush with the north edge has its pins on M4
tracks, and never lets it fall below the 84-um upright ROB macro.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - quantity
     - synthesized netlist (run 11)
     - with scan flops (placement start)
   * - standard-cell area (um2)
     - 6,949.8 (53,540 cells)
     - 7,569.7
   * - macro area (um2), ten SRAMs
     - 7,463.8
     - 7,463.8
   * - core area at 53% (um2)
     - 27,195
     - 28,365
   * - H = sqrt(area / 4) (um)
     - 82.45
     - 84.21
   * - frozen core (um)
     - 336.96 x 84.24
     - 336.96 x 84.24
   * - utilization of the frozen core
     - 50.8%
     - 53.0%

The frozen outline is:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - 
     - width (um)
     - height (um)
     - area (um2)
   * - core (39 rows)
     - 336.96
     - 84.24
     - 28,385.5
   * - die
     - 341.28
     - 88.56
     - 30,223.8

The die adds a 2.16-um margin all round for the block pins, so its own ratio is
3.85:1. Counted on the synthesized netlist before the scan swap, the same rule
would give a core 82.45 um tall, lower than the upright ROB, so it could not be
met with the ROB upright.

Macro placement
~~~~~~~~~~~~~~~

The block is a pipeline along its long axis, from west to east: the chunk
buffers with the sorter and registers, the banks, the lanes in their bands, and
the ROB spanning the core height at the east end. ``flow/macro_place.tcl`` finds
the macros by master and places them as below (not to scale).

::

                                                         north: bev_* (x 210 to 270)
   +----------------------------------------------------------------------------------------------+
   | registers |        |    |    |        |        |        |        |    |   |    |    |   |    |
   |-----------|        | b1 | b3 |        |        |        |        | A0 | c | A1 | B0 | c | B1 |
   | chunk 1   | sorter |    |    | lane 0 | lane 1 | lane 2 | lane 3 |    |   |    |    |   |    |
   |-----------|        |----|----|        |        |        |        |    |   |    |    |   |    |
   | chunk 0   |        | b0 | b2 |        |        |        |        |    |   |    |    |   |    |
   +----------------------------------------------------------------------------------------------+
     south: entry_* (x 17 to 60), mem_* (x 60 to 115)
     west: reg_*, clocks, resets, scan     b: bank     c: ROB channel

* The chunk buffers stand against the west edge, chunk 0 at the south edge and
  chunk 1 above it, MY with pins east toward the sorter. A gap of 0.48 um (ten
  M4 tracks) separates them. Abutted, the last pin of one and the first of the
  next lay 0.1 um apart at the shared corner, where run 14's router left its only
  marker. The register front end sits above them, near its pins on the west edge.
* The banks stand in two columns of two from the south edge, MY with pins east.
  The first column's pins face a 12-um channel and the second's face the lanes,
  so bank read data and each entry's weights fan out east to every lane, at most
  about 130 um to lane 3's tap registers.
* The ROB stands at the east end, flush with the north edge, as two pairs (A and
  B). In each pair slot 0 (MY, pins east) faces slot 1 (R0, pins west) across a
  15-um channel that holds the pair's write register and the first writeback
  stages. B slot 1 is flush with the east edge. The ROB spans the core height, so
  the later writeback stages and the output FIFO go west of it, and ``bev_*``
  leaves above them.
* Every macro origin is put on the M4 track grid, so each edge pin sits on an M4
  track and is reached by an M4 wire leaving the macro. The trial detailed route
  of the 1,609 nets on the ROB and bank macros reached all 1,896 pins (runs
  record of the upright floorplan).
* The tap step of the platform cuts the rows 2 um from every macro
  (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` in ``flow/floorplan.mk``) and
  puts ``TAPCELL_ASAP7_75t_L`` at both ends of every row segment as its end cap,
  with taps in a 25-um checkerboard in between. Every row therefore gets taps
  however short it is, so the 12-um bank channel and the 15-um ROB channels (8 and 11 um of
  rows inside the halos) need no rule of their own, and neither does the gap
  between a macro and a core edge. Sign-off holds every cell within 30 um of a
  tap, and run 14's placement check passed.

``scripts/utilization.py`` measures the cell density of the two ROB channels and
of the lane region on the placed database.

Pin edges
~~~~~~~~~

``flow/pins.tcl`` places the pins by interface, on M5 on the south and north
edges and on M4 on the west edge. Places are from the core's west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - ports
     - place
   * - south
     - ``entry_*`` (67 pins)
     - x = 16.7 to 60, beside the chunk buffers and the sorter
   * - south
     - ``mem_*`` (316 pins)
     - x = 60 to 115, under the banks
   * - north
     - ``bev_*`` (259 pins)
     - x = 210.1 to 270.1, over the output registers
   * - west
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_*``
       (87 pins)
     - beside the registers

The ``bev_*`` span runs from 30 um west of the ROB's west edge to 30 um east of
it, over the output registers west of the ROB and in its first channel. In run
14 the span covered the whole ROB, and pin placement put the pins at x = 242 to
267 um from the die's west edge while their drivers sat at x = 215 to 272 um
(median 238), so the span now names the drivers' stretch. The output paths'
slack with these pins will come from the next sign-off run (see
runs/13_closure.rst).

Lane bands
~~~~~~~~~~

The lanes are placed by script in LANES bands ordered along the long axis, lane
0 at the west end, so there are four bands at LANES = 4. The specification's
eight bands follow the eight lanes that it planned. ``flow/lane_bands.tcl``
splits the run between the bank columns and the ROB, each with its 2-um halo,
into equal bands, which at the trial core are 34.3 um wide between x = 100.7
and 238.1 um. Each lane is fenced into its band, as tall as its area needs at 60%
density and centred on the core height. After global placement
``flow/lane_order.tcl`` puts each lane's stages in columns from the tap and
weight registers (west, nearest the banks) through the product and sum registers
to the write register (east, nearest the ROB). At least 98% of those registers
must stay inside their band after detailed placement and after routing.
``scripts/slice_bands.py`` measures this on the placed and routed databases and
lists the rest with cause.

Timing budget
-------------

At SS the period less setup uncertainty leaves 910 ps. We take an LVT flop's
clock-to-output as about 50 ps and its setup as about 30 ps, and the scan mux of
``SDFHx1`` adds about 18 ps. The 5% OCV also acts on the clock paths below the
point where launch and capture part. The tree splits at the middle of the long
axis (see `Clock tree`_), and where launch and capture sit on opposite sides of
that split the clock paths cost about 15 ps. With OCV on the data path as well,
a register-to-register stage has

.. code-block:: text

   (910 - 15 - 30 - 18) / 1.05 - 50 = 757 ps

of logic and wire. The split falls at about the east end of lane 1's band, so we
count the clock term on every lane stage (cycles 1 to 6). Cycles 0 and 7 run
between a macro and the registers beside it. The macro's clock buffer hangs from
the branch that feeds those registers' leaf, so the two share the tree down to
the last level and the term is left out. An 8x8 multiply with its adders takes
about 800 ps at SS, so it is split over cycles 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - cycle
     - path
     - budget for logic and wire (ps)
   * - 0
     - bank address register to macro pins, macro setup about 55 ps (estimate)
     - (910 - 55) / 1.05 - 50 = 764
   * - 1
     - bank clock-to-output about 240 ps (estimate, with the 10% derate), fan-out
       up to about 130 um east to every lane
     - (910 - 15 - 30 - 18) / 1.05 - 240 = 567 (estimate)
   * - 2
     - partial products, reduction to two rows
     - 757
   * - 3
     - carry-propagate add of the four products
     - 757
   * - 4
     - four-product sum
     - 757
   * - 5
     - round half to even, lane write register
     - 757
   * - 6
     - up to about 215 um from a lane write register to the far ROB channel
     - 757, of which about 130 go to the wire
   * - 7
     - ROB write register to macro pins through about 50 ps of hold buffers,
       macro setup about 55 ps (estimate)
     - 764, of which 50 go to hold buffers (estimate)

The transport is longest from lane 0, whose write registers end at x = 135 um,
to buffer B's channel, centred at x = 312.7 um. That is 178 um along the axis,
and the channel's registers lie up to about 40 um above or below the lane's, so
about 215 um in all. Run 9's worst placed path carried a bit some 200 um in about
120 ps (runs record of the placed timing), so we take about 130 ps for the
transport wire.

The ROB and the first writeback stages in its channels lie east of the split,
so the writeback reads the ROB with (910 - 30 - 18) / 1.05 - 240 = 581 ps
(estimate) after the macro, and splits its scale multiply in two stages as the
lanes do. Flops and the clock tree use LVT, SLVT only where repair needs it, up
to 35% of cells.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, so the
clock tree must keep those registers close to that mean (sign-off allows 5% of
the period or 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - south: ``entry_*``, ``mem_*``
     - ``clk``
     - 420
     - 938 - 420 - 28 = 490
   * - north: ``bev_*``
     - ``clk``
     - 375
     - 938 - 375 - 28 = 535
   * - west: ``reg_*``
     - ``reg_clk``
     - 2,500
     - 5,000 - 2,500 - 28 = 2,472

Every output comes straight from a register placed near its pin, and every input
reaches its first register through a few gates at most, so the inside budget goes
mostly to wire and buffering.

Timing closure
--------------

Margins
~~~~~~~

Every repair step aims above the sign-off bars, because the flow's parasitics
differ from the sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - repair
     - setup
     - hold
     - slew and capacitance
   * - placement, clock tree and global route
     - +10 ps (``SETUP_SLACK_MARGIN``)
     - +15 ps (``HOLD_SLACK_MARGIN``)
     - 10% (``SLEW_MARGIN``, ``CAP_MARGIN``)
   * - ECO on extracted parasitics
     - +5 ps
     - +5 ps
     - 5%

The flow margins come from run 14. Its flow repaired hold to +15 ps and sign-off
read +1.08 ps, so the flow's parasitics were about 14 ps optimistic on hold at
the fast corner. Setup, repaired to 0, read +0.46 ps, and one pin's slew was
0.3% over its limit. The ECO works on extracted parasitics close to sign-off's,
so 5 ps each covers what is left. Hold paths inside a block can also read 4 to
6 ps worse in flat timing of a top level than in the block alone, and the ECO's
5 ps of hold leaves room for that.

Repeatability
~~~~~~~~~~~~~

The flow runs at 8 threads (``NUM_CORES``), and a run should repeat exactly. Two
runs of commit 7cbc688, run 25 and a run on another machine, read the same
verdict, cell counts, power, drop and port skew, but these figures moved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 25
     - second run
     - difference
   * - setup slack at SS, TT, FF (ps)
     - +21.6, +154.4, +218.3
     - +16.1, +151.1, +214.1
     - 3.3 to 5.5
   * - hold slack at SS, FF (ps)
     - +7.2, +6.2
     - +8.0, +6.1
     - 0.8 at most
   * - wire length (um)
     - 373,968
     - 373,895
     - 0.02%
   * - markers after the first detailed-route pass
     - 18,235
     - 18,237
     - 2

Two runs of commit 963b21b here (runs 26 and 27) wrote identical databases
through the clock tree and differed from the global route stage on. Its port
leaf step took the late port registers in the order of their pin handles, which
follow memory addresses, so the new leaf buffers were numbered, placed and
repaired differently in each run. The step now takes leaves and registers in
name order. Two global routes of the same tree with the change (run 28) wrote
the same DEF, netlist, constraints and guides, and so did two clean checkouts
of commit e093fed taken through the whole flow to global route (run 30). At
global route the differences
were small: runs 26 and 27 both read +10.7 ps of setup after repair and
inserted 870 hold buffers, with 37 and 42 cells resized, and run 28 read
+10.1 ps with 869. The same step, carried through detailed routing, is the
likely source of the spread in the table, which was not traced further.
Detailed routing repeats as well: run 32 routed run 26's global route a second
time on 8 threads, and its marker count after every pass and the DEF written
from its database were the same as run 26's (md5 bc092f8f).

A spread of 5.5 ps at SS lies inside the 10-ps setup margin of the flow, and
both runs met setup at sign-off with 16 ps or more to spare. Hold moved by less
than 1 ps against margins of 15 and 5 ps.

ECO
~~~

The ECO stage (``flow/eco.tcl``) runs between route and final on the router's
database, which keeps the global route's guides. A first session extracts
parasitics and writes them out. The edit session reads them, reads the
constraints again, and repairs slew, capacitance, setup and hold with the
margins above, after giving a BUFx12 to the registers whose clock pin slew is
over 70 ps at SS. Only new and resized cells move. With nothing to repair it
passes the routed database on unchanged, and the final stage goes on from the
router's wiring.

With edits, only the nets whose pins changed, the nets that lost their wiring
and the nets that the router's report names are routed again. Every other
routed net is held for the route as a special net, with its own shapes, and
its wiring is put back unchanged afterwards. Extraction runs in a session of
its own because it rewrites every net's wiring in place without the router's
patches. On run 26's database that touched 39,159 nets, and a route in the same
session then met them all, which is where the 700,000 markers of runs 18 and 19
came from. The stage fails if the route leaves more markers than the router did
or a net without wiring, and ``scripts/eco_wiring.py`` counts the nets whose
wiring changed. On a copy of run 26's routed database, two slew buffers took
10 min 13 s in all, 4 nets were routed again and the other 58,575 nets kept
their wiring (``runs/17_eco_incremental.rst``).

``ECO_MODE=metal`` takes only reconnections of existing cells from
``ECO_EDITS`` (``connect``, ``disconnect`` and ``tie`` lines), for a fix made
with the spare cells. It removes no filler and runs no clock buffer, repair or
detailed placement, and it fails if any cell was added, moved, resized or
removed. After the route it extracts the result and reports setup and hold of
every touched pin at SS and FF, and it stops with an error, without writing
``5_route.odb``, on a negative slack or on new slew or capacitance violations.
On a copy of run 33's routed database a spare buffer put into one net left
sign-off's ``base_layers`` with 0 changes (run 34).

Sign-off's routing check can find a marker that the router's own check does
not, as one corner spacing on M3 in run 33. The nets of such markers are listed
in ``flow/eco_reroute.txt``, and the stage routes them again with the changed
nets. Since two runs of a commit give the same layout, the same net carries the
same marker in the next run. A listed net that is not in the design stops the
stage, so a list left from an older layout is never passed over.

Power grid
----------

VDD and VSS use:

* M1 and M2 rails on every row,
* M5 vertical straps 0.12 um wide and M6 horizontal straps 0.544 um wide, a VDD
  and a VSS strap every 5.4 um over the whole core, macros included,
* M7 straps 0.544 um wide every 5.4 um to carry the stack from M6 to M8,
* M8 horizontal straps 1.8 um wide, a VDD and a VSS strap every 5.8 um,
* M9 vertical straps 1.8 um wide, a VDD and a VSS strap every 5.714 um, as the
  block's supply pins.

M6 and M7 straps take the widest width of their width tables, because signals
use little of either layer (16.7% of M6 and 0.13% of M7 at global route, see
runs/13_closure.rst). M8 and M9 carry no signals, so their straps are as wide
and dense as the rules allow. The first grid, with an M8 and M9 strap of each
rail every 20 um, gave a worst drop of 5.0% in an estimate on the placed
database, most of it in spreading the current from a bump along M9 and M8. At
1.8 um the straps stay below the width that asks for two cuts, and spacings over
1 um clear the wide-metal rule. The M9 pitch puts seven pairs in every 40 um,
placed so that each 16-um pad of the assumed bump array below covers three
straps of each rail.

Signals use M1 to M7 only. Every macro stands upright, so its horizontal M4
supply pins meet the M5 straps that cross it. The M6 to M7 and M8 to M9
connections need a cut pitch, and M8 and M9 need a layer resistance for the
flow's own drop analysis.

The static IR-drop limit is 3% per rail at 0.63 V, or 18.9 mV on VDD and on VSS
each. The block's current is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - load
     - power (mW)
   * - ten SRAM macros at 3 mW (the specification's figure)
     - 30
   * - clock tree and about 8,500 flops (1.5 fF a flop, every cycle)
     - 6
   * - other logic (about 50,000 cells, 1.2 fF, activity 0.1 to 0.2)
     - 3 to 5
   * - leakage at SS, 100 C
     - about 5
   * - total, rounded up
     - 50

At 0.63 V that is about 80 mA. M9 is the kit's top routing layer, so the chip
feeds the block from bumps that land on its M9 straps. No bump map is given, so
sign-off feeds each rail at points that stand for a regular 40-um bump array over
the block, VDD and VSS in a checkerboard of two rows and nine columns, so that no
point of the block is more than 20 um from a bump column. Each 16-um pad feeds
every M9 strap of its rail beneath it at three points. Each rail then has nine
bumps, 80 um apart along a row. The checkerboard has two phases, even with VDD on
the first bump of the south row and odd with the rails swapped, and both are
signed off. ``flow/bump_points.tcl`` writes their feed points from the floorplan
database into ``signoff/bumps_even.toml`` and ``signoff/bumps_odd.toml``.

Sign-off measures the drop on the routed database at SS, with the workload's
power. Run 14, with the M8 and M9 straps 1.6 um wide every 6.4 um, M6 straps
0.288 um wide and M7 straps every 10.8 um, read 2.52% on VDD and 3.40% on VSS,
both worst at the SRAMs of the west end, where chunk buffer 0 in the south-west
corner lies 44 um or more from the nearest VSS bump. The VDD and VSS grids are
built alike, so the other phase moves the worst drop to VDD. An estimate with
OpenROAD's drop analysis on a placed database, not a sign-off figure, found the
drop spread over every level of the grid. Halving the resistance of M1 and M2
lowered it by 12%, halving that of M5 to M7 by 14%, and taking M8 and M9 to 0.8
of theirs by 7%. The M2 rails cannot be widened (the M2 width table allows
0.018 um or 0.09 um), so the present grid takes M6 to M9. It lowered the same
estimate by 15% in the even phase, but the odd phase read 4.05% on VSS against
3.64% in the even one, so the estimate leaves no margin in the odd phase. The
sign-off figures for both phases are in runs/13_closure.rst.

The block is flat, with one level of sign-off, so flat timing across a hierarchy
does not apply to it, and the whole 3% is its own.
