Run 12: first whole sign-off, GDS written at the wrong unit
===========================================================

The first whole sign-off of the routed partition passed every timing, layout
and power check, and failed ``lvs`` and ``structure``.

Cause
-----

::

   FAIL  lvs          0 of 3 items passed, 236 s
         fail gds/wires: 1697075 wires, vias or pins of the database are missing from the GDS
         fail gds/cells: 335426 cells differ between the GDS and the database
   FAIL  structure    5 of 6 items passed, 31 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode

The GDS merge read the DEF at its own unit of 1 nm and then merged the kit's
cell layouts, whose unit is 0.25 nm. KLayout then took the finer unit for the
whole layout without scaling the shapes that the DEF had given, so every wire
and placement stood at a quarter of its distance from the origin. The DRC of
that run was void as well, and the run was stopped in DRC, after ``power``.

``scan_mode`` reaches no logic in the partition. Its clock gates take their
test enable from ``scan_en``, and the RTL only folds ``scan_mode`` into an
unused signal, so synthesis leaves the port unread. This concerns the RTL and
the sign-off configuration, not the layout, and is left to their owners: an
``[[allow]]`` entry with that reason, or a use of the port in the RTL.

Fix
---

The merge now reads the first cell library before the DEF and gives the DEF
reader the kit's unit, and it stops if the DEF comes in at any other unit.
Instance ``u_bank.g_memory[0].u_sram.u_ram`` then lies at (140.272, 1.104) um
in the GDS, as in the DEF, and ``lvs`` alone passed on the new file:

::

   PASS  lvs          7 of 7 items passed, 55 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x64

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - lvs gds/wires
     - 1,697,075 missing
     - 0
   * - lvs gds/cells
     - 335,426 differ
     - 0
   * - structure unread_input
     - scan_mode
     - scan_mode (not a layout fault)

Not checked
-----------

DRC and IR drop did not finish in this run; both come from the next whole run.
