First ECO on the routed block
=============================

Run 15 applied ``flow/eco.tcl`` (commit 458aa49) to run 14's final database, to
clear the four failures of the first whole sign-off run
(``runs/11_first_routed.rst``). The edits were made as intended::

    eco: 7 clock pins of clknet_3_5_0_u_writeback/g_single_fifo.g_fifo[1].g_group[3].group_clk behind eco_clock_buffer_4
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 12 cells added, 24 nets rerouted

Five leaves of the writeback FIFO group clocks had sinks over 55 ps in the flow's
timing and got a buffer each. The detailed route that followed then failed::

    Completing 100% with 1914436 violations.
    Error: checkConnectivity break, net mem_araddr[5]

The script calls ``global_route -start_incremental`` in a session that loaded
the final database, which holds no global routing. The router therefore had
guides for the 24 changed nets only, and met every other net's wiring without
one. The run was stopped there, and nothing of it is used. Run 14 stays the
routed result, with its four open items in ``signoff/pending``.

What the next attempt needs: the global routing of run 14 in the ECO session
(``read_guides`` of the stage's ``route.guide``, or a full ``global_route``
before ``-start_incremental``), and the same four edits. The slew miss alone
can also be cleared by a threshold-voltage swap of ``u_rob/place4998``'s driver,
which keeps its footprint and needs no new route. Not tried in this run: any
of these.
