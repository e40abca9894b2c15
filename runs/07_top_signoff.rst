Top sign-off
============

The whole sign-off of ``wce_top`` was run three times on the routed top with the partition's passing layout. The third run, at commit 6e0c422, passed.

The first run (commit f1ef63e) failed five checks.

.. code-block:: text

   FAIL  structure    fail unread_input: htrans[0]
   FAIL  crossings    fail unlisted/func: 880 crossings with no [[crossing]] entry: u_regs.g_position[3].corr0[15] (hclk) to u_position3.cfg_offset[15] (clk_smp) ...
   FAIL  equiv        fail macros: 8 of 2568 macro inputs differ from the synthesised netlist: u_position3/scan_in[0] ...
   FAIL  rtl          error registers: 347 of 4972 registers' next states are undecided, with differences elsewhere
   FAIL  drc          fail rule/TM2.bR: 1 ... at (2438.99, 3301.17) in wce_top

The crossing entry of the configuration bus named registers that synthesis does not have, and now names the register file's own. ``htrans[0]`` is listed as an unread input with its reason. The partitions' ``scan_in`` pins are driven in the layout by the scan end registers and tied low in the RTL; the equivalence checks now hold them at 0, and the undecided registers of the fit's accumulator, whose random cycles had met that difference, then rest on 20,000 random cycles that agree. The DRC marker was a 2 um TopMetal2 strap that the grid generator had added above bank 0, for rails cut short by the block, 4.34 um from a regular 8 um strap where the rule asks 5.0 um. Other strap offsets (7.4 to 44 um in seven steps, judged at the floorplan) each left one to five such pairs, so the grid script now removes such straps with their vias and pin shapes, and the grid check shows the rails still connected. The second run was stopped to rebuild the layout after that change.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          7 of 7 items passed, 810 s
           note: not a full proof: 280 of 17552 compare points rest on 20000 random cycles (u_fit.u_accumulate.lag1_127[10], ...)
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_fit_cycles_per_segment=64 synth_cells=38358 power_mw=98.217 setup_slack_ns=0.13414 hold_slack_ns=0.12986
   SIGNOFF PASS wce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC ran the kit's main rules; its extra rules were not run on this die, as at a release of over 10,000 cells, and density was not checked. The worst setup slack (+0.134 ns) is a recovery check from the clk_smp domain reset into the clk_half reset synchronizer. IR drop is 0.13% with the supplies fed over every TopMetal2 pin, so it shows the top's grid, not a package.
