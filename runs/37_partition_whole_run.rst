Run 37: partition whole run on the new assertions
=================================================

The partition's RTL changed only in simulation-only code: its assertions now
arm after a reset of eight edges (record 36). Synthesis gave the same netlist
byte for byte, so the layout of run 15 stands. The whole sign-off of
``zpr_group`` was run twice with ``--record``.

The first run failed one design item, because the bank's arming code stood
in a simulation-only block apart from its assertion:

::

   FAIL  design  13 of 14 items passed
           fail rtl/tool_switches: 1 places where one tool reads other code than another,
           assertions aside: rtl/zpr_bank.sv:49 `ifndef SYNTHESIS

With the bank's check moved into that block, the second run passed:

::

   PASS  design       14 of 14 items passed
   PASS  bench        11 of 11 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS zpr_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of run 15: setup +45.2 ps (func, SS), hold +12.9 ps
(FF), IR drop 0.41%, no DRC marker outside the classes that stock blocks
break too, 99.4% of lines and 98.0% of branches, and 93% of mutants caught.
