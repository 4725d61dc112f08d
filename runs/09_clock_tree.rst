Clock tree with the SRAMs on the register tree
==============================================

The stock tree step of run 10 put the SRAM clock pins on a macro tree of their
own and stopped in hold repair after 11,431 buffers (``runs/07_clock_tree_trial.rst``).
The tree is now a script around the tree builder (``flow/cts.mk``,
``flow/cts_prepare.tcl``, ``flow/post_cts.tcl``):

- Clock wires are estimated on M5 (19 ohm/um against the platform's 51) and
  routed on M4 to M7.
- BUFx12 at the root and in the tree, with the double-spaced non-default rule on
  the root nets. The builder's H-tree splits the 4:1 register region along the
  long axis first, so the trunk runs east-west.
- The 14 SRAM clock pins leave the clock net before the tree is built and are
  joined to it afterwards, on the register tree.
- After the tree the SDC is read again with ``clock_tree_built``, so the port
  budgets count from the built tree's mean arrival. Hold repair may then use the
  HB delay cells, which are barred before.
- ``flow/clock_report.tcl`` reports insertion delay and skew at the register
  clock pins of each clock and corner, and the spread of the port registers
  around the mean arrival.

Run 12 hung each SRAM pin directly on the leaf net of its nearest register. The
four ROB macros all landed on one leaf at the east end, up to 60 um from its
registers, and came 86 to 175 ps after the other registers::

    u_rob/g_buffer[0].g_slot[0].u_sram/u_macro/clk  455.7
    u_rob/g_buffer[1].g_slot[1].u_sram/u_macro/clk  545.1
    HIST 350 2215 360 2344 370 2038 380 1259 390 338 400 243 450 1 480 3 530 1 540 1

Run 13 gives each SRAM a BUFx12 beside its clock pins, driven from the branch
net above that leaf, so the SRAM sits one buffer level below the same branch as
its registers and the leaf keeps its load.

.. list-table::
   :header-rows: 1

   * - run
     - clk insertion SS / FF (ps)
     - clk skew SS / FF (ps)
     - port registers around the mean, SS (ps)
     - hold buffers after the tree
   * - 10, stock tree
     -
     -
     -
     - 11,431, stopped (RSZ-0060)
   * - 12, SRAM pins on a leaf
     - 369.9 / 234.1
     - 195.1 / 173.9
     - -19.2 to +26.8
     - 2,475
   * - 13, a buffer for each SRAM
     - 369.8 / 234.1
     - 59.2 / 45.1
     - -19.2 to +26.9
     - 2,655

The remaining 59 ps is between the free registers (350 ps) and those behind the
writeback's clock gates (up to 409 ps). Setup after the tree had no violation
at placement parasitics, and 4,862 endpoints needed hold repair with a 15-ps
margin, most of them scan hops between neighbouring flops. reg_clk has 80 sinks
with 3.2 ps of skew. Figures are from the flow's own timing with placement
parasitics, not from sign-off.
