Crossing pair and test_clk skew
===============================

At release 2.0, clk_half arrived 0.541 ns after clk_smp at the crossing registers of ``u_position0`` (func, slow), within the 0.6 ns limit but over the plan's 0.45 ns, against 0.297 ns in run 23. Release 2.1 must bring the pair within 0.45 ns and keep test_clk skew in shift as at release 2.0 or better.

Which tree moved
----------------

Run 23's top was rebuilt at commit 35c9e55 with release 2.0's partition, and its stages through the tree came out byte for byte as in run 23. The partition's own trees are the same in both (clk_smp pin to registers 1.02 ns, clk_half 1.79 ns, slow), so the gap at its registers follows from the two pin arrivals alone. Flat, extracted, no derates, slow corner:

.. list-table::
   :header-rows: 1

   * - ``u_position0``
     - run 23
     - release 2.0
   * - clk_smp pin / clk_half pin
     - 2.452 / 1.837 ns
     - 2.023 / 1.706 ns
   * - clk_half registers after clk_smp registers, mean
     - +0.156 ns
     - +0.455 ns

The clk_smp branch moved: its pins came 0.34 to 0.43 ns earlier, those of clk_half only 0.13 to 0.17 ns. The tree builder hangs all four clk_half pins on one branch that leaves its trunk only at the split towards the top's clk_half registers, 700 to 900 um east of the root mux, and runs back west along the middle channel to the pins beside the mux. In run 23 it padded that branch in the west strip with drive 8 and 16 buffers (0.88 ns there). In release 2.0 the padding is gone, and the out-and-back alone costs 0.75 ns, so the pins land about 0.35 ns late against clk_smp. The whole set of acquisition trees came out about 0.3 ns earlier once the hclk mux moved east (run 24); that the builder's lower target follows from that move is an inference, which its reports do not confirm.

The layouts with spares (record "Spare islands and revision cells", commit a39ecc8) keep the out-and-back, but the builder padded the branch again (buf_8 stages from x = 29 to 34 um, the pins at 2.25 ns against clk_smp at 2.79 ns), and the pair reads 0.145 ns (slow) and 0.098 ns (fast).

A fix at the cause, tried and not kept
--------------------------------------

The clock tree script was given a step that feeds the partitions' clk_half branch beside the half mux, removes the detour and adds buf_8 stages at the branch's head until the partitions' clk_half registers meet their clk_smp registers, then pads the top's own sinks on the branch back to their arrival. On release 2.0's partition it brought the pair from 0.541 to 0.241 ns (slow) and from 0.283 to 0.138 ns (fast), with test_clk skew in shift at 0.43 ns.

With the spares it did not hold. The flow's clock report, slow corner:

.. list-table::
   :header-rows: 1

   * - layout
     - crossing pair, func
     - test_clk skew, shift
     - clk_smp skew, func
   * - commit a39ecc8, tree as built
     - 0.145 ns
     - 0.48 ns
     - 0.21 ns
   * - a39ecc8 with the fix and the revision pairs beside their read gate
     - 0.384 ns
     - 0.668 ns, FAIL
     - 0.50 ns
   * - the revision pairs beside their read gate, tree as built
     - 0.469 ns
     - 0.739 ns, FAIL
     - 0.49 ns

On the second layout the trunk to the top's clk_half registers lost the detour's load and reached them about 0.2 ns earlier (``u_writer0`` at 3.43 ns in shift), while the chain end registers stayed about 0.4 ns after the clk_smp mean (``scan_entry_5`` at 4.08 ns against 3.69 ns). The third layout differs from the first only in where the eight revision pairs stand, and its trees came out different throughout: the latest test_clk sinks were hclk registers at 4.095 ns and the earliest a partition's clk_half register at 3.356 ns. A further try, with channel islands taking clk_smp flops and buffers added in shift ahead of the acquisition muxes, was stopped at the tree step: each buffer moved the acquisition registers' mean by 7 ps only, against a gap of -0.42 ns.

The flow of commit a39ecc8 is kept, with the revision pairs where the placer puts them, and its layouts are the ones that release 2.1 rebuilds. The pair meets the plan's 0.45 ns there, but it rests on the tree builder's padding of the detour and not on a fix at its cause, and the chain end registers remain the latest clk_smp sinks. Both are listed as open.
