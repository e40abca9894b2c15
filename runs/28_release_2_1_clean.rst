Release 2.1 from a clean checkout
=================================

``make signoff`` ran from a clean checkout of commit acfa99b into an empty build folder at 8 threads (run 28). Both levels gave SIGNOFF PASS, and every project check passed but two, which stand in ``signoff/pending``: flat timing with the GDS's fill, and the top's share of spare cells. Release 2.1 is therefore not signed off.

Four earlier clean runs of the candidate stopped or failed on faults of the flow and were given up, which is why this one is run 28:

* commit 163b59f: the top's stages inherited the partition's exported ``SPARE_LEVEL``, so the top's islands were named ``spare_position_N`` (fixed in commit aac3816, spare settings set rather than defaulted);
* commit aac3816: the sign-off command writes simulation models only for kit cells with inputs, so the bench did not build with the revision cells' tie cells (fixed in commit ccca5bd with ``tb/tie_cells.v`` under ``[sim] models``);
* commit ccca5bd: the partition's runs through the top get no model of a cell that only the top instantiates, so the partition's bench, coverage and mutants still failed (fixed in commit 0cc2638, the wrapper and the models among the partition's testbench files); the top gave 29 of 30 checks, failing only ``levels`` on the partition's report;
* commit b55f374: both levels' layouts as at commit a39ecc8; flat timing with the fill missed by 0.047 ns on the paths from ``u_ring_control.rings_frozen`` into ``u_ring2``'s read enable, which carried seven delay cells of the partition's hold repair. Commit acfa99b takes back the hold buffers that routing made unnecessary (53 of 133 on paths under 1.0 ns of setup slack).

The partition's ECO change altered its timing views in the fifth digit. With the views the top's stages run again, and the top came out a new layout: its trees are about 0.8 ns deeper than on the layouts of commit b55f374 (clk_smp 4.74 ns at most, slow, against 3.96 ns), within the 5.1 ns limit but over the plan's 4.5 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 25)
     - release 2.1 candidate (run 28)
   * - sign-off command, partition / top
     - PASS (29) / PASS (30)
     - PASS (29) / PASS (30)
   * - setup / hold, partition
     - +0.330 / +0.096 ns
     - +0.342 / +0.098 ns
   * - setup / hold, top
     - +1.244 / +0.047 ns
     - +0.238 / +0.111 ns
   * - flat, between registers, setup func slow / hold shift fast
     - +0.247 / +0.068 ns
     - +0.002 / +0.092 ns
   * - flat with the fill, setup func slow
     - +0.184 ns
     - -0.120 ns, missed (``u_packer.pair_ready`` into ``u_packer.word``)
   * - insertion max, slow: clk_smp, hclk, test_clk in shift
     - 3.33, 2.03, 3.44 ns
     - 4.74, 3.80, 4.77 ns
   * - skew: clk_smp func slow, test_clk shift slow
     - 0.33, 0.47 ns
     - 0.29, 0.48 ns
   * - clk_half against clk_smp at crossing registers, slow / fast
     - 0.54 / 0.28 ns
     - 0.263 / 0.160 ns
   * - power, partition / top
     - 18.97 / 95.18 mW
     - 19.49 / 100.87 mW
   * - spare cells, partition / top
     - 
     - 627, 6,984 um2, 52.91 % / 1,765 of 49,460 (3.57 %), missed
   * - largest distance to an island, partition / top
     - 
     - 189.7 / 192.8 um

The clock report with the fill did not run, since ``make flat-timing-fill`` stops at its failed flat case. The other project checks passed: ``make divider-sim``, ``make trig-pulse``, ``make reset-xcheck``, ``make reset-powerup`` (27 start states, 5 directed), ``make check-floorplan`` at both levels, ``make scan-shift`` at both levels, ``make flat-timing``, ``make clock-report``, ``make equivalence-final`` (both levels equivalent), ``make antenna-strict`` (no marker in 31 rules), the clock-arrival tables, the hand-off views with the spare lists, ``make check-pins`` and the partition's spare report.

Worst flat paths with the fill, slow corner, func:

.. code-block:: text

   -0.120  u_position1/u_packer.pair_ready$_DFFE_PP0P_/Q                 u_position1/u_packer.word[54]$_DFF_PP0_/D
   -0.114  u_position2/u_packer.pair_ready$_DFFE_PP0P_/Q                 u_position2/u_packer.word[54]$_DFF_PP0_/D
   -0.111  u_position1/u_packer.pair_ready$_DFFE_PP0P_/Q                 u_position1/u_packer.word[50]$_DFF_PP0_/D

These start on clk_smp and end on clk_half inside the partitions, where the partition's own constraints keep 0.35 ns for the top's part of the skew between the two pins. In flat timing both clocks come from the root through trees that part at once, and with 5% OCV on 3 to 4 ns of separate tree each, the top takes more than that margin.

Release runs
------------

``signoff run --release`` then ran at both levels on the layouts of run 28, each with its own ``--out``, and passed:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 30 passed; not applicable: fr
   SIGNOFF PASS wce_top_160: 31 passed; not applicable: frozen,

The top's release run, check by check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        42 of 42 items passed, 181 s
   PASS  corners      12 of 12 items passed, 183 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  coverage     4 of 4 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  clocks       16 of 16 items passed, 400 s
   PASS  exceptions   3 of 3 items passed, 413 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  sdc          22 of 22 items passed, 511 s
   PASS  crossings    11 of 11 items passed, 604 s
   PASS  power        4 of 4 items passed, 615 s
   PASS  macros       15 of 15 items passed, 627 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  lvs          12 of 12 items passed, 1011 s
   PASS  gatesim      24 of 24 items passed, 1065 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  rtl          7 of 7 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

Kit deck and bad inputs
-----------------------

The kit's full DRC deck, extra and density rules included, ran on the top's GDS of run 28 (sha256 cb4be6ee39a34a63) in 122 min and marked 1,024 ``metal1_pin_Offgrid`` shapes, all inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout, and nothing else. ``make kit-drc`` stopped once the deck exited non-zero, so its report ran by hand with the target's command (``kit_drc: PASS (1024 markers, all inside the kit memories)``); commit a869cab makes the target keep the status.

On these layouts every bad input of ``make check-bad-inputs`` failed its check as designed (floorplan, divider, reset, power-up with its 5 directed states, scan, clock tables, top floorplan, fill, trig pulse, bench ID, stage stop, pins, spare report), except the timing agreement's, which needs ``make timing-agreement``, not run on this release; the target stops there, and the later ones were run one by one. The metal-only change stage's bad inputs ran on release 2.0's top and its test change and each failed as designed. CI (``.ci/run``) passed at commit 7074e5d in 758 s.
