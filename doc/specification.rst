Specification
=============

Bosten-WCE captures and characterizes the switching transients of four devices under test in a gate-driver evaluation instrument. Each position delivers gate voltage, drain voltage and drain current as 16-bit samples at 160 MS/s. The engine corrects offset and gain, triggers on a switching edge, keeps a 256-sample window of each channel, measures overshoot, 10/90% edge times and switching energy, and fits a second-order linear predictor to 128 samples of the ringing after the edge. Results leave as 8-word records on a 32-bit stream on the host clock, and the engine is configured through an AHB-Lite slave. The process is IHP SG13G2 with the corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Ports, registers, formats and reset behaviour are given in the interface specification, and the fit's arithmetic in the fit specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - top
     - ``wce_top``
     - 1
     - 16,000 of its own
     - 4 segment banks, 1 result FIFO
   * - partition
     - ``wce_position``
     - ``u_position0`` to ``u_position3``
     - 16,000 each
     - 3 rings

The partition is hardened once and placed four times, all in orientation R0. It has no parameters. The top has one, ``FIT_LANES`` (1 to 3), set after the first synthesis to bring the top's own cell count nearest 16,000. One lane is nearest, so ``FIT_LANES`` is 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - count
     - clocks
     - size (um)
   * - ring, one per channel
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 12
     - port A write on clk_smp, port B read on clk_half
     - 419.95 x 136.97
   * - segment bank, one per position
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - clk_qtr
     - 784.48 x 191.34
   * - result FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - port A write on clk_qtr, port B read on hclk
     - 702.83 x 136.97

Every memory sits behind a wrapper (``wce_ring_ram``, ``wce_bank_ram``, ``wce_result_ram``) that ties the BIST inputs low, A_DLY and B_DLY high and the bit masks high, and holds the memory enable low while ``scan_en`` is high. A two-port memory has no conflict handling, so the logic never reads an address in the cycle that writes it: port B of a ring reads only frozen rings, and the FIFO's read side reads only published records.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup / hold uncertainty (ns)
     - mode
   * - clk_smp
     - port ``clk_smp``, west edge, mid-height
     - 6.25
     - 0.1875 / 0.05
     - func
   * - clk_half
     - divider register in ``wce_top``, behind a clock mux
     - 12.5
     - 0.375 / 0.05
     - func
   * - clk_qtr
     - divider register in ``wce_top``, behind a clock mux, top only
     - 25.0
     - 0.75 / 0.05
     - func
   * - hclk
     - port ``hclk``, east edge, mid-height
     - 20.0
     - 0.6 / 0.05
     - func
   * - test_clk
     - port ``test_clk``, west edge beside clk_smp
     - 40.0
     - 1.2 / 0.05
     - shift

These are the periods of the 160 MS/s grade, release 2.0. The host clock is timed at 50 MHz, the top of its range of 25 to 50 MHz. Release 1.2 ran clk_smp at 7.1429 ns (140 MS/s) with the same function at every port, and ID tells the grades apart (interface specification, Registers). The setup uncertainty is 3% of each period, and the hold uncertainty 50 ps. The divider is a two-bit counter clocked by the clk_smp root. Its low bit, and the AND of both bits, enable two clock gates (sg13g2_slgcp_1) on clk_smp, whose outputs are clk_half and clk_qtr ahead of their clock muxes. clk_half passes every second clk_smp pulse and clk_qtr every fourth, always one that clk_half also passes. From any count, after reset or after scan shift, every clk_qtr rising edge is therefore a clk_half rising edge, and both are clk_smp rising edges. The divided clocks are high for half a clk_smp period. A gated clock, rather than a divider register's output, also makes a simulation without delays take the divided edges in the same step as the clk_smp edge, so registers on clk_half and clk_qtr sample clk_smp registers before they change, as the balanced trees do in silicon. The constraints declare clk_half and clk_qtr as generated clocks on the clock mux outputs, with clk_smp as master and the edges of the gated waveform, and time clk_smp, clk_half and clk_qtr as synchronous clocks in both directions. A path from clk_half or clk_qtr into clk_smp gets one clk_smp period, so such paths run register to register with few gates between. hclk is asynchronous to the other three.

The divider also drives two phase signals: ``half_phase`` on clk_smp, high in the clk_smp cycle that ends on a clk_half rising edge, and ``qtr_phase`` on clk_half, high in the clk_half cycle that ends on a clk_qtr rising edge. They are registered in their domains at the common leaf latency. The divider's counter is clocked at the root, so the phase registers capture from a source that launches about 1.8 ns earlier than their own clock. A delay chain sized for hold at the fast corner sits between them, beside the divider.

Two modes are signed off. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, a clock mux at each of the four clock roots selects ``test_clk``, and every flip-flop, the divider's counter included, shifts. Shift is entered and left with ``test_clk`` parked high, and left while clk_smp is high. At that change every mux output can only fall, and the first rising edge after it comes from clk_smp and the divider.

The two pictures below show the clock roots after reset release and after leaving shift, simulated without delays on the RTL and on the top's final netlist, each picture naming its run, and every divided rise falls on a clk_smp rise. In the netlist, shift also loads the reset sequencing from the chains, and with what this run shifts in, the divider starts again after shift as it does after a reset.

.. image:: images/divider_rtl.png
   :alt: clk_smp, clk_half and clk_qtr roots after reset release and after leaving shift, RTL

.. image:: images/divider_netlist.png
   :alt: clk_smp, clk_half and clk_qtr roots after reset release and after leaving shift, final netlist of wce_top

Resets
------

``rst_smp_n`` resets the acquisition side (clk_smp, clk_half and clk_qtr logic and the divider), and ``hresetn`` the host side (hclk logic).

``rst_smp_n`` is sampled by clk_smp through a synchronizer, and its assertion is sequenced. The divider stops at the edge after the low level is seen, and the acquisition domains are cleared two clk_smp cycles later. By then the last divided edge, at most 4.5 ns into the tree, has reached every register, so no clk_half or clk_qtr register can capture a half-cleared input. A reset asserted asynchronously would instead let the FIFO's write side see its inputs change within a setup window, and the record pointer, which that reset does not clear, could take a value that was never written. The clear lasts at least 8 clk_smp cycles. The divider stops and restarts through its data inputs on a clk_smp edge, and its clock gates pass only whole pulses, so no pulse shorter than the memories' 0.4 ns minimum reaches a clock pin. The domains are released in the order clk_smp, clk_half, clk_qtr, each through a synchronizer in its own domain.

Partitions receive the released resets (``rst_smp_n``, ``rst_half_n``) and re-time each through one register in its domain before fanning out. That register is cleared asynchronously by its incoming reset, so assertion reaches every register at once even while clk_half is stopped. Every asynchronous reset net is held inactive by ``test_mode`` after its last register, so no scan cell drives a reset in ``shift``.

The host side's view of the acquisition reset is released from the clk_qtr stage through an hclk reset synchronizer, so no host access reaches acquisition logic that is still in reset. That view falls with the acquisition reset at any time against hclk, so the AHB slave and STATUS bit 0 take it through a second, plain hclk synchronizer. A ring read that reaches a partition just before its reset is held until the partition answers after the reset, and the partition's reply registers are not cleared by the reset, so a reply that the host has begun to take stays valid. The reset clears the partition's ``rd_ack`` within 5 clk_smp cycles of the fall of ``rst_smp_n``, and the host takes a reply whose acknowledge it had already sampled at most two hclk cycles later. A request that is still pending is answered again no earlier than 30 clk_smp cycles after that fall, once the partition has left reset, so that second answer can meet the host's capture only with a slow hclk. The interface specification therefore gives hclk a lower limit of 25 MHz, at which the reply is taken at least 70 ns before the second answer at 160 MHz. The result FIFO's record pointers are reset by ``hresetn`` alone, and reach the write side through a synchronizer. The write side publishes its pointer only when an 8-word record is complete. ``rst_smp_n`` alone drops only the record in progress, and ``hresetn`` alone drops it too and discards every formatter word until the next record begins. The AHB slave's address-phase registers are reset by ``hresetn`` directly, so an access in the first hclk cycle after the release is captured and held with wait states until the rest of the host logic has left reset. The interface specification gives each reset's minimum length and effect.

A four-state simulator that starts every register at a random value can reach a state that a real power-up does not. The simulator runs an asynchronous clear only on the falling edge of its reset. When the reset of clk_half or clk_qtr registers starts low, no such edge comes, and the divider holds those clocks stopped for the whole reset, so their registers keep their random start values until the release, and the result FIFO can present records right after reset. In silicon the clear acts on its low level and needs no edge. A power-up holds ``rst_smp_n`` low for at least 8 clk_smp cycles with clk_smp running, the divider's synchronous reset stops clk_half and clk_qtr on a clk_smp edge, and every register with a reset in those domains is then cleared by the level of its reset, whether that reset started low or was asserted by the sequence. The partitions' re-timing registers are cleared asynchronously by their incoming resets in the same way. By this argument a power-up with the specified reset does not reach the state of those random starts. It rests on the cells' asynchronous clear and the stated reset. The testbench therefore starts both resets high and asserts them after 300 ns of running clocks, so that every reset synchronizer has shifted in ones and every internal reset net falls with the ports. From random starts the design is then cleared in every run, and the design itself was not changed for it.

The argument is also simulated at gate level, where the kit's cell models clear while their reset is low: ``make reset-powerup`` starts the routed netlists with both resets low from time 0, from 22 random start states and from 5 directed ones, and requires STATUS ready and no record or trigger before anything is armed. Two directed states hold the host reset low with its synchronizer's output low, leave the result FIFO's write-side reset synchronizer released, stop the divider so that clk_qtr has no edge before the host reset is released, and set the FIFO's write pointer to one record and to a full FIFO. Three hold the acquisition reset's request and clear asserted with the clk_smp synchronizer's output low, so that it never falls, and stop the divider. They leave the clk_half synchronizer released, either with the clk_qtr synchronizer and the two hclk synchronizers of STATUS bit 0 behind it or with the partitions' clk_half resets and a busy, acknowledging position 0, or they leave the clk_qtr synchronizer and those of STATUS bit 0 released behind an asserted clk_half synchronizer. These three hold ``rst_smp_n`` low for 64 clk_smp cycles and require STATUS to read 0 during that time, because after an 8-cycle reset an edge-only clear still takes effect at the first clk_half or clk_qtr edge, before a port can show the stale state. On the RTL, where those registers keep their start values, the FIFO states let stale records out and the other three set STATUS bits during the acquisition reset. The clk_qtr registers behind their synchronizer, such as the fit and the formatter, show at no port before the result FIFO's write side leaves reset, so their start values are reached only by the random states.

Data flow and pipeline
----------------------

A position (``wce_position``) holds these units:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - correction (x3)
     - clk_smp
     - ``(x - offset) x gain``, gain in Q2.14, rounded and saturated to 16 bits
   * - trigger
     - clk_smp
     - level crossing with slope threshold on a selected channel and direction, armed once the pre-trigger samples are in the ring
   * - ring control (x3)
     - clk_smp write, clk_half read
     - continuous write while armed, ``pre`` samples before the trigger and 256 - ``pre`` from it, then frozen
   * - packer
     - clk_smp to clk_half
     - two corrected samples of each channel into one clk_half word, using ``half_phase``
   * - lead delay
     - clk_half
     - the packed stream delayed by ``lead`` samples
   * - extraction (x3)
     - clk_half, two samples a cycle
     - base level, 10% and 90% points of the step from base to the programmed final level, peak and overshoot
   * - energy
     - clk_half, two multipliers
     - sum of drain voltage times drain current over a window that starts ``lead`` samples before the trigger
   * - segment selector
     - clk_half
     - the measurement words and 128 samples of the programmed channel, from a programmed offset after that channel's 90% point
   * - ring read bridge
     - clk_half
     - host reads of a frozen ring, arbitrated with the selector on port B
   * - configuration copy
     - clk_smp
     - the ``cfg_`` bus copied on the rising edge of the synchronized arm; the arm acknowledge

The extraction and energy window starts ``lead`` samples before the trigger. A trigger set at mid-level lies inside the edge. With a 20-sample ramp from 0 to 10,000 and the level at 5,000, the 16 samples before the trigger include nine from the ramp, the base comes out as 1,406 and the 10% point lies before the trigger, so a window that starts at the trigger reports an edge of 9 samples for one of 16. A lead of 16 takes the base from the flat part before the edge and starts the 10% search and the energy window ahead of it.

The trigger latency is fixed at 6 clk_smp cycles from a sample at the ``smp`` pins to the rise of ``trig``: the port register in the top, offset subtraction, multiplier partial products, multiplier sum with rounding and saturation, the decision register in the partition and the output register in the top. One further cycle stays in reserve against the 7-cycle limit.

The top (``wce_top``) holds these units:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - port registers
     - clk_smp
     - the 196 sample inputs and the 4 trigger outputs, in a strip along the west edge
   * - clocks and resets
     - clk_smp
     - divider, clock muxes, phase signals, reset sequencing and synchronizers
   * - segment writer (x4)
     - clk_half link, clk_qtr bank
     - four link words into one bank word, handed to clk_qtr with ``qtr_phase``, a packet into a free slot (8 slots of 64 words)
   * - bank arbiter (x4)
     - clk_qtr
     - one access a cycle, fit reads first, writes from a two-word buffer
   * - fit
     - clk_qtr
     - lag-0, lag-1 and lag-2 products of ``FIT_LANES`` samples a cycle into 40-bit sums, then, overlapped with the next segment, Cramer's rule with one shared multiplier and a divider, an integer square root, CORDIC vectoring and a logarithm table
   * - result formatter
     - clk_qtr
     - one 8-word record a segment
   * - result FIFO
     - clk_qtr write, hclk read
     - Gray-coded record pointers over the 256x32 memory, 32 records
   * - AHB slave and register file
     - hclk
     - configuration, status and ring reads
   * - result stream
     - hclk
     - drains the FIFO to ``res_data``

Throughput
----------

The fit sets the throughput. It takes ``FIT_LANES`` samples a clk_qtr cycle, so a segment of 128 samples takes 128 / ``FIT_LANES`` cycles, rounded up, which is 128 clk_qtr cycles (3.2 us) with one lane. The formatter copies a result when it starts the record and releases the fit then, so writing the record does not hold the fit back at any lane count.

The link carries one 16-bit word a clk_half cycle, so a packet of 136 words takes 68 clk_qtr cycles, and a capture of 256 samples at least 64. One position therefore offers a segment in no less than about 140 clk_qtr cycles, and four positions one in about 35. With one lane the positions can offer segments about 3.7 times faster than the fit takes them.

A bank has one port and serves one access a clk_qtr cycle, a fit read first. The fit reads 34 bank words a segment, one in about four cycles with one lane, and only from the bank whose slot it is reading. The writer needs one bank cycle in two while a packet arrives. Together they use about three bank cycles in four, so a write that meets a read waits in the writer's two-word buffer, and the link stops (``seg_ready`` low) only while that buffer is full.

When segments arrive faster than the fit takes them, complete slots collect in the banks, eight a position. A position whose bank has no free slot finds ``seg_ready`` low at the start of its next packet. It then holds the packet in its frozen rings and does not re-arm until the last link word is accepted, so edges that come in that time are not captured. A position therefore holds at most nine accepted segments, eight in slots and one in its rings. An accepted segment is never dropped. The fit serves the positions with complete slots in round-robin order, so while every bank holds a slot each position gets one segment every 4 x 128 = 512 clk_qtr cycles (12.8 us). When the FIFO is full, the formatter stalls, then the fit, the banks fill, the links stop and the positions do not re-arm, so no result is dropped.

The testbench's sustained workload prints ``FIGURE fit_cycles_per_segment``, the clk_qtr cycles between successive records as the least-squares slope of their arrival times against their order, and its limit is 128 / ``FIT_LANES`` clk_qtr cycles a segment, rounded up. The workload offers segments faster than one lane takes them, so the figure measures the fit's own rate.

Interfaces and budgets
----------------------

The top's port budgets count from the mean clock arrival at the top's own registers, and a partition's clock pin arrives about 2 ns before its registers. Every top port therefore starts or ends at a top register balanced with the partitions' registers: the sample and trigger registers in the west strip, the hclk registers in the east region, and one top scan register at each end of each partition chain. Every port has the driver sg13g2_buf_4, and every output a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget
   * - west
     - ``smp*``
     - clk_smp
     - input 3.2 ns
   * - west
     - ``trig*``
     - clk_smp
     - output 2.9 ns
   * - east
     - AHB inputs, ``res_ready``
     - hclk
     - input 9 ns
   * - east
     - AHB outputs, ``res_*``
     - hclk
     - output 8 ns
   * - east, south end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - test_clk
     - 40% of the period each way

A partition's configuration registers accept writes only while its arm bit is clear and equals its acknowledge. The partition copies the ``cfg_`` bus once, on the rising edge of its synchronized ``cfg_arm``, and its automatic re-arms reuse that copy, so the bus is stable at every copy. A disarm lets the current capture and packet complete, and the acknowledge falls only after it, so configuration cannot change under a packet in flight.

A partition holds its re-arm after a packet while a host ring read is pending. The top cannot produce that case. It sends a ring read only while the position's ARM bit is 0 and holds the AHB transfer with wait states until the reply, and the ARM bit can be set again only after the acknowledge has fallen at the end of the packet. The partition's synchronized arm also falls within three clk_smp cycles of the ARM bit, before a request raised after it can pass the bridge's two clk_half synchronizer stages. The interface specification gives the full argument under Where requests meet, and the selector's branch for this wait is excluded from coverage with it.

Inside a partition, clk_smp registers feed clk_half registers and back. The partition is hardened alone with its two clock pins arriving together, but at the top the two clocks separate at the root and travel up to about 2.5 ns apart before the pins. The partition's constraints therefore carry an inter-clock hold uncertainty of the top's share of the crossing skew plus its OCV, so that hold repaired inside the block holds flat. The partition's clk_half tree, with about 3,200 sinks against about 700 of clk_smp, comes out about 0.6 ns deeper at the slow corner. Buffers of drive 8 at the clk_smp pin, added one at a time after the tree while each brings the two trees' mean arrivals closer, make the two trees equally deep. Without them the top brings clk_half to the pin that much earlier than clk_smp to balance the registers, and the block, timed alone with both pins at zero, gains that difference in setup and loses it in hold on its paths between the two clocks. Its hold repair then put delay cells on paths that flat timing sees without the gain.

Clock distribution and budget
-----------------------------

The divider and clock muxes sit at the clk_smp pin at the west edge, mid-height. A spine runs north and south in the west strip to each partition's clock pins and to the port registers. A branch runs east along the channel between ``u_position1`` and ``u_position2`` to the top's clk_half and clk_qtr logic. Every top register of an acquisition domain sits at that domain's common leaf latency, and only the divider registers are clocked at the root. The hclk mux sits beside the hclk pin at the east edge, and hclk has its own tree in the east region. In ``shift``, ``test_clk`` reaches the hclk mux through a buffered trunk along the same channel, and the hclk tree is short enough that its registers then arrive with the acquisition registers.

.. list-table::
   :header-rows: 1

   * - part (slow corner)
     - budget (ns)
   * - root to divider and mux outputs
     - 0.7
   * - top distribution to partition clock pins and top branches
     - 1.8
   * - partition clock pin to registers
     - 2.0
   * - total insertion delay, every acquisition clock
     - 4.5 of the 5.1 limit
   * - hclk root to registers
     - 3.5
   * - test_clk trunk from the west edge to the hclk mux
     - 1.0
   * - test_clk to every register in ``shift``
     - 4.5
   * - skew within a domain, all levels
     - 0.45 target, 0.6 limit
   * - clk_half or clk_qtr against clk_smp at crossing registers, memory clock pins included
     - 0.45 target, 0.6 limit

Skew and insertion delay are measured flat across the levels, in both modes and at the slow and fast corners, by the project's own script, which also writes the report of clock arrival at every inter-domain register. Skew is the latest minus the earliest arrival over every register and memory clock pin of a clock, both levels together. The divider's registers, which are clocked at the root by design, are listed apart. The kit's memories have fast views at -55 C only, so the fast corner combines -40 C cells with -55 C memories.

The tree builder balances the top's registers with the partitions' registers through their views, but the registers that enter and leave the partitions' chains stand alone beside the partitions' east pins, far from any other clk_smp register of the top, and were reached up to 0.6 ns late. Each is therefore moved up its own branch to the net whose arrival comes nearest the mean of the top's other registers of the three acquisition clocks, once after the tree on estimated wires and again in the ECO stage on extracted wires. The west strip's clk_smp registers alone give a target that is 0.2 to 0.4 ns later than the partitions' registers, which the chain ends feed. A branch point may lie up to 100 um from the register, or 300 um where it is a buffer of drive 8 or 16, so that the clock edge stays within the slew limit. The ``test_clk`` trunk has four stages, shorter than the hclk tree needs, and buffers are added beside the hclk mux after the tree and again in the ECO stage, while each brings the mean ``test_clk`` arrival at the hclk registers closer to that at the acquisition registers.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - object
     - place (um, first cut)
   * - top die
     - 2,360 wide by 3,070 tall (1.30:1), signals up to TopMetal1, grid on TopMetal2
   * - west strip
     - x 0 to 45: port registers, clock root, divider, spine
   * - partitions
     - 1,390 by 715 each, x 45 to 1,435, ``u_position0`` at the north, channels of 40 between them
   * - east region
     - x 1,475 to the east edge: bank of position P level with partition P, fit between the banks of positions 1 and 2, FIFO, AHB slave and register file at the east edge mid-height
   * - partition core
     - the three rings in one row along the north edge, pins facing south, gate voltage, drain voltage and drain current from west to east; correction and trigger in the west third, packer and extraction in the middle, selector and bridges in the east third

The partition is sized at 53% utilization, counting standard cells, taps and memories over the core. The three rings take 3 x 57,521 um2, or 0.173 mm2. The first cut assumes 0.35 mm2 of cells after the tree and repair, so the core is (0.35 + 0.173) / 0.53 = 0.99 mm2, which 1,390 x 715 um gives. Four partitions stacked with three 40 um channels are 4 x 715 + 3 x 40 = 2,980 um tall, which leaves 45 um at each end of a 3,070 um die. The banks are 784.48 um wide, so the east region of 885 um holds them with 100 um to spare.

The floorplan as built differs from the first cut where the synthesized sizes and the rows demand it.

.. list-table::
   :header-rows: 1

   * - object
     - as built (um)
   * - partition die
     - 1,603.2 by 778.68, 206 rows of 3.78 um with a core of 200 rows
   * - partition pitch
     - 816.48, 216 rows, an even number, so that every partition meets the top's rails in the same order
   * - channels between partitions
     - 37.8, 10 rows; the middle channel is kept free of logic by a soft blockage and left to the clock branch, the test_clk trunk and repair buffers, and the other two carry wires only
   * - top die
     - 2,573.28 by 3,315.06 (1.29:1), 8.53 mm2 against the outline goal of 8.6 mm2
   * - strip east of the partitions
     - 20 wide along the partitions' east pins, free of cells
   * - chain end registers
     - a region of 20 by the span of a partition's scan pins, just past the strip
   * - host-side registers of position P
     - a region 150 wide east of the chain end registers, level with partition P, holding the 222 registers that drive its ``cfg_`` and ``rd_`` pins and their clock gates

The 160 MS/s grade keeps this outline and the top's die, and every signal pin of the top keeps the layer, place and size that it had in release 1.2, so that the block is a drop-in for it. The partition's core is fixed at 3,298 sites, and its floorplan reports the utilization that the synthesized netlist predicts there. The top's pins are placed from a table written from the final layout of release 1.2.

The partition's height was chosen so that the pitch of the column lands on whole rows under the 40 um channel limit. With 780 um and a pitch rounded up to 217 rows the channels were 40.26 um. The host-side registers are placed by position because every ``cfg_`` bit also runs to the read-back multiplexer near the register file. Left to the placer, the registers gathered at mid-height and some 840 wires ran north and south along the partitions' east edge, which overflowed global routing at the mouth of the channel between positions 1 and 2.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1, with their supply pins on TopMetal1. The top joins them from TopMetal2. TopMetal2 alone cannot reach the top's own rows, since its straps run parallel to the Metal1 rails. In its own regions the top therefore has Metal1 rails, vertical TopMetal1 straps and Metal5 straps across the memories' Metal4 supply pins, all joined to horizontal TopMetal2 straps. The static IR-drop limit of 2.5% per rail is shared out as 1.5% inside a partition and 1.0% in the top, since the drops of the two levels add.

Scan
----

Scan flip-flops replace every register after the floorplan, and chains are stitched by location after the first global placement. Each partition has two chains, each entered and left through a top register, so that the scan ports meet the top's port-register window. The top has four more chains, two of acquisition registers and two of hclk registers, since hclk and the acquisition clocks reach ``test_clk`` through different muxes. A chain that crosses two trees of the same root meets hold by the flow's repair in ``shift``. Clock gates are sg13g2_slgcp_1 with the scan enable on their test input. Scan ports are declared in the RTL with their outputs tied low.

Spare cells
-----------

From release 2.1 the base layers of both levels hold spare cells, so that a fix after masks can be made in the metal and via layers alone. Spare cells stand in islands, fixed groups placed after the first global placement and before the clock tree. An island's cells are named ``spare_<level>_<n>_<cell>``, with the level ``position`` or ``top``, the island's number and the kit cell without its ``sg13g2_`` prefix, followed by a letter where the island holds two (``spare_top_7_nand2_1_b``). Its flops end in their clock domain instead (``spare_top_7_sdfrbpq_1_clk_qtr``).

.. list-table::
   :header-rows: 1

   * - cells
     - count per island
     - use
   * - sg13g2_sdfrbpq_1
     - 1, or 2 where two domains meet
     - a register, a clone of one, or a pipeline stage
   * - sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - most of a small fix
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - gates that would take two or three of the above
   * - sg13g2_buf_4
     - 1
     - a long or loaded net
   * - sg13g2_dlygate4sd3_1
     - 1
     - a hold fix
   * - sg13g2_antennanp
     - 4, or 8 in the top's islands beside the partitions' east edges
     - antenna repair of a changed net, since no diode can be added
   * - sg13g2_tielo, sg13g2_tiehi
     - 1 tie-high for 7 gate inputs, 1 tie-low for every 8 further tied inputs
     - tied inputs of unused gates, and a reset pin that a change releases

Gate inputs are tied to the island's tie cells, at most eight a cell since the kit's fanout limit of 8 holds for tie nets too, and gate outputs are open. The tie-high cell takes the last seven gate inputs of the island, which leaves it one load for a reset pin that a change moves to it, and the other gate inputs and the flops' D inputs go to tie-low cells. Gates, diodes and ties are kept from repair and resizing. Spare flops are wired as used flops are: the clock pin on the net of the domain around them, so that the tree builder counts them among its leaves, the reset pin on that domain's reset net, D tied low, and the scan input and enable on their region's chain. A spare flop taken into use therefore keeps its clock, reset and chain. A change that needs no reset moves the reset pin to the island's tie-high cell. An island carries a flop of the domain that holds most of the 24 registers nearest to it, and a flop of a second domain that holds at least 30% of them, so that an island where two domains meet (the partition's packer, the top's segment writers and FIFO) has one of each. The islands in the top's west strip thus carry clk_smp flops, where a flop of another domain would get a much earlier clock than the rest of its tree.

Islands stand on a staggered grid. Rows of grid points lie one pitch apart from the core's lower edge, and the points of a row two pitches apart, shifted by one pitch from the row below, so that every point of the core lies within one pitch of a grid point, Manhattan. A grid point where no row or signal pin lies within the pitch gets no island, and each island goes into the nearest free place of two rows. Where a grid point finds no place, or a thin strip falls between grid points, further islands are placed where they cover most of the places still beyond 195 um. The pitch is 185 um at the partition and 180 um at the top, whose grid puts a column of islands in the west strip. The top's two channels without the clock branch and its rows above and below the partition column take no cells, so that no cell stands out of an island's reach there. The target is an island with the whole mix within 200 um of every placed standard cell, centre to centre. The partition's spares are bounded by its utilization. Its core of 3,298 sites held cells and memories at 52.2% in release 2.0, so the spares may take at most 0.6 point (7,180 um2), and the partition stays at or under 53% after the tree and hold repair. The islands of the partition serve all four positions, which are one layout. The script ``scripts/spare_report.py`` measures these figures on a level's final DEF and writes the list of spare cells for the hand-off.

The eight revision cells of ID bits 7:0 (see the interface specification's Registers) stand where the placer put their tie-high cell, with the tie-low cell right beside it, fixed and kept. The placer leaves a tie-high cell without loads anywhere, so the pairs of the bits that read 0 stand at the west edge, about 1.9 mm from the ID read-path gate that they drive, and a change of such a bit reroutes that long wire.

Metal-only changes
------------------

A change after masks may use only what the base layers hold: the spare cells, the revision cells, and the tie cells and diodes of the islands. It may break and make connections, retire a cell by tying its inputs to an island tie cell and leaving its outputs open, and route the changed nets on Metal2 to TopMetal1. It may not add, move, resize or remove any cell, fill, tap or diode included, and it keeps the ports, pins and outline. A spare flop taken into use keeps its clock leaf, reset and scan chain. A change that needs no reset moves the flop's reset pin to the island's tie-high cell. A hold fix uses the island's delay cell, and a long or heavily loaded net its buffer of drive 4.

A change is written as a statement file in ``eco/<variant>/layout.change``, one statement a line:

.. list-table::
   :header-rows: 1

   * - statement
     - effect
   * - ``net NAME``
     - a new net, such as the one between two spare gates
   * - ``connect INST/PIN NET``
     - the pin leaves its net, if any, for NET
   * - ``connect INST/PIN to INST/PIN``
     - the pin moves to the net of the second pin
   * - ``disconnect INST/PIN``
     - the pin is left open
   * - ``retire INST TIE/PIN``
     - every input of INST goes to the net of the tie cell's output, and every output is left open

Any RTL or testbench change of the variant, the revision parameter and the testbench's expected ID at least, is a patch in ``eco/<variant>/`` that make applies to a copy of ``rtl/`` and ``tb/``. The variant's netlist for the sign-off command is synthesized from the patched copy (``make metal-synth``).

``make metal-change`` applies the statement file to the released routed database of the top and refuses it if any line does not parse, if a name is unknown, if a cell was added, removed, moved or resized, or if a touched net ends with no driver or two, or a touched cell with an open input. Only the touched nets are routed, in a scratch session read from the DEF in which every other net is held as special wiring, since the router otherwise moves neighbouring nets and clock trunks. Antennas on the touched nets are mended with metal bridges first and then by connecting an island diode. The routes are spliced into the patched DEF, which gives the variant's database, netlist and GDS. The GDS takes the release's Activ fill back, since no base layer changes. ``make metal-check`` then lists every net whose wiring differs from the release and fails unless the list equals the statement file's nets, and compares the GDS with the release's layer by layer and fails on any difference outside the metal, via and metal-fill layers.

A variant is judged by the sign-off command with its own configuration (``signoff/wce_top_160_trial.toml`` for the trial), which includes the top's limits and a ``[frozen]`` table whose start is the released DEF and which keeps the base layers, ports, pins, pin order and outline. ``make metal-judge`` runs the project's clock report, flat timing and strict antenna check on the variant, and no variant is taken without them.

A change inside the partition needs more than the top's stage, which the project has not run. The partition is one layout placed four times, so a change of it changes all four positions. The stage would run on the partition's released database, and its views (abstract, timing models at each corner, each written in a session of its own, and parasitics) would be written again from the variant. The top's own metal would then be checked against the new abstract, and the top signed off again with the partition's new views, since its timing and its flat timing read them.
