Partition through routing
=========================

``wce_position`` was taken from placement through the clock tree, routing, GDS and timing views at 1,605.12 x 780.00 um. The whole flow runs in about 40 s on eight threads.

Placement first showed a 36-deep chain of 681 buffers on ``scan_en`` from timing-driven placement, and the reset fan-out was chained the same way. Both now get buffer trees of four levels before the clock tree. The partition's shift constraints first used one ``test_clk`` with the 0.40 ns hold allowance of review case S3 on every path, which cost about 7,000 hold buffers and brought setup to +0.04 ns. With one clock on each clock pin and the allowance only between them, hold repair took about 900 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after routing
     - 24,234 (21,005 without buffers), 450,372 um2
   * - utilization
     - 52.0%
   * - clock tree, slow corner
     - clk_smp 0.91 to 1.08 ns, clk_half 1.47 to 1.71 ns, within the 2.0 ns budget
   * - global route overflow
     - 0
   * - router DRC markers
     - 0

The sign-off command was run with ``--only timing,layout`` on the routed partition. Thirteen of fifteen groups passed. Power and ir did not run, because the configuration lacked the two memories of the rest of the design that the bench needs, which were then added.

.. code-block:: text

   setup_slack_ns 0.833001     hold_slack_ns 0.088983 (shift, fast)
   clock_latency_ns 1.619      clock_skew_ns 0.0877
   port_skew_ns 0.0384         clock_slew_ps 52.7
   router_violations 0         utilisation_pct 51.99

The routed netlist was proved equal to the RTL in 13 s, and the same check failed on a copy with one NAND gate changed into a NOR.
