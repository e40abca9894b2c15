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
