First synthesis and the lane count
==================================

Both levels were synthesized at the slow corner from the first complete RTL, the partition alone and the top with the partition as a black box. The fit was synthesized alone at each lane count.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - plan
   * - ``wce_position``
     - 19,233 (18,430 without buffers)
     - 3,835
     - 16,000
   * - ``wce_top`` without the fit
     - 8,453
     - 2,605
     -
   * - fit, 1 lane
     - 23,525
     - 2,341
     -
   * - fit, 2 lanes
     - 26,194
     - 2,339
     -
   * - fit, 3 lanes
     - 28,727
     - 2,341
     -
   * - ``wce_top`` with the fit at 2 lanes, as the flow synthesizes it
     - 37,827
     - 4,919
     - 16,000

``FIT_LANES`` is 2. One lane would bring the top's own count nearest 16,000, but it takes 128 clk_qtr cycles a segment against the specification's limit of 64, so two lanes is the nearest count that meets the throughput. The unit bench measured 128.00, 64.00 and 43.00 cycles a segment at one, two and three lanes.

Neither level is near its planned size, and neither was padded or cut. In the partition the lead delay line and its base history, added by review case S1, take about 3,800 cells, and registers are 56% of the cell area. In the top about 21,000 of the fit's cells do not depend on the lane count: the 28-bit shared multiplier, the divider, the copies of the measurement words that travel with a segment, and the boundary corrections of the lag sums. The corrected planned sizes are 20,000 cells for the partition and 38,000 for the top's own logic. Both stay within the specification's size bar (1.5 times the 32,000 cells of each limits file).

At the slow corner the partition met clk_smp and clk_half with about 1 ns to spare when synthesized against 5.5 and 11 ns, and the fit met clk_qtr with 4.3 ns.
