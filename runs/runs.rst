Runs
====

Each row is one run of the flow or of sign-off. Slack is at SS, in ps.
Records of the runs that decided something are the numbered files beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - zpr_group
     - synthesis
     - -134.9
     -
     -
     -
     -
     -
     - 01
   * - first synthesis
     - zpr
     - synthesis
     - -79.9
     -
     -
     -
     -
     -
     - 01
   * - first placement
     - zpr_group
     - detailed placement
     - -22.2
     - -37.8
     - +2.1
     - not routed
     - not routed
     - 4,013
     - 03
   * - first placement
     - zpr
     - detailed placement
     - 0
     - 0
     - met
     - not routed
     - not routed
     - 5,904
     - 03
