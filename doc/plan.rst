Deva-BGU design plan
====================

Deva-BGU gathers camera feature maps onto the bird's-eye-view grid. It is one
flat ASAP7 hard macro, ``bgu``, clocked at 1,066 MHz (0.938 ns) and signed off
at SS (0.63 V, 100 C) with 5% OCV. It holds about 50,000 placed cells and ten
SRAM macros. What is seen at the ports and registers is specified in
``doc/interface.rst``.

Design
------

Entries arrive one a cycle on the 64-bit entry stream. The sorter writes each
entry into the fill buffer at its arrival index and matches its tag {camera,
tile_x, tile_y} against 16 bucket tags. When ``entry_tlast`` seals the chunk, the
fill buffer becomes the sealed buffer of the gather, and the next chunk fills the
other one. The fetch reads the tiles in gather order and writes each 256-bit beat
across four tile banks by pixel parity. The gather issues one pass a cycle: it
reads the entry again from the sealed buffer, addresses the four banks with the
entry's taps and sends the bank words and the permuted weights to the lanes. The
lanes compute the bilinear sum of one channel each and write their values into
the reorder buffer (ROB), indexed by cell and channel group. Writeback walks the
finished ROB buffer in cell order, scales, rounds and saturates, and sends one
beat per cell.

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
       channel group 0 of every entry in a bucket, then groups 1, 2 and 3
   * - lanes
     - ``bgu_lane`` x LANES
     - lane c takes byte c of each bank word (channel 8 cg + c), four INT8 x
       Q0.8 products, exact sum, round half to even by 4 bits
   * - reorder buffer
     - ``bgu_rob``
     - buffers A and B, each one macro per camera slot, row {cell, cg}, with
       valid bits per {buffer, cell, slot} in flops and the duplicate count
   * - writeback
     - ``bgu_writeback``
     - reads occupied cells only, 4 rows a cell from both slots at once, then
       slot sum, scale, round and saturate into an 8-beat output FIFO that feeds
       ``bev_*``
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

Pipeline and latency
--------------------

Once a pass is issued it never stalls, so the path from bank read to ROB write has
a fixed length.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - stage
     - placement
   * - 0
     - pass issued: bank address registers drive the four bank macros
     - centre strip, above the banks
   * - 1
     - bank read, fan-out to every lane, tap and weight registers
     - lane bands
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
     - lane bands
   * - 6
     - transport to the ROB write register
     - ROB channel
   * - 7
     - ROB macro write
     - ROB macros

The latency constant is 7: a pass with ``pass_valid`` in cycle N writes the ROB
macro in cycle N + 7, and an RTL assertion in ``bgu_rob`` holds every write to
it. The specification allows 8 cycles from bank read to ROB write with the
registered read counted, that is a write no later than N + 8. At 8 lanes the
spare cycle is kept for a second transport stage, should placement need one. At
LANES = 4 a ROB row is written once both halves are held, so the first half's
write lands in cycle N + 8 and uses the spare cycle. LANES = 4 is therefore taken
only after a trial placement shows the lane-to-ROB transport in one stage.

Throughput
----------

Each entry takes 32 / LANES passes (four channel groups, 8 / LANES passes each),
so the gather runs at one entry every 4 cycles at 8 lanes. A chunk swap costs the
gather nothing, because every pass carries its ROB buffer bit and the sorter's
two chunk buffers let the next chunk be sealed while the current one is
gathered. The rate is the gather's own as long as the fetch, the ROB handover and
the writeback keep up with it.

The figures below are at 8 lanes. They were worked through a cycle count of the
fetch and gather schedule as described here, so the register stages of the RTL
can move each bound by a cycle or two, and the bench runs in the table measure
them. At LANES = 4 the gather takes twice as long per entry, and every condition
holds with room to spare.

Fetch and gather
~~~~~~~~~~~~~~~~

A tile of k entries takes 4k cycles to gather and 64 beats to fill, and the read
port carries one beat a cycle. Fill and gather therefore balance at 16 entries a
tile, and at that size the gather runs directly behind the fill.

* Two tile slots per bank are filled and freed one channel group at a time.
  Group g of a slot is freed once its tile has issued its last group-g pass, and
  the bank read of that pass comes before any new write. ``mem_rready`` follows
  the free groups.
* A pass of group g of a tile is issued only when all 16 beats of group g of that
  tile have been written. This holds for every group, not only group 0, because
  a short tile or one cycle without ``mem_rvalid`` would otherwise let the gather
  read a group that is still being filled.
* The fetch keeps up to two bursts outstanding and requests tile n + 1 when tile
  n - 1 starts, looking across the chunk boundary.

Two bursts in flight must cover the gather of two tiles, 8 k cycles. A burst
takes L + 64 cycles, with L the cycles from the address handshake to the first
beat, so 16-entry tiles allow L of up to 64 cycles.

Conditions
~~~~~~~~~~

The rate of one entry every 4 cycles holds when all of these are met:

* Tiles average at least 16 entries over every two neighbouring tiles in gather
  order, across chunk boundaries too. An average over the chunk is not enough,
  because two short tiles in a row use up the two tile slots' look-ahead (tiles
  of 4, 4 and 40 entries give 4.5 cycles per entry at L = 40).
* The first read beat arrives within L = 64 cycles of the address handshake. A
  tile of k < 4 entries takes 4 (4 - k) cycles off that bound (52 cycles for
  tiles alternating 31 and 1).
* ``mem_rvalid`` has no gaps while ``mem_rready`` is high. At 16 entries a tile
  the read port is busy in every cycle, so each gap cycle delays the gather by one
  cycle for good. Tiles averaging k > 16 entries absorb 4 k - 64 gap cycles a
  tile, as long as a burst, latency and gaps included, still takes no more than
  8 k cycles.
* No chunk has more than 16 tags. Each spill entry is fetched and gathered on its
  own with no read-ahead, at a cost of about L + 64 cycles.
* The entry source keeps ``entry_tvalid`` high while ``entry_tready`` is high.
  A chunk buffer frees when the gather finishes the chunk before, and the sorter
  takes one entry a cycle, so the next chunk is sealed early enough for the fetch
  to look across the boundary (worked for chunks of 32 to 128 entries in 16-entry
  tiles).
* Writeback keeps up with the gather, as set out below, and ``bev_ready`` is high.

ROB handover
~~~~~~~~~~~~

Writeback reads 4 rows per occupied cell, so it costs at most as much as the
gather, whose chunk has at least one entry per occupied cell. With one entry per
cell the two are equal and the handover must cost nothing. Writeback therefore
releases a buffer (``rob_free``) before its last read: the gather's first pass
into the buffer may issue so that its first write, 7 cycles later, lands in the
cycle after writeback's last read of that buffer. Writeback releases early only
once the output FIFO has room reserved for every beat of the buffer still to be
sent, so that ``bev_ready`` can no longer delay the remaining reads. Writeback
keeps its own copy of the buffer's valid bits, taken when it starts the buffer,
and the valid bits are cleared on release, before the gather's first write can
reach them.

Without the early release, 64-entry chunks with one entry per cell and four
16-entry tiles need 519 cycles for two chunks (4.05 cycles per entry, 32.4 against
32 at 8 lanes).

Empty cells and the output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An empty cell gets its zero beat without a read, and the reads run ahead into an
output beat FIFO of 8 beats. A run of r empty cells is sent in r cycles, while
the reads go on at one beat every 4 cycles, so the FIFO must hold r / 4 beats.
Eight beats cover runs of up to 32 cells. A run is counted across a chunk
boundary (the last cells of one chunk and the first of the next).

For every chunk of E entries and O occupied cells, with r its longest run of
empty cells, writeback keeps up when

.. code-block:: text

   4 O + max(0, r - 32) <= 4 E

A chunk must also have at least 16 entries, since its 64 beats take 64 cycles on
``bev_*``. The case that sets the depth is 32 entries in two 16-entry tiles
filling cells 0 to 31 of one slot. Without the FIFO that chunk takes 152 cycles
(4.75 per entry) with one beat waiting and one in the output register.

``bev_ready`` stalls first fill the FIFO, then hold the ROB buffer that is being
written back. The gather goes on into the other buffer, so a stall delays the
gather only once that buffer is finished, and longer stalls cost their length.
Results never depend on stalls.

Measurement
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench run
     - workload and check
   * - ``test=workload``
     - at least 8 chunks of 128 entries, 8 tiles of 16 entries a chunk, read
       latency 40 cycles, ``bev_ready`` high. Prints ``FIGURE cycles_per_entry``
       (cycles from the issue of the first entry of chunk 2 to that of the last
       chunk, over the entries in between) and ``FIGURE lanes``. The goal is
       cycles_per_entry x lanes <= 32
   * - ``test=uneven``
     - tiles alternating 28 and 4 entries. Rate against 32 / LANES
   * - ``test=sparse``
     - chunks of 48 and 64 entries. Rate against 32 / LANES
   * - ``test=one_per_cell``
     - 64-entry chunks, one entry per cell, four 16-entry tiles. Rate against
       32 / LANES
   * - ``test=grouped_empty``
     - 32-entry chunks in two 16-entry tiles filling cells 0 to 31 of one slot.
       Rate against 32 / LANES
   * - ``test=stall``
     - ``bev_ready`` held low for 1,000 cycles in mid-traffic. Bit-exact
   * - ``test=coldstart``
     - first tile of 4 entries after reset, then a 16-entry tile with one cycle
       without ``mem_rvalid`` during group 1. Bit-exact

Every run checks every beat and counter bit-exact against the behaviour of
``model/bgu_model.py``.

Configuration and idle
----------------------

The configuration registers (BASE, PITCH, SCALE with SHIFT) drive the fetch and
writeback directly and must not change under accepted work. STATUS.IDLE is the
registered AND of the units' idle levels, each 1 only when that unit holds
nothing: no entry in a chunk buffer, no burst outstanding and no tile data held,
no pass in flight, both ROB buffers empty and no beat waiting in writeback, the
output FIFO or the output register. A configuration write is carried out only while RUNNING is 0 and
IDLE is 1, and otherwise sets CFG_ERR. A status that reads idle while a sealed
chunk waits for ``bev_ready`` would let a driver change the bases under tiles not
yet fetched, which this rule excludes. ``bgu_regs`` holds every configuration
output stable while IDLE is 0.

Sizing
------

LANES in ``rtl/bgu_pkg.sv`` sets the size. We plan 8 lanes and estimate the cells
as below. The first synthesis counts them, and LANES is then set to come nearest
to 50,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - unit
     - cells (estimate)
   * - sorter
     - 9,000
   * - fetch
     - 4,000
   * - gather issue
     - 2,000
   * - lanes (8)
     - 20,000
   * - ROB
     - 2,000
   * - writeback
     - 6,000
   * - output FIFO (8 x 256 bits, read mux)
     - 3,300
   * - registers
     - 3,000
   * - clock tree, scan, repair
     - 5,000
   * - total
     - 54,300

Memories
--------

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
     - R0, pins west, stacked against the east edge with chunk 0 at the south edge
   * - tile banks
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - 8.36 x 33.60
     - R270, pins north, in one row flush with the south edge, centred
   * - ROB, upper row (A slot 0, A slot 1)
     - ``fakeram_256x128`` (1RW)
     - 2
     - 16.72 x 84.00
     - R90, pins south, flush with the north edge
   * - ROB, lower row (B slot 0, B slot 1)
     - ``fakeram_256x128`` (1RW)
     - 2
     - 16.72 x 84.00
     - R270, pins north, facing the upper row across the ROB channel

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
seen the core reset, as the interface's reset rules require.

Clock gates are ``bgu_icg`` instances (``ICGx1_ASAP7_75t_L``, test enable on
``scan_enable``): one per lane, one per sorter buffer, one for the ROB valid bits,
one for the configuration registers, one for the writeback beat and one per
output FIFO entry.

Scan
----

The design is full scan. The flow replaces every flop except the synchronizers'
first stages with ``SDFHx1`` and stitches four chains by placement, one clock per
chain:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - contents
   * - 0, 1, 2
     - ``clk``
     - core flops, balanced in length
   * - 3
     - ``reg_clk``
     - register front end

Shift runs at 100 MHz (10 ns on both clocks) with ``scan_enable`` and
``scan_mode`` at 1. No chain ends on a synchronizer's first stage. ``SDFHx1`` has
only QN, so each chain inverts between flops, and the scan shift simulation
allows for it.

Floorplan
---------

Outline
~~~~~~~

The core is a 4:1 rectangle, long axis east-west, between the NoC spine (south)
and the BEV accelerator (north). It is set at RTL freeze from a starting
utilization of 53%:

.. code-block:: text

   core area = (cell area + macro area) / 0.53
   H = sqrt(core area / 4),  W = 4 H

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - quantity
     - plan estimate
     - with output FIFO
     - first synthesis
   * - standard-cell area (um2)
     - 5,000
     - 5,900
     - not yet measured
   * - macro area (um2)
     - 7,464
     - 7,464
     - 7,464
   * - core area (um2)
     - 23,517
     - 25,215
     - not yet measured
   * - core W x H (um)
     - 307 x 77
     - 318 x 79
     - not yet measured

The output FIFO adds about 2,048 scan flops (0.36 um2 each) and its read mux,
about 900 um2. The outline is taken from the measured column once the first
synthesis has run. The ROB macro is 84 um long, longer than the core is high, so
it is turned on its side.

Macro placement
~~~~~~~~~~~~~~~

::

   north: bev_* over the ROB block
   +----------------------------------------------------------------------------+
   | lanes 0-1    | ROB A slot 0 R90   | ROB A slot 1 R90   |   lanes 6-7        |
   |              |  ROB channel: write register, read registers, output FIFO   |
   | registers    | ROB B slot 0 R270  | ROB B slot 1 R270  |                    |
   | (west end)   |  lanes 2-5, gather issue, fetch registers   |    sorter      |
   |              |   [bank 0][bank 1][bank 2][bank 3] R270     | [chunk 1]      |
   |              |                                             | [chunk 0]      |
   +----------------------------------------------------------------------------+
   south: entry_* (east), mem_* (centre)                    west: reg_*, clocks, scan

* The ROB block (two rows of two turned macros, 168 um wide, about 49 um high)
  sits at the north centre, upper row flush with the north edge. Both rows face a
  15 um channel that holds the shared write register, the read registers, the
  hold buffers of the macro inputs and the first writeback stages. The scale and
  round stages and part of the output FIFO go to the channel's open ends.
* The four banks (134 um in a row) sit flush with the south edge, centred, pins
  up, so that read data and weights fan out east and west from the centre, at
  most about 150 um to lanes 0 and 7.
* The chunk buffers are stacked against the east edge, both R0 with pins west
  toward the sorter. Side by side, the east one's pins would face the west one's
  M1 to M4 obstruction.
* Between the banks (8.4 um) and the ROB block (49 um) the centre strip keeps
  about 20 um of a 77 um core. The strip and the channel are both near 55% at the
  estimate and are recomputed from the first synthesis.
* Every macro sits flush with a core edge or at least 14 um from it, since
  shorter rows get no taps.
* The turned macros put their M4 pins off the M5 track grid, so the first trial
  route must show access to every ROB and bank pin before the floorplan is kept.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - ports
     - place
   * - south
     - ``mem_*`` (316 pins)
     - centre, over the banks
   * - south
     - ``entry_*`` (67 pins)
     - east part, near the chunk buffers
   * - north
     - ``bev_*`` (259 pins)
     - over the ROB block, routed across the upper row on M5 to M7
   * - west
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_*``
       (87 pins)
     - beside the registers

Lane bands
~~~~~~~~~~

The lanes are placed by script in eight bands of W / 8 (38.4 um at the estimate),
lane 0 at the west end. Inside its band, each lane's tap and weight registers,
product registers, sum register and write register are placed in rows from the
banks (south) toward the ROB (north). At least 98% of those registers must stay
inside their band after detailed placement and after routing. A project script
measures this on the placed and routed databases and lists the rest with cause.
Lanes 2 to 5 share the centre strip with the gather issue and the fetch
registers. If it overflows, the ROB channel or the bank row moves, and the band
order stays.

Timing budget
-------------

At SS the period less setup uncertainty leaves 910 ps. We take an LVT flop's
clock-to-output as about 50 ps and its setup as about 30 ps, and the scan mux of
``SDFHx1`` adds about 18 ps. With 5% OCV on the launch and data path, a
register-to-register stage has

.. code-block:: text

   (910 - 30 - 18) / 1.05 - 50 = 771 ps

of logic and wire. An 8x8 multiply with its adders takes about 800 ps at SS, so
it is split over cycles 2 and 3.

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
       up to 150 um to every lane
     - (910 - 30 - 18) / 1.05 - 240 = 581 (estimate)
   * - 2
     - partial products, reduction to two rows
     - 771
   * - 3
     - carry-propagate add of the four products
     - 771
   * - 4
     - four-product sum
     - 771
   * - 5
     - round half to even, lane write register
     - 771
   * - 6
     - up to 150 um to the ROB write register
     - 771
   * - 7
     - ROB write register to macro pins through about 50 ps of hold buffers,
       macro setup about 55 ps (estimate)
     - 764, of which 50 go to hold buffers (estimate)

The writeback reads the ROB with the same 581 ps (estimate) after the macro,
and splits its scale multiply in two stages as the lanes do. Flops and the clock
tree use LVT, SLVT only where repair needs it, up to 35% of cells.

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

Power grid
----------

VDD and VSS use:

* M1 and M2 rails on every row,
* M5 vertical and M6 horizontal straps over the whole core, macros included,
* M7 light straps to carry the stack from M6 to M8,
* M8 horizontal and M9 vertical straps, 1.6 um wide, a VDD and a VSS strap every
  20 um or so, with the M9 straps as the block's supply pins.

Signals use M1 to M7 only. The turned ROB and bank macros have vertical M4 supply
pins, which M6 straps reach through stacked vias. The chunk buffers' horizontal
M4 pins meet M5. The M6 to M7 and M8 to M9 connections need a cut pitch, and M8
and M9 need a layer resistance for the flow's own drop analysis.

The static IR-drop limit is 3% per rail at 0.63 V, or 18.9 mV on VDD and on VSS
each. The block's current is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - load
     - power (mW)
   * - ten SRAM macros at 3 mW (the specification's figure)
     - 30
   * - clock tree and about 12,000 flops (1.5 fF a flop, every cycle)
     - 8
   * - other logic (about 50,000 cells, 1.2 fF, activity 0.1 to 0.2)
     - 3 to 5
   * - leakage at SS, 100 C
     - about 5
   * - total, rounded up
     - 50

At 0.63 V that is about 80 mA, so the grid may have no more than about
0.24 ohm from the M9 pins to any cell on each rail. About 15 M9 straps of each
rail share the current, about 5 mA each. The four ROB macros draw about 19 mA
within 170 x 49 um, which is where the drop will be largest, and the straps run
over them at full density. Sign-off measures the drop on the routed database.

The block is flat, with one level of sign-off, so flat timing across a hierarchy
does not apply to it. Its 3% is its own share of the drop, from its M9 pins to its
cells, and the SoC grid above the pins is budgeted by the chip.
