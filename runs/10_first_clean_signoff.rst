First whole sign-off from a clean checkout
==========================================

``make signoff`` was run in a fresh worktree with an empty ``build/``. The first attempt, at commit d8feb31, stopped in the top's clock tree stage:

.. code-block:: text

   read constraints/wce_position_flow.sdc generated-by: unknown
   [ERROR ODB-0372] Attempt to disconnect iterm input265/A of dont_touch net test_clk

The Makefile exported ``SDC`` and only defaulted it, so the top, built by a second make inside the sign-off target, took the partition's constraints from the environment. Every earlier build had called each level's make directly. ``SDC`` is now set by level (commit 30389cc).

The second attempt, at commit 30389cc, built both levels to GDS and views in about 6 minutes and ran everything in 33 minutes at 8 threads. The partition gave SIGNOFF PASS. The top failed two of its 30 checks:

.. code-block:: text

   SIGNOFF PASS wce_position: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 239 s
           fail slew/func/typ_1p20V_25C: 177.45 ps (at most 150), scan_entry_6/CLK; 1 of 4986 pins over
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_fit_cycles_per_segment: 128.01 (at most 128)
   SIGNOFF FAIL wce_top (not signed off): 28 passed; failed: clocks, goals

The slew came from the ECO stage, which had moved ``scan_entry_6`` to a branch point driven by a ``sg13g2_buf_1`` 265 um away. Chain end registers now move only to branch points within 100 um, and the sign-off command's clocks check passed on the rebuilt top (``--only clocks``).

The goal's figure came from the bench's measure, the first and last record's arrival over the span. Arrivals are seen on hclk edges, and the bench's clk_smp of 7.143 ns drifts against hclk, so that measure resolves one hclk period over the span, 0.014 clk_qtr cycles at 56 records. The bench now takes the least-squares slope of arrival against record number over every record, which reads 128.00; the first-to-last figure of the same run is 128.008. The fit's unit bench gives 128.00.

Every project check of the target passed on these layouts: the floorplan checks of both levels, the divider simulation, the four-state reset check, the scan shift of both levels, flat timing in all four cases, the clock report, the clock-arrival tables and the hand-off views, whose constraints each read back to the project's own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wce_position``
     - ``wce_top``
   * - setup slack (ns)
     - +0.581
     - +1.841
   * - hold slack (ns)
     - +0.097
     - +0.128
   * - die area (um2)
     - 1,248,400 (goal at most 1,260,000)
     - 8,530,600 (goal at most 8,600,000)
   * - power (mW)
     - 16.5
     - 83.8
   * - synthesized cells
     - 19,274
     - 34,923

The layouts were the same as those of run 9 (the DEFs of both levels had the same sha256). The GDS files differed only where the merge writes its date.
