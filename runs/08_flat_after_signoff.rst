Flat timing after sign-off
==========================

``make flat-timing`` and ``make clock-report`` were run again on the layouts that passed the sign-off command, the partition rebuilt with the lead line's clock gate opened in reset (``6_final.odb`` of 00:59, sha256 62338b81) and the top at commit 6e0c422 (``6_final.odb`` of 02:21, sha256 0f6eec7e). The top's layout had been rebuilt since run 5 on the partition's rewritten views and the reset changes, and three figures now miss.

.. code-block:: text

   flat_timing func slow: FAIL registers setup WNS 0.567 TNS 0.000, hold WNS 0.393 TNS 0.000 ns; ports on the view setup -0.215, hold 0.403 ns
   flat_timing func fast: PASS registers setup WNS 4.369 TNS 0.000, hold WNS 0.109 TNS 0.000 ns; ports on the view setup 2.668, hold 0.141 ns
   flat_timing shift slow: PASS registers setup WNS 18.771 TNS 0.000, hold WNS 0.238 TNS 0.000 ns; ports on the view setup 16.546, hold 0.286 ns
   flat_timing shift fast: FAIL registers setup WNS 31.131 TNS 0.000, hold WNS -0.021 TNS -0.081 ns; ports on the view setup 20.613, hold 0.073 ns
   -0.021  u_regs.g_position[1].corr2[29]$_DFF_PP0_/Q -> u_position1/u_config.gain[45]$_DFFE_PP0P_/D
   clk_smp: skew of registers joined by a path  0.602 ns  (limit 0.6)  FAIL
     scan_exit_2/CLK -> u_position3/u_packer.sample_in[1]$_DFF_PP0_/CLK

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - this run
   * - register hold, shift, fast (ns)
     - +0.028
     - -0.021
   * - port setup on the view, func, slow (ns)
     - +0.505
     - -0.215
   * - clk_smp skew of joined registers, func, slow (ns)
     - 0.28
     - 0.602
   * - clk_smp insertion delay, func, slow (ns)
     - 3.60
     - 3.77

The hold miss is a shift path from an hclk register of the top into a partition's configuration copy; in shift both ends take test_clk, through the short hclk tree at the top and the acquisition tree inside the partition. The top's own repair sees the partition only through its view, whose hold arcs cover about a third of its pins, so it left this path 21 ps short. A delay cell on those four top nets, as an ECO on the routed top, is the fix that follows. The skew is one scan end register that the tree placed at a late leaf, 3.765 ns against the partition register's 3.16 ns. The port setup figure comes from the flow's extraction of the top on the partition's view and disagrees with the sign-off command, which times the same layout and the same ports at +0.134 ns; the difference was not traced in this session. None of the three was fixed, and they stand in ``signoff/pending``.

The divider simulation, the four-state reset check, the floorplan check and the scan shift of both levels' final netlists passed on these layouts.
