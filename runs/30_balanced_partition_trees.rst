Balanced partition trees
========================

Run 28 left two misses in ``signoff/pending``: flat timing with the GDS's fill, and the top's share of spare cells. These runs found the cause of the first, fixed it in the partition's clock tree, and then fixed the two clock figures that the fix moved. They ran in build folders of their own at 8 threads, each through both levels' layouts, ``make flat-timing-fill`` (flat timing and the clock report with the fill) and ``make spare-report``.

Run 30: the failing path
------------------------

Commit 7cb5a1b (run 28's layouts) was rebuilt on a new machine. Both DEFs came out byte for byte as in run 28 (partition cae2408d1954153c, top 046a91a2), and flat timing with the fill again read -0.120 ns. The worst path, func, slow, with the fill:

.. code-block:: text

   11.092 ^ u_position1/u_packer.pair_ready$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   12.051 v u_position1/hold4547/X (sg13g2_dlygate4sd3_1)
   12.686 v u_position1/hold4548/X (sg13g2_dlygate4sd3_1)
   14.269 v u_position1/_28254_/X (sg13g2_mux2_1)
   14.925 v u_position1/hold4407/X (sg13g2_dlygate4sd3_1)
   15.570 v u_position1/hold4408/X (sg13g2_dlygate4sd3_1)
   16.219 v u_position1/hold4409/X (sg13g2_dlygate4sd3_1)
   16.220 v u_position1/u_packer.word[54]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   16.807 ^ u_position1/u_packer.word[54]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   -0.120   slack (VIOLATED)

Five delay cells of the partition's hold repair carry 3.2 ns of the 5.1 ns data path. The partition is hardened with both clock pins at zero, and its clk_half tree (3,181 sinks) came out 0.6 ns deeper than its clk_smp tree (689 sinks): 1.53 to 1.78 ns against 0.99 to 1.15 ns at the slow corner. Timed alone, a path from clk_smp into clk_half therefore gains 0.6 ns of setup and needs as much more delay for hold, and the repair added it. The top balances the two clocks at the registers, not at the pins, so it brings clk_half to the pin earlier by about that much (u_position1: clk_smp pin 3.73 ns, clk_half pin 3.03 ns, late arrivals with derates), and flat timing sees the delay cells without the gain. The same difference made the top's tree builder set the two pins apart at release 2.0, where clk_half against clk_smp at the crossing registers read 0.54 ns (record "Crossing pair and test_clk skew").

Run 31: clk_smp delayed at the partition's pin
---------------------------------------------

``flow/wce_position/clock_tree.tcl`` builds the partition's trees as before and then adds sg13g2_buf_8 cells at the clk_smp pin, one at a time while each brings the two trees' mean register arrivals closer. Six went in, and the gap fell from 0.602 to 0.021 ns. The partition's delay cells fell from 1,055 to 857 and its cell area by 2,464 um2. The top now brings the two pins within 0.05 ns of each other (u_position1: 2.19 and 2.17 ns), about 1 ns earlier than before, and its trees came out shallower throughout.

Flat timing with the fill passed, +0.111 ns. The clock report failed one figure: test_clk skew in shift at the slow corner, 0.637 ns against the 0.6 ns limit, between ``scan_entry_6`` (4.271 ns) and a clk_half register of ``u_position3`` (3.634 ns). The chain end registers were aimed at the mean of the west strip's clk_smp registers, 4.134 ns, which now lies 0.2 to 0.4 ns after the partitions' registers that the chain ends feed.

Runs 32 and 33: the chain end registers
---------------------------------------

Run 32 aimed the chain ends at the mean of the top's registers of all three acquisition clocks (4.040 ns), in the tree step and in the ECO stage. ``scan_entry_6`` did not move: the branch point that would bring it there, a buffer of drive 8, stood 253 um away, beyond the 250 um allowed for such a buffer. That bound came from a buffer of drive 1 that broke the 150 ps slew limit over 265 um. Run 33 allows 300 um for drive 8 and 16. It also ties seven gate inputs of each island to the island's tie-high cell, which had no load, so that an island needs three tie-low cells instead of four. With that, every figure passed:

.. list-table::
   :header-rows: 1

   * - figure, with the fill
     - run 30 (run 28's layouts)
     - run 31
     - run 33
   * - flat setup, func, slow
     - -0.120 ns
     - +0.111 ns
     - +0.140 ns
   * - pair_ready into word[54] of u_position1
     - -0.120 ns, five delay cells
     - 
     - +3.072 ns, no delay cell
   * - flat hold between registers, worst
     - +0.092 ns
     - +0.112 ns
     - +0.118 ns
   * - insertion max, slow: clk_smp / hclk
     - 4.74 / 3.80 ns (run 28, no fill)
     - 4.25 / 3.19 ns
     - 3.88 / 3.07 ns
   * - test_clk skew in shift, slow / fast
     - 0.48 ns (run 28, no fill)
     - 0.637 ns, FAIL / 0.19 ns
     - 0.39 / 0.27 ns
   * - clk_half against clk_smp at crossing registers, slow / fast
     - 0.263 / 0.160 ns (run 28, no fill)
     - 
     - 0.102 / 0.142 ns
   * - partition delay cells, utilization
     - 1,055, 52.91 %
     - 857
     - 857, 52.70 %
   * - spare cells, top
     - 1,765 of 49,460 (3.57 %)
     - 1,765
     - 1,692 of 48,616 (3.48 %)

The crossing pair is now met at its cause: with the partition's two trees equally deep, the top no longer has to set the two pins apart, and the widest pair is 0.102 ns. Rerunning run 33 with the ECO stage aimed like the tree step gave the same layouts (DEF sha256 76325f178ba151cf and 6ccaa86b06be4edc), which commit 8693b10 builds.

Tried and not kept
------------------

Run 34 also placed each revision pair beside the cell that drives the ID read path, so that the pairs of 0 bits no longer stand at the west edge. The top's trees changed throughout: the chain ends' target at the tree step rose from 3.85 to 4.99 ns. The run was stopped there and the change dropped, as in record "Crossing pair and test_clk skew".

For the top's share of spares, centres chosen greedily, each covering the most row places still uncovered, replaced the staggered grid at the top. They needed 95 islands with a reach of 180 um and 91 with 195 um, against 73 on the grid, and were dropped. With 73 islands of 23.2 cells on average the share stays at 3.48 %. An island of the plan's mix has 14 gates, four diodes, one or two flops and, under the kit's fanout limit of 8 on 28 or 29 tied inputs, four tie cells, so 3 % of the top's cells would allow at most about 63 islands.

Not run here: the sign-off command, which ran on commit 8693b10 in the clean run (record "Release 2.1 from a clean checkout, second candidate").
