Release runs and the kit's extra rules
======================================

Release runs
------------

In the worktree of run 11 (commit 8168cc3, built from a clean checkout), the sign-off command was run once more on each level with the release bars, each into a folder of its own, at 7 threads each side by side:

.. code-block:: sh

   signoff run signoff/wce_position.toml --release -j 7 --out build/release/wce_position
   signoff run signoff/wce_top.toml --release -j 7 --out build/release/wce_top

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_position: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release with nothing left unrun, and the record check found the figures of ``runs/signoff.csv`` from run 11 again. Each DRC check notes that the kit's extra rules were not run, since the release has over 10,000 cells.

The kit's extra rules
---------------------

The kit's own deck was run with all its rules, the extra rules and the density rules included, on the top's GDS, outside the sign-off command (``run_drc.py --path=top.gds --topcell=wce_top --mp=4 --density_thr=2`` from the kit's KLayout rule decks, no rule disabled). The first run took the top's GDS of run 10, whose layout differs from run 11's only in the chain end registers' clock connections, and ran for 103 minutes. It ended with 1,246 markers in 13 rules and no other violation:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - ``metal1_pin_Offgrid``
     - 1,024
     - inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout, whose Metal1 pin shapes lie off the 5 nm grid (for example at x 687.481 um)
   * - ``M1.j``, ``M2.j``, ``M3.j``, ``M4.j``, ``M5.j``, ``TM1.c``, ``AFil.g``
     - 1 each
     - the whole die: global densities of 23.7, 11.7, 13.4, 12.4 and 7.2% on Metal1 to Metal5 against a minimum of 35%, 10.5% on TopMetal1 against 25%, and 31.4% on Activ against 35%
   * - ``M1Fil.h`` to ``M5Fil.h``
     - 26, 48, 48, 45, 48
     - 800 x 800 um windows under the minimum coverage of 25% (Metal5 down to 2.7% in the window at x 1,600 to 2,400 um, y 0 to 800 um)

Every marker but the grid markers is a minimum density rule, and the block carries no fill: neither level inserts metal or Activ fill, so these rules fail on every layer. No spacing, width, enclosure or other rule of the kit's full deck fails on the design's own shapes. The grid markers lie in a memory layout of the kit, which the project does not change.

The same deck was then run on the top's GDS of run 11 (DEF sha256 2cfbee12), in 99 minutes. It gave the same 1,246 markers in the same 13 rules, with the same figures to the first decimal (TopMetal1 10.5%, Metal4 12.4%). No rule of the deck fails on the design's own shapes but the density minimums.

A trial outside the flow, on a copy of that GDS, filled Metal2 and Metal5 with squares of one size in the free area, keeping off the kit's memories. Squares of 2 um at a 3 um pitch and 1 um from any shape reached 24.2% and 24.9%, and squares of 4 um at 4.5 um and 0.6 um away reached 30.9% and 33.3%, still under the 35% minimum. Fill that meets the rules therefore needs a second, smaller size in the gaps that the first leaves. The trial was not checked against the deck and is not part of the flow.

Release
-------

The release bars of the sign-off command pass at both levels, but the kit's density rules do not, so the design is not released as 1.0. Fill is the missing step: the density minimums need metal fill on Metal1 to TopMetal1 and Activ fill over both levels, after which the sign-off and the kit's full deck would be run again.
