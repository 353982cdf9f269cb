=====================================
Runs
=====================================

Each run that decided something has a short record in this folder. The table
below lists the runs with the commit they were made from and their main
figures. Timing is at SS unless stated. Figures that involve an SRAM rest on
the kit's typical-only SRAM view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R10 root stage
     - 4ec2e83
     - synthesis
     - met at 600 (RVT)
     - 0
     - not run
     - n/a
     - n/a
     - n/a
     - lane_r10.rst
   * - first synthesis, lane
     - 0a976a1
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 3,081
     - first_synthesis.rst
   * - first synthesis, top
     - 1e9258a
     - synthesis
     - -73 (estimate, clk_div2)
     - n/a
     - not run
     - n/a
     - n/a
     - 12,087
     - first_synthesis.rst
   * - trial placement, lane
     - 1e9258a
     - placement
     - +32.0
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 3,437
     - placement_trial.rst
   * - trial placement, top
     - 1e9258a
     - placement
     - +90.4
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 13,918
     - placement_trial.rst
   * - lane sign-off, clean checkout
     - 1ed31f3
     - GDS, whole sign-off
     - +36.1
     - 0
     - +4.4
     - 0
     - 0
     - 3,482
     - lane_signoff_1.rst
