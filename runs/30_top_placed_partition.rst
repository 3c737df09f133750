Run 30: top on the placed partition's abstract
==============================================

This was the first pass of the top level through the clock tree, global
route and finish stages, with the partition still at placement. The top read
the partition's abstract and the timing view written from its placed
database, which has no clock tree.

Cause
-----

The view's clock pin carries the whole partition's unbuffered clock net, so
each partition was a 464 fF sink with no insertion delay:

::

   pin("clk") { capacitance : 464.6973; ... timing_type : max_clock_tree_path; values("0.00000"); }

The tree step warned that 8 clock nets may pass the slew limit and gave a
largest slew at a register of 551.6 ps (its lines are among the log
excerpts of the tools notes). The leaf nets of the eight partition pins could not reach the slew limit, the
partition pins were clocked late (1,007 ps at the fast corner on global routes,
against 270 ps at the spine's registers), and hold repair at the fast corner then filled the
job and request buses into the partitions with delay cells, some on paths
that the reset shares, which in turn broke setup:

::

   Startpoint: u_dispatch.job_data[24]$_DFFE_PP_   Endpoint: u_group1   -568.0   slack (VIOLATED)   (hold, fast)
   Startpoint: rst_n   Endpoint: u_ingest.gen_channel[3].count[8]$_DFF_P_   -172.2   slack (VIOLATED)

Fix
---

None in the top's scripts: the placed view cannot stand for a partition with
its own tree. The run showed that the stages run through to a routed
database (no router violations) and that the tree's trunk is built. Run 31
repeated the top on the routed partition's views.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - After the tree
     - Global route
     - Final (slow corner)
   * - worst setup slack
     - -1.3 ps
     - -250.8 ps
     - -541.5 ps
   * - total negative slack
     - -1.3 ps
     - -214,537 ps
     - -288,493 ps
   * - worst hold slack
     - 10.0 ps
     - -568.0 ps
     - -47.4 ps
   * - router violations
     -
     -
     - 0

Not checked: sign-off, flat timing and the GDS, since the timing view was
known to be wrong.
