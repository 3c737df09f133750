Run 10: memory pins off the M4 tracks
=====================================

This was the first pass of the partition through the new clock tree, global
route and finish stages, on the committed netlist and placement.

Cause
-----

The clock tree and global route stages ran clean, but detailed routing
stopped before its first iteration. The router found no access point for 556 memory pins, the first
``u_bank.g_memory[0].u_sram.u_ram/rd_out[0]`` (its lines are among the log
excerpts of the tools notes).

Every signal pin of the memory is a 24 nm square on M4 whose centre lies
0.060 um plus a multiple of 0.288 um above the macro's lower edge. The
floorplan placed the memories flush with the core at y = 1.080 um, so the pin
centres fell at 1.140 um and up, exactly half way between the M4 tracks
(0.012 um plus multiples of 0.048 um). The core edge itself can't move by
half a track, because the M2 tracks repeat with the 0.270 um rows from the die
origin.

Fix
---

The floorplan now reads the M4 track pattern and the master's first M4 pin,
and raises the memories by the least amount that puts their pins on tracks,
here 0.024 um. Its own check accepts a memory less than one M4 pitch above
the core edge. The second attempt then stopped in the fill step
(no filler for the LVT implant), because the fill list held RVT
fillers only. It now names the plain and half-width fillers of all three
threshold flavours, so that each gap takes its neighbours' implant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - memory pins without an access point
     - 556
     - 0
   * - memory offset above the core edge
     - 0 um
     - 0.024 um
   * - stage reached
     - global route
     - final, router violations 0

Not checked
-----------

The floorplan check of the continuous integration script still demands the
memories within 1 nm of the core edge, so it now fails that one item by
0.024 um. It needs a tolerance of one M4 pitch, or the core's lower margin
must grow to 2.16 um (eight rows), the next height at which rows and M4 tracks
agree. Neither is done here.
