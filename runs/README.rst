Runs
====

One row a run that decided something, oldest first. Slack is at the slow corner for setup and the worst corner for hold, in ns. Overflow is the global router's, and DRC counts the router's markers after detailed routing. Each record gives the reports' lines, the diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 8 8 8 8 8 14 24

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 335,468 (partition cells)
     - First synthesis and the lane count
   * - 2
     - wce_position
     - placement
     - +0.476
     - 0
     - 
     - 0.0997 (placer)
     - 
     - 1,389.6 x 899.6 die
     - Partition die shape
   * - 3
     - wce_position
     - GDS, views, timing and layout sign-off
     - +0.833
     - 0
     - +0.089
     - 0
     - 0
     - 1,605.12 x 780.00 die, 450,372 cells
     - Partition through routing
   * - 4
     - wce_top
     - GDS, timing and layout sign-off
     - +0.755
     - 0
     - +0.131
     - 14
     - 0
     - 2,575.2 x 3,330.18 die
     - Top through routing
   * - 5
     - flat
     - flat timing and clock report
     - +0.612
     - 0
     - +0.028
     - 
     - 
     - 
     - Flat timing and clock arrival
   * - 6
     - wce_position
     - whole sign-off
     - +0.661
     - 0
     - +0.079
     - 0
     - 0
     - 1,603.2 x 780.0 die, 449,783 cells
     - Partition sign-off
   * - 7
     - wce_top
     - whole sign-off
     - +0.134
     - 0
     - +0.130
     - 12
     - 0
     - 2,573.28 x 3,330.18 die, 737,610 cells
     - Top sign-off
   * - 8
     - flat
     - flat timing and clock report on the layouts of runs 6 and 7
     - +0.567
     - 0
     - -0.021
     - 
     - 
     - 
     - Flat timing after sign-off
