Partition sign-off
==================

The whole sign-off of ``wce_position`` was run on the layout rebuilt at commit d0b0fcc, with ``--record``. It passed, the first time every check had run together on this level.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  drc          3 of 3 items passed, 783 s
   PASS  lvs          10 of 10 items passed, 300 s
   PASS  rtl          7 of 7 items passed, 317 s
           note: not a full proof: 294 of 12088 compare points rest on 20000 random cycles (u_correction.product_high[10], ...)
   PASS  ir           2 of 2 items passed, 517 s
   figures: synth_cells=19274 cell_area_um2=4.4978e+05 power_mw=19.642 setup_slack_ns=0.66064 hold_slack_ns=0.079024
   SIGNOFF PASS wce_position: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run before it, on the layout of the run recorded in "Partition through routing", failed gatesim in 56 of 96 runs, from random starts. The cause lay in the top's result FIFO, which the partition's bench runs around the block. clk_qtr is stopped during the acquisition reset, and in a simulation that starts from random values the FIFO's write side, with no reset edge, kept a random pointer until clk_qtr started. The read side had already left reset and took that pointer, so the stream presented a record that was never written, and every later record appeared one place late. The write side's reset now follows the synchronized host reset, and the read side leaves reset only after the write side. The lead delay line's clock gate now also opens while reset is held.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - gatesim runs passing
     - 40 of 96
     - 96 of 96
   * - setup slack, slow corner (ns)
     - 0.833
     - 0.661
   * - hold slack, worst corner (ns)
     - 0.089
     - 0.079

Mutant survivors at this level (bars met): ``u_lead_delay.carry`` stuck, ``u_status.sts_busy`` stuck at 0, ``u_config.copy`` stuck at 1 (two draws), and ``u_selector.seg_last`` without its reset. They have no catching test yet and are listed as open in the README.

Random starts beyond the three that the sign-off command draws were also tried on the RTL bench. Seeds 11 and 33 of 40 still fail: a write-side reset synchronizer that starts high sees no edge when the host reset is already low at the start of the simulation. In silicon the asynchronous clear acts on its level, so this is a limit of simulation from random values, and it stays listed.
