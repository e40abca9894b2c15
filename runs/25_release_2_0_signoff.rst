Release 2.0 signed off
======================

Whole sign-off
--------------

``make signoff`` was run once in a fresh worktree of commit 161c2be with an empty ``build/``, at 8 threads. It took 81 minutes and ended with no failed step:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset_powerup: PASS (24 start states of build/wce_top/6_final.v, 2 of them directed, resets low from the start)
   flat_timing func slow: PASS registers setup WNS 0.247 TNS 0.000, hold WNS 0.346 TNS 0.000 ns; ports on the view setup 1.287, hold 0.393 ns
   flat_timing shift fast: PASS registers setup WNS 31.807 TNS 0.000, hold WNS 0.068 TNS 0.000 ns; ports on the view setup 20.055, hold 0.054 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.33/0.33/0.24, clk_half 3.57/0.45/0.34, clk_qtr 3.23/0.14/0.10, hclk 2.03/0.16/0.14 ns, 5845 inter-domain rows
   clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.35/0.33/0.22, test_clk_half 3.44/0.45/0.34, test_clk_qtr 3.11/0.14/0.10, test_clk_hclk 3.17/0.16/0.14, test_clk 3.44/0.47/0.40 ns, 5819 inter-domain rows
   (with the fill) clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.42/0.33/0.22, test_clk_half 3.52/0.49/0.40, test_clk_qtr 3.16/0.12/0.10, test_clk_hclk 3.22/0.17/0.14, test_clk 3.52/0.49/0.40 ns, 5819 inter-domain rows
   antenna_strict: PASS (no marker in 31 rules)
   check_pins: PASS (352 pins and the die of flow/wce_top/pin_table.tcl in build/wce_top/6_final.def and build/handoff/wce_top/wce_top.lef)

The divider and four-state reset simulations, the unit testbench of the ``trig`` output register, both floorplan checks, scan shift at both levels, the equivalence of both routed netlists to the RTL, the clock-arrival tables and the hand-off views passed too. The power-up check ran its 24 start states in 54 s at 8 simulations at once. The partition's layout is that of runs 22 and 23 to the byte (DEF ``2677b82c8d5f54c1``). The top's is new (DEF ``ba8bb530137190d4``, database ``e1eedcc0bc51ef19``, GDS ``c76672163f8be6e0``), and the working tree's build of the same commit gave the same three files.

Before and after
----------------

Run 23 is the clean run of commit 636509f, with the hclk mux at the west edge. Figures are the sign-off command's unless the project's own check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 25
   * - top setup / hold, worst over modes and corners
     - +1.123 / +0.044 ns
     - +1.244 / +0.047 ns
   * - top's worst hold path (shift, fast)
     - at ``scan_in[11]``
     - ``u_fifo.write_gray[0]`` to ``u_fifo.g_write_sync[0].u_sync.stage1``
   * - flat hold between registers, without / with the fill (shift, fast)
     - +0.058 / +0.062 ns
     - +0.068 / +0.068 ns
   * - flat hold at the partition's ports on its view, without / with the fill
     - +0.055 / +0.086 ns
     - +0.054 / +0.062 ns
   * - hclk insertion delay, latest pin, slow / fast (clock report)
     - 3.71 / 1.61 ns
     - 2.03 / 0.84 ns
   * - test_clk skew in shift, slow / fast, without the fill
     - 0.59 / not in the record
     - 0.47 / 0.27 ns
   * - test_clk skew in shift, slow / fast, with the fill
     - 0.600 (FAIL) / not in the record
     - 0.49 / 0.27 ns
   * - clk_half against clk_smp at crossing registers, func, slow
     - 0.30 ns
     - 0.54 ns
   * - mean clock arrival at the top's registers, slow: clk_smp, hclk, test_clk
     - 3.297, 3.605, 3.325 ns
     - 2.962, 1.873, 2.950 ns
   * - power on the workload, typical corner
     - 96.85 mW
     - 95.18 mW
   * - top static IR drop, VDD / VSS
     - 0.101 / 0.083%
     - 0.121 / 0.103%

Every figure of the clock report is within its limit in both modes at both corners. The crossing pair of clk_half and clk_smp inside ``u_position0`` (0.54 ns, 0.53 ns with the fill) is over the plan's target of 0.45 ns. When hclk left the west edge, the clk_smp tree came out faster than the clk_half tree (means over every pin of the clock report at the slow corner: clk_smp 3.44 to 3.07 ns, clk_half 3.62 to 3.48 ns), and the partitions' clk_smp pins came earlier against their clk_half pins. Flat timing holds the partitions' crossing paths (worst hold between registers +0.114 ns, func, fast).

Release runs
------------

In the same worktree, each level with the release bars into a folder of its own, both at 6 threads side by side, with the kit's full deck running beside them:

.. code-block:: text

   signoff run signoff/wce_position_160.toml --release -j 6 --out build/release/wce_position_160
   PASS  drc          3 of 3 items passed, 402 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_position_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/wce_top_160.toml --release -j 6 --out build/release/wce_top_160
   PASS  drc          3 of 3 items passed, 1482 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_top_160: 31 passed; not applicable: frozen, rebuilt, faults

They took 11 and 25 minutes. The record check found the figures that the whole run had just recorded in ``runs/signoff.csv``, so no ``--record`` was needed. ``runs/paths/wce_position_160.rst`` and ``runs/paths/wce_top_160.rst`` are generated by ``scripts/path_excerpts.py`` from these release folders. The top's worst setup path in func at the slow corner is ``scan_in[9]`` into ``u_writer1.entry0_data[53]`` (+1.244 ns), and its worst hold path in shift at the fast corner runs from ``u_fifo.write_gray[0]`` into its hclk synchronizer (+0.047 ns).

The kit's full deck
-------------------

``make kit-drc`` ran the kit's full deck (``run_drc.py`` with every rule, the extra and density rules included, 4 parts and 2 density threads) on the top's GDS of the working tree's build, whose sha256 c76672163f8be6e0 is that of this run's GDS. It took 119 minutes, the extra rules on one core most of it, beside the whole run and the release runs. It found one broken rule, and only inside the kit's memory layout:

.. code-block:: text

   metal1_pin_Offgrid              1024  RM_IHPSG13_1P_512x64_c2_bm_bist (inside a kit memory)
   kit_drc: 1 reports, 869 rules, 1024 markers, 0 outside the kit memories
   kit_drc: PASS (1024 markers, all inside the kit memories)

These are the same 1,024 markers as on the GDS of release 1.2. The deck itself exits non-zero when it finds any marker, and the first version of the target took that exit as a stop of the deck and failed. The target now leaves the verdict to its report, which was run again on the same run folder and gave the lines above. Its bad input (``make check-kit-drc-bad-input``: a marker added in the top cell, and the log cut before the end of the run) failed the report both ways.

Bad inputs and agreement
------------------------

``make check-bad-inputs`` ran in full on the working tree's build of the same layouts, with the sign-off folder of this run for the timing agreement, in 50 s, and every bad input failed its check. ``make check-flat-bad-inputs``, ``tests/scripts/handoff_sdc_bad_input.sh`` after ``make handoff``, and ``tests/scripts/path_excerpts_bad_input.sh`` on this run's sign-off folder of the top passed too, as did ``make check-antenna-bad-input`` (the top's GDS without its antenna cells gave 850 markers). ``make timing-agreement`` was run on the same layouts against this run's sign-off folders, and ``runs/timing_agreement.rst`` comes from it.

CI and what was not run
-----------------------

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit 161c2be in 687 s, and at commit 4c58617, which adds this record, in 595 s. The typical corner was not compared in the timing agreement, and the reference registers behind its port differences were not read again on these layouts.
