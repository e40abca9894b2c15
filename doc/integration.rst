Integration notes
=================

Bosten-WCE is handed to chip integration as one hard macro, ``wce_top``, with its four partitions and seventeen memories inside. This page says what the views are, how the block is clocked, powered and constrained from outside, and which points the integrator must keep.

Views
-----

``make handoff`` writes the views of both levels from their final layouts into ``build/handoff/wce_top`` and ``build/handoff/wce_position``, in under a minute. ``build/handoff/MANIFEST`` lists every file with its sha256, together with the commit, whether the working tree was clean, and the checksum of each layout that the views were written from. The views are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file, for LEVEL ``wce_top`` or ``wce_position``
   * - layout
     - ``LEVEL.gds``, the top's with the partition's layout and the kit's memory and cell layouts merged in
   * - abstract
     - ``LEVEL.lef``, with signal pins, obstructions and the VDD and VSS pins
   * - timing models
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib`` and ``LEVEL_fast_1p32V_m40C.lib``
   * - netlists
     - ``LEVEL.v``, and ``LEVEL_pg.v`` with supply pins, both without fill cells (the top instantiates ``wce_position`` four times)
   * - parasitics
     - ``LEVEL_slow_1p08V_125C.spef`` and the same for the other two corners, from the flow's own extraction
   * - constraints
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``

The partition's abstract, timing models and parasitics are those of its views stage (``make LEVEL=wce_position views``), and the target stops if any of them is older than the partition's final layout. The top's are written in the same way from the top's final layout, one corner a session. The top's timing models leave out its clock-crossing exceptions, which all lie inside the block. The target also stops if a layout that it reads changes while it runs.

The constraints stand alone and read no other file. In the project's constraints the port budgets count from the mean clock arrival at the block's registers, which a procedure of the sign-off command evaluates on the layout while the constraints are read. The hand-off files give each of these budgets as a plain ``set_input_delay`` or ``set_output_delay`` whose ``-reference_pin`` is the register nearest that mean at the slow, typical and fast corners, with the delivered parasitics. Their first lines name the generator, the commit and the layout. Each file is read back alone on the same layout, and the target fails unless the timer then holds exactly the constraints that the project's own files give.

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

Clock arrival at crossing registers
-----------------------------------

``make clock-report`` lists the clock arrival at every register that has a path to or from another clock, in both modes at the slow and fast corners, across both levels. ``make clock-arrival-tables`` turns each listing into a table under ``doc/clock_arrival/`` and writes ``summary.csv`` with the widest pair of each clock pair. Each table names in its first lines the generator, the commit of the layouts and the checksums of their databases.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``register``
     - the register's clock pin
   * - ``clock``
     - its clock
   * - ``arrival_ns``
     - arrival of the clock's rising edge at the pin, from the clock's source port, without derates
   * - ``other_clock``
     - the clock that it crosses to or from
   * - ``partner``
     - the register on the other clock whose arrival differs most from this one
   * - ``partner_arrival_ns``
     - the partner's arrival
   * - ``difference_ns``
     - this register's arrival minus the partner's, for a pair of clk_smp, clk_half and clk_qtr registers (in shift, of their test_clk counterparts), and empty for a crossing with the hclk tree
   * - ``result``
     - ``pass`` or ``FAIL`` against the limit, ``root`` for a pair with a register at the clock root, ``async`` for an hclk crossing in func, ``listed`` for a crossing with the hclk tree in shift

The arrivals of a synchronous pair may differ by at most 0.6 ns. hclk is asynchronous to the acquisition clocks, so its crossings have no limit. In shift the hclk tree also runs on ``test_clk``, and its crossings are listed without a limit as well. On the layouts of commit 6e0c422 (``wce_top`` database sha256 0f6eec7e6df5507b, ``wce_position`` 62338b8167e3b6d2), the widest differences are these, in ns:

.. list-table::
   :header-rows: 1

   * - clock pair
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - clk_smp and clk_half
     - 0.310
     - 0.214
     - 0.405
     - 0.154
   * - clk_smp and clk_qtr
     - 0.407
     - 0.215
     - 0.270
     - 0.156
   * - clk_half and clk_qtr
     - 0.142
     - 0.067
     - 0.143
     - 0.068
   * - hclk and any other
     - no limit
     - no limit
     - no limit
     - no limit

Every synchronous pair is within the limit. The widest, 0.407 ns in func at the slow corner, lies between the west port register ``u_west.smp_data[108]`` on clk_smp and ``u_fit.u_solve.product[30]`` on clk_qtr. In shift at the slow corner the widest is 0.405 ns, between the scan entry register ``scan_entry_2`` and a register of ``u_position1``. The tables are written again from the clock report of each new layout.

Limits of these views
---------------------

The kit's memories have fast views at -55 C only, so the fast corner combines -40 C cells with -55 C memories. Figures that rest on the partition's early abstract or on typical-only memory views are marked as estimates where they appear in the run records.
