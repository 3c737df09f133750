Release 1.4 engineering change
==============================

Release 1.4 is a metal-only change of the spine's registers on the release
1.3 base. A write to ``CFG``, or a write to ``CTRL`` that changes
``gate_en``, is refused while any of ``STATUS`` bits 15 to 0 is set, and
``ID`` reads 0x5A500101. The rule itself is given in the specification's
Registers section.

The frozen RTL, testbench and cases stay as they are, so that make rebuilds
the base. The change comes in two forms, which the equivalence check ties
together:

``release_1_4.patch``
   The RTL and testbench change, one unified diff against the frozen files:

   - the registers in ``rtl/zpr_regs.sv`` and ``rtl/zpr_pkg.sv``
   - the testbench ``tb/zpr_tb.sv``, with the runs ``cfg_lock`` and
     ``cfg_lock_timing`` and the new ``ID`` value
   - the case generator ``tests/gen_cases.py`` and the case files that it
     writes in ``tests/cases``, new for the two runs and changed where a case
     expects the ``ID`` value
   - the design file ``designs/zpr.json``, with the two runs added

   The patched copy is what synthesis, the testbench and the equivalence
   check of release 1.4 read.

``release_1_4.frag``
   The same change as gates of the spare kinds, attached to the base's top
   netlist. Each line is a ``tap`` (a fragment net taken from a pin of the
   base), a ``gate`` (one spare of a kind, every pin named) or a ``drive`` (a
   base input pin moved onto a fragment net). The mapper places each gate on
   the nearest free spare of its kind in the spare table.

Patched copy
------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and
``designs/zpr.json`` to ``build/eco/src`` and applies the patch there with
``patch -p1 -F0``, so a hunk that does not apply exactly stops make. The copy
is made again only when the content of the patch or of a copied file changes.

Every bench run starts in the project's root, and the frozen testbench reads
its cases from ``tests/cases``. The patched testbench therefore takes its
case folder from the plusarg ``+cases=FOLDER`` and falls back to
``tests/cases`` without it. The make rule rewrites the copy's design file so
that its RTL, testbench and data paths point into the copy, and it adds
``+cases=build/eco/src/tests/cases`` to every run. Each run prints the folder
that it reads, for example::

   [0] test cfg_lock: 56 expected records from build/eco/src/tests/cases

The targets below work on the copy.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-source``
     - patched copy in ``build/eco/src``
   * - ``make eco-cases``
     - the copy's generator writes the cases to ``build/eco/cases``, which
       must equal the copy's ``tests/cases``
   * - ``make eco-synth``
     - synthesis of the patched top in ``build/eco/synth``
   * - ``make bench-zpr_eco``
     - bench of ``signoff/zpr_eco.toml`` on the copy

The folders are set by ``ECO_SOURCE_DIR``, ``ECO_CASES_DIR`` and
``ECO_SYNTH_DIR``. The sign-off configuration of the change,
``signoff/zpr_eco.toml``, reads the copy's design file and the patched
netlist. Its variable ``source`` names the copy, so that you can run it on
another one (``-D source=FOLDER``).

To change the patch, apply it to a copy of the frozen files, edit the copy,
run its ``tests/gen_cases.py`` if a case changes, and write the diff again
against the frozen files, with ``--- /dev/null`` for a new file.

Why a fragment
--------------

Synthesis of the patched RTL changes whole cones: the read data multiplexer
of ``ID`` and the register enables come out in cell kinds that no spare
cluster holds. The fragment adds only the difference, and every cell of the
base keeps its place.

The fragment computes ``busy``, the OR of ``STATUS`` bits 15 to 0, from the
sixteen nets that enter the registers (``groups_running`` and
``channels_held``). It compares write data bit 1 with the ``gate_en``
flip-flop and blocks the write enables of ``CFG`` and ``CTRL``. The same
terms set the next state of ``response_error``. A refused write keeps its
read data in the registers, because the APB side returns zero data with
every error (``apb_prdata`` is loaded with 0 whenever the response carries
an error), so no read data bit other than bit 0 is touched. Bit 0 of the
read value gains the ``ID`` address.

Attachment points
-----------------

All points are pins of cells that synthesis named. Layout keeps those
names, while it renames the nets beside the buffers that it adds, so no pin
of a buffer added in layout is used.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Signal
   * - ``u_dispatch._09121_/Y`` and seven more NAND2 outputs
     - tap
     - ``groups_running[7:0]``, STATUS bits 7 to 0
   * - ``u_pair._11610_/Y`` and seven more outputs
     - tap
     - ``channels_held[7:0]``, STATUS bits 15 to 8
   * - ``u_regs.ctrl_gate_en$_SDFFE_PP1P_/QN``
     - tap
     - ``gate_en``, inverted, at its flip-flop
   * - ``u_apb.request_wdata[1]$_DFFE_PP_/QN``
     - tap
     - write data bit 1, inverted, at its flip-flop
   * - ``u_apb._199_/Y``
     - tap
     - ``request_write``, the inverter at its flip-flop
   * - ``u_regs._2258_/Y``, ``u_regs._2259_/Y``, ``u_regs._2249_/Y``
     - tap
     - address is not ``CTRL``, not ``CFG``, not ``ID``
   * - ``u_regs._2250_/Y``
     - tap
     - the access is answered without error
   * - ``u_regs._2269_/Y``
     - tap
     - bit 0 of the read value, inverted
   * - ``u_regs._2598_/B``
     - drive
     - write enable of ``CTRL`` (its OR2 with the write strobe)
   * - ``u_regs._2361_/A``
     - drive
     - write enable of ``CFG`` (its OR2 with the write strobe)
   * - ``u_regs._3813_/A2``
     - drive
     - next state of ``response_error``
   * - ``u_regs._2274_/A3``
     - drive
     - next state of ``response_rdata[0]``

The ``gate_en`` term takes the flip-flop's own QN. The net after its
inverter runs the length of the spine into all eight partitions, and
loading it would mean routing it again beside the clock trunk.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates
     - Use
   * - NOR3
     - 5
     - first level of ``busy`` (4), ``CTRL`` lock
   * - NOR2
     - 4
     - first level of ``busy`` (2), ``busy`` inverted, ``CFG`` lock
   * - NAND3
     - 2
     - second level of ``busy``
   * - NAND2
     - 2
     - next error, ``ID`` bit 0
   * - AO22
     - 2
     - blocked ``CFG`` and ``CTRL`` enables
   * - OAI22
     - 1
     - refused write
   * - XNOR2
     - 1
     - write data bit 1 against ``gate_en``
   * - Total
     - 17
     -

No inverter, buffer, AOI22 or spare flip-flop is used, so the clock tree
does not change. Every attachment point lies between y = 153 um and
y = 218 um in the spine, inside the band where its clusters are doubled.
