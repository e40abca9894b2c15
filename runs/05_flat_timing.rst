Flat timing and clock arrival
=============================

``make flat-timing`` and ``make clock-report`` link the four routed partitions into the routed top, each with its own parasitics, and time the whole design in both modes at the slow and fast corners. The figures below rest on ``build/wce_top/5_route.odb`` and ``build/wce_position/6_final.odb`` of the run recorded in "Top through routing".

.. list-table::
   :header-rows: 1

   * - mode and corner
     - register setup WNS (ns)
     - register hold WNS (ns)
     - verdict
   * - func, slow
     - 0.612
     - 0.347
     - PASS
   * - func, fast
     - 4.242
     - 0.108
     - PASS
   * - shift, slow
     - 18.612
     - 0.346
     - PASS
   * - shift, fast
     - 30.732
     - 0.028
     - PASS

The crossing bounds of the top end at partition pins, which are not endpoints once the partitions are linked, so the flat run adds them as the sum of the two levels' shares (7.0 and 14.0 ns). Port paths are judged from the top's own timing on the partition's view, since flat the mean clock arrival that the port budgets count from would take in the partitions' registers too.

.. list-table::
   :header-rows: 1

   * - clock
     - func slow: insertion / skew (ns)
     - func fast
     - shift slow
     - shift fast
   * - clk_smp
     - 3.60 / 0.28
     - 1.51 / 0.09
     - 3.61 / 0.28
     - 1.52 / 0.09
   * - clk_half
     - 3.42 / 0.09
     - 1.53 / 0.07
     - 3.30 / 0.09
     - 1.47 / 0.07
   * - clk_qtr
     - 3.57 / 0.17
     - 1.55 / 0.06
     - 3.44 / 0.17
     - 1.50 / 0.06
   * - hclk
     - 2.19 / 0.08
     - 0.90 / 0.04
     - 3.21 / 0.08
     - 1.33 / 0.04

Every insertion delay is within the 5.1 ns limit and every skew within 0.6 ns. The arrival table at inter-domain registers has about 5,700 rows a case, and no synchronous pair differs by more than 0.6 ns. The widest at the slow corner is ``u_west.smp_data[107]`` on clk_smp at 3.255 ns against ``u_fit.u_solve.product[46]`` on clk_qtr at 3.569 ns. The hclk crossings are listed without a limit, the widest 1.44 ns apart.

Weak points: skew between registers joined by a path is taken from the 20 worst setup and 20 worst hold paths to each endpoint, not from every pair. The typical corner was not run. The flow's own database carries cut resistances a tenth of the technology LEF's, which the platform's RC script sets, so the flow's own SPEF and the partition's views under-count via resistance; the flat extraction and the sign-off command use the LEF's values.
