Run 36: the top's four open items, checked one at a time
========================================================

Run 35 left lvs, crossings, gatesim and ir open at the top. Each fix below
was checked with the sign-off command limited to the items concerned, each
run in its own output folder, before the whole runs of both levels.

LVS of the merged GDS
---------------------

The top's merge script read the routed DEF at 1 nm and then the kit's cell
layouts at 0.25 nm. Reading a file of another unit rescales nothing, so the
top's own wiring came out at a quarter of its size.

::

   before  FAIL  lvs  0 of 3 items passed
             fail gds/wires: 4206460 wires, vias or pins of the database are missing from the GDS
   after   PASS  lvs  (only the stale pending row failed)
             note: traced to their pins, and not checked inside: zpr_group

The script now takes the unit from the kit's layouts before it reads the DEF,
as the partition's merge already did, and stops on a partition GDS of
another unit.

Reset crossings
---------------

Synthesis had merged each reset synchronizer's scan bypass with its
neighbours. The ``rst_out_n`` select became an OA222 cell,
(!scan_mode + rst_n)(scan_mode + stage3)(rst_n + stage3). Its last term is
redundant, and with ``scan_mode`` held at 0 it still joins ``rst_n`` to the
output, so the crossing search found 1,742 registers reached by the raw
resets. Each select is now an instantiated AO22 with an inverter on
``scan_mode``, kept through synthesis.

::

   before  FAIL  crossings  6 of 7 items passed
             fail unlisted/func: 1742 crossings with no [[crossing]] entry
   after   PASS  crossings  (only the stale pending row failed)

Gate-level runs
---------------

The top's gate-level runs simulate the partitions as RTL from random and
all-ones start states. The partition's assertions fired on the first edges,
before any reset had reached the partition. A first guard armed the checks
once the partition's reset register read 0. That was not enough: with seed 3
the register starts at 0, and at the second edge ``a_one_access`` fired on
requests from spine registers that had not been reset yet.

::

   first guard   OPEN  gatesim  8 of 16 items passed
                   fail final/test=workload: fails from seed3: Assertion failed in
                   zpr_tb.dut.u_u_group0.u_bank.g_memory[1].a_one_access

The checks now arm after eight consecutive edges in reset. No random start of
the four-stage reset chain gives that many, and every reset of the
specification is far longer. The arming code stands with the assertions in
simulation-only blocks, and the partition's netlist stayed the same. The
first version kept the bank's assertion apart from its arming code, which the
design check of the partition's whole run rejects:

::

   FAIL  design  13 of 14 items passed
           fail rtl/tool_switches: 1 places where one tool reads other code than another,
           assertions aside: rtl/zpr_bank.sv:49 `ifndef SYNTHESIS

The bank's check is now one assertion over its registered read and write
selects, in the same block as its arming code.

IR drop
-------

The drop analysis feeds a hardened block's current in at the middle of each
of its supply pin shapes. The partition's abstract drew each M6 stripe as
one shape across the block, so its 50 mA entered at one column. Of the
partition's current, 19.5 mA went through the vias of the single M7 strap
over that column, against at most 6.5 mA through any other. The abstract now
draws each stripe as abutting pieces of at most one strap pitch (10.8 um). The
metal is the same, and the current enters along the stripe as the
partition's grid draws it.

.. list-table::
   :header-rows: 1

   * - Net
     - Run 35
     - Run 36
   * - VDD
     - 2.25%
     - 0.40%
   * - VSS
     - 3.26%
     - 0.44%

Both levels were laid out again on the new top netlist and abstract. The top
took 3 minutes 25 seconds from the floorplan to GDS. Flat timing on the new
layout passed in both modes at SS and FF: setup +40.7 ps (func, SS), hold
+9.6 ps (FF), and the read pipeline of all 64 pairs at +47.3 ps (SS) and
+24.4 ps (FF). The scan shift simulation passed on all 59 chains. The SLVT
share of the final netlists is 4.3% in the partition and 2.6% at the top.
