Top through routing
===================

``wce_top`` was first placed on early views of a partition of 1,390 x 915 um, then rebuilt on the routed partition's views at 1,605 x 780 um. The die is 2,575.2 x 3,330.18 um (1.29:1) with channels of 40.26 um between the partitions.

With the four banks lying flat across the 885 um east region, only TopMetal1 and two narrow gaps crossed each bank row, and global routing overflowed by 28,000. A wider east region (1,035 um) still overflowed by 4,600. The banks now stand upright (R270) in a column along the east edge, each level with its partition and facing the logic, and the FIFO memory stands upright at mid-height with a 110 um channel behind it. The memory grid then takes TopMetal1 straps, since the rotated memories' supply pins run east and west.

.. list-table::
   :header-rows: 1

   * - stage
     - cells (without buffers)
     - timing at the slow corner
     - other
   * - synthesis
     - 38,288 (35,132)
     - WNS -1.37 ns with ideal clocks, top only
     -
   * - placement
     - 43,132 (38,064)
     - setup +1.27 ns
     - standard cells about 25% of the free area
   * - clock tree
     - 45,843
     - setup +2.21, hold +0.10 ns
     - 1,858 clock buffers
   * - global route
     -
     - setup +1.98, hold -0.22 ns before repair
     - overflow 14
   * - detailed route
     - 49,748
     - setup +2.22, hold +0.13 ns
     - 0 DRC markers, 1,364 antenna diodes

The sign-off command's timing and layout groups then passed 14 of 15. ``slack`` failed with ``min_period/func/slow`` at -0.149 ns on the partitions' ``clk_smp`` pins: the partition's slow view gave a minimum period of 7.292 ns. The views had been written from constraints that kept the uncertainty and derates, which the top applies again to every arc of a view. Written without them, the view's minimum period is 5.80 ns, and the timing group passes.

.. code-block:: text

   PASS  slack        timed by the project's Liberty views as given, not flat: wce_position
   figures: setup_slack_ns=0.75453 hold_slack_ns=0.13075 timed_endpoints=27589

The acquisition trees came out at about 3.4 ns against the plan's 4.5 ns, so hclk was built at about 2.1 ns rather than 3.5 ns, and the test_clk trunk (1.19 ns to the hclk mux) lines it up with them in shift. The half-phase register has a chain of six delay cells against the root-clocked counter (review finding R12), with hold +0.68 ns at the fast corner.

Open after this run: a global-route overflow of 14 at the mouth of the channel between positions 1 and 2, where the configuration buses run; power and IR drop without the partitions' own power; the stricter antenna deck was not run.
