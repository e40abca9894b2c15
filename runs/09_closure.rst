Closure of views, trees and floorplan
=====================================

The layouts of runs 6 to 8 passed the sign-off command at both levels but missed the project's own flat timing, clock report and channel width, and the top's global routing overflowed. This run follows the fixes of the closure review (design review, rows C1 to C7) through the flow at commits e5ad090 to ddf5177, judging each at placement or global routing and then on the final layouts with ``make flat-timing`` and ``make clock-report``.

One lane
--------

``FIT_LANES`` is now 1, the lane count whose fit brings the top's own logic nearest its planned size, as the first synthesis record shows. The throughput limit is 128 / ``FIT_LANES`` clk_qtr cycles a segment.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - planned
   * - ``wce_position``
     - 19,274 (18,429 without buffers)
     - 3,835
     - 20,000 (corrected in run 1)
   * - ``wce_top`` at one lane, as the flow synthesizes it
     - 34,923 (32,017 without buffers)
     - 4,970
     - 35,000, corrected from 38,000 at two lanes

The bench's workload gave ``FIGURE fit_cycles_per_segment 128.01``, and the fit's unit bench 128.00 at one lane.

Causes and fixes
----------------

The port setup of -0.215 ns of run 8 was a scan port. The flow's constraints gave the scan ports only the 16 ns of shift, while the sign-off modes time them in func at 2.85 ns, so the flow never repaired the 2.9 mm path from the end of chain 9 (``u_writer0.entry0_data[11]``, at the north) to ``scan_out[9]`` (at the south end of the east edge). On the layout of the first one-lane run the flow's own timing of that path read -0.230 ns and the flat script's -0.650 ns:

.. code-block:: text

   Startpoint: u_writer0.entry0_data[11]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_qtr)
   Endpoint: scan_out[9] (output port clocked by clk_smp)
      1.154    6.542 v rebuffer2738/Y (sg13g2_inv_1)
      1.064    7.606 ^ rebuffer2739/Y (sg13g2_inv_2)
           -0.650   slack (VIOLATED)

The hold miss of run 8 came from the partition's views, which had hold arcs on 57 of 281 inputs, none on the host-side inputs. The views now carry setup and hold arcs on 279 inputs, all but the two clocks, and the top's repair in shift sees those paths. The views are also extracted with the technology LEF's cut resistances, which the platform's RC script had set to a tenth.

The skew of 0.602 ns came from the chain end registers, which the tree reached through branches of their own. On the first one-lane layout they read up to 4.29 ns against a clk_smp mean of 3.84 ns, and ``test_clk`` spread over 0.86 ns in shift, since the hclk registers also saw it about 0.35 ns apart from the acquisition registers. The end registers now stay in a region beside the scan pins and are moved along their branch to the mean arrival, and the ``test_clk`` trunk is trimmed in the ECO stage. The clock report now judges the skew over every sink, the latest minus the earliest, with the joined pairs beside it.

The channels of 40.26 um came from rounding the pitch up. The partition is now 206 rows high (778.68 um) and the pitch 216 rows, so the channels are 37.8 um. Row pieces of under 20 um beside the bank column, which had cut a VSS rail off the grid, are removed.

The overflow of 12 to 14 came from the configuration buses. With each position's 222 host-side registers in a region beside its partition, the overflow moved to the regions' edges; with soft blockages over the channels it fell to 3, and with the global-routing adjustments at 0.3 on Metal2 and Metal3 and 0.1 on Metal4 and Metal5 to none. Detailed routing ended with no violation at every step. The congestion picture of the placed top (``make congestion-picture``) shows the regions as the busiest part of the east region and the channels clear.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 11, commit 8168cc3
   * - flat timing, register setup, func, slow (ns)
     - +0.567
     - +0.495
   * - flat timing, register hold, shift, fast (ns)
     - -0.021
     - +0.136
   * - flat timing, port setup on the view, func, slow (ns)
     - -0.215
     - +1.852
   * - clk_smp skew, func, slow, every sink (ns)
     - 0.756
     - 0.466
   * - test_clk skew, shift, slow, every sink (ns)
     - not measured
     - 0.466
   * - clk_smp insertion delay, func, slow (ns)
     - 3.77
     - 3.60
   * - channels between partitions (um)
     - 40.26
     - 37.8
   * - global routing overflow of the top (tracks)
     - 12 to 14
     - 0
   * - top die (um)
     - 2,573.28 x 3,330.18
     - 2,573.28 x 3,315.06

The ECO stage on the routed top, as the whole sign-off run of commit 8168cc3 built it (run 11), moved 15 of the 16 chain end registers to branch points within 100 um that arrive earlier (they read 3.46 to 3.72 ns, late arrival at the slow corner with derates, against a target of 3.32 ns), and added two ``test_clk`` trunk buffers beside the hclk mux, which brought the trunk's gap from 0.151 ns to -0.048 ns. It routed 21 nets again, detailed routing ended with no violation, and no setup or hold repair was needed. The flow's worst slack on the flow constraints stayed +1.875 ns for setup, and hold went from +0.126 to +0.122 ns.

What this run did not cover
---------------------------

The sign-off command was not run on these layouts except for its timing check, which the comparison of the flow's timing with the sign-off command's used (the table "Flow timing against the sign-off command"). The whole sign-off of both levels from a clean checkout follows in runs 10 and 11.
