Speed grade of 160 MS/s
=======================

Release 2.0 re-closes the block at clk_smp 6.25 ns, clk_half 12.5 ns and clk_qtr 25 ns. The sources came first: release 1.2's two-cycle ``trig`` pulse, until then a patch applied by the functional ECO, went into ``rtl/`` and ``tb/``, ID became 0x5743_4503, and the bench's default clk_smp became 6.249 ns (commit 9516c37). The bench passed all twelve runs at 6.249 ns on that RTL, and ``tests/scripts/bench_id_bad_input.sh`` saw it fail on a copy with the ID of release 1.2 (``ERROR 702.933 ns: ID reads 57434502``). The bench has not changed since.

The constraints then took the new periods, 3% setup uncertainty on each acquisition clock, scan port budgets of 2.5 ns, and hclk crossing bounds derived again from 6.25 and 12.5 ns (commit b4a896d). All builds below ran at 8 threads.

RTL left as in release 1.2
--------------------------

By its slack at 7.143 ns, the partition's worst path of release 1.2, ``u_config.gain[15]`` into ``u_correction.product_high[23]`` (+0.58 ns), would miss 6.25 ns by about 0.3 ns before repair, and the fit's shared multiplier, divider and CORDIC lose 3.6 ns of clk_qtr period. Synthesis alone agreed in direction: its estimate was -1.45 ns on the partition's energy accumulator and -1.75 ns on the fit's CORDIC (``u_fit.u_roots.rotation[3]`` into ``u_fit.u_roots.x[25]``). Placement did not. With the flow's buffering and sizing, and the partition in its final outline, the first builds read:

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup / hold (ns)
     - top setup / hold (ns)
   * - placement, ideal clocks
     - +0.132
     - +0.773
   * - clock tree
     - +0.288 / +0.101
     - +0.858 / +0.100
   * - routed, after the ECO stage
     - +0.326 / +0.128
     - +1.111 / +0.103
   * - sign-off command, every mode and corner
     - +0.330 / +0.096
     - +1.123 / +0.044

Global routing ended with no overflow at both levels, and detailed routing with no violation. The worst setup path of the partition at sign-off is still in the correction multiplier. Since both levels close with margin, neither datapath was restructured. That keeps the mutant draw of release 1.2 (design review, G1): the coverage and mutant checks at both levels passed with the same four survivors at the top and the same one at the partition.

Outline and pins
----------------

The first synthesis at 6.25 ns was 619 um2 larger (336,221 against 335,602 um2), and the partition, whose width followed from the synthesized area, came out 1,605.12 um wide, four sites more than release 1.2. The top's floorplan then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_clocks.count\[0\]$_SDFF_PP0_/VDD at location (54.772um, 1648.571um).
   [WARNING PSM-9098] Cut off from the main part of net VDD: 3 part(s) with 3 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the partition back at 1,603.2 um the error stayed. The pin placer had put ``clk_smp`` at y = 1,648 um instead of 1,665.3 um, in a row that the halo of ``u_position2`` cuts at x = 40 um, and the divider's cells placed beside the pin ran past the row's end onto no rail. Both were fixed by keeping what release 1.2 had (design review, G7 and G8): the partition's core is fixed at 3,298 sites, with the predicted utilization in its die report (53.1% before routing, 52.2% of cells and memories after), and every signal pin of the top is placed from a table that ``scripts/pin_table.py`` wrote from the final DEF of release 1.2 (352 pins). The top's die is 2,573.28 by 3,315.06 um again.

Clock tree script
-----------------

The next top build stopped in its clock tree stage with ``dbInst_getName: the object was destroyed`` (``flow/wce_top/clock_tree.tcl``, line 90). The loop that moves the divider registers to the clk_smp root walked the block's instance list and destroyed, on the way, a leaf buffer left without loads. The new tree happened to place that buffer after the registers in the list. The registers are now listed first and moved afterwards.

A database from a stopped stage
-------------------------------

One sign-off run of the partition failed hold in shift:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.95005 ns (at least 0), rd_req to u_bridge.u_req_sync.stage1$_DFF_PP0_/D; 11 of 7669 endpoints miss, by 8.199 ns in all

The eleven endpoints are the ring request and address inputs, which the functional constraints leave without a hold check and which only the shift-mode hold repair of the clock tree stage buffers. The database had been written by a clock tree stage that was stopped before that repair, while its content stamp already matched, so make took the stage as done. With the stage run again the repair inserted its 48 hold buffers, and the next sign-off run passed hold in every mode and corner. Note that a stage stopped this way is not redone by make unless its database is removed.

Project checks on these layouts
-------------------------------

.. code-block:: text

   flat_timing func slow: PASS registers setup WNS 0.247 TNS 0.000, hold WNS 0.365 TNS 0.000 ns; ports on the view setup 1.189, hold 0.305 ns
   flat_timing shift fast: PASS registers setup WNS 31.453 TNS 0.000, hold WNS 0.058 TNS 0.000 ns; ports on the view setup 20.177, hold 0.055 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.58/0.27/0.14, clk_half 3.71/0.38/0.25, clk_qtr 3.52/0.11/0.09, hclk 3.71/0.11/0.09 ns, 5842 inter-domain rows
   clock_report shift slow: PASS ... test_clk 3.79/0.59/0.47 ns, 5816 inter-domain rows
   scan_shift: PASS (wce_top, build/wce_top/6_final.v, chain lengths as in build/wce_top/reports/scan_chains.rpt)
   reset_powerup: PASS (24 random start states of build/wce_top/6_final.v, resets low from the start)

The equivalence of both routed netlists to the RTL, ``make check-floorplan`` at both levels, ``make divider-sim``, ``make reset-xcheck`` and ``make trig-pulse`` passed too. The skew of ``test_clk`` over every sink in shift at the slow corner, 0.59 ns, is within 10 ps of the 0.6 ns limit (0.47 ns in release 1.2), and the top's worst hold slack, +0.044 ns, is smaller than release 1.2's +0.128 ns.

The sign-off runs of this record failed only the record check, since ``runs/signoff.csv`` had no row for the new configurations yet, and at the top the levels check, which follows the partition's verdict. The whole run from a clean checkout is the record "Release 2.0 from a clean checkout".
