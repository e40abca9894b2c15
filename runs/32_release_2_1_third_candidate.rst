Release 2.1, third candidate
============================

Three faults of the RTL were found against the requirements and the specification after run 35, and the third candidate mends them together. None could be carried by a metal-only change of the released layouts: the formatter's copy of a result needs about 240 new registers and their word multiplexer, against 82 spare flops in the top, and the ring bridge's change is inside the partition. Both levels were therefore laid out again (run 38) and signed off.

Causes and mends
----------------

The formatter acknowledged the fit's result only with the eighth word of its record, one cycle to raise ``fifo_write`` and eight writes after ``res_valid``. The root unit's ``ready`` stayed low while its result waited, so with three lanes it could load its next segment only 38 + 8 = 46 clk_qtr cycles after the last, later than the reader and accumulator's 43. With one or two lanes the fit's own rate hides it. The formatter now copies the result when the record starts, acknowledges it in that cycle and writes the words from the copy, so the record's words and timing are unchanged (commit 30b0a2c).

The partition's ring bridge cleared ``rd_err`` and ``rd_data`` with its clk_half reset. An acquisition reset that came after ``rd_ack`` had entered the host's acknowledge synchronizer, which nothing clears, made the host take the cleared reply, so the RING_DATA read ended OKAY with 0x0000 and RING_ADDR advanced. The reply registers now take no reset and are written only with the answer (commit 1aa06d0).

``acquisition_ready``, the output of the hclk reset synchronizer that the clk_qtr reset clears, fell at a time set by clk_smp and fed the AHB slave's data-phase decision and STATUS bit 0 directly. A fall inside the setup window of the edge ending that cycle could split the slave's decision between its state bits, ``hresp`` and the ring host. A plain two-stage hclk synchronizer, cleared by nothing, now gives the slave and STATUS its value, and the reset crossing waived from ``u_resets.u_qtr_sync.stage2`` names the view synchronizer's stages as its only targets (commit 1891c08).

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - test
     - RTL of commit c7b273e
     - mended RTL
   * - fit unit bench with the formatter, three lanes, all positions / one position / late writer (``make fit-unit``)
     - 46.00 / 46.00 / 46.00 cycles, FAIL
     - 43.00 / 43.00 / 43.00, PASS; 128.00 and 64.00 with one and two lanes
   * - testbench ``smp_reset``, acquisition reset at each of 53 clk_smp edges across a ring read
     - 11 reads OKAY with 0x0000 (edges 26 to 35 and 38), FAIL (seed 8, the simulator)
     - 28 OKAY with the ring's sample, 25 ERROR, PASS (seed 8, the simulator)
   * - sign-off crossing check, reset waiver limited to the view synchronizer
     - PASS, 11 of 11 items
     - PASS, 11 of 11 items
   * - ``make reset-crossing`` on the top's final netlist
     - FAIL, 42 data loads of ``u_resets.u_acquisition_view_sync.stage2``
     - PASS, 20 registers cleared from another domain

The unit bench now runs the fit into the formatter and checks every record word against the result that the formatter took; a copy of the formatter that writes the frequency in place of the radius into word 3 failed it. The testbench's sweep measures a plain ring read first (160.2 ns from the address phase) and then starts the acquisition reset at every rising and falling clk_smp edge up to its end, on a window captured again for each point. Between points it forgets the records that the reset may have dropped once the FIFO has drained, because the restarted stream brings records equal to them.

Run 37: the former layouts and the crossing check
-------------------------------------------------

On this machine, make rebuilt the layouts of commit c7b273e byte for byte (``wce_top`` DEF sha256 76325f178ba151cf, ``wce_position`` 6ccaa86b06be4edc, GDS 2ba78d6f14bf029f). With the waiver limited as above and nothing else changed, the sign-off command's crossing check passed on them:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 25 s
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The command's help lists reset crossings among what the check does not judge, so it cannot report a value that a foreign reset clears and hclk logic takes as data. ``scripts/reset_data_crossing.py`` (``make reset-crossing``) stands in for it. It finds every register whose asynchronous clear comes from another clock domain, by tracing each register's clear and clock pins back to registers and ports, and reports every data load of such a register that is neither a two-stage synchronizer of the same clock nor a register that the same reset clears. On the former layout it reported the view synchronizer alone:

.. code-block:: text

   u_resets.u_acquisition_view_sync.stage2: cleared by u_resets.u_qtr_sync.stage2: 42 data loads outside a synchronizer
       u_ahb.ap_legal
       u_ahb.state[0]
       ...
   reset_data_crossing: FAIL (42 data loads of 20 registers cleared from another domain)

Its bad input is the pair of hand-written netlists in ``tests/cases/reset_crossing``, run by ``make check-bad-inputs``. The row ``reset_crossing_check`` of ``signoff/pending`` keeps the command's blind spot open.

Run 38: the third candidate
---------------------------

make built both layouts at commit 1891c08 at 8 threads (``wce_top`` DEF sha256 6f67dcdebebb480d, ``wce_position`` 99ad900accc8f7ba, top GDS 12e39178f5ff5b0f), and ``make signoff`` then ran in the same checkout at commit ab8f9cf, which changes no input of a layout stage, so no stage ran again. Both levels passed, with the lock compared:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset_data_crossing: PASS (20 registers cleared from another domain, every data load synchronized or cleared with them)
   spare_report: FAIL (1 problems)
   failed: spare-report-top

.. list-table::
   :header-rows: 1

   * - figure
     - second candidate (run 35)
     - third candidate (run 38)
   * - setup / hold, partition
     - +0.219 / +0.079 ns
     - +0.615 / +0.087 ns
   * - setup / hold, top
     - +0.740 / +0.110 ns
     - +1.150 / +0.092 ns
   * - flat, between registers, setup func slow / hold
     - +0.255 / +0.112 ns
     - +0.585 / +0.104 ns (shift, fast)
   * - flat with the fill, setup func slow / hold
     - +0.140 / +0.118 ns
     - +0.367 / +0.105 ns
   * - insertion max, slow: clk_smp, hclk, test_clk in shift
     - 3.85, 3.05, 3.87 ns
     - 3.70, 2.24, 3.72 ns
   * - skew: clk_smp func slow, test_clk shift slow
     - 0.25, 0.39 ns
     - 0.26, 0.39 ns
   * - clk_half against clk_smp at crossing registers, func slow / fast, shift slow
     - 0.088 / 0.138 / 0.222 ns
     - 0.183 / 0.086 / 0.318 ns
   * - power, partition / top
     - 19.76 / 101.27 mW
     - 19.55 / 100.63 mW
   * - IR drop, partition / top
     - 0.066 / 0.161 %
     - 0.078 / 0.136 %
   * - cells placed, partition / top
     - 
     - 25,096 / 49,209
   * - spare cells, partition
     - 601, 6,795 um2, 52.70 %
     - 599, 6,668 um2, 52.62 %
   * - spare cells, top
     - 1,692 of 48,616 (3.48 %), missed
     - 1,692 of 49,209 (3.44 %), missed
   * - largest distance to an island, partition / top
     - 189.5 / 192.8 um
     - 185.3 / 192.7 um
   * - mutants caught, partition / top
     - 
     - 100 % / 27 of 30

The means to balance against, from the sign-off command's clock check at the slow, typical and fast corners, are 3.414 / 2.141 / 1.443 ns for clk_smp, 2.119 / 1.338 / 0.904 ns for hclk and 3.393 / 2.164 / 1.486 ns for test_clk in shift. The hclk tree is 0.8 ns shorter than in run 35, and the widest crossing pair, 0.318 ns in shift, lies between the top's ``scan_entry_4`` and a spare clk_half flop of ``u_position2``.

The other project checks passed: ``make divider-sim``, ``make trig-pulse``, ``make fit-unit`` (one, two and three lanes), ``make reset-xcheck``, ``make reset-powerup`` (27 start states, 5 directed, which now also set the view's new synchronizer), ``make reset-crossing``, ``make check-floorplan`` at both levels, ``make scan-shift`` at both levels (2 chains of 1,931 registers in the partition with 27 spare flops, 12 chains in the top with 190), ``make flat-timing``, ``make clock-report``, ``make flat-timing-fill`` with its clock report, ``make equivalence-final`` (both levels equivalent), ``make antenna-strict`` (no marker in 31 rules), the clock-arrival tables, the hand-off views with the spare lists, ``make check-pins`` and the partition's spare report. The top's spare report fails on its share alone, which stands in ``signoff/pending``. The top's three surviving mutants are the lost resets of earlier releases; the survivor in the formatter's ready logic is gone with that logic.

Run 39: release runs and the kit's deck
---------------------------------------

``signoff run --release`` then ran at both levels on the layouts of run 38, each with its own ``--out`` (``build/release_position``, ``build/release_top``), and passed with the lock compared and the record check matching the figures that run 38 had recorded:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wce_top_160: 31 passed; not applicable: frozen, rebuilt, faults

``runs/paths/wce_position_160.rst`` and ``runs/paths/wce_top_160.rst`` are generated by ``scripts/path_excerpts.py`` from these release folders. The partition's worst setup path is ``smp_data[16]`` into ``u_correction.difference[32]`` (+0.615 ns, func, slow), and its worst hold path ``cfg_arm`` into the arm synchronizer's first stage (+0.087 ns, shift, fast). The top's worst setup path is ``smp0_data[29]`` into its port register (+1.150 ns, func, slow), and its worst hold path runs from the FIFO's write pointer into its read-side synchronizer (+0.092 ns, shift, fast).

``make timing-agreement`` on run 38's sign-off folders (``runs/timing_agreement.rst``) puts the flow within 0.076 ns of the sign-off command between registers; the top's port paths differ by up to 0.352 ns, and every port path meets both readings.


The kit's full DRC deck, extra and density rules included (``make kit-drc``), ran on the top's GDS of run 38 (sha256 12e39178f5ff5b0f) in 101 min:

.. code-block:: text

   metal1_pin_Offgrid              1024  RM_IHPSG13_1P_512x64_c2_bm_bist (inside a kit memory)
   kit_drc: 1 reports, 869 rules, 1024 markers, 0 outside the kit memories
   kit_drc: PASS (1024 markers, all inside the kit memories)

``make check-bad-inputs``, the reset crossing check's included, ``make check-flat-bad-inputs``, ``make check-antenna-bad-input`` and ``make check-kit-drc-bad-input`` then ran on these layouts, and every bad input failed its check. ``.ci/run`` in a fresh clone of commit 787e0e4 with an empty HOME passed in 693 s, the fit's unit bench at three lanes included.

Run 40: from a clean checkout
-----------------------------

``make signoff`` ran from a clean checkout of commit 787e0e4 into an empty build folder at 8 threads. It rebuilt the layouts of run 38 byte for byte (top DEF 6f67dcdebebb480d, partition DEF 99ad900accc8f7ba, top GDS 12e39178f5ff5b0f), recorded the same figures, and gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS wce_position_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset_data_crossing: PASS (20 registers cleared from another domain, every data load synchronized or cleared with them)
   antenna_strict: PASS (no marker in 31 rules)
   spare_report: FAIL (1 problems)
   failed: spare-report-top

Every other project check passed again, with the same figures, so the top's spare share (1,692 of 49,209 cells, 3.44 %) remains the only miss.

Not run
-------

The trial metal-only change was not repeated on these layouts: its statement file names nets of the layouts of commit 8693b10, and it stays in the tree for that commit. The metal-only change stage's bad inputs, which need release 2.0's top, were not run again.
