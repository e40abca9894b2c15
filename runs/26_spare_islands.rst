Spare islands and revision cells
================================

Release 2.1 adds spare islands to both levels and eight revision cells to the top (the specification's section on spare cells). These runs built the layouts with them from the release 2.0 flow, in a build folder of their own, and judged them with the spare report, the flow's clock report and flat timing, and the sign-off command. The partition reached its targets at once. The top needed two changes, and its share of spare cells stays over the plan's 3%.

First layouts (commit 886b479)
-------------------------------

The first islands took the flop domains that held at least 15%, then 40%, of the registers within the grid pitch at the first global placement. At the top an island of the west strip got a clk_qtr flop, because some clk_qtr registers lay there at that placement and moved east afterwards. The flop stayed alone in the strip, and its clock came 0.26 ns before the rest of clk_qtr:

.. code-block:: text

   clk_qtr: 3188 register (51 of them spare) and 5 memory clock pins
     insertion delay  min 3.484  mean 3.625  max 3.770 ns  (limit 5.1)  pass
       earliest spare_top_60_sdfrbpq_1_clk_qtr/CLK, latest u_resets.u_qtr_sync.stage2$_DFF_PP0_/CLK
   test_clk: 20521 register (193 of them spare) and 30 memory clock pins
     skew, latest minus earliest  0.574 ns  (limit 0.6)  pass

An island now takes the domain of most of the 24 registers nearest to it, and a second domain that holds 30% of them (commit a39ecc8). The west strip's islands then carry clk_smp flops.

The partition's first islands were placed to cover only the cells that stood at the first global placement. The port buffers come later, and one of them stood 365 um from the nearest island. The places to cover now include the signal pins and every row outside hard blockages.

At the top, covering every row within 195 um takes 73 islands. Covering only the placed cells, the pins of the level and of its blocks and the rows of the middle channel took 54 and then 67 islands (2.78% and 3.40% of the top's cells), but cells that repair put later into empty rows, such as ``rebuffer9473`` at the north edge, stood up to 585 um from an island. So the row coverage stays, and the share is 3.6%.

Figures
-------

Layouts of commit a39ecc8 (partition from the same folder), before and after the spares. Release 2.0 is run 25.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - with spares
   * - partition setup / hold, sign-off command
     - +0.330 / +0.096 ns
     - +0.342 / +0.098 ns
   * - top setup / hold, sign-off command
     - +1.244 / +0.047 ns
     - +0.863 / +0.141 ns
   * - flat setup, func, slow
     - +0.247 ns
     - +0.039 ns (``u_position2/u_ring_control.rings_frozen`` into ``u_ring2.u_mem/B_REN``)
   * - flat hold between registers, shift, fast
     - +0.068 ns
     - +0.052 ns
   * - partition utilization after routing
     - 52.2%
     - 52.94%, spares 6,984 um2 (0.58 point), 26 islands
   * - top spare cells
     - 
     - 1,765 of 48,925 (3.61%), 73 islands, largest distance 192.8 um
   * - clk_half against clk_smp at crossing registers, func, slow / fast
     - 0.541 / 0.283 ns
     - 0.145 / 0.098 ns
   * - test_clk skew in shift, slow
     - 0.47 ns
     - 0.48 ns
   * - hclk insertion, func, slow
     - 2.03 ns
     - 3.41 ns

The top's setup figure fell by 0.38 ns and its flat setup by 0.21 ns, both still met. The hclk tree grew by 1.4 ns, within its 3.5 ns budget: islands 31 and 32 in the middle channel took hclk flops, since few registers stood near them at the first placement, and their scan neighbours drew the synchronizer ``u_ring.g_ack_sync[2]`` into the channel (``q`` at x = 434 um) and the west strip (``stage1`` at x = 23 um), so the hclk tree reaches across the die to them. Giving islands with few registers near them a clk_smp flop was tried on a later layout, but that layout was given up for the reason in the record "Crossing pair and test_clk skew", so the flop domains stay as they are.

The partition's sign-off run failed only on the record check (power 19.52 mW against 18.97 recorded). The top's run failed the design check on a synthesis switch in the revision cell wrapper, which was removed without a change to the netlist (commit 4901359), and the record check, and its drc, lvs, power, ir and levels checks could not run, because the partition's run had been given an output folder of its own.
