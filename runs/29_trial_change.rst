Trial metal-only change
=======================

The trial proves the metal-only change stage and the spares on the base layers of release 2.1. It is judged and recorded here and not released. Its statement file and patches are in ``eco/trial/``: revision 0x05, by moving ID bit 0 from its tie-low to its tie-high cell; a clone of ``u_writer3.complete_count[3]`` on the clk_qtr spare flop of island 28, which sits 11 um away on a neighbouring clock leaf and on the register's reset net, takes the register's next state and one of its loads (``_44633_/A``); and the AND2 ``_43888_`` of a logic cone rebuilt from the NAND2 and an inverter of island 34, the AND2 retired onto the island's tie-low cell. The RTL patch sets the revision parameter to 0x05, and the bench patch the expected ID to 0x5743_4505.

Stage
-----

``make metal-synth``, ``make metal-change`` and ``make metal-check`` ran at 4 threads on the top of run 28 (commit acfa99b), the release candidate. They had run before on the layouts of commit a39ecc8, with the same counts and 13 s for the change.

.. code-block:: text

   metal_change: 10 statements in eco/trial/layout.change
   metal_change: 11 nets touched, 0 removed, 1 cells retired, no cell added, removed, moved or resized
   nets held as special wiring: 46924, 805080 shapes
   antenna violations after routing: 0 nets ()
   metal_change: layout in 17 s
   metal_change: database, netlist and GDS in 401 s
   changed_nets: PASS (exactly the 11 nets of build/wce_top_trial/6_metal_changed_nets.txt differ, cells, pins and supply wiring as released)
   gds_layers: PASS (build/wce_top_trial/6_final.gds differs from build/wce_top/6_final.gds on metal, via and metal fill layers only)

The stage took 418 s in all, 17 s of it for the change and its routes and most of the rest for the GDS's fill. The 11 nets are the patch's own: the revision bit's two tie nets, the clone's D and Q nets and the register's Q net, the tie net that the clone's D left, the AND2's three nets, the new net between the NAND2 and the inverter, and the island's tie net that now holds the AND2's inputs. The revision bit's new wire runs about 1.9 mm, from the tie-high cell at the west edge to the read-path gate in the east region. The GDS differs on 13 layers, all metal, via or metal fill. No antenna needed a bridge or a diode, so neither way of mending ran on this trial.

Judgement
---------

``make metal-judge`` (flat timing, clock report, strict antenna deck) took 1,649 s. Release figures are those of run 28 on the same top.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 candidate
     - trial
   * - flat setup, func, slow / hold between registers, shift, fast
     - +0.002 / +0.092 ns
     - +0.006 / +0.093 ns
   * - clk_half against clk_smp at crossing registers, func, slow / fast
     - 0.263 / 0.160 ns
     - 0.259 / 0.162 ns
   * - test_clk skew in shift, slow
     - 0.476 ns
     - 0.472 ns
   * - strict antenna deck
     - PASS, no marker in 31 rules
     - PASS, no marker in 31 rules
   * - flow's final slack, setup / hold
     - +0.272 / +0.118 ns
     - +0.273 / +0.118 ns

The clone's flop stays among the 39 spare clk_qtr sinks of the clock report, as before the change.

The trial's sign-off configuration (``signoff/wce_top_160_trial.toml``) then gave SIGNOFF PASS with 31 checks, its frozen table included (base layers, ports, pins, pin order, outline, TopVia2 and TopMetal2 as released), equivalence against the netlist synthesized from the patched RTL, timing, DRC and LVS. Its first run failed only on the record check, since ``runs/signoff.csv`` had no row for the configuration; a second run with ``--record`` wrote the row and passed:

.. code-block:: text

   SIGNOFF PASS wce_top_160_trial: 31 passed; not applicable: rebuilt, faults, record

