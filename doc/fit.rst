Fit
===

The fit turns the 128 samples of a segment into the coefficients of the second-order predictor ``x[n] = a1 x[n-1] + a2 x[n-2] + c`` and into the radius, frequency and decay of its complex root. It runs on clk_qtr in the top and is built from four units in a pipeline. The reader takes complete slots from the four segment banks and hands ``FIT_LANES`` samples a cycle to the accumulator. The accumulator forms the lag-0, lag-1 and lag-2 product sums and the plain sum with three multipliers a lane. The solver centres the normal equations, applies Cramer's rule with a single multiplier and a divider, and finds the offset. The root unit takes an integer square root, runs CORDIC vectoring for the angle and radius, and a logarithm by table for the decay. Each unit works on a different segment, so the solver and the root unit of one segment overlap the accumulation of the next.

All arithmetic is on integers, and every step below is exact unless it names a shift, a floor or a saturation. The fit model gives the same values, and the unit bench, which runs the fit into the top's formatter, compares every result field of the RTL and every word of its record with it bit for bit. As in the interface specification, ``>>`` of a signed value is an arithmetic shift and rounds toward minus infinity, and so does ``floor``.

Operation
---------

The reader serves the first position with a complete slot, searching round robin from the position after the one it served last, and from position 0 after reset. It reads the slot's sample words 2 to 33 in order. It reads the two measurement words, 0 then 1, in cycles where the sample buffer has no room, or after word 33 if no such cycle came. The bank read data is taken in the cycle after the request. ``slot_done`` pulses for one cycle together with the request of the slot's last word. A bank is passed over in the cycle of its ``slot_done`` pulse and in the cycle after, so the writer must show its next slot on ``slot_avail`` and ``slot_index`` no later than two cycles after the pulse. The measurement register holds one segment's words until the accumulator hands that segment to the solver, and the reader reads the next slot's measurement words only after that.

The sample buffer holds four bank words. The accumulator takes ``FIT_LANES`` samples a cycle, and the last cycle of a segment takes what remains (two samples with three lanes). The first samples of the next segment follow in the next cycle. A finished segment's sums pass to the solver when the solver is free. The solver passes its results to the root unit, and the root unit holds the result on ``res_*`` with ``res_valid`` until ``res_ready``. A unit that cannot pass its segment on stops, and the units before it stop in turn, so nothing is dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - unit
     - cycles a segment
     - work
   * - reader and accumulator
     - 128 / ``FIT_LANES``, rounded up
     - 34 bank reads, ``3 x FIT_LANES`` multipliers into 40-bit sums
   * - solver
     - 38
     - 15 products on the one multiplier, 3 divisions of 24 quotient bits at 4 bits a cycle
   * - root unit
     - 38
     - 24 root bits at 3 a cycle, 18 rotations at 2 a cycle, 16 logarithm steps at 1 a cycle

The solver and the root unit take the same number of cycles for every segment, singular or not, so the fit delivers one result every 128, 64 or 43 cycles with one, two or three lanes when slots are always available and ``res_ready`` stays high. In the top, the formatter raises ``res_ready`` whenever it is not writing a record and the FIFO has room for one, and copies the result in the cycle that it takes it, so these rates hold there as long as the FIFO has room. A result leaves 77 cycles after the segment's last samples are taken. From the first read of a slot on an idle fit that is 206, 142 and 121 cycles with one, two and three lanes.

The top builds the fit with one lane (``FIT_LANES`` = 1), so it takes 128 clk_qtr cycles a segment and reads a bank word about every fourth cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - clk_qtr and its reset, asserted asynchronously
   * - ``slot_avail[3:0]``
     - in
     - bank P holds at least one complete slot
   * - ``slot_index[11:0]``
     - in
     - oldest complete slot of bank P in bits 3P+2 to 3P
   * - ``slot_done[3:0]``
     - out
     - one-cycle pulse with the request of a slot's last word
   * - ``bank_rd[3:0]``, ``bank_addr[8:0]``
     - out
     - read request to one bank, address ``{slot, word}``
   * - ``bank_rd_data[255:0]``
     - in
     - bank P's read data in bits 64P+63 to 64P, in the cycle after the request
   * - ``res_valid``, ``res_ready``
     - out, in
     - result handshake, fields stable while ``res_valid`` is high and ``res_ready`` low
   * - ``res_position[1:0]``, ``res_meas[127:0]``
     - out
     - position and the 8 measurement words of the segment, link word 0 in bits 15 to 0
   * - ``res_a1``, ``res_a2``, ``res_c``, ``res_radius``, ``res_freq``, ``res_decay``, ``res_flags[1:0]``
     - out
     - the result fields of the table in section Results

Sums
----

With the segment's samples ``x[0]`` to ``x[127]``, the accumulator forms four sums over the whole segment and keeps the boundary samples and products it meets on the way.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - sum
     - definition
     - width
   * - ``S``
     - sum of ``x[n]`` for n = 0 to 127
     - 23 bits signed
   * - ``P0``
     - sum of ``x[n] x[n]`` for n = 0 to 127
     - 40 bits signed
   * - ``P1``
     - sum of ``x[n] x[n-1]`` for n = 1 to 127
     - 40 bits signed
   * - ``P2``
     - sum of ``x[n] x[n-2]`` for n = 2 to 127
     - 40 bits signed

The regressors of equation n are ``u = x[n-1]``, ``v = x[n-2]`` and 1, and its target is ``y = x[n]``, for the 126 equations n = 2 to 127. Subtracting the boundary terms gives the sums of the normal equations.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - sum
     - value
   * - ``Suu``
     - ``P0 - x[0]^2 - x[127]^2``
   * - ``Svv``
     - ``P0 - x[126]^2 - x[127]^2``
   * - ``Suv``
     - ``P1 - x[127] x[126]``
   * - ``Syu``
     - ``P1 - x[1] x[0]``
   * - ``Syv``
     - ``P2``
   * - ``Su``
     - ``S - x[0] - x[127]``
   * - ``Sv``
     - ``S - x[126] - x[127]``
   * - ``Sy``
     - ``S - x[0] - x[1]``

Normal equations
----------------

The constant is taken out of the 3x3 normal equations first. With N = 126, the centred sums are exact.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - value
     - definition
     - width
   * - ``Cuu``, ``Cvv``
     - ``N Suu - Su^2``, ``N Svv - Sv^2``
     - 46 bits signed
   * - ``Cuv``
     - ``N Suv - Su Sv``
     - 46 bits signed
   * - ``Cyu``, ``Cyv``
     - ``N Syu - Sy Su``, ``N Syv - Sy Sv``
     - 46 bits signed

This is Cramer's rule for the 3x3 system with its determinants evaluated in centred form. The determinant of the 3x3 system is ``(Cuu Cvv - Cuv^2) / N``, and the determinants for ``a1`` and ``a2`` carry the same factor, which cancels. Centring before any rounding keeps the ringing when the offset is large, since the raw sums of a segment at an offset of 30,000 with an amplitude of 500 differ from their centred values by a factor of several thousand.

The five centred values are then scaled by one common shift. With ``m(v) = v`` for ``v >= 0`` and ``m(v) = -1 - v`` otherwise, ``L`` is the bit length of ``m(Cuu) | m(Cvv) | m(Cuv) | m(Cyu) | m(Cyv)`` and ``s = max(0, L - 27)``. Then ``Kxx = Cxx >> s`` for each of the five, and each fits 28 bits signed.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - value
     - definition
     - width
   * - ``D``
     - ``Kuu Kvv - Kuv^2``
     - 57 bits signed
   * - ``N1``
     - ``Kyu Kvv - Kuv Kyv``
     - 57 bits signed
   * - ``N2``
     - ``Kuu Kyv - Kuv Kyu``
     - 57 bits signed

The system is singular when ``D <= 0``. The exact determinant is never negative, and a negative ``D`` comes only from the scaling of a singular or nearly singular system.

Coefficients
------------

For ``D > 0`` the divisor is scaled to 24 bits with ``t = max(0, bitlength(D) - 24)``, ``D' = D >> t``, ``N1' = N1 >> t`` and ``N2' = N2 >> t``. Each coefficient is a quotient with 21 fraction bits, truncated toward zero.

* If ``|Ni'| >= 4 D'``, the magnitude is 8,388,607 (``2^23 - 1``).
* Otherwise the magnitude is ``floor(|Ni'| 2^21 / D')``.
* The sign is that of ``Ni'``.

This gives ``A1`` and ``A2``, 24 bits signed, in units of ``2^-21``. The offset uses them at full precision.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - value
     - definition
     - width
   * - ``E``
     - ``Sy 2^21 - A1 Su - A2 Sv``
     - 48 bits signed
   * - ``F``
     - ``E >> 14``
     - 34 bits signed
   * - ``Q``
     - ``floor((|F| + 8064) / 16128)`` with the sign of ``F``
     - 22 bits signed

Since 16128 is 126 times 128, ``Q`` is ``E / (126 2^21)`` rounded to the nearest integer, halves away from zero, after the floor of the shift.

Roots
-----

The discriminant is ``G = ((A1 A1) >> 23) + A2`` in units of ``2^-21``, which is ``a1^2 / 4 + a2``. The roots are real when ``G >= 0``. For ``G < 0`` the root unit computes the following.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - value
     - definition
     - width
   * - ``I``
     - integer square root of ``(-G) 2^23``, the imaginary part in units of ``2^-22``
     - 23 bits unsigned
   * - ``X``
     - CORDIC vectoring of the point (``A1``, ``I``), the scaled radius in units of ``2^-22``
     - 26 bits signed
   * - ``Z``
     - the angle of the same vectoring in units of ``2^-24`` of a turn
     - 26 bits signed
   * - ``R``
     - ``(X 10188014) >> 22``, the radius in units of ``2^-24``
     - 27 bits unsigned
   * - ``H``
     - ``-ln(R 2^-24)`` in units of ``2^-24`` by the logarithm steps
     - 26 bits unsigned

CORDIC starts from ``x = A1``, ``y = I``, ``z = 0`` when ``A1 >= 0``, and from ``x = I``, ``y = -A1``, ``z = 4194304`` (a quarter turn) otherwise. Each of the 18 iterations i = 0 to 17 computes, from the same old values, ``x + (y >> i)``, ``y - (x >> i)`` and ``z + T[i]`` when ``y >= 0``, and ``x - (y >> i)``, ``y + (x >> i)`` and ``z - T[i]`` when ``y < 0``. ``Z`` is the final ``z`` in units of ``2^-24`` of a turn, and ``X`` the final ``x``. The constant 10188014 is ``round(2^24 / K)``, with ``K`` the product of ``sqrt(1 + 2^-2i)`` over the 18 iterations.

The logarithm starts from ``w = R`` and ``h = 0`` in units of ``2^-24``. If ``R >= 2^24`` the decay is 0 and no steps run. If ``R < 2^23``, ``w`` is doubled and ``h`` starts at 11629080, which is ``round(ln 2 2^24)``. Each step k = 1 to 16 forms ``w + (w >> k)``, and if that is below ``2^24`` it becomes ``w`` and ``U[k]`` is added to ``h``. Then ``H = h + 2^24 - w``. A radius below a quarter gives a decay above 1.38 and saturates below.

The tables are rounded from double precision. The fit model holds them as integers, and the generator of the bench vectors checks them against the double-precision values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - table
     - entries
   * - ``T[i] = round(atan(2^-i) / (2 pi) 2^24)``, i = 0 to 17
     - 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20
   * - ``U[k] = round(ln(1 + 2^-k) 2^24)``, k = 1 to 16
     - 6802576, 3743728, 1976071, 1017112, 516263, 260117, 130563, 65408, 32736, 16376, 8190, 4096, 2048, 1024, 512, 256

Results
-------

``sat(v, lo, hi)`` limits ``v`` to the range from ``lo`` to ``hi``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - field
     - value
     - format
   * - ``a1``
     - ``sat((A1 + 64) >> 7, -32768, 32767)``
     - signed Q2.14
   * - ``a2``
     - ``sat((A2 + 64) >> 7, -32768, 32767)``
     - signed Q2.14
   * - ``c``
     - ``sat(Q, -32768, 32767)``
     - signed, sample units
   * - ``radius``
     - ``sat((R + 256) >> 9, 0, 65535)``
     - unsigned Q1.15
   * - ``freq``
     - ``sat((Z + 128) >> 8, 0, 65535)``
     - unsigned Q0.16, cycles a sample
   * - ``decay``
     - ``sat((H + 128) >> 8, 0, 65535)``
     - unsigned Q0.16, a sample
   * - ``flags``
     - bit 0 singular (``D <= 0``), bit 1 real roots (``G >= 0``)
     - 2 bits

A singular segment gives flags 1 and zero in every other field. A segment with real roots gives flags 2, its ``a1``, ``a2`` and ``c``, and zero radius, frequency and decay. Segments of equal samples, of zeros, ramps and square waves of period two are singular.

Accuracy
--------

The fit's accuracy script compares the fit model with a double-precision least-squares fit of the same integer samples. Its segments are decaying cosines with amplitude 500 to 20,000, frequency 0.02 to 0.3 cycles a sample, decay 0.005 to 0.2 a sample, an offset anywhere in the 16-bit range, Gaussian noise of standard deviation 0, 1, 4, 16 or 64, and samples rounded and saturated to 16 bits. The run with seed 2 over 100,000 segments gave the figures below. Both fits agreed on the flags of every segment, and 98,924 of them had complex roots and were compared.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - field
     - largest error (LSB)
     - rms error (LSB)
   * - ``a1``
     - 0.609
     - 0.288
   * - ``a2``
     - 0.618
     - 0.289
   * - ``c``
     - 0.524
     - 0.265
   * - ``radius``
     - 0.608
     - 0.289
   * - ``freq``
     - 0.595
     - 0.293
   * - ``decay``
     - 0.845
     - 0.291

The errors are close to the half LSB of the final rounding. The scaled sums carry 28 bits because the decay, which magnifies the error of ``a2`` by about ``1 / |a2|``, reached 6 LSB with 24 bits and 2.3 LSB with 26 bits on the same kind of segments.
