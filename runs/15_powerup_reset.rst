Power-up reset from random start states
=======================================

Cause
-----

The testbench starts both resets high and asserts them after 300 ns of running clocks, because the simulator clears an RTL register only on its reset's falling edge. From a random start state with a reset that is low from time 0, the clk_half and clk_qtr registers then keep their random values behind the stopped divided clocks, and the result FIFO can present records before anything is armed. The specification's section on resets argues that silicon does not reach that state, since a cell's asynchronous clear acts on the reset's level. That argument had not been simulated.

Check
-----

The kit's cell models clear while their reset is low, so the routed netlists show the silicon's behaviour. ``make reset-powerup`` (``scripts/reset_powerup``) simulates ``build/wce_top/6_final.v`` with ``build/wce_position/6_final.v`` and the kit's cell and memory models, with every register of ``wce_top`` at a random value at time 0, from 24 seeds. It runs the four-state reset check's testbench (``scripts/reset_xcheck_tb.sv``) with both resets low from time 0 and released after 8 clk_smp and 4 hclk cycles. Each run must end with STATUS bit 0 set 300 hclk cycles after the release, and with no sample of ``res_valid`` or ``trig`` high, since nothing is armed. The four-state RTL check (``make reset-xcheck``) now holds to the last two conditions as well.

.. list-table::
   :header-rows: 1

   * - design simulated, resets low from time 0
     - random start states
     - starts with a record or trigger before any arm
   * - RTL, clear on the reset's falling edge (the bad input, ``tests/scripts/reset_powerup_bad_input.sh``)
     - 4
     - 1 (seed 2, ``res_valid`` high in 4 samples)
   * - routed netlists, resets never asserted (a probe, not committed)
     - 4
     - 2 (seeds 1 and 2, ``res_valid`` high in all 1,148 samples, STATUS 0x000f01b1 and 0x000d01a1)
   * - routed netlists, resets low from time 0
     - 24
     - 0

The probe shows that the random start state reaches the netlists' registers, so the passing runs rest on the cells' level-sensitive clears and not on a start at zero.

.. code-block:: text

   seed 24: exit 0, reset: PASS (1148 samples over 300 hclk cycles); samples with res_valid high: 0, with a trigger high: 0 (0 expected)
   simulator: 24 runs, 33 s
   reset_powerup: PASS (24 random start states of build/wce_top/6_final.v, resets low from the start)

The testbench's traffic runs still start with both resets high; the check covers the reset outcome, not the bench's tests.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` was run once in a fresh worktree of commit d631e5f with an empty ``build/``, at 8 threads. It ended with no failed step after 46 minutes, with every line of run 14 again and the new check:

.. code-block:: text

   SIGNOFF PASS wce_position: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   reset_xcheck: PASS (control outputs known, STATUS bit 0 set, and no record or trigger after the resets)
   reset_powerup: PASS (24 random start states of build/wce_top/6_final.v, resets low from the start)
   flat_timing func slow: PASS registers setup WNS 0.385 TNS 0.000, hold WNS 0.351 TNS 0.000 ns; ports on the view setup 1.690, hold 0.473 ns
   clock_report shift slow: PASS insertion/skew/joined-pair skew test_clk_smp 3.71/0.52/0.36, test_clk_half 3.54/0.34/0.30, test_clk_qtr 3.36/0.15/0.13, test_clk_hclk 3.43/0.23/0.17, test_clk 3.71/0.52/0.36 ns, 5778 inter-domain rows

The databases (``2f7f32ed5e3d2d47`` and ``2add4f96b013eb3f``) and both GDS files (``7c41c31fe6baa95b`` and ``13db28ee75067344``) are those of run 14 to the byte, so the kit's full deck of run 14 holds for them. ``runs/signoff.csv`` did not change, the clock-arrival tables changed only in their commit line, and the hand-off manifest differs from run 14's only in the commit and the constraint files' first lines.

Release runs
------------

In the same worktree, each level with the release bars into a folder of its own, at 5 threads each side by side:

.. code-block:: text

   SIGNOFF PASS wce_position: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wce_top: 31 passed; not applicable: frozen, rebuilt, faults

Commit d631e5f is released as 1.1. The one item left is the kit memory's off-grid pin shapes, listed in the README.
