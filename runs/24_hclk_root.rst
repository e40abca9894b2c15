hclk root at the east edge
==========================

The clean run of release 2.0 (run 23) missed one project check: with the GDS's fill in the extraction, ``test_clk`` skew in shift at the slow corner read 0.600 ns against the 0.6 ns limit. The latest sinks were the hclk registers, and the hclk tree was 3.68 to 3.76 ns deep at the tree step, against 2.99 to 3.10 ns in release 1.2 and a budget of 3.5 ns.

Cause
-----

``make clock-tree-levels`` lists the hclk tree below the hclk mux one level at a time, with the late rising arrival at the cells' inputs and their places. Release 1.2 was rebuilt for the comparison from commit 64e5f9d (``make signoff`` up to the ECO's layout), and its databases came out byte for byte as recorded in run 18 (ECO top ``c2da8cd8d67eb586``, release 1.1 top ``2f7f32ed5e3d2d47``). On every layout the tree starts with a chain of single inverters that runs east along the channel between ``u_position1`` and ``u_position2``, and it branches only at x = 1,840 um:

.. code-block:: text

   run 23 flow, four trunk stages
   level  0:   1 nets,   1 cells,   0 other sinks, arrival 0.816 to 0.816 ns, x 175 to 175 um, 1 sg13g2_inv_2
   level  2:   1 nets,   1 cells,   0 other sinks, arrival 1.053 to 1.053 ns, x 447 to 447 um, 1 sg13g2_inv_16
   level 12:   1 nets,   1 cells,   0 other sinks, arrival 1.798 to 1.798 ns, x 1838 to 1838 um, 1 sg13g2_inv_8
   level 13:   1 nets,   3 cells,   0 other sinks, arrival 11.874 to 11.875 ns, x 1846 to 1853 um, 3 sg13g2_buf_8

The mux itself stood at x = 32.6 um, at the west edge beside ``clk_smp``, in both releases. The floorplan places it in a row beside the hclk pin, but it took the first row segment at the pin's height, and the partitions and memories cut that row into segments. The first segment is the 30 um strip west of the partitions. hclk therefore crossed the die from its pin at the east edge to the mux (0.43 ns at the mux input on the six-stage trial, with a 0.48 ns slew), and the tree builder carried it back east through the chain. The ``test_clk`` trunk, meant to run east along the channel to the mux, ran 22 um from the ``test_clk`` pin. Its buffers only added delay.

The chain is the stage that grew. It took 0.82 ns in release 1.2 (14 inverters of drive 8) and 1.06 ns in run 23 (13 inverters, of drive 2 at the mux, then 16 and 4 in turn). The tree builder sized it either way depending on the trunk, and not in step with the trunk's length. Layouts that differed only in ``trunk_stages`` gave these figures at the tree step:

.. list-table::
   :header-rows: 1

   * - trunk stages
     - ``test_clk`` at the hclk mux
     - chain sizing
     - hclk at its registers
   * - 4 (run 23)
     - 0.521 ns
     - drive 2, then 16 and 4
     - 3.68 to 3.76 ns
   * - 6 (trial of run 23)
     - 0.709 ns
     - drive 4, then 8
     - 3.44 to 3.51 ns
   * - 8
     - 0.899 ns
     - drive 2, then 16 and 4
     - 3.68 to 3.76 ns
   * - 10
     - 1.091 ns
     - drive 4, then 8
     - 3.42 to 3.51 ns

So a longer trunk did not make the hclk tree shorter as such. Six stages happened to give the faster sizing of the chain. The part of the tree below the chain also took longer than in release 1.2 (1.81 to 1.85 ns against 1.39 ns over the same 17 levels, with buffers where release 1.2 had inverters). The tree builder's reports do not say why. Two further trials on the west mux were set aside. Sizing the chain in the clock tree script made the result independent of the trunk, but the flow's clock report still gave 3.54 ns of hclk insertion with the fill. Dropping two or four inverters from the chain cut 0.07 and 0.13 ns from the ``test_clk`` gap, and it raised the hold buffers of the shift repair from 87 to 115 and 206.

Fix
---

The mux now goes into the row segment nearest the hclk pin's edge (``flow/wce_top/pins.tcl``), at x = 2,338 um. The chain is gone, and the trunk runs along the channel to the mux, as the clock plan has it. hclk at its registers fell to 1.78 to 1.92 ns at the tree step. The hclk tree is now shorter than the acquisition trees by more than the trunk takes, so the clock tree script adds one buffer beside the mux, and the ECO stage four more, until the two means meet in shift.

That move also made the clk_smp tree faster (the mean of the top's clk_smp registers at the tree step fell from 3.64 to 3.28 ns), but the two chain entry registers at the south end (``scan_entry_6`` and ``scan_entry_7``) could not follow. Their only branch point within the 100 um reach was their own leaf, a buffer of drive 1 fed over 220 um, so they stayed at 3.46 ns against a target of 3.28 ns. They became the latest clk_smp sinks, and clk_smp skew rose to 0.47 ns. The reach limit was set by a buffer of the smallest drive, so a branch buffer of drive 8 or 16 may now serve a chain end register up to 250 um away, in the clock tree script and in the ECO stage. Both registers now hang on the drive 8 buffer of their branch at 3.30 to 3.31 ns.

Flow clock report, slow corner, on each layout (``make clock-report``, and with the fill ``make flat-timing-fill``), in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - six stages
     - mux at the east
     - and the reach
   * - hclk insertion, func, without / with the fill
     - 3.71 / not in its record
     - 3.41 / 3.50
     - 2.04 / 2.06
     - 2.03 / 2.05
   * - clk_smp skew, func, without / with the fill
     - 0.27 / not in its record
     - 0.27 / 0.25
     - 0.47 / 0.50
     - 0.33 / 0.33
   * - test_clk skew, shift, without / with the fill
     - 0.59 / 0.600
     - 0.47 / 0.48
     - 0.50 / 0.55
     - 0.47 / 0.49
   * - flow setup / hold after the ECO stage
     - +1.128 / +0.076
     - +1.128 / +0.076
     - +1.439 / +0.080
     - +1.366 / +0.072

The last column is the layout of run 25 (top DEF ``ba8bb530137190d4``), which the clean run of the fix rebuilt to the byte. The earliest ``test_clk`` sinks are now the memory clock pins of ``u_bank3``, and the latest the partitions' clk_half registers. The pending row of the fill clock report was removed with the fix, and run 25 passed that check. The fix widened one figure: clk_half against clk_smp at the crossing registers of ``u_position0`` went from 0.30 to 0.54 ns (limit 0.6 ns, plan 0.45 ns), which the record "Release 2.0 signed off" lists.
