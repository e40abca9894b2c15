Functional ECO of the top for release 1.2
=========================================

Change
------

Release 1.2 holds ``trig[P]`` high for two clk_smp cycles, because the front end takes the trigger on a clock of half the sample rate, and reads ID as 0x5743_4502, with the layout revision in bits 7:0. The change is made on the routed layout of release 1.1 so that nothing it does not touch moves and the closure of release 1.1 carries over. The partition does not change.

The RTL and testbench stay as released. ``eco/rtl.patch`` adds the register ``trig_delayed <= trig_in`` to ``wce_west_ports`` and makes the output register take ``trig_in | trig_delayed``, and sets ID. ``eco/bench.patch`` checks every pulse for exactly two cycles at latency 6, counts one trigger a pulse, fails a second rise within 416 clk_smp cycles, and sweeps an acquisition reset across a pulse. ``make eco-sources`` applies both to a copy in ``build/eco_sources``.

Stage
-----

``make functional-eco`` runs these steps, each redone only when its inputs' content changes.

#. The top's release database is built as before (``make LEVEL=wce_top finish``).
#. The changed RTL is synthesized with the release's script into ``build/wce_top_eco/1_synth.v``: 34,935 cells, four registers and twelve cells more than the release's 34,923.
#. ``flow/wce_top/eco_scan_table.tcl`` writes the release's scan structure as a table: the scan twin and chain predecessor of each of the 4,970 registers, and the 16 chain end registers with their ports and partition pins, each traced back through buffers and delay cells to a name that the synthesized netlist shares.
#. ``flow/wce_top/eco_target.tcl`` applies that table to the synthesized netlist and writes the target netlist. It differs from the release's layout only where the RTL changed.
#. ``flow/functional_eco.tcl`` has the routed database of the release take on the target netlist through the router's own netlist update (``tools/netlist_update.tcl``), which proves by name and by logic which nets still serve. It then gives each new register the scan twin, the clock, reset and scan-enable branches of the nearest released register on the same clock, puts it on that register's chain right after it, adds antenna cells beside the new loads of the partitions, places only the new cells with every released cell locked, puts back every fill cell that no new cell covers, routes again only the nets whose pins changed, and writes ``functional_eco.odb``.
#. The flow's finish stage writes DEF, netlist, SPEF, SDC and the GDS with its fill from that database.

The whole stage takes about 4.5 minutes, 3.5 of them for the GDS fill.

Two first tries failed. With the synthesized netlist alone as target, the router's update refused, since the target had no scan chains and the chain nets of the layout are under dont_touch; the target netlist now carries the release's scan structure. Joining each new register to its neighbour's branches put a ninth load on eight reset and scan-enable branches, over the library's fanout limit of 8 (the sign-off command's electrical check counts loads without antenna cells, as the stage now does). A new register now takes a branch of the same tree with room within 100 um, or else a new branch buffer, a copy of the tree's leaf buffer, on the nearest net of its branch with room. The reset and scan-enable trees had no such net below their roots for three of the four registers, so six of the eight branch buffers hang on the roots of those trees.

What changed
------------

From ``build/wce_top_eco/reports/eco_changes.rpt`` and ``eco_moved.rpt``:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - names
   * - registers added
     - 4
     - ``u_west.trig_delayed[0]`` to ``[3]`` (sg13g2_sdfrbpq_1), at x 23.04 um beside the west port registers
   * - logic added by the update
     - 6
     - four sg13g2_or2_1 ahead of ``u_west.trig[P]``, two sg13g2_and2_1 behind ``_31088_`` and ``_31135_`` in the read logic of ``hrdata[0]`` and ``hrdata[1]``
   * - branch buffers added
     - 8
     - ``eco_branch_0`` to ``_7`` (sg13g2_buf_4), the new registers' reset and scan enable
   * - antenna cells added
     - 8
     - ``partition_diode_1364`` to ``_1371``
   * - cells of the release reconnected
     - 6
     - ``u_west.trig[0]`` to ``[3]`` (D), ``_31088_``, ``_31135_`` (output)
   * - cells of the release moved, resized or removed
     - 0
     -
   * - fill cells
     - 48 removed, 24 added
     - only where the new cells stand

.. code-block:: text

   release components 185979, ECO components 185981
   moved 0
   resized 0
   removed 0
   fill cells removed 48, fill cells added 24
   cells added 26
   eco_moved: PASS (every component of build/wce_top/6_final.def in place in build/wce_top_eco/6_final.def)

``scripts/eco_moved.py`` fails on a copy in which one released cell moved by a site, turned, went or took another master, and on a DEF whose component count is wrong (``tests/scripts/eco_moved_bad_input.sh``). The stage routed 74 nets again: the 22 nets whose pins the update changed, the clock, reset and scan-enable branches that the new registers joined, the chain links around them and the new nets. The sign-off command's frozen check counts 66 nets rerouted, 18 cells added, none removed, resized or moved, and holds ports, pins, pin order, outline, placement, the clock tree (with the four new registers as its listed exception) and every shape on TopMetal1, TopVia2 and TopMetal2 to the release.

GDS difference
--------------

``scripts/gds_xor.py`` compares the top cells' own shapes layer by layer and every other cell by its shapes (``build/wce_top_eco/reports/gds_xor.rpt``):

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
     - drawing shapes, release / ECO
   * - Metal1 fill
     - 198.6
     -
   * - Metal2, fill
     - 297.2, 1,077.1
     - 232,828 / 232,969
   * - Metal3, fill
     - 187.4, 847.0
     - 127,940 / 127,993
   * - Metal4, fill
     - 1,355.8, 2,635.9
     - 39,549 / 39,605
   * - Metal5, fill
     - 878.4, 5,104.8
     - 25,747 / 25,813
   * - Activ, GatPoly, Metal1 drawing, TopMetal1, TopMetal2 and all vias' own shapes
     - 0
     -

The changed areas lie in the west strip (x 9 to 42 um, between y 515 and 3,000 um, beside the four pairs of port registers) and in the east region at mid-height (x 1,795 to 2,272 um, y 1,636 to 1,757 um, the read logic and the roots of the reset and scan-enable trees). No cell other than the top differs: the partition, the memories and every kit cell are the release's. Among the top's cell instances, 198 went (vias and 48 fill cells) and 375 came (vias, the 26 new cells and 24 fill cells).

Timing of the changed logic
---------------------------

The flow's timer on the extracted wires, slow and fast corners together, before and after, in ns (``eco_change_slack.rpt``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``hrdata[0]``
     - 6.340
     - 6.210
     - 0.390
     - 0.436
   * - ``hrdata[1]``
     - 6.043
     - 5.984
     - 0.378
     - 0.398
   * - ``u_west.trig[0]`` to ``[3]`` D
     - 5.312 to 5.369
     - 5.110 to 5.214
     - 0.377 to 0.426
     - 0.191 to 0.268
   * - the four chain successors of the new registers, SCD
     - 5.433 to 6.176
     - 5.938 to 6.160
     - 0.182 to 0.409
     - 0.172 to 0.198
   * - ``u_west.trig_delayed[0]`` to ``[3]`` D
     - new
     - 5.251 to 5.345
     - new
     - 0.392 to 0.423
   * - ``u_west.trig_delayed[0]`` to ``[3]`` SCD
     - new
     - 5.427 to 6.207
     - new
     - 0.185 to 0.421

No repair was needed: the stage's worst slack stayed +1.966 ns setup and +0.097 ns hold. The sign-off command gives the ECO's top +1.870 ns setup (release +1.873 ns) and +0.128 ns hold (unchanged), and passes the clock and port windows.

Equivalence
-----------

``make equivalence-eco`` proves the routed ECO netlist equal to the changed RTL with ``scan_en`` at 0 (EQUIVALENT, exit 0). ``make equivalence-eco-release`` compares it with the RTL of release 1.1 four times:

.. code-block:: text

   differs at trig[3] in frame 2 (.../full/report.json, compared: trig hrdata and the rest)
   differs at hrdata[0] in frame 3 (.../without_trig/report.json, compared: hrdata and the rest)
   differs at trig[3] in frame 2 (.../without_read_data/report.json, compared: trig and the rest)
   equal at 2718 compare points (.../without_both/report.json)
   eco_release_equivalence: PASS

So the netlist differs from the release's RTL at ``trig`` and at the read data, and with both taken off both designs it is proved equal to it. The check fails on the release's own netlist, which equals its RTL everywhere (``tests/scripts/eco_release_equivalence_bad_input.sh``). The checker's diagnosis after the first difference also lists configuration inputs of the partitions among 209 suspect points, with one fit register unpaired; it pairs registers by behaviour there and is not a proof, and the four comparisons above are.

Function
--------

The patched bench fails on the release's RTL and passes on the changed RTL (``tests/scripts/eco_bench_bad_input.sh``):

.. code-block:: text

   release RTL, basic: exit 1, BENCH FAIL: basic, 24 errors
   ERROR 4575.292 ns: trig[0] high for one cycle only
   release RTL, ahb: exit 1, BENCH FAIL: ahb, 59 errors
   ERROR 762.933 ns: ID reads 57434501
   changed RTL, basic: exit 0, BENCH PASS
   changed RTL, ahb: exit 0, BENCH PASS

On the ECO's configuration the bench passes in all twelve runs, coverage is 99.5% of lines and 99.0% of branches, and 26 of 30 mutants are caught (control 20 of 20). The four survivors are the release's (lost resets on the partition's ``trig``, the ring's oldest address and the lead line, and ``fifo_write`` stuck at 1). The sign-off command's draw put no mutant in ``wce_west_ports`` or the ID. Hand-made mutants of the changed logic were run in the simulator outside the sign-off command: a one-cycle or three-cycle pulse, AND for OR, ``trig_delayed`` stuck high or reset to 1, one bit stuck at 0, and IDs 0x5743_4501, 0x5743_4503 and 0x5743_4582 were each caught. A lost reset on ``trig_delayed`` survived the bench until the reset sweep across a pulse was added to the smp_reset run, which now catches it. The bench never sees two triggers of one position close enough for their pulses to merge; the closest rises of one position in the runs are 793 cycles apart, against the bound of 416.

Sign-off
--------

One whole run of ``signoff/wce_top_eco.toml`` on these layouts, before its figures were recorded:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF FAIL wce_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The record check failed only because ``runs/signoff.csv`` had no row for the new configuration yet. The frozen check then gained the clock tree and the TopMetal layers, and the run with ``--record`` that followed passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   SIGNOFF PASS wce_top_eco: 31 passed; not applicable: rebuilt, faults, record The project's checks on the ECO's layout passed in the same tree: scan shift of the top with the new chain report (12 chains, 9,664 shifts), the top's floorplan check on the ECO's database, the four-state reset check on the changed RTL and the power-up reset check of the ECO's netlist from 24 random start states.
