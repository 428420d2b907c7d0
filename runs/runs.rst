Runs
====

Timing is the setup slack of the worst core_clk path in func mode at SS with
placement parasitics, unless a row says otherwise. Hold is the worst hold slack
at the same point. TNS counts every clock of the mode, including the lane (txc)
paths, which mean little before a clock tree exists. Overflow is global routing
overflow, DRC the router's markers.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - pwe_port
     - 4f86a86
     - synthesis
     -
     -
     -
     -
     -
     - 24,785
     - PORT_VCS = 21
     - port_vcs_sizing.rst
   * - pwe_port
     - 521d481
     - placement
     - -16.7
     - -2,288
     - met
     -
     -
     - 25,130
     - 6,366 um2 core, 59.7%
     - place_first.rst
   * - hopea_pwe
     - 46509a6
     - placement
     - -183
     - -13,900
     - met
     - 0 after 4 extra iterations
     -
     - 37,582
     - 136,835 um2 core, 54.3%
     - place_first.rst
