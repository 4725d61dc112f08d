Clock tree trial on the stock tree builder
==========================================

A first clock tree on run 9's repaired placement (variant ``cts1``, six
threads), with the stock ORFS tree step and its own timing repair, to see what
the tree step meets before the clock structure is designed. It stopped in hold
repair::

    [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2763 sinks.
    [INFO RSZ-0094] Found 183 endpoints with setup violations.
    [INFO RSZ-0046] Found 4782 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11431 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoints were scan inputs of neighbouring flops in the
writeback (``u_writeback/copy_valid[80]``, -99 ps before repair) and the bank
macros' write data (``g_bank[*].u_bank/u_macro/wdata_in``, -42 ps at the end).
The tree builder put the ten SRAM clock pins on a macro tree of their own, and
the 24 clock gates' branches were balanced only coarsely against the free
registers, so a scan hop between two branches carries their whole skew. The
repair ran 19 minutes and added 11,431 buffers (5.4% area) before it stopped.

What the next tree needs, from this run: the SRAM clock pins hung on the
register tree rather than a separate macro tree, the trunk along the long axis
with clock wires on M5 and a non-default rule, scan hops that do not cross
gated branches, the SDC read again after the tree, and the skew and insertion
delay reported per clock before any hold repair. Not run: setup after the
tree, global route after the tree, and any sign-off check on this database.
