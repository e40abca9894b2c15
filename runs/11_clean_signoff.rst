Whole sign-off from a clean checkout
====================================

``make signoff`` was run once in a fresh worktree of commit 8168cc3 with an empty ``build/``, at 8 threads. It built both levels to GDS and views, ran the sign-off command on each level with ``--record``, and then the project's own checks, the clock-arrival tables and the hand-off views. It ended with no failed step after 35 minutes.

.. code-block:: text

   SIGNOFF PASS wce_position: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   check_floorplan: PASS (6 checks)
   check_floorplan: PASS (3 checks)
   divider_sim: PASS (four-state simulator and Verilator)
   reset_xcheck: PASS (control outputs known and STATUS bit 0 set after the resets)
   scan_shift: PASS (wce_position, build/wce_position/6_final.v, chain lengths as in build/wce_position/reports/scan_chains.rpt)
   scan_shift: PASS (wce_top, build/wce_top/6_final.v, chain lengths as in build/wce_top/reports/scan_chains.rpt)
   flat_timing func slow: PASS registers setup WNS 0.495 TNS 0.000, hold WNS 0.334 TNS 0.000 ns; ports on the view setup 1.852, hold 0.447 ns
   flat_timing func fast: PASS registers setup WNS 4.242 TNS 0.000, hold WNS 0.104 TNS 0.000 ns; ports on the view setup 2.860, hold 0.131 ns
   flat_timing shift slow: PASS registers setup WNS 21.338 TNS 0.000, hold WNS 0.354 TNS 0.000 ns; ports on the view setup 16.404, hold 0.339 ns
   flat_timing shift fast: PASS registers setup WNS 31.912 TNS 0.000, hold WNS 0.136 TNS 0.000 ns; ports on the view setup 20.576, hold 0.042 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.60/0.47/0.35, clk_half 3.60/0.30/0.26, clk_qtr 3.42/0.12/0.12, hclk 3.11/0.23/0.16 ns
   clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.60/0.47/0.33, test_clk_half 3.46/0.30/0.26, test_clk_qtr 3.29/0.12/0.12, test_clk_hclk 3.39/0.23/0.16, test_clk 3.60/0.47/0.33 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``wce_position``
     - ``wce_top``
   * - setup slack, worst of modes and corners (ns)
     - +0.581
     - +1.873
   * - hold slack (ns)
     - +0.097
     - +0.128
   * - die (um)
     - 1,603.2 x 778.68
     - 2,573.28 x 3,315.06
   * - die area, against its goal (um2)
     - 1,248,400 of 1,260,000
     - 8,530,600 of 8,600,000
   * - cell area (um2)
     - 450,090
     - 704,470
   * - synthesized cells
     - 19,274
     - 34,923
   * - power, workload run in func at the typical corner (mW)
     - 16.55
     - 83.75, the partitions counted from their own run
   * - static IR drop, worst rail
     - 0.043% (VSS), limit 1.5%
     - 0.107% (VDD), limit 1.0%
   * - global routing overflow, detailed routing violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.6%, 99.6%
     - 99.5%, 99.0%
   * - mutants caught, all and control draws
     - 30 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - bench_fit_cycles_per_segment (goal at most 128)
     - 128
     - 128

The DRC deck that the sign-off command runs was the kit's main rules; the extra rules and density were not part of it (``[decks] extra_rules = false`` at the top, and density "was not checked" at both levels). The surviving mutants are those of run 8 and the README: at the partition the lost reset on ``u_selector.seg_last``, which no top port shows, and at the top three lost resets overwritten before they are read and one equivalent term.

The partition's layout was the same as in run 10, and the top's differed only by the chain end registers' clock connections, which now keep within 100 um. The hand-off views were written from these layouts, and each hand-off constraint file read back to the project's own constraints. The clock-arrival tables in ``doc/clock_arrival/`` and ``runs/signoff.csv`` come from this run (the tables' widest pairs regenerated with the root registers left out, as the clock report lists them), and the comparison of the flow's timing with the sign-off command's in the table "Flow timing against the sign-off command" was made on its layouts and its sign-off reports.
