Integration notes
=================

Bosten-WCE is handed to chip integration as one hard macro, ``wce_top``, with its four partitions and seventeen memories inside. This page says what the views are, how the block is clocked, powered and constrained from outside, and which points the integrator must keep.

Views
-----

``make LEVEL=wce_top finish`` and ``make LEVEL=wce_position finish views`` build the hand-off views from a clean checkout. They are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/wce_top/6_final.gds``, with the partition's layout ``build/wce_position/6_final.gds`` and the kit's memory and cell layouts merged in
   * - netlists
     - ``build/wce_top/6_final.v`` and ``build/wce_position/6_final.v`` (the top instantiates ``wce_position`` four times)
   * - parasitics
     - written by the sign-off run of each level, one SPEF a corner, under ``build/signoff/NAME/parasitics``
   * - constraints
     - ``constraints/wce_top_func.sdc`` and ``constraints/wce_top_shift.sdc``
   * - partition abstract and timing views
     - ``build/wce_position/views/wce_position.lef`` and one Liberty file a corner

Ports and budgets
-----------------

The ports and their timing are given in the interface specification and in the specification's table of budgets. The sample buses and ``trig`` enter and leave at the west edge, level with the partition they serve. The AHB-Lite slave, the result stream, ``hclk`` and ``hresetn`` are on the east edge, and the scan ports at its south end. Every input is budgeted against a driver of sg13g2_buf_4 and every output against 10 fF. Budgets count from the mean clock arrival at the block's registers, so the integrator's own clock tree must deliver ``clk_smp`` and ``hclk`` to the block's pins at the insertion delay that the chip's tree balances to, with the block's own insertion delay of at most 5.1 ns on top.

Clocks and modes
----------------

``clk_smp`` (140 MHz) comes from the front end's clock root and ``hclk`` (50 MHz) from the fabric, and the two are asynchronous. clk_half and clk_qtr are made inside from ``clk_smp``. ``test_clk`` (25 MHz) is used for scan shift only. In functional mode ``test_mode`` and ``scan_en`` are tied 0. Shift is entered and left with ``test_clk`` parked high, and left while ``clk_smp`` is high, as the interface specification's section on scan says. After shift both resets must be applied.

Resets
------

``rst_smp_n`` is sampled by ``clk_smp`` and must stay low for at least 8 clk_smp cycles. ``hresetn`` may be asserted at any time, must be released on an hclk edge, and must stay low for at least 4 hclk cycles. Either reset may be applied alone, with the effects that the interface specification lists.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The top's grid ends in horizontal TopMetal2 straps, which are the block's supply pins. The static IR-drop limit of 2.5% is shared as 1.0% in the top and 1.5% in each partition, so the chip's grid must hold its own drop at the block's pins within the chip's share.

Limits of these views
---------------------

The kit's memories have fast views at -55 C only, so the fast corner combines -40 C cells with -55 C memories. Figures that rest on the partition's early abstract or on typical-only memory views are marked as estimates where they appear in the run records.
