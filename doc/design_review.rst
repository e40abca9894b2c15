Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second set of cases was worked through later against the same documents. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A position re-arms by itself and copied the ``cfg_`` bus at each arm, so a gain written near a re-arm edge can be taken half old and half new.
     - serious
     - Configuration writes only while the arm bit is clear (ERROR otherwise). The bus is copied only on the rising edge of the synchronized ``cfg_arm``, and re-arms reuse the copy.
     - bench ``ahb``
   * - R2
     - After a packet the ring re-arms and port A overwrites the window, while the host learns of it 35 to 75 ns later, so a read in that window returns a new sample with OKAY.
     - serious
     - The bridge answers ``rd_err`` when the ring is not frozen in the cycle of the read, and re-arm waits while a read is pending. The slave gives ERROR on ``rd_err``.
     - bench ``ring_race`` for the refused read. The wait for a pending read cannot be reached from the ports (interface specification, where requests meet), and its branch is excluded from coverage with that argument.
   * - R3
     - With the link on clk_qtr, four positions offer a segment only every 51 clk_qtr cycles, against 43 for three lanes.
     - serious
     - The link runs on clk_half, and the writer hands words to clk_qtr with ``qtr_phase``.
     - bench ``workload`` (``fit_cycles_per_segment``)
   * - R4
     - With ``test_clk`` parked low, ``test_mode`` falling switches a divided clock's mux from 0 to a divider bit of 1, a rising edge with no clk_smp edge and a pulse shorter than 0.4 ns.
     - serious
     - Shift is entered and left with ``test_clk`` parked high.
     - divider simulation from all four divider states
   * - R5
     - A partition's reset re-timing register is a scan cell, so shifting through it resets its domain during shift.
     - serious
     - Every asynchronous reset net is held inactive by ``test_mode`` after its last register.
     - scan shift simulation through every chain
   * - R6
     - The acquisition reset stops clk_half, so a partition's clk_half re-timing register never passes the reset on, and the host admits a ring read while the bridge is still in reset.
     - serious
     - Re-timing registers are cleared asynchronously by their incoming reset, the divider is reset on a clk_smp edge, and the host's view of the acquisition reset is released from the last acquisition stage.
     - bench ``smp_reset``
   * - R7
     - Clearing the FIFO on both sides for either reset lets the read side capture an intermediate Gray code and present stale words.
     - serious
     - Record pointers are reset by ``hresetn`` alone, the write side publishes whole records, and ``rst_smp_n`` drops only the record in progress.
     - bench ``smp_reset``, ``host_reset``
   * - R8
     - ``trig`` from a partition register and scan ports wired to partition chains fail the top's port-register window, since a partition's clock pin arrives about 2 ns before its registers.
     - serious
     - ``trig`` is re-registered in the west strip, and each partition chain is entered and left through a top register.
     - signoff clocks check of the top, both modes
   * - R9
     - A TopMetal2-only grid runs parallel to the Metal1 rails and never reaches the top's rows.
     - serious
     - Metal1 rails, vertical TopMetal1 straps and Metal5 straps over the memories in the top's own regions, joined to TopMetal2.
     - signoff grid and ir checks of the top
   * - R10
     - A late or missing 90% point leaves the selector without a start that fits the window.
     - minor
     - The segment starts at the latest start that fits and the record carries a flag.
     - bench ``clamp``
   * - R11
     - In shift, ``test_clk`` crosses about 2.3 mm to the hclk mux, which with a 4.5 ns hclk tree breaks the 5.1 ns cap and the 0.6 ns skew.
     - minor
     - hclk tree of about 3.5 ns and a buffered ``test_clk`` trunk of about 1.0 ns.
     - skew and insertion-delay script, both modes and corners
   * - R12
     - Phase registers at the leaf latency capture from root-clocked divider registers, about 1.8 ns short of hold at the fast corner.
     - minor
     - A delay chain sized for the fast corner, placed by the divider.
     - hold at the fast corner, both modes
   * - R13
     - The kit's memory fast views are at -55 C, while the cells' fast corner is -40 C.
     - minor
     - The documents say that the fast corner combines them.
     - none

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With a 20-sample ramp and the trigger at mid-level, the base includes nine ramp samples, the 10% point lies before the trigger and the energy window misses the start of the edge, while a model with the same definitions agrees.
     - serious
     - Extraction and energy run on the stream delayed by a programmable lead. The base comes from the 16 samples before the lead point, where the 10% search and the energy window start.
     - bench ``ramp``, model self-test
   * - S2
     - ``rst_smp_n`` asserted asynchronously just before a clk_qtr edge that completes a record changes the FIFO write pointer's inputs inside its setup window, and the pointer, which only ``hresetn`` clears, can take a value that was never written.
     - serious
     - The assertion is synchronized to clk_smp, the divider stops first, and the domains are cleared two clk_smp cycles later, after the last divided edge has reached every register.
     - bench ``smp_reset`` at each clk_smp cycle offset; recovery and removal in signoff timing
   * - S3
     - A partition repairs hold between clk_smp and clk_half with its pins arriving together, but at the top the pins can be 0.2 ns apart with 0.125 ns of OCV on top, so a repaired path fails by about 0.3 ns inside a hardened block.
     - serious
     - The partition's constraints carry the top's share of the crossing skew plus its OCV as inter-clock hold uncertainty in both directions, and a larger hold uncertainty in shift.
     - partition signoff timing; flat timing script
   * - S4
     - Disarming and re-arming during a packet, with a new channel written in between, changes the configuration under the rest of the packet.
     - serious
     - A disarm completes the current capture and packet. The arm acknowledge follows the arm bit and falls only after that packet, and configuration and arm writes are accepted only while the two agree.
     - bench ``disarm``
   * - S5
     - ``hresetn`` alone while the formatter is in mid-record returns the pointers to 0, and the rest of the record is published with the start of an old one.
     - serious
     - The write-side reset also discards the record in progress, and formatter words are ignored until the next record's first word.
     - bench ``host_reset``
   * - S6
     - An access whose address phase ends in the first hclk cycle after ``hresetn`` rises is lost while a synchronizer still holds the slave in reset.
     - serious
     - The address-phase registers and ``hreadyout`` control are reset by ``hresetn`` directly, and a captured access waits until the rest of the host logic has left reset.
     - bench ``host_reset``
   * - S7
     - With clk_half and clk_qtr taken from divider register outputs, a simulation without delays changes the divided clocks one step after the clk_smp edge, so clk_half registers sample clk_smp registers after they change and clk_half and clk_qtr race each other. RTL and netlist simulations then disagree with the balanced trees in silicon.
     - serious
     - The divider's counter enables two clock gates on clk_smp, and their outputs are the divided clocks. Every divided edge is then a clk_smp edge in simulation and in silicon alike.
     - every bench run on RTL and on the netlists; divider simulation

Closure review
--------------

The layouts that first gave SIGNOFF PASS at both levels were checked flat across the levels and against the plan's targets, and the faults below were found in the flow and the physical design. Each is fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The partition's timing views were written from its functional constraints, where the host-side inputs (``cfg_*``, ``rd_req``, ``rd_addr``) have no clock, so only 57 of 281 inputs had a hold arc. In shift those pins are ``test_clk`` paths, and flat timing missed hold by 21 ps into ``u_position1/u_config.gain`` while the top's own sign-off passed.
     - serious
     - The views' constraints time the host-side inputs against both clock pins, and every input except the clocks has setup and hold arcs. The top's constraints decide per mode which checks apply.
     - flat timing, shift at the fast corner, in the whole sign-off run of commit 8168cc3; the views' arc count
   * - C2
     - The platform's RC script set every cut to a tenth of the technology LEF's resistance, so the flow's extraction, its SPEF and the partition's views under-counted via resistance.
     - moderate
     - The flow sets the LEF's cut resistances after the platform's script.
     - the comparison of the flow's timing with the sign-off command's on the layouts of that run (runs, timing agreement)
   * - C3
     - The registers that enter and leave the partitions' chains stand alone beside the partitions' east pins, and the tree reached them up to 0.6 ns later than the other clk_smp registers, so clk_smp's skew was 0.602 ns.
     - serious
     - The registers stay in a region beside the scan pins, and each is moved along its own branch to the mean arrival, after the tree and again on the routed wires in the ECO stage.
     - clock report of that run, every sink, both modes and corners, and the sign-off command's clocks check
   * - C4
     - The flow's constraints gave the scan ports only the 16 ns of shift, while the sign-off modes time them in func at 2.85 ns, so the 2.9 mm path from the end of chain 9 to ``scan_out[9]`` was never repaired and read -0.65 ns on the partition's view.
     - serious
     - The flow's constraints carry the functional budgets of the scan ports as well.
     - flat timing of that run, func at the slow corner
   * - C5
     - The top rounded the partitions' pitch up to whole rows, which gave channels of 40.26 um against the limit of 40.
     - moderate
     - The partition is 206 rows high and the pitch 216 rows, so the channels are 37.8 um and every partition meets the rails in the same order.
     - ``make check-floorplan`` on the top in that run, and its bad input at 40.26 um
   * - C6
     - The host-side registers gathered near the register file at mid-height, and some 840 wires ran north and south along the partitions' east edge, so global routing overflowed by 12 to 14 tracks at the mouth of the channel between positions 1 and 2. Cells placed in the channels drew further wires into them.
     - moderate
     - Each position's host-side registers are placed in a region beside its partition, and the channels carry soft blockages.
     - the top's global routing in that run, with its congestion picture
   * - C7
     - The ``test_clk`` trunk to the hclk mux had a fixed length, chosen before the trees were built, and in shift the hclk registers saw ``test_clk`` up to 0.35 ns away from the acquisition registers.
     - moderate
     - The trunk is shorter than needed, and the ECO stage adds buffers beside the hclk mux until the two means meet.
     - clock report of that run, ``test_clk`` in shift

Speed grade of 160 MS/s
-----------------------

The section of the plan on the 160 MS/s grade was reviewed against the released design, its constraints, bench, documents, worst paths and memory timing views. G7 and G8 were found by the first runs of the grade, and G9 by its first clean run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's bench catches 26 of 30 drawn mutants, the bar. Rewriting the correction multiplier or the fit's pipeline draws new mutants there, and a reset on a new pipeline register that is written before it is read survives, while the bench may not change.
     - serious
     - Datapath pipeline registers that are always written before they are read take no reset. The grade closed with the RTL of release 1.2 and the new ID, so no datapath was rewritten and the draw is that of release 1.2.
     - coverage and mutants at both levels on the RTL of the grade (runs, "Speed grade of 160 MS/s")
   * - G2
     - With ID 0x5743_4502 a part rated for 140 MS/s cannot be told from one rated for 160 MS/s.
     - serious
     - ID 0x5743_4503, changed with the bench's expected value before the bench was held fixed.
     - bench ``ahb``, and ``tests/scripts/bench_id_bad_input.sh``, in which the bench fails on a copy of the RTL with the ID of release 1.2
   * - G3
     - The hclk crossing bounds of 4.0 + 3.0 ns "within one clk_smp period", 7.0 + 7.0 ns and 14.0 ns "within one clk_half period", and the scan ports' func budgets of 2.85 ns were derived from 7.143 ns.
     - serious
     - Derived again: configuration 3.5 + 2.5 ns, ring request 6.0 + 6.0 ns, status and ring reply 12.0 ns, scan ports 2.5 ns (40% of 6.25 ns).
     - the sign-off timing, sdc and exceptions checks at both levels, and flat timing
   * - G4
     - At exactly 6.25 ns, 16 clk_smp cycles are 5 hclk cycles, so each bench run sees one fixed phase between the acquisition clocks and hclk.
     - serious
     - The design files give the bench clk_smp at 6.249 ns and the timing target 6.25 ns.
     - every bench run, at 6.249 ns
   * - G5
     - Once the limits of the grade are held, a sign-off of release 1.2's commit lacks its copies of them and fails the lock check.
     - serious
     - Release 1.2 is rebuilt and signed off from its own commit, and no current sign-off of it is claimed without a run.
     - README, release section
   * - G6
     - Re-pipelining the fit can change its 77-cycle result latency, which the bench does not check.
     - minor
     - The fit was not re-pipelined, so the latency stays 77 cycles.
     - fit specification
   * - G7
     - The first synthesis at 6.25 ns came out 619 um2 larger, and the partition, sized from the synthesized area, widened by four sites. That moved the top's die and its bank column.
     - serious
     - The partition keeps the 3,298-site core of release 1.2, and its floorplan reports the utilization that the netlist predicts.
     - ``make check-floorplan`` at both levels, and the sign-off placement and goals checks
   * - G8
     - The top's pins were placed by the pin placer, which put ``clk_smp`` 14 um lower with the new netlist. The divider's cells beside it then fell beyond the end of a row cut by a partition's halo and lost their rails (PSM-0069).
     - serious
     - Every signal pin of the top takes the layer, place and size that it had in release 1.2, from a table written from that layout's final DEF by ``scripts/pin_table.py``.
     - the grid check in the top's floorplan stage, and the sign-off grid check
   * - G9
     - The hclk root mux took the first row segment at the hclk pin's height, the 30 um strip at the west edge, in release 1.2 as in the grade. hclk crossed the die to it and the tree builder carried it back east, so the hclk tree was 3.7 ns deep against its budget of 3.5 ns, and in shift the hclk registers set a ``test_clk`` skew of 0.600 ns with the fill.
     - serious
     - The mux takes the row segment nearest the pin's edge, and a chain end register may move to a branch buffer of drive 8 or 16 up to 250 um away.
     - the clock report with and without the fill (runs, "hclk root at the east edge" and "Release 2.0 signed off")

Base layers ready for metal-only changes (release 2.1)
------------------------------------------------------

The plan's section on spare islands, revision cells and the metal-only change stage was reviewed against the project of release 2.0 (flow stages, antenna handling, scan stitching, buffer trees, the partition's floorplan, the bench's ID check) and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The flow mends antennas only by adding diodes. A metal-only change that hangs a top spare gate on a partition's ``sts_`` pin gets none, the router's own check passes since the partition's abstract has no antenna values, and the strict antenna deck marks it, while the frozen base layers allow no new cell.
     - serious
     - Four diodes in every island, eight in the top's islands beside the partitions' east edges. The change stage mends antennas by layer changes first, then with island diodes.
     - ``make antenna-strict`` on the trial variant
   * - M2
     - The bench expected 0x5743_4503, so an RTL at 0x5743_4504 fails it, and a trial that moves bit 0 to its tie-high cell (0x05) while the RTL gives 0x04 differs at ``hrdata``, which fails equivalence and the bench on the final netlist.
     - serious
     - The bench's expected ID changed first. The revision is a parameter of the register file, read through the revision cells' wrapper. Every variant carries a patch in ``eco/`` with that parameter and the bench's expected ID, and its synthesized netlist comes from the patched RTL.
     - bench ``ahb`` and ``tests/scripts/bench_id_bad_input.sh`` (fails on the revision of release 2.0, passes on 0x04); the trial's sign-off equivalence against its patched RTL
   * - M3
     - One island of the first mix is about 258 um2. The partition core had 9,375 um2 left below 53%, and 3% of its cells as spares would be 45 islands, 53.2% before the spare flops' clock leaves and hold buffers.
     - serious
     - The partition's spares are set by area, at most 0.6 point, on a staggered grid, with utilization measured after the tree and hold repair.
     - ``make spare-report`` on the routed partition
   * - M4
     - A clone in a segment writer needs a clk_half flop. Moving a clk_qtr spare's clock pin to a clk_half leaf makes a ninth sink on a leaf built for 8, and a branch over 100 um breaks the 150 ps clock slew limit. Reset leaves are mostly full and kept.
     - serious
     - Spare flops have their clock and reset pins on their domain's trees in the base layers, and an island where two domains meet carries a flop of each. A use without reset moves the pin to the island's tie-high cell.
     - the clock report, which counts the spare flops among each tree's sinks, the sign-off command's clock and electrical checks at both levels, and the trial's clone
   * - M5
     - The router moves neighbouring nets and clock trunks even where their wires are fixed. With clk_half against clk_smp at 0.54 of 0.6 ns and the top's hold at +0.047 ns in shift, a change that disturbs a trunk can fail, and no buffer may be added.
     - serious
     - Only the touched nets are routed, in a scratch session from the DEF with every other net held as special wiring, and every net whose wiring changed is listed. Each island has a delay cell. The clock report and flat timing run on every variant, and the base layers keep the crossing pair within 0.45 ns.
     - the trial's list of rerouted nets against its patch, and its clock report and flat timing
