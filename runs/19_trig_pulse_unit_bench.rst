Unit testbench of the trig output register
==========================================

The top-level testbench cannot bring two accepted triggers of one position closer than the capture states allow (416 clk_smp cycles by the interface specification's argument, 793 in its runs), so the outcomes that the interface specification states for closer triggers were never simulated. ``tests/trig_pulse/tb_trig_pulse.sv`` drives the output register of release 1.2 (``wce_west_ports`` from the patched sources) directly. It checks the rise in the cycle after the edge that takes a decision, a single decision and two decisions 1 to 5 cycles apart on each position, an acquisition reset in the first and in the second cycle of a pulse, and 20,000 cycles of random decisions on all four positions against the rule that ``trig`` after an edge is the OR of the decisions taken at that edge and at the one before. ``make trig-pulse`` runs it, and ``make ci`` and ``make signoff`` include it. The design and the layout are unchanged, so release 1.2 stays commit 64e5f9d.

On the changed RTL (simulator, seed 1):

.. code-block:: text

   trig[3], one decision: high 2
   trig[3], decisions 1 cycles apart: high 3
   trig[3], decisions 2 cycles apart: high 4
   trig[3], decisions 3 cycles apart: high 2 low 1 high 2
   trig[3], decisions 4 cycles apart: high 2 low 2 high 2
   trig[3], decisions 5 cycles apart: high 2 low 3 high 2
   trig_pulse: PASS (20036 checks)

These are the outcomes that the interface specification gives (three and four cycles high for one and two cycles apart, two pulses with one low cycle between for three). On the RTL of release 1.1, the bad input of ``tests/scripts/trig_pulse_bad_input.sh``, it fails at every case:

.. code-block:: text

   ERROR 175.0 ns: trig[0], one decision: high 1, expected high 2 (trace 10000)
   ERROR 325.0 ns: trig[0], decisions 2 cycles apart: high 1 low 1 high 1, expected high 4 (trace 1010000)
   trig_pulse: FAIL (simulator exit 1, trig_pulse: FAIL (8431 errors in 20036 checks))

Hand-made mutants of the changed register, each run once outside the sign-off command, were all caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - errors in 20,036 checks
   * - AND for OR in ``trig``
     - 13,879
   * - ``trig_delayed`` holds its value (pulse never ends)
     - 20,208
   * - ``trig_delayed`` stuck at 1
     - 20,536
   * - ``trig_delayed`` reset to 1
     - 8
   * - ``trig_delayed`` not reset
     - 4
   * - ``trig_delayed[0]`` left out of ``trig[0]``
     - 2,566

What stays unchecked: the bench drives the register alone, so the merged cases are still never seen at the top's ports, where the partition cannot produce them.
