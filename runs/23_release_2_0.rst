Release 2.0 from a clean checkout
=================================

Whole sign-off
--------------

``make signoff`` was run once in a fresh worktree of commit 636509f with an empty ``build/``, at 8 threads. It took 82 minutes. Both levels gave SIGNOFF PASS, and every project check passed but one, so the target ended with exit 2:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset_powerup: PASS (24 random start states of build/wce_top/6_final.v, resets low from the start)
   scan_shift: PASS (wce_top, build/wce_top/6_final.v, chain lengths as in build/wce_top/reports/scan_chains.rpt)
   flat_timing func slow: PASS registers setup WNS 0.247 TNS 0.000, hold WNS 0.365 TNS 0.000 ns; ports on the view setup 1.189, hold 0.305 ns
   flat_timing shift fast: PASS registers setup WNS 31.453 TNS 0.000, hold WNS 0.058 TNS 0.000 ns; ports on the view setup 20.177, hold 0.055 ns
   clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.59/0.27/0.14, test_clk_half 3.58/0.38/0.23, test_clk_qtr 3.39/0.11/0.09, test_clk_hclk 3.79/0.11/0.09, test_clk 3.79/0.59/0.47 ns, 5816 inter-domain rows
   (with the fill) clock_report shift slow: FAIL skew within test_clk
   antenna_strict: PASS (no marker in 31 rules)
   failed: flat-timing-fill

The divider and four-state reset simulations, the unit testbench of the ``trig`` output register, both floorplan checks, scan shift at both levels, the equivalence of both routed netlists to the RTL, the clock-arrival tables and the hand-off views passed too. This was the first recording of the new configurations, so the run added their rows to ``runs/signoff.csv``, which left one tracked file changed in the hand-off manifest and in the note of the clock-arrival tables. The rows are committed with this record. The final DEFs (partition ``2677b82c8d5f54c1``, top ``0071fcacd392553b``) are those of run 22 to the byte, so the figures of that record hold for this run.

The miss
--------

With the GDS's fill added to the extraction as grounded metal, the skew of ``test_clk`` over every sink in shift at the slow corner reads 0.600 ns and fails the 0.6 ns limit:

.. code-block:: text

   test_clk: 20328 register and 30 memory clock pins
     insertion delay  min 3.240  mean 3.532  max 3.840 ns  (limit 5.1)  pass
       earliest u_resets.u_half_sync.stage1$_DFF_PP0_/CLK, latest u_ring.g_ack_sync[2].u_ack_sync.stage1$_DFF_P_/CLK
     skew, latest minus earliest  0.600 ns  (limit 0.6)  FAIL

Without the fill, as the sign-off command extracts, the same skew is 0.59 ns. The latest sinks are the hclk registers. The hclk tree came out 3.68 to 3.76 ns deep at the tree step (2.99 to 3.10 ns in release 1.2), so in shift the hclk registers see ``test_clk`` about 0.8 ns after the mean of the acquisition registers, and the trunk, which can only be made longer, has no buffer to give back. The earliest sinks are the top's clk_half reset synchronizers beside the clock root. A trial that moved early clk_half registers to later leaf nets in the ECO stage found nothing to move, since on the top's own registers they are only 0.09 ns before the mean: the spread that the flat report sees comes from the partitions' registers, which the top's session sees only through their views. The trial was set aside, and the miss stands in ``signoff/pending``.

A second trial lengthened the ``test_clk`` trunk to the hclk mux from four stages to six (``trunk_stages`` in ``flow/wce_top/clock_tree.tcl``), in a build folder of its own from the same commit. The tree builder then made the hclk tree shorter, and the flow's clock report gave these figures at the slow corner. Setup slack in the flow stayed +1.128 ns and hold +0.076 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - four stages (run 23)
     - six stages (trial)
   * - hclk tree at the tree step
     - 3.68 to 3.76 ns
     - 3.44 to 3.51 ns
   * - hclk insertion delay, func
     - 3.71 ns
     - 3.41 ns
   * - test_clk skew in shift, without the fill
     - 0.59 ns
     - 0.47 ns
   * - test_clk skew in shift, with the fill
     - 0.600 ns, FAIL
     - 0.48 ns

The trial was not taken through the sign-off command or the other project checks, so the change is not in the committed flow. It is the next fix to make, followed by a whole run from a clean checkout.

Release runs
------------

``signoff run --release`` at both levels, on the layouts of this run and with its recorded rows, each into a folder of its own at 6 threads side by side, passed:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wce_top_160: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared the run's main figures with the rows that this run recorded (16 items at each level). The release runs judge the sign-off command's own checks, so they do not see the miss of the project's clock report with the fill.

Not run
-------

The kit's full DRC deck with the extra rules, and the timing agreement of the flow with the sign-off command (``make timing-agreement``), were not run on the layouts of release 2.0.
