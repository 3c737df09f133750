Run 52: ECO trial on the release 1.3 base
=========================================

The ECO stage was tried on the release 1.3 top layout with release 1.4's
register change, in a build folder of its own (``build/eco_trial/zpr``),
before the base was released. The trial is not released, and its layout is
not signed off.

::

   make eco ECO_FRAGMENT=eco/release_1_4.frag ECO_DIR=build/eco_trial/zpr
   signoff run signoff/zpr_eco.toml --only frozen -D eco=build/eco_trial/zpr --out build/signoff-eco-trial

The fragment (``eco/release_1_4.frag``) has 24 taps on pins of the base, 17
gates and 4 driven pins. Every attachment point lies between y = 153 and
218 um in the spine.

Spares within reach
-------------------

Within 20 um of the attachment points' band lie 16 clusters, and the
fragment needs at most a third of any kind in them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates in the fragment
     - Free spares within 20 um of the band
   * - NOR3
     - 5
     - 16
   * - NOR2
     - 4
     - 32
   * - NAND3
     - 2
     - 16
   * - NAND2
     - 2
     - 32
   * - AO22
     - 2
     - 16
   * - OAI22
     - 1
     - 16
   * - XNOR2
     - 1
     - 16

The first trial ran on the first spare plan, whose second clusters began at
155 um. The mapper took the nearest free spare for each gate, and the patch
routed cleanly, but the spare table written from the patched layout failed:
five of the NOR3 between 140 and 200 um were used, and a pairing unit cell
(``u_pair._16039_``) was then 29.5 um from a free NOR3, and another 20.04 um
from a free NAND3. So the spare plan changed before release. The second
clusters now start at 95 um, which covers the dispatcher's job and status
logic where it meets the registers (52 clusters in place of 54, since the
dispatcher's lower band was dropped). With the nearest spare alone, the
table after the patch still read 20.01 um for a NOR3. The mapper now takes
the nearest free spare within reach whose use leaves every placed cell
within 20 um of another free spare of its kind, and the nearest one only if
none does. With both changes the table after the patch passes. Trial 3 ran before
the top's last layout change (its hold repair at FF on the partition's
budgets, record 51), and trial 4 repeats it on the released base, with the
same mapping; the figures below are trial 4's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare plan
     - Mapping
     - Farthest gate from its pins
     - Spare table after the patch
   * - 1
     - second clusters from 155 um, 54 clusters
     - nearest
     - 15.5 um
     - fails: NOR3 29.5 um, NAND3 20.04 um
   * - 2
     - second clusters from 95 um, 52 clusters
     - nearest
     - 10.4 um
     - fails: NOR3 20.01 um
   * - 3
     - second clusters from 95 um, 52 clusters
     - nearest that keeps the reach
     - 18.0 um
     - passes: NOR3 19.43 um, AO22 19.36 um, others at most 16.7 um
   * - 4, released base
     - second clusters from 95 um, 52 clusters
     - nearest that keeps the reach
     - 18.0 um
     - passes: NOR3 19.74 um, AO22 19.38 um, others at most 16.8 um

The mapping of trial 4 (``map.rpt``)::

   group_idle_low   NOR3   spare_r06c0d_NOR3_1            167.86   154.03      3.61         0
   group_idle_mid   NOR3   spare_r07c0d_NOR3_1            167.53   175.37     17.97         0
   held_idle_low    NOR3   spare_r08c1_NOR3_1             191.56   186.16      2.49         0
   ...
   gates 17, farthest 17.97 um from its pins' centroid, 0 placed cells left beyond reach of a free spare of a kind

Routing
-------

The patch reroutes 51 nets: the 17 new ones, the 16 ``STATUS`` taps, the
other tapped and driven base nets and the tie-low nets of the 8 clusters
used. The other 43,128 signal nets were held as special wiring and came back
unchanged, which the stage's comparison of every net's wiring and every
cell with the base confirms. The router left no marker after its first
pass, and its final check and the antenna check found nothing::

   eco: patch applied, 17 spares used, 51 nets to route
   eco: route 1 leaves 0 markers
   eco: 0 cells added, moved or removed
   eco: router check finds 0 violations, 0 antenna faults
   held wiring: PASS (0 problems)

The stage took under a minute to route and about three minutes with the
comparison and the GDS. The kit's DRC deck was not run on the trial's GDS.

Timing of the touched paths
---------------------------

The stage extracts the patched layout and times every path through each
spare used at SS and FF. The least setup slack through a spare is 93.7 ps
(the ``busy`` term into the ``CFG`` and ``CTRL`` write enables), and the
least hold slack 104.4 ps, far above the whole top's. The layout's own worst
hold in the stage's report stays at 9.4 ps, as in the base.
Flat timing, the tree balance and the budgets were not run on the trial.

Frozen check
------------

The sign-off command's frozen check compared the trial's final DEF with the
base's::

   PASS  frozen       9 of 9 items passed, 115 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

A first run with M1 among the frozen layers failed on 47 new M1 to M2 vias
at the spares' pins, so M1 is left out. The frozen layers are the supply
layers above the signal layers. The check cannot read the router's database
format, so it starts from the base's DEF.

Equivalence
-----------

The top netlist of trial 1's base with the fragment applied on that trial's
spares was proved equal to the patched RTL, and to the patched RTL's
synthesized netlist, by an equivalence job of the top with the partitions as
boxes, ``scan_en`` and ``scan_mode`` held at 0. The later trials use other
spares of the same kinds on the same taps. The job ran in a scratch folder
outside the repository; it comes into the repository with release 1.4. The
release 1.2 netlist without the fragment fails the same job against the
patched RTL (first difference at ``u_group0.cfg_gate_en``), and a fragment
with a wrong lock term left it undecided, which does not pass.
