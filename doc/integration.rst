Integration notes
=================

Bosten-WCE is handed to chip integration as one hard macro, ``wce_top``. It contains the four partitions ``u_position0`` to ``u_position3`` in a column along its west side, seventeen memories, and the top's own logic in the east region. The block has one supply pair, signal pins on its west and east edges only, and no pin on the north or south edge. The ports, registers and reset effects are given in the interface specification, and the clocks, floorplan and scan in the specification.

Changes in release 1.2
----------------------

Release 1.2 changes two things that are seen at the ports, made as a functional ECO of the top on the routed layout of release 1.1.

* ``trig[P]`` is high for two clk_smp cycles, so that a front end that takes it on a clock of half the sample rate cannot miss it. It rises in the same cycle as before, after edge ``t+5`` for a sample captured at edge ``t``, and falls after edge ``t+7``. The interface specification, section Trigger, gives what a second trigger during the pulse would give and why none can come.
* ID reads 0x5743_4502. Bits 7:0 give the layout revision, 0x02.

The partition, its layout and its views are those of release 1.1 to the byte. In the top, four registers ``u_west.trig_delayed[0]`` to ``[3]`` and four OR gates stand beside the west port registers, and two AND gates in the register file's read logic. Eight buffers give the new registers their reset and scan enable from branches of those trees with room, and eight antenna cells stand beside the new loads of the partitions' ``trig`` pins. No cell of release 1.1 moved, changed its size or was removed, apart from 48 fill cells where the new cells stand. The outline, the pins, the supply grid, the clock tree's cells and every wire on TopMetal1 and TopMetal2 are unchanged, and the sign-off command's frozen check holds them to the layout of release 1.1. The ECO record in ``runs/`` lists the cells, the rerouted nets and the difference of the two GDS files.

The ``trig`` outputs leave the same output registers over the same wires as in release 1.1, so their output budget is met as before. ``hrdata[0]`` and ``hrdata[1]`` pass one more gate. With the flow's extraction at the slow corner their output paths have +6.21 and +5.98 ns of setup slack (release 1.1: +6.34 and +6.04 ns) and +0.44 and +0.40 ns of hold slack (+0.39 and +0.38 ns). The new registers add one register each to chains 8 and 9 of the top at two places, so those chains hold 1,927 and 1,928 registers (table in Scan).

The hand-off views of release 1.2 are written from the ECO's layout. Figures below that name the run of commit 8168cc3 hold for release 1.2 wherever the ECO does not change them: the partition throughout, and the top's outline, pins, grid and clock tree.

Outline and pins
----------------

The die is 2,573.28 um wide and 3,315.06 um tall (8.53 mm2), as the specification's floorplan as built gives it and as the final DEF of the whole sign-off run of commit 8168cc3 has it. The partitions are stacked with ``u_position0`` at the north, each 1,603.2 by 778.68 um at a pitch of 816.48 um. Mid-height is at y = 1,657.53 um from the south edge.

Every signal pin lies on the west or east edge, on Metal3 or Metal5, and at least 20 um from a corner. The flow places each group within a range of the edge, and the table gives both that range and the span of the pins in the final layout of the whole sign-off run of commit 8168cc3, with y measured from the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - range of the flow
     - pins
     - span (y, um)
     - layers
   * - ``smp0_*``, ``trig[0]``
     - west
     - level with ``u_position0``, 20 um inside its edges
     - 50
     - 2,693.46 to 3,005.10
     - Metal3, Metal5
   * - ``smp1_*``, ``trig[1]``
     - west
     - level with ``u_position1``, 20 um inside its edges
     - 50
     - 1,864.38 to 2,244.06
     - Metal3, Metal5
   * - ``clk_smp``, ``rst_smp_n``, ``test_clk``
     - west
     - in this order, within 10 um of mid-height
     - 3
     - 1,665.30 to 1,666.98
     - Metal3
   * - ``smp2_*``, ``trig[2]``
     - west
     - level with ``u_position2``, 20 um inside its edges
     - 50
     - 1,060.50 to 1,426.74
     - Metal3, Metal5
   * - ``smp3_*``, ``trig[3]``
     - west
     - level with ``u_position3``, 20 um inside its edges
     - 50
     - 270.06 to 608.58
     - Metal3, Metal5
   * - ``hclk``, ``hresetn``
     - east
     - within 10 um of mid-height
     - 2
     - 1,647.66 to 1,648.50
     - Metal3
   * - AHB-Lite slave (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``)
     - east
     - 300 um below to 40 um above mid-height
     - 86
     - 1,357.86 to 1,695.54
     - Metal3, Metal5
   * - result stream (``res_valid``, ``res_data``, ``res_last``, ``res_ready``)
     - east
     - 300 um below to 40 um above mid-height
     - 35
     - 1,546.86 to 1,697.22
     - Metal3, Metal5
   * - ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - east
     - 30 to 300 um from the south edge
     - 26
     - 30.66 to 299.46
     - Metal3, Metal5
   * - ``VDD``, ``VSS``
     - whole die
     - horizontal TopMetal2 straps (see Power)
     -
     -
     - TopMetal2

The exact pin shapes are in the abstract ``wce_top.lef`` of the views. The picture below is drawn by ``make pin-picture`` from the top's final DEF and the partition's, and shows the die outline, the partitions and memories as boxes, and every pin as a mark outside its edge, coloured by function. The spans above are those that the same command prints.

.. image:: images/wce_top_pins.png
   :alt: outline of wce_top with partitions, memories, signal pins by function and the TopMetal2 supply straps, from the final DEF of the whole sign-off run of commit 8168cc3

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - frequency
     - mode
     - clocks inside
   * - ``clk_smp``
     - west, mid-height
     - 140 MHz
     - func
     - clk_smp, and clk_half and clk_qtr divided from it
   * - ``hclk``
     - east, mid-height
     - 50 MHz
     - func
     - hclk, asynchronous to clk_smp
   * - ``test_clk``
     - west, beside ``clk_smp``
     - 25 MHz
     - shift
     - every register, through a clock mux at each of the four roots

The insertion delay from each clock pin to the registers is budgeted at 4.5 ns at the slow corner for the acquisition clocks and for ``test_clk``, and at 3.5 ns for hclk, against a limit of 5.1 ns. The project's clock report of the whole sign-off run of commit 8168cc3 gives these insertion delays over every register and memory clock pin of both levels, in ns, without derates. The divider's two registers, which are clocked at the clk_smp root by design, are left out.

.. list-table::
   :header-rows: 1

   * - clock pin
     - clock
     - slow, min / mean / max
     - fast, min / mean / max
   * - ``clk_smp``
     - clk_smp
     - 3.129 / 3.228 / 3.596
     - 1.259 / 1.367 / 1.389
   * - ``clk_smp``
     - clk_half
     - 3.295 / 3.506 / 3.597
     - 1.368 / 1.493 / 1.510
   * - ``clk_smp``
     - clk_qtr
     - 3.301 / 3.363 / 3.422
     - 1.405 / 1.435 / 1.460
   * - ``hclk``
     - hclk
     - 2.886 / 2.985 / 3.113
     - 1.276 / 1.300 / 1.328
   * - ``test_clk``
     - every register, in shift
     - 3.135 / 3.324 / 3.601
     - 1.263 / 1.414 / 1.453

The port budgets count from the mean clock arrival at the top's own registers, not from the clock pin, and the port registers of the top are held to that mean. The sign-off command's clock check of the same run measures these means, in ns.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - clk_smp
     - 3.126
     - 1.945
     - 1.294
   * - hclk
     - 2.904
     - 1.864
     - 1.276
   * - test_clk, in shift
     - 3.133
     - 1.984
     - 1.345

This mean is the latency that the chip's tree must balance against. The chip's clock tree must treat each clock pin of the block as a sink with that insertion delay at each corner, and deliver the clock to the pin that much earlier than to its own flip-flops. The block's registers at the ports are then clocked together with the chip's flip-flops. The timing models of the views give each clock pin ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For ``clk_smp`` in the slow model of that run they range from about 0.4 ns, the divider's registers at the root, to 3.4 to 3.9 ns with the input slew. Neither is the latency to balance against, so a tree builder that takes a pin's insertion delay from these arcs must be given the mean above instead. If the chip's tree instead ends at the block's clock pin level with its own flip-flops, the block's registers are clocked about 3.1 ns late at the slow corner, so every output path loses that delay from its setup margin and every input path needs that much more hold margin.

``clk_smp`` and ``hclk`` are asynchronous to each other. In func, ``test_mode`` and ``scan_en`` must be held at 0. ``test_clk`` must be parked high outside shift.

Port budgets
------------

Each budget below is the chip's share of a path at a port. For an input it is the latest arrival of the data after the clock edge at the reference, and for an output the time that the chip needs before the next edge. The minimum delay of every port is 0. The reference is the mean clock arrival at the top's registers of that clock. Every input is driven by sg13g2_buf_4 and every output loaded with 10 fF, and the block is timed with 5% OCV derates.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - mode
     - budget (ns)
   * - ``smp*``, ``rst_smp_n``
     - in
     - clk_smp
     - func
     - 3.2
   * - ``trig[3:0]``
     - out
     - clk_smp
     - func
     - 2.9
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``res_ready``, ``hresetn``
     - in
     - hclk
     - func
     - 9.0
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``res_valid``, ``res_data``, ``res_last``
     - out
     - hclk
     - func
     - 8.0
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - clk_smp
     - func
     - 2.85
   * - ``scan_in[11:10]``, ``scan_out[11:10]``
     - in, out
     - hclk
     - func
     - 8.0
   * - every input and output, ``clk_smp`` included
     - in, out
     - test_clk
     - shift
     - 16.0

``rst_smp_n`` is timed as the samples are, since the front end drives it on clk_smp. ``hresetn`` is released on an hclk edge, and its budget times recovery and removal at the bus registers that it clears directly. In shift, ``clk_smp`` still clocks the divider's clock gates, so it is held to the budget of a data input.

In the hand-off constraints each budget refers by ``-reference_pin`` to the register nearest the mean arrival at the slow, typical and fast corners, with the parasitics delivered in the views. In the hand-off views of the whole sign-off run of commit 8168cc3 these registers are the following.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
   * - clk_smp
     - ``u_west.smp_data[81]``
   * - hclk
     - ``u_regs.g_position[2].mode[11]``
   * - test_clk
     - ``u_fit.u_read.measure[101]``

The reference register is chosen again each time the views are written, so the chip's constraints must be taken from the views that are delivered with the layout.

Resets
------

Both resets are active low.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - assertion and release
   * - ``rst_smp_n``
     - the acquisition side (clk_smp, clk_half and clk_qtr logic and the divider)
     - 8 clk_smp cycles, with clk_smp running
     - sampled by clk_smp through a synchronizer
   * - ``hresetn``
     - the host side (hclk logic)
     - 4 hclk cycles
     - asserted at any time, released on an hclk edge

At power-up both resets must be held low for at least their minimum times with ``clk_smp`` and ``hclk`` running. Either reset may later be applied alone, with the effects that the interface specification lists. Inside, the acquisition domains are released in the order clk_smp, clk_half, clk_qtr, and the host sees the end of the acquisition reset through STATUS bit 0. That bit rises within 24 clk_smp plus 3 hclk cycles of the release of ``rst_smp_n``. An ARM write made earlier is accepted and takes effect after the reset. After scan shift both resets must be applied before functional use.

Test mode and scan
------------------

``test_mode`` at 1 selects ``test_clk`` at all four clock roots and holds every asynchronous reset inactive. ``scan_en`` at 1 shifts the chains and keeps every memory disabled. Shift is entered and left in this order:

#. With ``test_clk`` parked high, raise ``test_mode``, then ``scan_en``.
#. Shift with ``test_clk``. Each rising edge moves every chain by one register.
#. With ``test_clk`` high again and while ``clk_smp`` is high, lower ``scan_en``, then ``test_mode``.
#. Apply both resets.

A change of ``test_mode`` while ``clk_smp`` is low can leave a clock pulse shorter than the registers' minimum. Register and memory contents are undefined after shift.

The block has twelve chains. Chains 0 to 7 run through the partitions, chain 2P+C through chain C of position P, each entered and left through a register of the top beside the partition's east pins. Chains 8 and 9 hold the top's acquisition registers and chains 10 and 11 its hclk registers, because hclk and the acquisition clocks reach ``test_clk`` through different muxes. Every chain shifts on ``test_clk``. The order of the registers follows their places, since the chains are stitched after the first global placement, and is listed in each level's ``reports/scan_chains.rpt``.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - entry register
     - exit register
     - length (registers)
   * - 2P, P = 0 to 3
     - chain 0 of ``u_positionP``
     - ``scan_entry_2P``
     - ``scan_exit_2P``
     - 1,919
   * - 2P+1, P = 0 to 3
     - chain 1 of ``u_positionP``
     - ``scan_entry_2P+1``
     - ``scan_exit_2P+1``
     - 1,920
   * - 8
     - the top's acquisition registers
     - ``u_writer3.entry0_data[44]``
     - ``u_writer2.entry0_data[8]``
     - 1,927 (1,925 in release 1.1)
   * - 9
     - the top's acquisition registers
     - ``u_fit.u_read.response_position[1]``
     - ``u_writer0.entry0_data[15]``
     - 1,928 (1,926 in release 1.1)
   * - 10
     - the top's hclk registers
     - ``u_regs.g_position[3].trig[3]``
     - ``u_stream.res_data[30]``
     - 559
   * - 11
     - the top's hclk registers
     - ``u_stream.res_data[4]``
     - ``u_regs.g_position[0].corr0[1]``
     - 560

The lengths and end registers are those of the chain reports of both levels in the whole sign-off run of commit 8168cc3, with the four registers of release 1.2 in chains 8 and 9, each right after the west port register beside it: ``u_west.trig_delayed[3]`` and ``[2]`` in chain 8 after ``u_west.smp_data[159]`` and ``[108]``, ``u_west.trig_delayed[1]`` and ``[0]`` in chain 9 after ``u_west.smp_valid[1]`` and ``u_west.trig[0]``. The partition's chains hold 1,917 and 1,918 registers, and the top adds its entry and exit register to each. The project's scan-shift check shifts every chain of the top's final netlist in simulation, measures these lengths, and finds no chain inverting and no mismatch, on the layouts of release 1.1 and of release 1.2. The longest chain, 1,928 registers, sets the time to load or unload every chain, 77.1 us at 25 MHz.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins are the horizontal TopMetal2 straps of its grid, 8.0 um wide at a pitch of 50.4 um for each net, VDD and VSS alternating. In the final layout of the whole sign-off run of commit 8168cc3, 65 straps of each net run across the whole die from the west to the east edge. Below them the top has vertical TopMetal1 straps and Metal1 rails in its own rows, and Metal5 straps across the memories' supply pins, and each partition ends its grid in TopMetal1 pins under the TopMetal2 straps.

The static IR-drop limit is 2.5% a rail for the block, shared as 1.0% in the top and 1.5% in each partition, since the drops of the two levels add. The sign-off command evaluates a static drop with ideal supplies at every supply pin shape of the level, so the chip's own drop up to the straps comes on top and must be kept within the chip's budget. In the whole sign-off run of commit 8168cc3 the sign-off command gives these worst drops of both levels, with the power of the testbench's workload run in func at the typical corner.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - top, ``wce_top``
     - 1.0%
     - 0.107% (1.28 mV)
     - 0.087% (1.05 mV)
   * - partition, ``wce_position``
     - 1.5%
     - 0.038% (0.459 mV)
     - 0.043% (0.518 mV)

The same sign-off run of the top gives 83.75 mW for the whole block on that workload, each partition counted with the 16.55 mW of its own run, without glitch power.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - count
     - place
   * - ring, one a channel
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 12
     - three in a row along the north edge of each partition
   * - segment bank, one a position
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - upright in a column along the east edge, bank P level with partition P
   * - result FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - upright at mid-height, west of the banks

The memories' BIST is not used. Every memory sits behind a wrapper that ties its BIST inputs low, A_DLY and B_DLY high and the bit masks high, and holds its enables low while ``scan_en`` is high. No memory is reached by scan or by any test port, and the block offers no memory test. The kit's memories have fast views at -55 C only, so the fast corner combines -40 C cells with -55 C memories.

Views
-----

``make handoff`` writes the views of both levels from their final layouts into ``build/handoff/wce_top`` and ``build/handoff/wce_position``. ``build/handoff/MANIFEST`` lists every file with its sha256, together with the commit, whether the working tree was clean, and the checksum of each layout that the views were written from. The views are not committed. The manifest of the whole sign-off run of commit 8168cc3 gives the ``wce_top`` layout sha256 2f7f32ed5e3d2d47 and the ``wce_position`` layout sha256 2add4f96b013eb3f, and marks the working tree as not clean. The only files changed were the clock-arrival tables and the run table, which the same run writes before the views. The whole sign-off runs of commit ac03116 (release 1.0), of commit 1254f34 (run 14) and of commit d631e5f (release 1.1, run 15) rebuilt both layouts to the same checksums. Their manifests differ from that run's only in the two GDS files, which carry fill (in runs 14 and 15 ``wce_top.gds`` sha256 7c41c31fe6baa95b and ``wce_position.gds`` 13db28ee75067344), and in the first line of each constraint file, which names the commit. Every figure of these notes that names the run of commit 8168cc3 therefore holds for both releases. For release 1.2 the top's views are written from the ECO's layout. The manifest of the whole sign-off runs of commit 64e5f9d (runs 17 and 18) names that commit, marks the working tree as clean, and gives the ``wce_top`` layout sha256 c2da8cd8d67eb586 and the ``wce_position`` layout sha256 2add4f96b013eb3f, with ``wce_top.gds`` sha256 776dc035fb3cebfb and ``wce_position.gds`` 13db28ee75067344. Each corner's Liberty view is written in a session of the layout tool with that corner alone, so that the fast view carries the fast delays. In these views the rise delay of the partition's ``trig`` from ``clk_smp`` at the smallest load and slew is 0.869, 1.283 and 2.005 ns at the fast, typical and slow corners.

.. list-table::
   :header-rows: 1

   * - view
     - file, for LEVEL ``wce_top`` or ``wce_position``
   * - layout
     - ``LEVEL.gds``, the top's with the partition's layout and the kit's memory and cell layouts merged in, each level with its own metal and Activ fill (see Fill and density)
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

The constraints stand alone and read no other file. In the project's constraints the port budgets count from the mean clock arrival at the top's registers, which a procedure of the sign-off command evaluates on the layout while the constraints are read. The hand-off files give each budget as a plain ``set_input_delay`` or ``set_output_delay`` with the ``-reference_pin`` described under Port budgets. Their first lines name the generator, the commit and the layout. Each file is read back alone on the same layout, and the target fails unless the timer then holds exactly the constraints that the project's own files give.

Clock arrival at crossing registers
-----------------------------------

``make clock-report`` lists the clock arrival at every register that has a path to or from another clock, in both modes at the slow and fast corners, across both levels. ``make clock-arrival-tables`` turns each listing into a table under ``doc/clock_arrival/`` and writes ``summary.csv`` with the widest pair of each clock pair. Each table names in its first lines the generator, the commit of the layouts and the checksums of their databases. The tables are written again from the clock report of each new layout.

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

The arrivals of a synchronous pair may differ by at most 0.6 ns. hclk is asynchronous to the acquisition clocks, so its crossings have no limit. In shift the hclk tree also runs on ``test_clk``, and its crossings are listed without a limit as well. The divider's registers at the clk_smp root are marked ``root`` and not held to the limit. On the layouts of the whole sign-off run of commit 8168cc3 (``wce_top`` database sha256 2f7f32ed5e3d2d47, ``wce_position`` 2add4f96b013eb3f), which run 14 rebuilt to the same checksums and from which it wrote the committed tables again, the widest differences of the pairs held to the limit are these, in ns.

.. list-table::
   :header-rows: 1

   * - clock pair
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - clk_smp and clk_half
     - 0.401
     - 0.203
     - 0.262
     - 0.142
   * - clk_smp and clk_qtr
     - 0.225
     - 0.128
     - 0.122
     - 0.067
   * - clk_half and clk_qtr
     - 0.098
     - 0.078
     - 0.093
     - 0.033
   * - hclk and any other
     - no limit
     - no limit
     - no limit
     - no limit

Every pair held to the limit is within it. The widest, 0.401 ns in func at the slow corner, lies inside ``u_position2`` between the packer's ``word[78]`` on clk_half and ``sample_in[30]`` on clk_smp.

Fill and density
----------------

Both levels' GDS carry metal fill on Metal1 to TopMetal1 and Activ fill, drawn by the flow's finish stage (``flow/fill_gds.py``) as datatype 22 of each layer, in each level's own top cell. Fill keeps off the kit's memories, and the top's fill keeps off the partitions, whose GDS carry their own. Metal fill keeps 0.5 um from the wires of its own layer, and 1.0 um from clock wires on their own layer and on the layers directly above and below. Activ fill lies only outside the cells' outlines. TopMetal2 carries no fill, since the top's supply straps give it 31.8% of the die. The chip's own fill step must keep off the block's outline, because the block's fill is already drawn to the kit's rules.

On the top's GDS of the whole sign-off run of commit 1254f34 (run 14), partitions included, the kit's density deck measures these global densities. No 800 um window is under its minimum.

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - the kit's range
   * - Activ
     - 37.64%
     - 35 to 55%
   * - GatPoly
     - 23.27%
     - at least 15%
   * - Metal1 to Metal5
     - 47.14, 45.64, 46.35, 44.07, 42.64%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 29.98, 31.82%
     - 25 to 70%

The parasitics of the delivered SPEF, of the sign-off command's timing and of every other timing figure in these notes are extracted from the layout databases, which hold no fill. ``make flat-timing-fill`` bounds the fill's effect. It adds each level's fill from its GDS to the ground net before the flat extraction, so that the fill counts as grounded metal, which adds more capacitance than the floating fill does, and then runs the flat timing and the clock report. In run 14 every case passes with these worst figures over both modes and both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - without fill
     - with the fill as grounded metal
   * - setup between registers
     - +0.495 ns
     - +0.385 ns
   * - hold between registers
     - +0.104 ns
     - +0.123 ns
   * - hold at the partition's ports, on its timing model
     - +0.042 ns
     - +0.049 ns
   * - clk_smp insertion delay, latest pin, slow corner
     - 3.60 ns
     - 3.70 ns
   * - skew within clk_smp and within test_clk, slow corner
     - 0.47 ns
     - 0.52 ns

Before the fill kept clear of the clock wires, the same extraction raised the latest clk_smp pin to 4.04 ns and test_clk's skew in shift to 0.75 ns. The record "Fill in the extraction, and fill kept clear of the clock wires" in ``runs/`` gives the trials.

Known misses
------------

In the whole sign-off run of commit 8168cc3 the sign-off of both levels passes, and so it does in those of commits ac03116, 1254f34 (run 14), d631e5f (run 15) and, for release 1.2 with the ECO's top, 64e5f9d (runs 17 and 18), whose release runs pass as well. Every project check of those runs passes on the same layouts: flat timing across both levels at both corners in both modes, the clock report, the divider and reset simulations, both floorplan checks, scan shift of both levels and the hand-off views. Run 14 adds the flat timing and the clock report with the fill in the extraction, and the equivalence checker's proof that both routed netlists equal the RTL with ``scan_en`` at 0. The sign-off command's own equivalence check rests 333 of the top's 17,552 compare points on random runs, and that proof covers them. The points below are still open.

.. list-table::
   :header-rows: 1

   * - point
     - figure in that run
     - limit
   * - the kit's full DRC deck on the top's filled GDS, extra and density rules included, run outside the sign-off command on the GDS of the release run of commit 1254f34 (run 14)
     - 1,024 off-grid Metal1 pin shapes inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout; no other marker, every density and fill rule met
     - no marker
   * - fill in the parasitics
     - the delivered SPEF and the sign-off command's timing are extracted without the fill; with the fill as grounded metal the project's flat timing and clock report pass (setup +0.385 ns, hold +0.049 ns, skew 0.52 ns)
     - fill counted
   * - temperature of the fast corner
     - cells at -40 C, memories at -55 C (see Memories)
     - one temperature

The off-grid pin shapes lie in a memory layout of the kit, which the project does not change; the kit's full deck found no fault on the block's own shapes or fill.

The testbench asserts both resets after 300 ns of running clocks, because the simulator applies an asynchronous clear only on a falling edge. The specification's section on resets argues that a power-up with the specified reset, both clocks running, clears every register. The routed netlists, whose cell models clear on the reset's level, leave reset correctly from 24 random start states with both resets low from time 0 (``make reset-powerup``, run 15).
