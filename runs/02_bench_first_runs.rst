First bench and mutant runs
===========================

The first runs of the top-level bench on the whole RTL passed six of eight
runs. Two faults were found and fixed.

Read across a core reset
------------------------

Run ``test=reset_cross`` failed:

.. code-block:: text

   ERROR: core reset sweep 3/1: read 0000002c before the reset, expected 07

A CFG read was raised in the ``pclk`` domain just before ``rst_n`` fell. The
``clk`` side had taken the request and raised the acknowledge, and was then
reset. While in reset it still saw the synchronized request, so it took a new
answer every cycle from the registers, which already held their reset values.
The ``pclk`` side then completed the read with the reset value 0x2C and no
PSLVERR. The register block now takes no answer while its domain is in reset.
The run passes.

Netlist reading of the ingest
-----------------------------

The mutant check first runs the bench on the RTL as synthesis reads it. Every
record of the workload differed there, while the same RTL passed in the
simulator:

.. code-block:: text

   channel 0 record 0 is 0001ac5b40b623d1 (... range 90842 ... mag 977),
   expected 0001ac5b20b624d0 (... range 90841 ... mag 1232)

Replacing one module at a time by its synthesized reading found the ingest.
It wrote each sample into the packed word by a variable part-select,
``write_data[SAMPLE_W*count[1:0] +: SAMPLE_W]``, which the two readers placed
differently. A case on the sample slot is read alike by both, and the mutant
check's baseline now passes.

Point output
------------

Synthesis reported ``pts_ready`` into the pairing unit's two-deep queue as the
top's worst path, -176 ps. ``pts_ready`` now enables only the port
registers, with one staging and one skid register behind them.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bench, top level
     - 11 of 12 items
     - 12 of 12 items
   * - mutants, bench on the synthesized reading
     - every record wrong
     - passes
