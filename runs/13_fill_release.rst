Fill, whole sign-off and release runs
=====================================

Fill
----

The record "Release runs and the kit's extra rules" left the kit's density minimums open, since neither level drew fill. The finish stage now ends with ``flow/fill_gds.py``, which draws metal fill on Metal1 to TopMetal1 and Activ fill as plain shapes (datatype 22) in each level's top cell, after the cells and memories are merged into the GDS. It cuts each layer's free area by a grid whose cells are the widest fill that the kit allows, keeps the pieces of at least the narrowest width, and stays off the kit's memories and, at the top, off the partitions, whose GDS carries their own fill. Activ fill stays outside every cell's outline. The script's header gives every distance and the rule behind it.

The first trial drew squares of one size, as in the earlier record, and reached 25.8% on Metal1 of the partition. Cutting the free area by a grid instead reached the minimums on every layer. With fill up to 4.6 um wide on every metal, the partition's Metal4 came to about 60% in all, the kit's maximum, so Metal4 and Metal5 now take fill up to 3.4 um wide at 1.4 um apart.

On the layouts of commit 8168cc3, whose databases this record's clean run rebuilt unchanged, the kit's density deck (``density.drc`` from its KLayout rule decks, run alone) measured these global densities on the filled GDS of each level, and found no 800 um window under its minimum:

.. list-table::
   :header-rows: 1

   * - layer
     - minimum to maximum
     - ``wce_position``
     - ``wce_top``, partitions included
     - ``wce_top`` before fill
   * - Activ
     - 35 to 55%
     - 38.30%
     - 37.64%
     - 31.4%
   * - GatPoly
     - at least 15%
     - 22.94%
     - 23.27%
     - 23.3%
   * - Metal1
     - 35 to 60%
     - 47.09%
     - 47.66%
     - 23.7%
   * - Metal2
     - 35 to 60%
     - 46.60%
     - 47.20%
     - 11.7%
   * - Metal3
     - 35 to 60%
     - 46.39%
     - 48.47%
     - 13.4%
   * - Metal4
     - 35 to 60%
     - 40.57%
     - 39.49%
     - 12.4%
   * - Metal5
     - 35 to 60%
     - 38.17%
     - 36.69%
     - 7.2%
   * - TopMetal1
     - 25 to 70%
     - 33.81%
     - 31.99%
     - 10.5%
   * - TopMetal2
     - 25 to 70%
     - 0.00% (TM2.c, the only marker)
     - 31.82%
     - 31.8%

The partition has no TopMetal2, since the top draws its supply straps over it on that layer, so alone it always misses that layer's minimum. Its density is therefore judged on the top's GDS, where its fill is merged: ``[decks] density = true`` at the top, and ``false`` with that reason at the partition. The partition's drc and lvs of the sign-off command passed on its filled GDS before the clean run (``--only drc,lvs``, a folder of its own).

``tests/scripts/fill_bad_inputs.sh`` (in ``make check-bad-inputs``) gives the fill step a layout that holds fill already and a block name that matches no instance, and expects both refused; it then fills a small plain layout and checks that no fill lies over the block or near the wire. That last check was seen to fail on the same layout filled without the block kept free.

The parasitics that the timing reads are extracted from the databases, which hold no fill, so the fill's coupling capacitance is not in any timing figure of this record.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` was run once in a fresh worktree of commit ac03116 with an empty ``build/``, at 8 threads, with the kit's full deck running beside it. It ended with no failed step after 41 minutes.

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
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.60/0.47/0.35, clk_half 3.60/0.30/0.26, clk_qtr 3.42/0.12/0.12, hclk 3.11/0.23/0.16 ns, 5805 inter-domain rows

The top's drc now runs the density rules as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1252 s
           note: black boxes, not checked inside: wce_position (passed in .../signoff/wce_position/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   item deck: ran 590 KLayout rules, density; markers in .../signoff/wce_top/drc

The final databases are those of run 11 to the byte (sha256 ``2f7f32ed5e3d2d47`` for ``wce_top`` and ``2add4f96b013eb3f`` for ``wce_position``), and ``runs/signoff.csv``, which the run wrote again, did not change, so every figure of run 11 holds for this run. In the hand-off manifest only the two GDS files (now ``4078d56115b0e334`` and ``cdbaadf529872391``) and the first line of each constraint file, which names the commit, differ from run 11's.

Release runs
------------

In the same worktree, after the whole sign-off, the sign-off command was run on each level with the release bars, each into a folder of its own, at 5 threads each side by side (with the kit's full deck still running):

.. code-block:: sh

   signoff run signoff/wce_position.toml --release -j 5 --out build/release/wce_position
   signoff run signoff/wce_top.toml --release -j 5 --out build/release/wce_top

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_position: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release with nothing left unrun. The top's drc ran the main rules and the density rules (``ran 590 KLayout rules, density``) with no marker; at both levels it notes that the kit's extra rules were not run, since the release has over 10,000 cells, and at the partition that density was not checked. The record check found the figures of ``runs/signoff.csv`` again: setup +1.873 ns and hold +0.128 ns at the top, 83.75 mW, die 8,530,600 um2.

The kit's full deck
-------------------

The kit's own deck was run with all its rules, the extra and density rules included, outside the sign-off command, on a copy of the top's filled GDS built in the working tree from the same sources as commit ac03116 (``run_drc.py --path=top.gds --topcell=wce_top --mp=4 --density_thr=2`` from the kit's KLayout rule decks, no rule disabled). Its sha256, 4078d56115b0e334, is that of the top's GDS in the clean run and in the hand-off manifest, since the GDS is now written without timestamps. It ran for 88 minutes, beside the clean run, and ended with one broken rule:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid'}
   Number of DRC errors for maximum rule set: 0

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - ``metal1_pin_Offgrid``
     - 1,024
     - inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout, the same markers as in the record "Release runs and the kit's extra rules"

Every density rule of the earlier record now passes, global and in windows, with the figures of the table above. Every fill rule of the extra rules reports no error: ``M1Fil.a1`` to ``M5Fil.d`` (width, space and space to TRANS), ``AFil.a``, ``AFil.a1``, ``AFil.b``, ``AFil.i``, ``GFil.a`` to ``GFil.j``, ``TM1Fil.a`` to ``TM1Fil.d`` and ``TM2Fil.a`` to ``TM2Fil.d``, and so do the main rules' ``MnFil.c``, ``MnFil.a2``, ``AFil.c``, ``AFil.c1``, ``AFil.d``, ``AFil.e`` and ``AFil.j``. The only markers lie in a memory layout of the kit, which the project does not change; they are listed, not waived in any deck.

Release
-------

The release bars of the sign-off command pass at both levels on the layouts of commit ac03116, the kit's density rules pass on the top's GDS, and the kit's full deck finds nothing on the design's own shapes. Commit ac03116 is released as 1.0. The one item left is the kit memory's off-grid pin shapes above.
