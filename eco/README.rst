Engineering changes
===================

A metal-only change of a routed level is a gate-level fragment attached to
named nets of that level's final netlist and mapped onto its free spare
cells. This folder holds such fragments and any RTL and testbench patch
that goes with them. No current layout uses one: release 1.4's change is
part of the RTL since release 1.5.

Release 1.4
-----------

Release 1.4 was the register lock and the ``ID`` revision as an ECO on
release 1.3's routed top. Its fragment, RTL and testbench patch and
sign-off configuration are kept in ``release_1_4/`` as they ran. Nothing
in the build or in CI reads them. They run at commit 0ef8710c4812 (tag
``v1.4``), where they stand at ``eco/`` and ``signoff/`` beside the make
targets of the patched copy. To build that release, check out the commit
in a folder beside a checkout of this one and run ``make signoff`` there.
That run rebuilds release 1.3's base, applies the patch to a copy, lays
out the ECO and gives the three whole sign-off runs.

The ECO stage
-------------

``make eco ECO_FRAGMENT=FILE [ECO_LEVEL=zpr|zpr_group]`` copies the
level's routed database, writes its spare table, maps the fragment onto the
nearest free spares that keep every placed cell within reach of the next
change, applies the edit, routes only the patched nets with every other net
held as special wiring, compares every other net and every cell with the
base, and writes the GDS. Its results are in ``build/eco/LEVEL``. The
reports of an ECO's database (``eco-flat-timing``, ``eco-tree-balance``,
``eco-views``, ``eco-clock-insertion``, ``eco-view-arcs``,
``eco-handoff-sdc``, ``eco-sdc-readback``, ``eco-spare-table`` and
``eco-picture``) run on what that stage built.

A fragment has three kinds of line:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``tap NET PIN``
     - fragment net ``NET`` is taken from the pin ``PIN`` of a base cell
   * - ``gate NAME KIND PIN=NET ...``
     - one spare of the kind, with every pin named (``NOR3 A=... Y=...``)
   * - ``drive PIN NET``
     - the base input pin ``PIN`` is moved onto the fragment net ``NET``

Attach only to pins of cells that synthesis named. The layout keeps those
names but renames the nets beside the buffers that it adds.
