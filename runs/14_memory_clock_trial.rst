Run 14: memories left on the clock net, a trial
===============================================

The clock tree stage takes the four memory clock pins off the net before the
tree and hangs each on the nearest register leaf afterwards. This run tried
the other way, in a scratch folder: the same placement, tree, global route and
finish, with the memory pins left on the net (``memories_on_register_tree``
at 0).

Result
------

In this partition the tree builder then put the memories into the register
tree itself (4,802 sinks, 10 ps of skew), not on a tree of their own. The
memory clock pin came 15 ps after its write data registers at FF, and the
worst hold path of the layout became the memory write data, below the 15 ps
margin that repair aims for:

::

   188.8 v u_bank.g_memory[3].u_sram.u_ram/wd_in[43] (fakeram_256x64)
   133.1 ^ u_bank.g_memory[3].u_sram.u_ram/clk (fakeram_256x64)
    50.0   library hold time
     5.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure, flow estimate after extraction
     - Memories on register leaves (kept)
     - Memories left on the net (trial)
   * - worst setup slack, SS
     - +36.7 ps
     - +52.8 ps
   * - worst hold slack, FF
     - +14.1 ps
     - +5.7 ps, at a memory data pin
   * - hold delay cells
     - 2,516
     - 1,865
   * - router violations
     - 0
     - 0

Decision
--------

The memory pins stay on register leaves. Their hold at sign-off is then at
least 13 ps, where the trial leaves 5.7 ps in the flow's own estimate, on a
typical-only memory model and before the 4 to 6 ps that flat timing across
both levels takes from hold inside a block. The trial's extra setup slack and
650 fewer delay cells are not needed to close, and most of the difference in
delay cells lies on scan shift paths, which move with every new tree.

Not checked
-----------

The trial was not run through sign-off, and only one tree of each kind was
built, so the difference in delay cells may be partly chance.
