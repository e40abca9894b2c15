Fill in the extraction, and fill kept clear of the clock wires
==============================================================

Fill with grounded metal
------------------------

The fill of release 1.0 is drawn in the GDS only, so no timing figure of run 13 counted it. ``make flat-timing-fill`` now reads each level's fill from its final GDS (``scripts/fill_shapes.py``), adds the rectangles to the ground net as fill wires before the flat extraction, and runs ``make flat-timing`` and ``make clock-report`` on those parasitics. Extraction then takes the fill as grounded metal. Real fill floats, and floating fill adds less capacitance than grounded fill, so these figures bound the fill's effect from above. On the partition alone, the grounded fill raised the total net capacitance by 16% (median net 11%).

On the GDS of release 1.0 (run 13, fill up to 0.5 um from every wire) the extraction with fill failed the clock report in shift at the slow corner:

.. code-block:: text

   clock_report shift slow: FAIL skew within test_clk
   test_clk: 20324 register and 30 memory clock pins
     insertion delay  min 3.292  mean 3.584  max 4.044 ns  (limit 5.1)  pass
       earliest u_writer3.pack_data[26]$_DFFE_PP0P_/CLK, latest scan_entry_6/CLK
     skew, latest minus earliest  0.752 ns  (limit 0.6)  FAIL

The latest pin is the chain entry register ``scan_entry_6``, at the end of the long branch to the scan pins in the south-east. Its clock arrived at 3.601 ns without fill and at 4.044 ns with it. The registers between them kept their setup and hold margins (setup +0.394 ns against +0.495 ns without fill).

Clock keep-out
--------------

The clock wires' own surroundings were tried first on the extraction alone, by dropping fill rectangles from the fill lists of release 1.0 and running the flat extraction and the clock report again:

.. list-table::
   :header-rows: 1

   * - fill dropped near clock wires
     - clk_smp insertion, func slow (ns)
     - test_clk skew, shift slow (ns)
   * - none (release 1.0 fill)
     - 4.04
     - 0.752, fails
   * - within 2 um on the wire's own layer
     - 3.93
     - 0.693, fails
   * - within 1 um on its own layer and the layers above and below
     - 3.65
     - 0.502
   * - within 2 um on its own layer and the layers above and below
     - 3.64
     - 0.497
   * - no fill at all
     - 3.60
     - 0.466

Most of the added delay comes from fill over and under the clock wires, not beside them, and a keep-out wider than 1 um gains almost nothing. The finish stage now writes the clock wires of each level's database (``6_clock_wires.txt``), and ``flow/fill_gds.py`` keeps metal fill 1.0 um from them on their own layer and the layers directly above and below, before the free area is cut into fill.

With that keep-out alone the kit's density deck failed on the top's GDS. Metal5 came to 34.78% of the die (``M5.j``, 35% minimum), and one 800 um window of the east region (x 1,773 to 2,573 um, y 1,200 to 2,000 um, the fit and the result FIFO under the clock trunks) held 23.48% of Metal5 (``M5Fil.h``, 25% minimum). Metal4 and Metal5 fill had been held to 3.4 um squares 1.4 um apart, after a trial with 4.6 um squares had taken the partition's Metal4 to the 60% maximum. At 4.0 um and 1.0 um apart the deck passes:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0
     - keep-out, 3.4 um fill
     - keep-out, 4.0 um fill
   * - Metal4
     - 39.49%
     - 36.99%
     - 44.07%
   * - Metal5
     - 36.69%, pass
     - 34.78%, fails ``M5.j`` and ``M5Fil.h``
     - 42.64%, pass
   * - TopMetal1
     - 31.99%
     - 29.98%
     - 29.98%

Activ (37.64%), GatPoly (23.27%), Metal1 to Metal3 (47.14, 45.64 and 46.35%) and TopMetal2 (31.82%) are the same in both runs with the keep-out, and no window is under its minimum.

Figures with the fill
---------------------

.. list-table::
   :header-rows: 1

   * - flat figure (worst over both modes and corners)
     - no fill
     - release 1.0 fill, grounded
     - kept-out fill, grounded
   * - setup between registers
     - +0.495 ns
     - +0.394 ns
     - +0.385 ns
   * - hold between registers
     - +0.104 ns
     - +0.123 ns
     - +0.123 ns
   * - hold at the partition's view ports
     - +0.042 ns
     - +0.090 ns
     - +0.049 ns
   * - clk_smp insertion delay, slow
     - 3.60 ns
     - 4.04 ns
     - 3.70 ns
   * - skew within clk_smp, slow
     - 0.47 ns
     - 0.57 ns
     - 0.52 ns
   * - skew within test_clk, shift, slow
     - 0.47 ns
     - 0.75 ns, fails
     - 0.52 ns

The layout databases are unchanged (sha256 ``2f7f32ed5e3d2d47`` and ``2add4f96b013eb3f``), so the sign-off command's figures, which are extracted without fill, stay those of run 11. The fill figures are the project's own, made with the kit's nominal extraction rules scaled as for the flat timing, and they are not part of the sign-off command's timing. The bad inputs of the fill step and of the flat extraction (``fill_bad_inputs.sh``, ``flat_bad_inputs.sh``) now include an unreadable clock wire list, a fill list with an unparsed line and a fill layer that the kit lacks. The fill test's check of the small layout failed when the fill step ran there without the clock wire list:

.. code-block:: text

   plain: 352 Metal2 fill shapes, Metal2 fill within 1 um of the clock wire; Metal3 fill within 1 um of the clock wire; Metal4 fill within 1 um of the clock wire
   fill bad inputs: FAIL

Equivalence of the routed netlists
----------------------------------

The sign-off command's rtl check rests 219 of the partition's 12,088 compare points and 333 of the top's 17,552 on random runs. ``make equivalence-final`` now has the equivalence checker prove each level's routed netlist against its RTL, with ``scan_en`` at 0 and the scan outputs taken off both sides. At the top the first run failed:

.. code-block:: text

   Found difference for PO: u_position0.scan_in[1] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The partitions are compared at their pins, and the RTL ties their scan inputs low, while the routed netlist drives them from the chain entry registers. The comparison copy of the top's netlist now ties them low as well (``EQUIVALENCE_TIES``), since the chains are tested by the scan shift simulation. Both netlists are then proved equivalent, in about 12 s each.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` was run once in a fresh worktree of commit 1254f34 with an empty ``build/``, at 8 threads, beside the kit's full deck. It ended with no failed step after 38 minutes.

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
   flat_timing shift fast: PASS registers setup WNS 31.912 TNS 0.000, hold WNS 0.136 TNS 0.000 ns; ports on the view setup 20.576, hold 0.042 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.60/0.47/0.35, clk_half 3.60/0.30/0.26, clk_qtr 3.42/0.12/0.12, hclk 3.11/0.23/0.16 ns, 5805 inter-domain rows
   fill_shapes: 219307 rectangles from build/wce_position/6_final.gds
   fill_shapes: 552178 rectangles from build/wce_top/6_final.gds
   flat_timing func slow: PASS registers setup WNS 0.385 TNS 0.000, hold WNS 0.351 TNS 0.000 ns; ports on the view setup 1.690, hold 0.473 ns
   flat_timing shift fast: PASS registers setup WNS 31.819 TNS 0.000, hold WNS 0.137 TNS 0.000 ns; ports on the view setup 20.509, hold 0.049 ns
   clock_report func slow: PASS insertion/skew/joined-pair skew clk_smp 3.70/0.52/0.37, clk_half 3.67/0.34/0.30, clk_qtr 3.49/0.15/0.13, hclk 3.22/0.23/0.17 ns, 5805 inter-domain rows
   clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.71/0.52/0.36, test_clk_half 3.54/0.34/0.30, test_clk_qtr 3.36/0.15/0.13, test_clk_hclk 3.43/0.23/0.17, test_clk 3.71/0.52/0.36 ns, 5778 inter-domain rows
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...   (wce_position)
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...   (wce_top)

The final databases are those of runs 11 and 13 to the byte (sha256 ``2f7f32ed5e3d2d47`` for ``wce_top`` and ``2add4f96b013eb3f`` for ``wce_position``), and ``runs/signoff.csv``, which the run wrote again, did not change. The clock-arrival tables changed only in the line that names the layout commit. In the hand-off manifest only the two GDS files (now ``7c41c31fe6baa95b`` and ``13db28ee75067344``) and the first line of each constraint file differ from run 13's. The top's drc of the sign-off command ran the density rules on the new GDS and passed.

The table "Flow timing against the sign-off command" was written again from this run's sign-off reports. Its figures did not change, and its notes now give the cause of the port paths' offset, traced in a session of the sign-off command's timer of its own.

Release runs
------------

In the same worktree, after the whole sign-off, the sign-off command was run on each level with the release bars, each into a folder of its own, at 5 threads each side by side:

.. code-block:: sh

   signoff run signoff/wce_position.toml --release -j 5 --out build/release/wce_position
   signoff run signoff/wce_top.toml --release -j 5 --out build/release/wce_top

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_position: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's drc ran the main and the density rules (``ran 590 KLayout rules, density``) with no marker. At both levels it notes that the kit's extra rules were not run, since the release has over 10,000 cells, and at the partition that density was not checked. The mutant draws of the release runs (here and in run 15) left the survivors that the README lists: at the partition the lost reset on ``u_selector.seg_last``, and at the top the lost resets on ``trig``, the ring's oldest address and the lead line, and ``fifo_write`` stuck at 1. Both mutant checks passed.

The kit's full deck
-------------------

The kit's own deck was run with all its rules, the extra and density rules included, outside the sign-off command, on a copy of the top's GDS built in the working tree from the same sources as commit 1254f34 (``run_drc.py --path=top.gds --topcell=wce_top --mp=4 --density_thr=2``, no rule disabled). Its sha256, 7c41c31fe6baa95b, is that of the top's GDS in the clean run and in its hand-off manifest. It ran for 78 minutes, beside the clean run and the release runs, and ended with one broken rule:

.. code-block:: text

   Violated rules are : {'metal1_pin_Offgrid'}
   Number of DRC errors for maximum rule set: 0

All 1,024 markers lie in the cell ``RM_IHPSG13_1P_512x64_c2_bm_bist``, the kit's memory layout, as in runs 12 and 13. No fill rule, density rule or other rule reports a marker on the design's shapes or on its fill, now drawn up to 4.0 um wide on Metal4 and Metal5.

Release
-------

The release bars of the sign-off command pass at both levels on the layouts of commit 1254f34, the kit's density rules pass on the top's GDS, the kit's full deck finds nothing on the design's own shapes, and the project's timing with the fill in the extraction passes. The release itself was taken from the next whole sign-off run, which adds one project check on the same layouts (record "Power-up reset from random start states"). The one item left is the kit memory's off-grid pin shapes above.
