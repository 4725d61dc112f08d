Bench: power-on with clk stopped, STOP at a freed buffer, rate over many draws
==============================================================================

Commit 0763c0f adds three things to the bench and keeps it at twelve runs. We ran
the whole bench on the RTL of commit a5eefc3, which carries the repairs of the
reset handshake and of the sorter's ready register, and on a copy of the tree at
commit 9645a01, the RTL before them, with the new bench copied in. The copy was
made outside the repository and was not committed. Every run below is
``signoff run signoff/bgu.toml --only design,bench -j 6`` unless stated.

Power-on with clk stopped
-------------------------

The simulator starts every flop at 0, and the bench neither reaches inside the
design nor sets the simulator's start values. The states that a power-on can
leave in the reset handshake are therefore made by running the block first. The
bench stops ``clk`` low in the middle of traffic, which leaves the core's token
set, or two ``clk`` edges into a core reset in traffic, which leaves it clear. It
then asserts both resets with ``clk`` stopped and ``reg_clk`` running, releases
them in one of four orders, reads CORE eight times back to back, starts ``clk``,
reads CORE until it falls and runs two short chunks with every beat and counter
checked. ``test=core_reset`` and ``test=reg_reset`` also start from a power-on
at time 0 with ``clk`` stopped, released rst_n first and both together.

The monitor now takes a fall of ``rst_n`` since the last ``clk`` edge as the
start of a reset at that edge, also when ``clk`` was stopped. Before, a beat
held when ``clk`` stopped read as withdrawn at the first edge after the reset.

On 9645a01 the first CORE read returns 1 and the next seven return 0 while
``clk`` is still stopped::

    ERROR 11304000 cycle 11698: clk stopped in traffic, then both resets, rst_n first: CORE before clk starts: register 01 reads 00000000, expected 00000001 under mask ffffffff

After a stop two edges into a core reset, the ROB's latency check fires soon
after ``clk`` starts again::

    [25612000] %Error: bgu_rob.sv:250: Assertion failed in bgu_tb.dut.u_rob: ROB write latency differs from 7 cycles

To see every sequence on 9645a01 we raised the bench's error limit in the copy
and swapped the two sequences of ``test=core_reset``, since the assertion stops
the run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - sequence
     - 9645a01
     - a5eefc3
   * - power-on at time 0, rst_n first (core_reset)
     - pass
     - pass
   * - power-on at time 0, both together (reg_reset)
     - pass
     - pass
   * - stopped in traffic, rst_n 10 ns first
     - CORE reads 0 on 7 of 8 reads
     - pass
   * - stopped in traffic, both together
     - CORE reads 0 on 7 of 8 reads
     - pass
   * - stopped in traffic, reg_rst_n 10 ns first
     - pass
     - pass
   * - stopped in traffic, reg_rst_n 0.2 to 4.8 ns first
     - CORE reads 0 on 7 of 8 reads
     - pass
   * - stopped two edges into a core reset, rst_n first
     - ROB latency assertion
     - pass
   * - stopped two edges into a core reset, reg_rst_n first
     - ROB latency assertion
     - pass

The power-on at time 0 passes on both, because every flop starts at 0 and the
token is then clear. It is kept so that a real power-on with ``clk`` idle is
run, and gate-level simulation will run it from random starts as well.

STOP at a freed chunk buffer
----------------------------

``test=config`` now ends with a sweep. Read latency is 1 cycle and read data is
held while two one-entry chunks fill both chunk buffers, so the first entry of a
chunk of 100 to 128 entries waits at the port. The data is released a swept
number of ``clk`` cycles before the ``reg_clk`` edge that raises a STOP. That
edge is chosen at one phase of ``clk``, so the STOP is carried out the same
number of cycles after it in every pass and the 16 passes cover 16 consecutive
cycles. After each STOP, STATUS is read three times. A read of RUNNING = 0 while
the chunk is partly taken fails, as does RUNNING = 1 when no chunk is partly
taken, and no entry may be taken after RUNNING = 0 until START. The sweep fails
unless the chunk is both taken and refused in it.

On a5eefc3 ``entry_tready`` rises 69 cycles after the data is released. With the
STOP raised 55 to 62 cycles after the release the long chunk is refused, and
from 63 to 70 it is taken and RUNNING stays 1 up to its last entry. On 9645a01
the pass at 62 takes the chunk and reads RUNNING = 0 while it is being taken::

    ERROR 27244000 cycle 29045: STOP raised 62 cycles after the read data: STATUS reads 00000000 with 72 entries of a chunk taken
    ERROR 27284000 cycle 29088: STOP raised 62 cycles after the read data: STATUS reads 00000000 with 115 entries of a chunk taken

Rate over many draws
--------------------

``test=alternating`` had measured one draw of its cells. It now measures 24
draws, each a series of 21 chunks from an idle block, prints each draw, the worst
and the median, and fails on the worst. ``test=short_tiles`` is new: 10 chunks of
128 entries, each in 8 tiles of 1, 1, 1, 61, 1, 1, 1 and 61 entries in gather
order, one entry per {cell, slot}, cells at random, 6 draws. Both use read
latency 40 cycles, no ``mem_rvalid`` gaps, ``mem_arready`` and ``bev_ready``
high and an entry source that is always valid, and measure the window of the
plan's Measurement section. ``+draws=N`` and ``+latency=L`` set the draws and the
read latency of the rate runs for a sweep by hand with the built binary. The
first draw of ``test=alternating`` is the series that the run measured before,
and it again gives 9.4278::

    throughput: worst 9.5681, median 9.4694, best 9.3403 cycles per entry over 24 draws at read latency 40, limit 8.0000
    ERROR 193114000 cycle 205879: throughput: worst of 24 draws 9.5681 cycles per entry x 4 lanes is above 32
    throughput: worst 9.1719, median 9.1719, best 9.1719 cycles per entry over 6 draws at read latency 40, limit 8.0000

The sweeps by hand ran the binary that the sign-off run built, from the
project's root, with ``B=build/signoff/tb_head/bench/obj/bench``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - command
     - draws
     - worst
     - median
   * - ``$B +verilator+seed+1 +test=alternating +draws=200 +latency=40 +period_ns=0.938``
     - 200
     - 9.5736
     - 9.4722
   * - ``$B ... +test=alternating +latency=L``, L = 1 to 100
     - 24 at each L
     - 9.5681 at every L
     - 9.4694 at every L
   * - ``$B ... +test=alternating +seed=L +latency=L``, L = 1 to 100
     - 2,400
     - 9.6250 (seed 35)
     - 9.4674
   * - ``$B ... +test=alternating +seed=S +latency=40``, S = 101 to 400
     - 7,200
     - 9.6167
     - 9.4694
   * - ``$B +verilator+seed+1 +test=short_tiles +draws=200 +latency=40 +period_ns=0.938``
     - 200
     - 9.1719
     - 9.1719
   * - ``$B ... +test=short_tiles +latency=L``, L = 1 to 100
     - 6 at each L
     - 9.7344 at L = 100
     - as the worst

Over the 9,600 draws with other seeds, ``test=alternating`` measures 9.2236 to
9.6250 cycles per entry, median 9.4681, and 139 draws lie above the bench's
9.5681. Its figure does not move with read latency from 1 to 100 cycles for a
given set of draws (seed 35 gives 9.6250 at latencies 1, 35, 40 and 100), so the
spread comes from the cells alone. ``test=short_tiles`` gives 9.1719 on every
draw at latencies 1 to 64, and 1/64 cycle per entry more for each cycle of
latency above 64 (9.1875 at 65, 9.7344 at 100).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - before (one draw)
     - after (cycles per entry x lanes)
   * - ``test=alternating``
     - 9.4278 (37.7)
     - 9.5681 worst of 24 (38.3); 9.6250 worst by hand (38.5)
   * - ``test=short_tiles``
     - not run
     - 9.1719 (36.7) at latency 40

Both stay in ``signoff/pending`` with these figures, with their gate-level rows.

Run list
--------

The bench may have twelve runs, so ``test=sparse`` was folded into
``test=one_per_cell``. Both are chunks of one entry per cell in 16-entry tiles.
The run does the 48 and 64-entry series of ``sparse``, stops and waits for IDLE,
then the 64-entry series, and checks each rate and its counters. Both still
measure 8.0000. ``signoff/design_function.json`` now leaves out both failing
rate runs.

``signoff run signoff/bgu_function.toml --only design,bench,coverage,mutants -j 6``
on the ten passing runs read::

    PASS  bench        14 of 14 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 128 s
            note: survivor 93 (control): rtl/bgu_sorter.sv:232: bit 7 of the value after 'counts[b][i] <= counts[b][i] + 8'd1;' stuck at 0, in the logic of u_sorter.counts (Yosys's $mux, pin Y, bit 7 of 8)
            note: survivor 94 (control): rtl/bgu_gather.sv:192: the case match for 'PEEK: begin' stuck at 0, in the logic of u_gather.count

Lines were 868 of 868 and branches 330 of 333 (the scan-mode arm of
``bgu_reset_sync`` and two else arms). The mutants caught were 30 of 30 over all
modules and 18 of 20 in control logic. We found no test for either survivor. In
the mutated netlist the changed count of survivor 93 is loaded under bit 7 of
the bucket match, so it is bucket 7's count. That count reaches at most 121,
because buckets 0 to 6 hold at least one entry each and entries past the 128th
are not counted. The
count that survivor 94 leaves unset in ``PEEK`` is read only in a tile whose
``last`` is already set, so no output depends on it.

Not run here
------------

Gate-level simulation was not run for this record, because the netlists in hand
were of the RTL before a5eefc3. It ran on the netlists of run 36
(``runs/21_handshake_and_stop_layout.rst``).
