Mutant survivors and better tests
=================================

The first mutant runs on the whole bench left the top level short of its bar:

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - In control logic
   * - ``zpr`` before
     - 23 of 30 (76.7%)
     - 17 of 20
   * - ``zpr`` after
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - ``zpr_group`` before
     - passed, five survivors
     - passed
   * - ``zpr_group`` after
     - 28 of 30 (93.3%), one set aside
     - 19 of 20 (95%)

Coverage after the change: 98.95% of lines and 97.94% of branches at the top,
99.32% and 97.84% at the partition. The bench's eight runs took 14.2 s at the
top level.

Tests added to the existing runs, each catching the survivors named:

* ``test=registers``: eight new waves (a single small sample, full-scale
  alternation, full-scale constants and noise, small noise, a one-step
  constant, full-scale tones refined two coarse bins off so that the peak
  falls on an edge bin, and two close tones) drive 96 pair jobs through every
  group and lane at three CFG settings. Catches a carry-save bit of one lane's
  product, the interpolation with D = 0 (reached through saturated powers),
  and a lane's inverted input valid.
* ``test=descriptors``: every channel gets one pixel number in both buffers,
  claimed in both orders. Catches the abort term of the claim order and the
  buffer choice.
* ``test=backpressure``: with ``pts_ready`` low every group holds a result
  while idle, a minimum-length core reset follows, and the pixel numbers are
  reused. Catches the fit unit's clock gate staying shut in reset.
* ``test=reset_apb``: an APB reset in capture mode. Catches the reset
  bypass stuck off.

Survivors that no legal stimulus can show
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no test shows it
   * - ``zpr`` 6
     - channel 4's ready flag in the pairing unit drops for one cycle
     - only the order between channels moves, which the specification
       leaves free
   * - ``zpr`` 9
     - bit 0 of a group's up-chirp latency stuck at 0
     - the latency is 8 in every run, so the bit is always 0
   * - ``zpr`` 15
     - the APB request's address and data follow the inputs while the
       request is up
     - only an APB master that changes them in mid-access, which the
       protocol forbids, would see it
   * - ``zpr`` 21
     - one group's read select keeps its value through reset
     - the crossbar reads it only with the read valid, which is reset, and
       the first request rewrites it
   * - ``zpr`` 94
     - memory 1 reads on the up-chirp select instead of its own
     - the down read always follows an up read of the same address in the
       next cycle, and the memory holds that word
   * - ``zpr`` 103
     - a lane's ``first_delay`` register not reset
     - the lane clock runs through reset and shifts in a reset value within
       two edges
   * - ``zpr`` 104
     - bit 3 of the held down-chirp latency inverted
     - the held value toggles, but is captured an even number of cycles
       after counting stops, as reads keep the eight-cycle schedule
   * - ``zpr_group`` 0
     - a lane's shadow-valid flag inverted
     - with six lanes every lane has a bin in both passes, so the flag is set
       before any pass starts either way
   * - ``zpr_group`` 31
     - the coefficient bus write strobe held high
     - the bus registers change only when a coefficient is output, so the
       extra writes repeat the last one
   * - ``zpr_group`` 106
     - the fit unit's coefficient snapshot loses its pass-end condition
     - it needs a pass end during read-out, which the fit unit finishes
       long before; an RTL assertion checks this in every run

Weaknesses: the lane carry-save mutant is caught by a single record, so a
change of group assignment could lose the catch. The wait for groups to hold
results before the reset is a fixed 16,000 cycles, since no port shows that
state.
