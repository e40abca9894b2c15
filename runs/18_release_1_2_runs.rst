Release 1.2 runs
================

Whole sign-off
--------------

The release runs that followed run 17 had not ended when that session stopped, and its build folder was lost with the machine. ``make signoff`` was therefore run once more in a fresh worktree of commit 64e5f9d with an empty ``build/``, at 8 threads, on a new machine with the same tool versions (``tools/README.rst``). It took 62 minutes and ended with no failed step (exit 0):

.. code-block:: text

   SIGNOFF PASS wce_position: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_eco: 31 passed; not applicable: rebuilt, faults, record
   divider_sim: PASS (four-state simulator and Verilator)
   reset_xcheck: PASS (control outputs known, STATUS bit 0 set, and no record or trigger after the resets)
   reset_powerup: PASS (24 random start states of build/wce_top_eco/6_final.v, resets low from the start)
   check_floorplan: PASS (6 checks)        [wce_position]
   check_floorplan: PASS (3 checks)        [wce_top, on the ECO's layout]
   scan: PASS (12 chains of wce_top, 9664 shifts)
   flat_timing func slow: PASS registers setup WNS 0.495 TNS 0.000, hold WNS 0.334 TNS 0.000 ns; ports on the view setup 1.849, hold 0.445 ns
   flat_timing shift fast: PASS registers setup WNS 31.912 TNS 0.000, hold WNS 0.136 TNS 0.000 ns; ports on the view setup 20.571, hold 0.043 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.60/0.47/0.35, clk_half 3.60/0.30/0.26, clk_qtr 3.42/0.12/0.12, hclk 3.12/0.23/0.16 ns, 5805 inter-domain rows
   (with the fill) flat_timing func slow: PASS registers setup WNS 0.385 TNS 0.000, hold WNS 0.351 TNS 0.000 ns; ports on the view setup 1.689, hold 0.471 ns
   (with the fill) clock_report shift slow: PASS ... test_clk 3.71/0.52/0.36 ns, 5778 inter-domain rows
   eco_release_equivalence: PASS
   eco_moved: PASS (every component of build/wce_top/6_final.def in place in build/wce_top_eco/6_final.def)

Every database and GDS is that of run 17 to the byte: the partition's database ``2add4f96b013eb3f`` and GDS ``13db28ee75067344``, the top of release 1.1 ``2f7f32ed5e3d2d47``, and the ECO's top ``c2da8cd8d67eb586`` with GDS ``776dc035fb3cebfb``. The sign-off figures, the project checks' figures and the recorded ``runs/signoff.csv`` are those of run 17, and the working tree stayed clean. The hand-off manifest reads:

.. code-block:: text

   # commit 64e5f9d2221b64b43ddcd7c79029ccbee0d76e90
   # working tree clean
   # wce_position from the layout with sha256 2add4f96b013eb3ff430fedab1f33eb18f834ca9045df3d382d4c1c78812e510
   # wce_top from the layout with sha256 c2da8cd8d67eb586854baabb558305df43459b816ad2f4558c29dd8bff06bc17
   # 24 files; check them with 'sha256sum -c MANIFEST' in this folder

The partition's timing views are written one corner per session of the layout tool, so that no corner's delays reach another corner's view. In this run's views the rise delay of ``trig`` from ``clk_smp`` at the smallest load and slew is 0.869 ns at the fast corner, 1.283 ns at the typical and 2.005 ns at the slow corner.

Release runs
------------

In the same worktree, each level with the release bars into a folder of its own, at 6 threads, beside the whole run once its layouts were built: the partition while the whole run signed off the partition, and the top, after the partition's release run, while the whole run signed off the top.

.. code-block:: text

   signoff run signoff/wce_position.toml --release -j 6 --out build/release/wce_position
   PASS  drc          3 of 3 items passed, 232 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_position: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/wce_top_eco.toml --release -j 6 --out build/release/wce_top_eco
   PASS  frozen       10 of 10 items passed, 191 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed, 1476 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_top_eco: 32 passed; not applicable: rebuilt, faults

The kit's extra rules, which the release bars leave out at this size, were run with the kit's full deck on the same top GDS (sha256 776dc035fb3cebfb) in run 17, with 1,024 ``metal1_pin_Offgrid`` markers inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout and nothing else.

Commit 64e5f9d is released as 1.2. The points that stay open are listed in the README. None of them misses a limit of the specification on the design's own layout.
