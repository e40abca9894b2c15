Whole sign-off with the added checks
====================================

``make signoff`` was run once in a fresh worktree of commit d4ca1de, which adds the unit testbench of the ``trig`` output register (record "Unit testbench of the trig output register") and the antenna check across the partitions' edges (record "Antennas across the partitions' edges") to the whole run, with an empty ``build/`` at 8 threads. It took 103 minutes, 23 of them in the antenna deck, and ended with no failed step (exit 0):

.. code-block:: text

   SIGNOFF PASS wce_position: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top_eco: 31 passed; not applicable: rebuilt, faults, record
   trig_pulse: PASS (20036 checks)
   flat_timing func slow: PASS registers setup WNS 0.495 TNS 0.000, hold WNS 0.334 TNS 0.000 ns; ports on the view setup 1.849, hold 0.445 ns
   flat_timing shift fast: PASS registers setup WNS 31.912 TNS 0.000, hold WNS 0.136 TNS 0.000 ns; ports on the view setup 20.571, hold 0.043 ns
   eco_release_equivalence: PASS
   eco_moved: PASS (every component of build/wce_top/6_final.def in place in build/wce_top_eco/6_final.def)
   antenna_strict: PASS (no marker in 31 rules)

Every other project check passed with the figures of runs 17 and 18. The databases and the top's GDS (``776dc035fb3cebfb``) are those of release 1.2 to the byte, the working tree stayed clean, and the hand-off manifest names commit d4ca1de and ``working tree clean``, with the same layout checksums as release 1.2. The release runs were not repeated, since the layouts and the sign-off configurations are those of run 18.
