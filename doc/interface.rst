Interface
=========

Bosten-WCE is seen from three sides: the sample buses and trigger outputs at the west edge, the AHB-Lite slave and the result stream at the east edge, and the scan ports at the south end of the east edge. This page gives every port, register and format of the top (``wce_top``) and of the partition (``wce_position``), what each reset does, and the outcome wherever two requests meet on one address or resource. Numbers that verification needs are given here once.

Conventions
-----------

Samples and measurements are two's complement unless a field is marked unsigned. ``>>>`` is an arithmetic shift (rounding toward minus infinity). ``sat16(v)`` limits ``v`` to -32768 to 32767. A transfer on a valid/ready link happens at a rising clock edge where both are high. Channel numbers are 0 for gate voltage, 1 for drain voltage and 2 for drain current. Sample indices are counted from the trigger sample, which has index 0.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_smp``
     - in
     -
     - sample clock, 140 to 160 MHz, at any phase to ``hclk``
   * - ``test_clk``
     - in
     -
     - scan shift clock, 25 MHz, parked high outside shift
   * - ``rst_smp_n``
     - in
     - clk_smp
     - acquisition reset, active low, sampled by clk_smp
   * - ``smpP_data[47:0]``, P = 0 to 3
     - in
     - clk_smp
     - samples of position P: bits 15:0 gate voltage, 31:16 drain voltage, 47:32 drain current
   * - ``smpP_valid``
     - in
     - clk_smp
     - ``smpP_data`` holds a sample in this cycle
   * - ``trig[3:0]``
     - out
     - clk_smp
     - bit P is high for two cycles when position P accepts a trigger
   * - ``hclk``
     - in
     -
     - host clock, 25 to 50 MHz, at any phase to ``clk_smp``
   * - ``hresetn``
     - in
     - hclk
     - host reset, active low, asserted at any time, released on an hclk edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``res_valid``, ``res_data[31:0]``, ``res_last``
     - out
     - hclk
     - result stream; ``res_last`` marks word 7 of a record
   * - ``res_ready``
     - in
     - hclk
     - result stream ready
   * - ``test_mode``
     - in
     - static
     - 1 selects ``test_clk`` at all four clock roots and holds every asynchronous reset inactive
   * - ``scan_en``
     - in
     - test_clk
     - 1 shifts the scan chains and keeps every memory disabled
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - test_clk
     - chains 0 to 7 run through the partitions (chain 2P+C is chain C of position P), chains 8 and 9 through the top's acquisition registers, chains 10 and 11 through its hclk registers. ``scan_out`` is tied low in the RTL, and the chains are stitched after placement.

Partition ports
---------------

Every output of ``wce_position`` leaves a register. Every input reaches a register through at most a few gates, except the ``cfg_`` bus, which is copied only at arm (see Configuration copy).

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_smp``, ``clk_half``
     - in
     -
     - the two acquisition clocks, edge-aligned at the pins
   * - ``rst_smp_n``, ``rst_half_n``
     - in
     - own
     - released resets from the top, re-timed once inside
   * - ``half_phase``
     - in
     - clk_smp
     - high in the clk_smp cycle that ends on a clk_half rising edge
   * - ``smp_data[47:0]``, ``smp_valid``
     - in
     - clk_smp
     - samples from the top's port registers
   * - ``trig``
     - out
     - clk_smp
     - trigger decision register
   * - ``seg_valid``, ``seg_data[15:0]``, ``seg_last``
     - out
     - clk_half
     - link to the top's segment writer; ``seg_last`` marks word 135
   * - ``seg_ready``
     - in
     - clk_half
     - link ready
   * - ``cfg_offset[47:0]``, ``cfg_gain[47:0]``, ``cfg_final[47:0]``
     - in
     - static
     - per channel, channel 0 in bits 15:0
   * - ``cfg_level[15:0]``, ``cfg_slope[15:0]``, ``cfg_trig_ch[1:0]``, ``cfg_trig_fall``
     - in
     - static
     - trigger settings
   * - ``cfg_pre[7:0]``, ``cfg_lead[4:0]``, ``cfg_energy_len[7:0]``, ``cfg_seg_ch[1:0]``, ``cfg_seg_offset[7:0]``
     - in
     - static
     - capture, extraction and segment settings (210 configuration bits in all)
   * - ``cfg_arm``
     - in
     - hclk
     - arm level, synchronized inside to clk_smp
   * - ``sts_ack``
     - out
     - clk_half
     - arm acknowledge (see Arming)
   * - ``sts_busy``
     - out
     - clk_half
     - high from an accepted trigger until the last link word of its packet is accepted
   * - ``sts_count[3:0]``
     - out
     - clk_half
     - Gray-coded count of packets sent, modulo 16
   * - ``rd_req``, ``rd_addr[9:0]``
     - in
     - hclk
     - ring read request, four-phase level handshake; ``rd_addr`` is {channel, index}
   * - ``rd_ack``, ``rd_err``, ``rd_data[15:0]``
     - out
     - clk_half
     - ring read reply; ``rd_err`` and ``rd_data`` change only in the cycle where ``rd_ack`` rises, and an acquisition reset leaves them as they are
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - test_clk
     - scan; ``scan_out`` is tied low in the RTL

Acquisition
-----------

Correction
~~~~~~~~~~

Each channel is corrected as

``y = sat16((((x - offset) * gain) + 8192) >>> 14)``

where ``x`` and ``offset`` are 16-bit signed, ``x - offset`` is computed in 17 bits, and ``gain`` is signed Q2.14 (0x4000 is 1.0). A sample is taken only in a cycle with ``smp_valid`` high. Cycles with ``smp_valid`` low are skipped everywhere: they are not written to a ring, not seen by the trigger and not packed.

Trigger
~~~~~~~

The trigger watches the corrected samples of channel ``trig_ch`` (3 never triggers). With ``cur`` the current and ``prev`` the previous valid sample of that channel (0 after reset), the condition is

* rising (``trig_fall`` = 0): ``prev < level``, ``cur >= level`` and ``cur - prev >= slope``
* falling (``trig_fall`` = 1): ``prev > level``, ``cur <= level`` and ``prev - cur >= slope``

with differences in 17 bits and ``slope`` unsigned. A trigger is accepted only in state WAIT (see Capture). ``trig[P]`` rises 6 clk_smp cycles after the sample that caused it and stays high for exactly two clk_smp cycles. If the sample is captured at the ``smpP_data`` pins on clk_smp edge ``t``, ``trig[P]`` is high in the cycles after edges ``t+5`` and ``t+6`` and low after edge ``t+7``. The six registers are the top's port register, the offset subtraction, the multiplier's partial products, the multiplier sum with rounding and saturation, the partition's decision register and the top's output register. The output register takes the partition's decision of the cycle and of the cycle before, which gives the second cycle high. An acquisition reset clears ``trig`` at once, so it can cut a pulse to one cycle or remove it.

The pulses of one position never overlap. With this output register, a second accepted trigger one cycle after the first would keep ``trig[P]`` high for three cycles, one two cycles after it would keep it high for four, and one three cycles after it would give two pulses with one low cycle between them. Such a trigger cannot arrive, because a position accepts a trigger only in WAIT. After the trigger sample it writes the 255 - ``pre`` samples of POST, sends the 136 words of its packet at one word a clk_half cycle at most, and writes ``pre`` samples in FILL before it waits again. Each valid sample takes at least one clk_smp cycle and each clk_half cycle is two, and a new arm can change ``pre`` between the two captures within 16 + ``lead`` <= ``pre`` <= 128. Two accepted triggers of one position, and the rises of their pulses, are therefore at least (256 - 128) + 272 + 16 = 416 clk_smp cycles apart, and 528 cycles apart under automatic re-arms, which keep ``pre``. An acquisition reset between them clears the capture and the pulse.

Releases up to 1.1 held ``trig[P]`` high for one cycle and read ID as 0x5743_4501. Release 1.2, the same function at 140 MS/s, reads ID as 0x5743_4502, and release 2.0, at 160 MS/s, as 0x5743_4503.

Capture
~~~~~~~

Each position has three rings of 256 corrected samples, one per channel, written together. A position is in one of these states:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - behaviour
   * - IDLE
     - not armed; the rings are not written
   * - FILL
     - armed; every valid sample is written; after ``pre`` samples the state moves to WAIT
   * - WAIT
     - every valid sample is written; an accepted trigger moves to POST, and its sample is index 0
   * - POST
     - samples 1 to 255 - ``pre`` are written, then the rings are frozen
   * - FROZEN
     - extraction completes and the packet is sent on the link; the rings hold samples ``-pre`` to ``255 - pre``
   * - IDLE or FILL
     - after the last link word is accepted, the position re-arms (FILL) if ``cfg_arm`` is still high and no ring read is pending, else goes IDLE

The limits are 16 + ``lead`` <= ``pre`` <= 128. The top refuses a MODE write outside them.

Extraction and energy
~~~~~~~~~~~~~~~~~~~~~

Extraction runs on the corrected stream, delayed by ``lead`` samples so that the search can start before the trigger. The start sample is index ``-lead``, and the window runs from the start to index ``255 - pre``. For each channel, with ``final`` its programmed final level:

* ``base`` = (sum of the 16 samples at indices ``-lead-16`` to ``-lead-1``) ``>>> 4``
* ``d = final - base`` (17 bits), ``p10 = base + ((d * 6554) >>> 16)``, ``p90 = base + ((d * 58982) >>> 16)``
* the step is rising if ``final > base``, else falling
* ``i10`` is the first index in the window whose sample is at or beyond ``p10`` in the step's direction (``>=`` for rising, ``<=`` for falling); ``i90`` is the first index at or after ``i10`` whose sample is at or beyond ``p90``
* edge time = ``i90 - i10`` (unsigned), or 0 with a flag if either point is missing
* peak = the maximum sample in the window (rising) or the minimum (falling); overshoot = ``sat16(peak - final)`` (rising) or ``sat16(final - peak)`` (falling)

Energy is the sum of ``vd * id`` (drain voltage times drain current, 32-bit products, 40-bit sum) over the ``energy_len`` samples from index ``-lead``, cut at index ``255 - pre``. The reported energy is bits 39:8 of the sum.

Segment selection
~~~~~~~~~~~~~~~~~

The segment is 128 consecutive samples of channel ``seg_ch`` (3 is taken as 2). Its first index is ``s = i90 + seg_offset`` of that channel. The latest start that fits is ``128 - pre``. If ``i90`` is missing or ``s`` is later than ``128 - pre``, the segment starts at ``128 - pre`` and the clamp flag is set. ``seg_offset`` is unsigned.

Link packet
~~~~~~~~~~~

Each event gives one packet of 136 words on ``seg_``: 8 measurement words, then the 128 segment samples in order. ``seg_last`` is high with word 135. ``seg_valid`` may fall between words. While its bank has a free slot, the last word of a packet is accepted within 2,000 clk_smp cycles of the last POST sample.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - word
     - content
   * - 0
     - bits 2:0 no 10% point (channel 2 to 0 in bits 2 to 0), bits 5:3 no 90% point, bit 6 segment start clamped, bits 8:7 segment channel (2 for ``seg_ch`` 3), bits 15:9 zero
   * - 1 to 3
     - edge time of channels 0, 1, 2 in samples
   * - 4, 5
     - overshoot of channels 1 and 2
   * - 6, 7
     - energy bits 31:16 and 15:0

Arming and configuration copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_arm`` is synchronized into clk_smp. On its rising edge after the synchronizer, the partition copies the whole ``cfg_`` bus into its own registers and enters FILL. Automatic re-arms reuse that copy. The bus is stable at the copy, because the top refuses configuration writes while the arm bit is set or differs from ``sts_ack``.

``sts_ack`` rises once the copy is made. When ``cfg_arm`` falls, a position in FILL or WAIT goes IDLE at once, and one in POST or FROZEN completes its capture and its packet first. ``sts_ack`` falls when the position is IDLE.

ARM bit 1 rises within 4 hclk plus 16 clk_smp cycles of an ARM write that sets bit 0 of an idle position. ARM bits 1, 2 and 7:4 and STATUS bits 19:16 and 23:20 show a change of ``sts_ack``, ``sts_busy`` or ``sts_count`` within 4 hclk plus 8 clk_smp cycles.

Ring read bridge
~~~~~~~~~~~~~~~~

A ring read is a four-phase handshake: the top sets ``rd_addr`` and raises ``rd_req``, the partition answers with ``rd_data`` and ``rd_err`` and raises ``rd_ack``, the top drops ``rd_req``, the partition drops ``rd_ack``. The top raises ``rd_req`` only while ``rd_ack`` is low. Index ``i`` of a channel is the sample at index ``i - pre``, so index 0 is the oldest sample of the window. ``rd_err`` is high if the rings are not frozen in the cycle of the read or the channel is 3. The rings are frozen from the end of POST until the position next enters FILL, and not frozen after an acquisition reset. The reply is written only when a request is answered, and the acquisition reset does not clear it, so a reply that the top has begun to take stays valid.

Top
---

Segment writer and banks
~~~~~~~~~~~~~~~~~~~~~~~~

Each position has a bank of 512 words of 64 bits in 8 slots of 64 words. The writer packs four link words into one bank word (the first word in bits 15:0) and writes a packet's 34 bank words into a free slot at addresses 0 to 33 of the slot: words 0 and 1 hold the measurements, 2 to 33 the samples. A slot is complete after its last word is written, and free again when the fit has read it. ``seg_ready`` is low while the writer's two-word buffer is full or no slot is free.

The bank has one port. Each clk_qtr cycle it serves one access: a fit read if there is one, else the oldest buffered write. The order of reads and writes is therefore free, and a slot is never read before it is complete.

Fit
~~~

The fit takes complete slots in round-robin order of positions, starting at position 0 after reset, the oldest slot of a position first. It reads ``FIT_LANES`` samples a clk_qtr cycle, and the design has one lane, so a segment takes 128 clk_qtr cycles. From the 128 samples ``x[0]`` to ``x[127]`` it solves by least squares the predictor ``x[n] = a1 x[n-1] + a2 x[n-2] + c`` over n = 2 to 127, and gives ``a1``, ``a2`` (signed Q2.14), ``c`` (signed, in sample units), and from the roots of ``z^2 - a1 z - a2`` the radius ``r`` (unsigned Q1.15), the frequency ``theta / 2 pi`` in cycles a sample (unsigned Q0.16) and the decay ``-ln r`` a sample (unsigned Q0.16). The arithmetic, bit for bit, is given in the fit specification. A singular system sets flag 0, and real roots (no ringing) set flag 1.

Result records
~~~~~~~~~~~~~~

Each segment gives one record of eight 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - word
     - content
   * - 0
     - bits 31:30 position, 29:28 segment channel, 27:26 fit flags (bit 26 singular, bit 27 real roots), 25:23 zero, 22:16 bits 6:0 of packet word 0, 15:0 event number (records of this position since the acquisition reset, from 0)
   * - 1
     - edge time of channel 0 (bits 31:16) and channel 1 (15:0)
   * - 2
     - edge time of channel 2, overshoot of channel 1
   * - 3
     - overshoot of channel 2, radius
   * - 4
     - energy
   * - 5
     - ``a1`` (bits 31:16), ``a2`` (15:0)
   * - 6
     - frequency (bits 31:16), decay (15:0)
   * - 7
     - ``c`` sign-extended to 32 bits

Result FIFO and stream
~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 32 records. The write side publishes its pointer only when a record's eighth word is written, so the host sees whole records only. When the FIFO has no room for a whole record, the formatter, and behind it the fit, waits; no result is dropped. The stream presents the oldest record's words in order on ``res_data`` with ``res_valid``, holds them stable until ``res_ready``, and raises ``res_last`` with word 7.

Registers
---------

The slave decodes ``haddr[11:0]`` when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only 32-bit accesses (``hsize`` = 2) to the addresses below are taken; any other access ends with an ERROR response. An ERROR response is two cycles: ``hresp`` high with ``hreadyout`` low, then both high. A refused write changes nothing. A write to a RO register ends OKAY and changes nothing. An access ends without wait states, except a MODE write, which takes one, and a RING_DATA read, which takes at most 10 outside resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 66

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 0x5743_4504. Bits 31:8 are 0x574345. Bits 7:0 are the layout revision (0x04), read from eight revision cells (see below).
   * - 0x004
     - STATUS
     - RO
     - bit 0 acquisition side out of reset (host view), bits 9:4 records in the FIFO, bits 19:16 ``sts_ack`` of positions 3 to 0, bits 23:20 ``sts_busy``
   * - 0x100 + 0x40 P
     - ARM
     - RW
     - bit 0 arm (RW, reset 0), bit 1 ``sts_ack`` (RO), bit 2 ``sts_busy`` (RO), bits 7:4 packets sent since the acquisition reset, modulo 16, binary (RO, kept through ``hresetn``)
   * - + 0x04, 0x08, 0x0C
     - CORR0 to CORR2
     - RW
     - bits 31:16 gain (reset 0x4000), 15:0 offset (reset 0)
   * - + 0x10
     - TRIG
     - RW
     - bits 31:16 slope, 15:0 level (reset 0)
   * - + 0x14
     - MODE
     - RW
     - bits 1:0 ``trig_ch``, bit 2 ``trig_fall``, bits 15:8 ``pre`` (reset 64), bits 20:16 ``lead`` (reset 0), bits 25:24 ``seg_ch`` (reset 1)
   * - + 0x18
     - SEG
     - RW
     - bits 7:0 ``seg_offset`` (reset 0), bits 15:8 ``energy_len`` (reset 64)
   * - + 0x1C
     - FINAL0
     - RW
     - bits 31:16 final level of channel 1, 15:0 of channel 0 (reset 0)
   * - + 0x20
     - FINAL1
     - RW
     - bits 15:0 final level of channel 2 (reset 0)
   * - + 0x24
     - RING_ADDR
     - RW
     - bits 9:0 {channel, index} (reset 0); advances by one after each RING_DATA read that ends OKAY
   * - + 0x28
     - RING_DATA
     - RO
     - bits 15:0 the ring sample at RING_ADDR, bits 31:16 zero

Unused bits read as 0 and are ignored on write. Configuration registers are CORR0 to CORR2, TRIG, MODE, SEG, FINAL0 and FINAL1.

Bit i of the layout revision comes from revision cell ``u_regs.u_revision[i]``, a tie-high and a tie-low cell placed side by side, with the read path of ID bit i on one of them. The RTL sets the revision with the parameter ``REVISION`` of the register file, and a metal-only change of the layout sets any bit by moving that one connection to the other cell. Every layout revision is listed in the integration notes with the sample rate that it is signed off at.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - configuration write while ARM bit 0 is 1, or while it differs from ``sts_ack``
     - ERROR, no change
   * - write to ARM while bit 0 differs from ``sts_ack``
     - ERROR, no change
   * - MODE write with ``pre`` > 128 or ``pre`` < 16 + ``lead``
     - ERROR, no change
   * - RING_DATA read while ARM bit 0 is 1, or while the acquisition side is in reset (host view)
     - ERROR at once, no request to the partition
   * - RING_DATA read of a ring that is not frozen, or of channel 3
     - ERROR after the handshake
   * - RING_DATA read sent to the partition before the host view shows an acquisition reset
     - held with wait states until the partition has left reset, then ERROR, or OKAY with the ring sample if the partition answered before its reset
   * - RING_DATA read and a segment read in the same clk_half cycle on ring port B
     - the host read is served first, the selector waits one cycle
   * - ring read pending when the packet ends with the arm still set
     - the partition holds the re-arm until the read has been answered. The top's ports cannot reach this case (see below).
   * - fit read and segment write on one bank in one clk_qtr cycle
     - the fit read is served, the write waits in the buffer; the order is free
   * - ring write and ring read of one address
     - cannot happen: port B reads only frozen rings
   * - FIFO full when a record is ready
     - the formatter waits; nothing is dropped
   * - ARM set while the acquisition side is in reset
     - accepted; ``sts_ack`` rises after the reset ends and the position arms

The partition's re-arm after a packet waits while a ring read is pending, that is from the synchronized ``rd_req`` until ``rd_ack`` rises. At the top this needs the ARM bit of a position set while a RING_DATA read of the same position is unanswered, and the top never produces that:

* The slave sends a RING_DATA read to the partition only while the position's ARM bit is 0, and holds the transfer with wait states until the reply, so no ARM write can come while the request is pending.
* The ARM bit can be set again only once ``sts_ack`` has fallen, and ``sts_ack`` falls only when the position is IDLE, after its packet.
* ``rd_req`` rises at least one hclk cycle after the ARM bit falls and needs two clk_half cycles (25.0 ns) to pass the bridge's synchronizer, while the partition's synchronized arm falls within three clk_smp cycles (18.75 ns) of the ARM bit. A pending request therefore always meets a low arm, and the position goes IDLE at the end of its packet.
* A host reset clears ``rd_req`` and every ARM bit together. The partition's request falls within two clk_half cycles, inside the minimum host reset of 4 hclk cycles.

The selector's branch that waits for this re-arm is therefore left out of the coverage figures, with this reason.

Resets
------

Both resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum low time
     - effect of this reset alone
   * - ``rst_smp_n``
     - 8 clk_smp cycles
     - All clk_smp, clk_half and clk_qtr logic is cleared, and clk_half and clk_qtr stop low for the reset. Positions lose their configuration copy and re-arm by themselves after the reset if their ARM bit is set. Banks lose their slots. The record being written to the FIFO is dropped; published records stay and are drained. Event numbers restart at 0. Host registers keep their values. STATUS bit 0 is 0 while the acquisition side is in reset, as seen through two hclk synchronizers in turn: it falls within 16 clk_smp plus 5 hclk cycles of the reset's start and rises within 24 clk_smp plus 5 hclk cycles of its end. A position whose ARM bit is set enters FILL within 48 clk_smp plus 2 hclk cycles of the reset's end.
   * - ``hresetn``
     - 4 hclk cycles
     - All hclk logic is cleared: registers return to their reset values, so every ARM bit is 0 and each position completes its packet and goes IDLE. The FIFO is emptied, and the record being written is dropped along with every word up to the next record's first word. Acquisition goes on. An access whose address phase ends in the first hclk cycle after the release is captured and completed with wait states.

``rst_smp_n`` is sampled by clk_smp through a synchronizer. Once a low level is seen, the divider stops at its next edge, and two clk_smp cycles later, when the last divided edge has reached every register, the acquisition domains are cleared for at least 8 clk_smp cycles. They are released in the order clk_smp, clk_half, clk_qtr, each through a synchronizer in its domain.

Scan
----

Shift is entered with ``test_clk`` parked high: ``test_mode`` rises, then ``scan_en``. A divided clock whose gate is closed rises at that change, so register and memory contents are undefined after shift. Each rising edge of ``test_clk`` shifts the chains by one. Shift is left with ``test_clk`` high again and while ``clk_smp`` is high: ``scan_en`` falls, then ``test_mode``. At that change every clock mux output can only fall, and the next rising edge comes from ``clk_smp`` at least half a clk_smp period later, so clk_half and clk_qtr rise only with clk_smp from any divider state. A change of ``test_mode`` while ``clk_smp`` is low can leave a low pulse shorter than the registers' minimum. After shift both resets are applied before functional use.
