Deva-BGU interface
==================

Deva-BGU maps camera feature maps onto the bird's-eye-view (BEV) grid. It takes
a stream of 64-bit gather entries, reads the feature tiles that the entries name
over an AXI4 read port, computes bilinear taps in four gather lanes (LANES = 4)
and sends one 256-bit beat of INT8 results per grid cell to the BEV network
accelerator. This note gives what is seen at the ports and registers, fully
enough to verify the block from. The arithmetic is given once, in
`Arithmetic`_, and the Python model in ``model/`` follows it bit for bit.

All times are in cycles of the clock that the interface runs on. Bit ranges are
inclusive and little-endian.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,066 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously
   * - ``entry_tvalid``
     - in
     - 1
     - ``clk``
     - entry stream, AXI4-Stream slave
   * - ``entry_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``entry_tdata``
     - in
     - 64
     - ``clk``
     - one entry per beat, format below
   * - ``entry_tlast``
     - in
     - 1
     - ``clk``
     - last entry of a chunk
   * - ``mem_arvalid``
     - out
     - 1
     - ``clk``
     - feature read, AXI4 read address channel
   * - ``mem_arready``
     - in
     - 1
     - ``clk``
     -
   * - ``mem_araddr``
     - out
     - 40
     - ``clk``
     - byte address, always a multiple of 2,048
   * - ``mem_arlen``
     - out
     - 8
     - ``clk``
     - always 63 (64 beats)
   * - ``mem_arsize``
     - out
     - 3
     - ``clk``
     - always 5 (32 bytes)
   * - ``mem_arburst``
     - out
     - 2
     - ``clk``
     - always 1 (INCR)
   * - ``mem_rvalid``
     - in
     - 1
     - ``clk``
     - feature read, AXI4 read data channel
   * - ``mem_rready``
     - out
     - 1
     - ``clk``
     -
   * - ``mem_rdata``
     - in
     - 256
     - ``clk``
     -
   * - ``mem_rresp``
     - in
     - 2
     - ``clk``
     - counted as an error when not OKAY
   * - ``mem_rlast``
     - in
     - 1
     - ``clk``
     - counted as an error when not on beat 63 of a burst, or missing there
   * - ``bev_valid``
     - out
     - 1
     - ``clk``
     - output stream, valid/ready
   * - ``bev_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``bev_data``
     - out
     - 256
     - ``clk``
     - one grid cell, channel c in bits 8c+7:8c
   * - ``bev_last``
     - out
     - 1
     - ``clk``
     - set on the beat of cell 63 of each chunk
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request, four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     -
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 4
     -
     - chains 0 to 2 on ``clk``, chain 3 on ``reg_clk``
   * - ``scan_out``
     - out
     - 4
     -
     -

A transfer on a valid/ready interface takes place in a cycle in which both are
high. The block never makes ``entry_tready``, ``mem_rready`` or ``mem_arvalid``
depend combinationally on the other side's valid or ready, and it keeps
``mem_arvalid``, ``mem_araddr``, ``bev_valid``, ``bev_data`` and ``bev_last``
stable until the transfer takes place. The sources must do the same for
``entry_*`` and ``mem_r*``.

Entry format
------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``w00``
     - weight of tap (ox, oy), unsigned Q0.8
   * - 15:8
     - ``w01``
     - weight of tap (ox+1, oy)
   * - 23:16
     - ``w10``
     - weight of tap (ox, oy+1)
   * - 31:24
     - ``w11``
     - weight of tap (ox+1, oy+1)
   * - 34:32
     - ``ox``
     - column of the top-left tap inside the tile, 0 to 6
   * - 37:35
     - ``oy``
     - row of the top-left tap inside the tile, 0 to 6
   * - 43:38
     - ``tile_x``
     - tile column
   * - 49:44
     - ``tile_y``
     - tile row
   * - 52:50
     - ``camera``
     - camera, 0 to 7
   * - 53
     - ``slot``
     - camera slot of the cell, 0 or 1
   * - 59:54
     - ``cell``
     - grid cell inside the chunk, 0 to 63
   * - 63:60
     - reserved
     - must be zero

An entry is illegal when ``ox`` or ``oy`` is 7 or a reserved bit is set. An
illegal entry is accepted, dropped and counted in ``ILLEGAL``; it changes no
output.

Chunks
------

A chunk is the run of entries up to and including the one with ``entry_tlast``
set. It covers grid cells 0 to 63 and holds at most 128 entries. Entries after
the 128th of a chunk, counted in arrival order with illegal entries included,
are accepted, dropped and counted in ``ILLEGAL``; the chunk still ends at
``entry_tlast``. A chunk whose entries are all dropped is legal and
gives 64 zero beats.

For every chunk the block sends exactly 64 beats on ``bev_*``, for cells 0 to 63
in order, and ``bev_last`` on the beat of cell 63. Chunks leave in the order in
which they arrived. A cell that no legal entry names gives a beat of zeros.

Entries of one chunk may come in any order. Two legal entries with the same
{cell, slot} are duplicates, and the one gathered last keeps the slot (see
`Gather order`_). The other is counted in ``DUPLICATE``. When more than two
entries name a {cell, slot}, each entry that loses counts once.

Gather order
~~~~~~~~~~~~

The gather order decides which of two duplicates wins. The legal entries of a
chunk are grouped by tag {camera, tile_x, tile_y} into at most 16 buckets. A
bucket is opened by the first entry with a new tag, so buckets are in the order
of their tags' first arrival, and inside a bucket entries keep their arrival
order. Once 16 buckets are open, an entry whose tag matches none of them goes to
the spill list and is counted in ``SPILL``. Entries are gathered bucket by bucket,
then the spill list in arrival order.

Example: a chunk holds, in arrival order, A (tag 1, cell 5, slot 0), B (tag 2,
cell 5, slot 0) and C (tag 1, cell 9, slot 1). The gather order is A, C, B, so B
is written to cell 5 slot 0 and A is counted as a duplicate.

Spill entries are correct but slow: each is fetched and gathered on its own, with
no read ahead.

Feature maps and tile fetch
---------------------------

A feature map holds INT8 features with 32 channels, stored as tiles of 8 x 8
pixels whose origins are 7 pixels apart, so neighbouring tiles share one row or
column. A tile takes 2,048 bytes, 64 beats of 256 bits. Beat b holds the 2 x 2
quad (qx, qy) = (b mod 4, (b div 4) mod 4) of channel group g = b div 16. Inside
the beat, pixel p = 2 dy + dx of the quad is in bits 64p+63:64p, and channel
8g + k of that pixel is in byte k of those 64 bits.

The tile (tile_x, tile_y) of camera c starts at

    address = (BASE[c] + tile_y x PITCH[c] + tile_x) x 2,048,  modulo 2^40

with the register fields counted in units of 2,048 bytes. The block reads each
tile as one INCR burst of 64 beats of 32 bytes, so no burst crosses a 4 KiB
boundary. It keeps at most two bursts outstanding, takes their data in order and
may hold ``mem_rready`` low in any cycle. A burst is outstanding from its address
transfer up to and including the transfer of its last beat. Tiles are fetched in
gather order.
Reading of a chunk's first tiles may start before the previous chunk has left.

A beat with ``mem_rresp`` other than OKAY, or whose ``mem_rlast`` does not match
its place in the burst, is used as it came and counted in ``READ_ERR``.

Arithmetic
----------

For a legal entry the four taps are the pixels (ox, oy), (ox+1, oy), (ox, oy+1)
and (ox+1, oy+1) of its tile, with weights w00, w01, w10 and w11. For every
channel k of the 32:

.. code-block:: text

   p     = f00 w00 + f01 w01 + f10 w10 + f11 w11       (f signed INT8, w unsigned 8 bits, exact)
   lane  = rhe(p, 4)                                   (16-bit signed, exact)

For each cell and channel, with v0 and v1 the lane values of slots 0 and 1 and n
the number of slots that a legal entry wrote:

.. code-block:: text

   n = 0:  out = 0
   n = 1:  out = sat8(rhe(v x SCALE_ONE, SHIFT))
   n = 2:  out = sat8(rhe((v0 + v1) x SCALE_TWO, SHIFT))

``rhe(x, s)`` shifts x right by s bits and rounds half to even: with q = floor(x /
2^s) and r = x - q 2^s, the result is q + 1 when r > 2^(s-1), or when r = 2^(s-1)
and q is odd, and q otherwise. ``rhe(x, 0)`` is x. ``sat8`` clamps to -128 to 127.
SCALE_ONE and SCALE_TWO are unsigned 8-bit values. Worked cases are in
``tests/cases/rounding.txt``.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until ``reg_ack`` is high.
2. The block carries out the access once and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high; otherwise it is zero.
3. The requester lowers ``reg_req``; the block then lowers ``reg_ack``.
4. The next request may start in the cycle after ``reg_ack`` is seen low.

An access to a register in the ``reg_clk`` domain (``ID``, ``CORE``) is
acknowledged at any time, also during a core reset. ``reg_ack`` is sampled high at
the latest by the third ``reg_clk`` edge that samples ``reg_req`` high, counting the
first such edge as one. A request raised within 4 ``reg_clk`` cycles of the rise
of ``reg_rst_n`` may take up to 4 cycles more, because the front end leaves
reset two to three cycles after the pin. An access to any other register
crosses to the core, and its ``reg_ack`` is sampled high at the latest by the
fifth such ``reg_clk`` edge when the core is out of reset and both clocks run at
their rated frequencies.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. A read of an unmapped address
returns zero and a write to one has no effect; both are acknowledged. A write to
a read-only register (``ID``, ``CORE``) is acknowledged and has no effect.
Reserved bits read as zero and ignore writes. ``ID`` reads 0x4247_0104 at
LANES = 4.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 12 46

   * - addr
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - reg_clk
     - RO
     - 0x4247_01LL
     - 31:16 0x4247, 15:8 version 1, 7:0 lane count LL
   * - 0x01
     - ``CORE``
     - reg_clk
     - RO
     - 0x0000_0001
     - 0 CORE_RESET: 1 while the core is in reset or has not yet left it
   * - 0x02
     - ``CTRL``
     - clk
     - WO
     - 0
     - 0 START: 1 starts the block; 1 STOP: 1 stops it at the next chunk boundary; reads 0
   * - 0x03
     - ``STATUS``
     - clk
     - RO, W1C
     - 0x0000_0002
     - 0 RUNNING; 1 IDLE; 2 CFG_ERR (sticky, write 1 to clear)
   * - 0x04
     - ``SCALE``
     - clk
     - RW, config
     - 0
     - 7:0 SCALE_ONE; 15:8 SCALE_TWO; 20:16 SHIFT
   * - 0x08 + c
     - ``BASE[c]``
     - clk
     - RW, config
     - 0
     - 28:0 base of camera c, address bits 39:11
   * - 0x10 + c
     - ``PITCH[c]``
     - clk
     - RW, config
     - 0
     - 28:0 row pitch of camera c, address bits 39:11
   * - 0x20
     - ``ENTRIES``
     - clk
     - RO, clear on write
     - 0
     - 31:0 legal entries among the first 128 of a chunk
   * - 0x21
     - ``ILLEGAL``
     - clk
     - RO, clear on write
     - 0
     - 31:0 entries dropped as illegal or past the 128th of a chunk, so
       ``ENTRIES`` + ``ILLEGAL`` counts every entry taken
   * - 0x22
     - ``DUPLICATE``
     - clk
     - RO, clear on write
     - 0
     - 31:0 entries overwritten by a later duplicate
   * - 0x23
     - ``SPILL``
     - clk
     - RO, clear on write
     - 0
     - 31:0 entries placed on the spill list
   * - 0x24
     - ``CHUNKS``
     - clk
     - RO, clear on write
     - 0
     - 31:0 chunks whose last beat has left on ``bev_*``
   * - 0x25
     - ``READ_ERR``
     - clk
     - RO, clear on write
     - 0
     - 31:0 read beats with an error response or a misplaced ``mem_rlast``

Counters wrap at 2^32. A write of any value to a counter clears it; an event in
the same cycle is lost. A counter has counted an entry, a read beat or the last
beat of a chunk by the second ``clk`` edge after its transfer, and a duplicate
before the first beat of its chunk leaves.

Running and idle
~~~~~~~~~~~~~~~~

``entry_tready`` is low until START is written. START sets RUNNING and the block
then takes entries whenever it has room. STOP makes the block refuse the first
entry of the next chunk: RUNNING falls after the beat with ``entry_tlast``, or at
once when no chunk is partly taken. A START written while a STOP waits for the
end of a chunk withdraws that STOP, and the block goes on to take the next chunk.
Writing START and STOP together acts as START alone.

IDLE is 1 when no chunk is partly taken or waiting, no burst is outstanding, no
tile data is held for use, no gather pass is in flight, both reorder buffers are
empty and no output beat is waiting. It falls in the cycle after the first entry
of a chunk is accepted and rises in the cycle after the last beat of the last
chunk has left.

The configuration registers (``SCALE``, ``BASE``, ``PITCH``) may be written only
while RUNNING is 0 and IDLE is 1. A configuration write at any other time is
acknowledged, has no effect and sets CFG_ERR. To change the configuration, write
STOP, wait for RUNNING = 0 and IDLE = 1, write the registers and write START.
The values then apply to every chunk taken after START.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - duplicate {cell, slot} in a chunk
     - the entry gathered last wins; each loser counts once in ``DUPLICATE``
   * - more than 16 tags in a chunk
     - the entries of the 17th and later new tags go to the spill list, in
       arrival order, and count in ``SPILL``; outputs are as without the spill
   * - ``ox`` or ``oy`` is 7, or a reserved bit is set
     - dropped, counted in ``ILLEGAL``
   * - more than 128 entries in a chunk
     - the 129th and later are dropped and counted in ``ILLEGAL``
   * - configuration write while RUNNING or not IDLE
     - no effect, CFG_ERR set, acknowledged
   * - START or STOP while running
     - START withdraws a STOP that waits for the chunk boundary and has no other
       effect; STOP acts at the next chunk boundary
   * - counter read while it counts
     - the value is sampled in one ``clk`` cycle between request and
       acknowledge, all 32 bits together
   * - counter clear in the cycle of an event
     - the counter reads zero, the event is lost
   * - ``BASE`` or ``PITCH`` written with all ones
     - bits 31:29 are dropped; addresses wrap modulo 2^40 and stay on 2,048-byte
       boundaries
   * - two tiles of one chunk at the same address
     - each is fetched on its own

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its
own domain, so the logic leaves reset two to three cycles after the pin rises.
Neither reset alone touches the other domain's state, and no port takes a
transfer while the logic behind it is in reset. While both are low together, as
at power-on, the reset handshake between the domains is cleared without a clock
edge, so CORE_RESET reads 1 until ``clk`` has run and the core has left reset.

``rst_n`` alone resets the core: chunks, tiles, gather, reorder buffers, output,
configuration registers, STATUS and counters. A pulse of any width resets the
core completely, even one that spans no ``clk`` edge. ``entry_tready``,
``mem_arvalid``, ``mem_rready`` and ``bev_valid`` fall without a ``clk`` edge
after the fall of ``rst_n``, and are low at the latest at the third rising edge
of ``clk`` after the fall, counting the first edge after the fall as one. This
holds also when ``rst_n`` has risen again before then. They stay low while
``rst_n`` is low and until the core has left reset. A transfer on either of the
first two edges may still take place at the port, and is lost with the reset
like the transfers that the sources abandon. ``rst_n`` must be asserted
together with the reset of the entry source and of the read port on the same
clock, which abandon their outstanding transfers: after the reset the block
expects no data from bursts issued before it, and takes the next entry as the
first of a new chunk. The output sink should be reset with it, since a chunk cut
by the reset is not completed.

During a core reset the register port answers ``ID`` and ``CORE`` as usual. An
access to any other register waits without ``reg_ack`` until the core has left
reset, and is then carried out once, on the reset values. The core holds its
internal reset until the register front end has seen it, so an access that the
core had already carried out before the reset is not carried out again. The
access in flight is therefore carried out exactly once, either before or after
the reset, and a read returns the value at that moment. CORE_RESET reads 1 from
the assertion of ``rst_n`` until the core can take accesses, so a read of
``CORE`` first sampled after the fall of a short pulse reads 1.

``reg_rst_n`` alone resets the register front end. ``reg_ack`` and
``reg_rdata`` are zero while it is low, and the requester must be reset with it.
An access in flight is abandoned: a write that the core had already taken stays
done, and one that it had not taken is not done. The core keeps running; its
configuration, counters and traffic are not disturbed. The first request after
the reset is taken normally, whatever the state of the abandoned one. Because
the front end learns the core's state again through a synchronizer,
CORE_RESET may read 1 for up to 3 ``reg_clk`` cycles after the front end has
left reset, and an access to a core register waits for that.

Throughput and latency
----------------------

The specification asks for one entry every 32 / LANES cycles in steady state
(8 cycles at LANES = 4), provided tiles average at least 16 entries. The block
holds that rate when all of these hold:

* Tiles average at least 8 entries over every two neighbouring tiles in gather
  order.
* Each read burst, with its latency and ``mem_rvalid`` gaps, takes no more than
  the gather of two tiles (192 cycles of latency and gaps at 16 entries a tile).
* No chunk has more than 16 tags.
* For every chunk with O occupied cells, the next chunk has E legal entries with
  3 O + 64 <= 8 E. Any next chunk of at least 32 entries meets this.
* ``bev_ready`` is high.

The first, second and fourth conditions can fail where tiles average 16
entries, and the block then misses the rate. Two such workloads are listed
misses, measured as ``doc/plan.rst`` (Measurement) describes:

.. list-table::
   :header-rows: 1
   :widths: 40 14 28 18

   * - workload (bench run)
     - condition
     - cycles per entry, LANES = 4
     - x lanes, against 32
   * - 10 chunks of 128 entries with tiles of 1, 1, 1, 61, 1, 1, 1, 61
       entries in gather order, one entry per {cell, slot}, cells at random
       (``test=short_tiles``)
     - first and second
     - 9.1719 on every draw, at read latencies up to 64 cycles
     - 36.7
   * - 21 chunks alternating 64 entries in four 16-entry tiles with 16 entries
       in one tile, one entry per cell, cells at random
       (``test=alternating``)
     - fourth
     - up to 9.6250, the worst of 9,600 draws at read latencies 1 to 100
       (median 9.4681)
     - 38.5

Two one-entry tiles in a row gather in 16 cycles, while each burst takes at
least 64 cycles of beats plus the read latency, so the two tile slots run dry.
The fourth condition is the writeback of a chunk, 4 cycles per occupied cell and
one per empty cell, against the gather of the next. Where it fails, the chunk
after that waits for each cell it names until writeback has passed the cell.
Writeback reads the dense chunk's 64 cells in grid order from one single-port
memory per camera slot, 256 cycles against the short chunk's 128 of gather, and
the first tile of the next dense chunk names cells over the whole grid. Three
attempts on the RTL did not meet the rate in the alternating case.
``doc/plan.rst`` gives the causes in full and how cycles per entry is measured
on the bench.

Results never depend on timing: any mix of gaps, stalls and backpressure gives
the same beats.
