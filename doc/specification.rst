Sagato-RCP specification
========================

Sagato-RCP recoheres the returns of a magnetron radar and estimates dual-PRF
weather moments. It is one flat block, ``sagato_rcp``, on IHP SG13G2 with the
kit's standard cells and SRAMs. Processing runs on ``clk`` at 125 MHz. The
register port and the record stream run on ``aclk`` at 62.5 MHz, which is
``clk`` divided by two outside the block with rising edges aligned.

The parameter ``TRIPS`` sets the number of recohered trips. It is 2 in this
implementation and may be 1 to 3. Ports, registers and the record format are
given in the interface description. This document gives the behaviour, the
arithmetic and the physical plan.

.. contents::
   :local:
   :depth: 1


Data flow
---------

Input words are written into the skid buffer as they arrive. The trip lanes
read them back, one word per advance, mix each polarization against the lane's
NCO and integrate range gates. The trigger, PRF flag and pulse tag of each
entry travel down the lanes with the data. Each finished gate goes to the
lane's correlator, which accumulates lag-0, lag-1 and cross-polar products over
the PRF block in SRAM. At the last pulse of a block the final sums go to the
moment estimator, then to the unfolder, and the records leave on the stream.
The burst fitter works beside the lanes on the burst word of each pulse and
hands the new NCO words to the lanes.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Advances on
   * - Skid buffer and lane control
     - ``rcp_skid``, ``rcp_lane_ctrl``
     - two 2P 256x32, one 64-bit entry per word
     - every valid input word, and ``lane_advance``; status counters and
       block set clock gated
   * - Burst fitter
     - ``rcp_burst_fitter``
     - 64 burst samples in flip-flops
     - its own sequencer; burst capture, trigger set and result words clock
       gated
   * - Trip lane (one per trip)
     - ``rcp_trip_lane``
     - none
     - ``lane_advance`` only
   * - Correlator (one per trip)
     - ``rcp_correlator``
     - previous-pulse store, accumulator banks A and B, each 512x64
     - gate valid, clock gated
   * - Moment estimator (one per trip)
     - ``rcp_moments``
     - none
     - sum valid, clock gated
   * - Unfolder
     - ``rcp_unfolder``
     - velocity store 512x64, one for each two trips
     - moment valid, clock gated
   * - Record stream
     - ``rcp_stream_out``
     - 16-record FIFO in flip-flops
     - write on ``clk``, read on ``aclk``; each entry and the drop counter
       clock gated
   * - Registers
     - ``rcp_regs``
     - none
     - AXI4-Lite on ``aclk``

SRAMs, clock gates and reset synchronizers sit behind the wrappers
``rcp_sram_1p_512x64``, ``rcp_sram_2p_256x32``, ``rcp_clock_gate`` and
``rcp_reset_sync``. The SRAMs' BIST inputs are tied inactive and ``A_DLY`` and
``B_DLY`` are tied to 1.


Number formats
--------------

All values are two's complement unless called unsigned. ``x >> s`` is an
arithmetic shift, which rounds toward minus infinity. ``sat_n(x)`` clamps
``x`` to the range of an n-bit signed value. Phases and frequencies are 32-bit
unsigned words in which 2^32 is one turn, and are added modulo 2^32. Where a
phase is read as signed, the word is taken as a 32-bit two's complement value.

Sine and cosine
~~~~~~~~~~~~~~~

A phase ``p`` addresses the table by its top ten bits, ``a = p >> 22``.

::

   sin16(a) = floor(32767 * sin(2*pi*(a + 0.5)/1024) + 0.5)
   cos16(a) = sin16((a + 256) mod 1024)

Both are 16-bit signed values. The half-step offset makes the table symmetric,
so a quarter-wave table of 256 entries, ``T[i] = sin16(i)`` for ``i`` in 0 to
255, holds every value. The burst fitter and the lanes use the same table.

CORDIC vectoring
~~~~~~~~~~~~~~~~

``cordic(x, y)`` returns the angle ``z`` of the vector (x, y) as a 32-bit phase
and the scaled magnitude ``m``. It is exact integer arithmetic with no
overflow, so every implementation must carry enough bits.

::

   z = 0
   if x < 0 and y >= 0:  (x, y, z) = (y, -x, 0x40000000)
   if x < 0 and y < 0:   (x, y, z) = (-y, x, 0xC0000000)
   for i in 0 .. 15:
       if y >= 0:  (x, y, z) = (x + (y >> i), y - (x >> i), z + A[i])
       else:       (x, y, z) = (x - (y >> i), y + (x >> i), z - A[i])
   return (z mod 2^32, x)

``A[i] = floor(2^32 * atan(2^-i) / (2*pi) + 0.5)``::

   536870912 316933406 167458907 85004756 42667331 21354465 10679838 5340245
   2670163 1335087 667544 333772 166886 83443 41722 20861

The magnitude ``m`` carries the CORDIC gain, about 1.6468. For a zero vector
the loop still runs, so ``cordic(0, 0)`` returns the sum of all ``A[i]`` and
magnitude 0. ``angle16(x, y) = ((z + 0x8000) >> 16) mod 2^16``, read as a
16-bit signed value.

Base-2 logarithm
~~~~~~~~~~~~~~~~

``L(x)`` is a piecewise-linear base-2 logarithm of an unsigned integer in Q8
format::

   L(0) = 0
   L(x) = 256 * e + (((x << 8) >> e) & 255),   e = floor(log2(x))

Round half to even
~~~~~~~~~~~~~~~~~~

``rhe(x, s)`` divides ``x`` by 2^s and rounds the quotient to the nearest
integer, ties to the even one. For ``s = 0`` it returns ``x``. With
``q = x >> s`` and ``r = x - q * 2^s``, the result is ``q + 1`` where
``r > 2^(s-1)``, or ``r = 2^(s-1)`` and ``q`` is odd, and ``q`` otherwise.


Input and the skid buffer
-------------------------

Each valid input word holds two 14-bit samples of each polarization
(``rx_sample``) and two 14-bit burst samples (``rx_burst``). Sample 0 is the
earlier one. ``trig_pulse`` marks the first word of a pulse and is read only
with ``rx_valid``. ``trig_prf`` is the PRF flag of that pulse, read with the
trigger.

Cycle conventions
~~~~~~~~~~~~~~~~~

All port inputs of the ``clk`` domain are registered first. The *input cycle*
of a word is the cycle in which it is held in that input register, one cycle
after it was on the ports. Cycle numbers below count ``clk`` cycles.

Occupancy, drops and the high-water mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 256 words. Its occupancy ``occ`` is the number of words
accepted and not yet advanced into the lanes. In each cycle ``c``:

* a valid word in the input register is dropped when ``occ(c) = 256``, and the
  dropped-word counter counts it;
* ``occ(c+1) = occ(c) + (a word was accepted in c) - (lane_advance in c)``;
* the high-water mark is the largest ``occ`` seen since ``rst_n``.

A dropped trigger word is not accepted as a trigger and is not counted as a
rejected trigger.

Entries
~~~~~~~

Each entry holds 60 of its 64 bits:

.. list-table:: Skid buffer entry
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - the sample word as received
   * - 56
     - trigger, set only for an accepted trigger
   * - 57
     - PRF flag: the accepted trigger's ``trig_prf``, or that of the last
       accepted trigger for other words
   * - 59:58
     - pulse tag
   * - 63:60
     - zero

The pulse tag is a 2-bit counter that steps at each accepted trigger. The
trigger entry carries the new tag and the words after it carry the same tag.

Trigger acceptance
~~~~~~~~~~~~~~~~~~

A trigger word that is not dropped is accepted when the burst fitter is idle
in its input cycle. Otherwise the trigger is rejected: the rejected-trigger
counter counts it and the word is written as an ordinary word.

Lane advance and release
~~~~~~~~~~~~~~~~~~~~~~~~

A word accepted in input cycle ``i`` can enter the lanes in cycle ``i + 3`` at
the earliest. Words enter the lanes in order, one per cycle at most.
``lane_advance`` is high in cycle ``c`` exactly when the oldest word not yet
advanced was accepted in cycle ``c - 3`` or earlier and either

* it is not a trigger entry, or
* the fitter's staged words are valid in cycle ``c`` and their tag equals the
  entry's tag.

The advance of a trigger entry is its *release*. ``lane_advance`` is decided
from registered state only and reaches every lane register in the same cycle,
with no timing exception.


Burst fitter
------------

The fitter estimates each pulse's carrier frequency and phase from the 64
burst samples of the 32 valid words that start at the accepted trigger word.
Burst sample ``b[2j]`` is ``rx_burst[13:0]`` of word ``j`` and ``b[2j+1]`` is
``rx_burst[27:14]``. The fitter takes the burst of every valid word, dropped
or not.

Schedule
~~~~~~~~

Let ``t0`` be the input cycle of the accepted trigger word and ``t31`` that of
its 32nd valid word. The fit has a fixed latency of 70 cycles: the staged words
become valid in cycle ``t31 + 70``, and in that same cycle ``afc_word`` takes
the new value and ``afc_update`` is high for one cycle. Where the lanes hold at
the trigger entry, the release is in cycle ``t31 + 70``.

.. list-table:: Fit schedule
   :header-rows: 1

   * - Step
     - Cycles after the last burst sample
   * - Mix against the nominal IF, filter, sum, lag-1 products, two samples a
       cycle
     - 1 to 38
   * - Two CORDIC vectorings in parallel
     - 39 to 56
   * - Refer the phase to the trigger sample, form the NCO and AFC words
     - 56 to 57
   * - Spare, held so that the latency is fixed
     - 58 to 68
   * - Stage the words, update ``afc_word``
     - 69, visible in cycle 70
   * - Total
     - 70, against the bound of 104

Only the total is seen at the ports. The spare cycles leave room for a
deeper pipeline if timing needs one.

The fitter is idle from reset until it accepts a trigger, and again from the
cycle after the release of the pulse that it fitted. The staged words stay
valid until that release. The release-latency register keeps the largest
``release cycle - t31`` since ``rst_n``. The latency is 70 whenever the lanes
wait at the trigger entry, and longer only where the lanes reach the entry after
the words are staged.

Arithmetic
~~~~~~~~~~

``IF`` is the fit IF of the block set, which is copied at the acceptance of
the first trigger after reset and of every trigger whose flag differs from
that of the last accepted trigger (see Blocks and pulses). The mixer phase of
sample ``n`` is ``phi(n) = n * IF mod 2^32``, counted from the trigger
sample.

Mixing and filter. The real burst has an image at minus the sum of the IF and
the carrier, near half the sample rate, which would hide the frequency in the
lag-1 product. A four-sample boxcar, whose nulls lie at a quarter and a half of
the sample rate, removes it and decimates by four::

   mI(n) =  b[n] * cos16(phi(n) >> 22)
   mQ(n) = -b[n] * sin16(phi(n) >> 22)
   dI[i] = (mI(4i) + mI(4i+1) + mI(4i+2) + mI(4i+3)) >> 15      i = 0 .. 15
   dQ[i] = (mQ(4i) + mQ(4i+1) + mQ(4i+2) + mQ(4i+3)) >> 15

Sums::

   cI = sum over i = 0 .. 14 of ( dI[i+1] * dI[i] + dQ[i+1] * dQ[i] )
   cQ = sum over i = 0 .. 14 of ( dQ[i+1] * dI[i] - dI[i+1] * dQ[i] )
   sI = sum over i = 0 .. 15 of dI[i]
   sQ = sum over i = 0 .. 15 of dQ[i]

Words::

   (alpha_c, _) = cordic(cI, cQ)
   (alpha_s, _) = cordic(sI, sQ)
   delta  = signed(alpha_c) >> 2              frequency offset per sample
   theta0 = (alpha_s - ((63 * delta) >> 1)) mod 2^32
   freq   = (IF + delta) mod 2^32
   afc_word = delta >> 8                       24 bits

``alpha_c`` is four samples' phase advance after the filter, and
``alpha_s`` is the phase at the burst centre, sample 31.5. ``theta0`` refers
that phase back to the trigger sample. The staged words are ``theta0``,
``freq`` and the pulse tag.

The frequency is unambiguous within an eighth of the sample rate of the IF.
The phase is right while the carrier lies within 1/64 of the sample rate
(3.125 MHz at 200 MS/s) of the IF, where the 64-sample sum has its first null.
Beyond it the phase turns by half a turn. The filter leaves the image about
36 dB down, and after decimation it lands at minus the offset, so a single
fit's frequency error depends on the burst phase, up to 1.7% of the offset at
1 MHz for burst amplitudes of 700 and more (2.1% at 100). The error averages out over bursts of random phase. A burst with no energy at the
carrier, such as a missing burst, gives ``cordic(0, 0)`` and so a large AFC
step (``afc_word`` = 1,163,700 at the reset IF). The receiver controller
must ignore the AFC word of a pulse that it did not transmit.

Range of the filter. The nulls remove the image exactly when the IF is a
quarter of the sample rate (``IF = 0x40000000``, 50 MHz at 200 MS/s). For
carriers within 2 MHz of that IF the image is at least 30 dB down.


Trip lanes
----------

Lane ``k`` (1 to ``TRIPS``) recoheres the echoes of the pulse sent ``k - 1``
pulses before the current one. All lanes advance together on ``lane_advance``
and have no per-stage valid.

NCO
~~~

Every lane shares one frequency word ``F``. Each lane keeps a phase
``acc[k]``, the phase of sample 0 of the next word that it takes. For a
word that is not a trigger entry, the lane mixes sample 0 at ``acc[k]`` and
sample 1 at ``acc[k] + F``, then sets ``acc[k] = acc[k] + 2F``.

At a release:

* ``F`` takes the staged ``freq`` if the release is the first after reset or
  starts a block (below), and keeps its value otherwise. Call the result
  ``F'``.
* Lane 1 takes ``p = theta0``. Lane ``k > 1`` takes ``p = acc[k-1]`` as it
  stood before the release, which is the previous pulse's carrier phase at this
  sample.
* The trigger word is mixed at ``p`` and ``p + F'``, and ``acc[k] = p + 2F'``.

One frequency serves every pulse and lane of a block, so the phase of an echo
at a fixed range is the same from pulse to pulse, apart from the difference
between the pulse's own carrier and ``F`` across the echo's length (about 7
degrees at the end of a 64-sample echo for 60 kHz of jitter). Running each pulse at its own
fitted frequency would turn the gate phase by 360 x (f(p+1) - f(p)) x T degrees
between pulses at delay T. The per-pulse frequency serves only the AFC word and
the phase referral.

Mixing and gates
~~~~~~~~~~~~~~~~

For each sample ``s`` (14 bits) of polarization H or V at phase ``p``::

   I = s * cos16(p >> 22)
   Q = -s * sin16(p >> 22)

Words are numbered from ``w = 0`` at the trigger word. Gate ``n`` of lane ``k``
covers the words ``D[k][f] + n*G`` to ``D[k][f] + (n+1)*G - 1``, for ``n = 0``
to ``N - 1``, where ``f`` is the pulse's PRF flag and ``D``, ``G`` and ``N``
are the lane's shadows. The gate sums, for each polarization, the I and Q
products of both samples of all its words, in at least 40 bits. The gate
output is::

   gate I or Q = sat16(rhe(sum, S))

with ``S`` the gate shift. A gate leaves the lane within four advances after
its last word.

Range delays. Trip ``k``'s echoes were sent ``k - 1`` pulses earlier, so its
delay in the block with the longer PRT is ``(k - 1) x (PRT_B - PRT_A)`` words
shorter. Gate ``n`` of trip ``k`` then covers the same range in both blocks.
The delays are registers, one for each trip and PRF flag.

A gate that has not ended when the next trigger word enters the lane is
abandoned, and if the pulse is processed the short-pulse status bit is set.
A pulse must therefore hold ``D + N*G`` words of every trip. Because the lanes
advance only on new words, the last gate of a pulse leaves only when later
words arrive.


Blocks and pulses
-----------------

A block starts at each change of the PRF flag, as seen at the releases. Its
settings come from the *block set*, a copy of the committed configuration
(the interface description's ``COMMIT`` register). The committed set is copied
whole into the block set in one ``clk`` cycle, on the edge at the end of the
input cycle of every trigger that can start a block: the first accepted
trigger after ``rst_n``, and every accepted trigger whose flag differs from
that of the last accepted trigger. The fitter takes ``IF`` from the block set
at once. The lane control copies the block set into its shadows at that
trigger's release, if the release starts a block. Because the fitter accepts
no trigger between an acceptance and its release, one block set is pending at
a time, and a ``COMMIT`` after the acceptance waits for the next block start.

The lane control keeps, across releases:

* ``seen``: a trigger has been released since ``rst_n``;
* ``proc``: a flag change has been seen since ``rst_n``;
* ``cur``: the flag of the last release;
* ``j``: the pulse index in the block, 1 to ``M + 1``.

At each release with flag ``f``:

1. If not ``seen``: set ``seen``, ``cur = f``. The pulse is not processed.
2. Else if ``f`` differs from ``cur``: the block starts. If ``proc`` and
   ``j < M``, the previous block is short: set the short-block status bit and
   mark a discard. If the block set's ``G``, ``N`` or any range delay (every
   trip, both flags) differs from the shadows, the gate layout changes: mark
   a discard and set no status bit. Then set ``proc``, ``cur = f``, ``j = 1``
   and copy the block set into the shadows.
3. Else, if ``proc``: ``j = min(j + 1, M + 1)``. When ``j`` becomes ``M + 1``
   the block is long: set the long-block status bit and mark a discard.

``M`` here is the shadow copied at the start of the current block. A pulse is
processed when ``proc`` and ``j <= M``. Pulses before the first flag change
after reset are not processed, so a reset in mid-block never pairs pulses of
two PRTs.

The shadows are the gate length ``G``, gate count ``N``, block pulses ``M``,
gate shift ``S``, the range delays and the unfolding ratio ``NA``. They hold
the register defaults after ``rst_n``. A configuration write therefore takes
effect at the first block whose starting trigger is accepted after the
``COMMIT`` that follows the write, and every block runs with one whole set.

A new gate layout marks a discard because the velocity store holds the
previous layout's velocities, whose gate ``n`` lies at another range. The
layout is compared with the shadows, so a return to the defaults by
``aresetn`` counts as a change where the shadows held other values. Changes of
``M``, ``S``, ``NA`` and ``IF`` do not mark a discard.

Roles of a processed pulse ``j`` for trip ``k``:

.. list-table::
   :header-rows: 1

   * - Role
     - Condition
   * - lag-0 products accumulated
     - ``j >= k``; the first, ``j = k``, writes without adding
   * - lag-1 products accumulated
     - ``j >= k + 1``; the first, ``j = k + 1``, writes without adding
   * - previous-pulse store written
     - ``k <= j < M``
   * - final: sums go to the moment estimator
     - ``j = M``

Trip ``k``'s echoes at pulses before ``k`` were sent in the previous block, so
they are skipped. ``M`` must be at least ``TRIPS + 1``.

Radials. The final pulse of a block gives one radial. The radial number counts
radials since ``rst_n`` from 0 and is assigned at the release of the final
pulse. A discard marked since the last radial makes the next radial carry a
*clear*, which clears the unfolder's flags before it is used. A long block's
radial has already left, so only the pairing forgets it.


Correlator
----------

For each gate with a lag-0 role the correlator reads the three stores at the
gate's address, combines and writes back. Trip ``k``'s current gate is
``(IH, QH, IV, QV)`` and the previous-pulse store gives ``(IH', QH', IV', QV')``.

Products of one pulse::

   pH  = (IH*IH + QH*QH) >> 10                        unsigned
   pV  = (IV*IV + QV*QV) >> 10                        unsigned
   r1I = (IH*IH' + QH*QH' + IV*IV' + QV*QV') >> 14
   r1Q = (QH*IH' - IH*QH' + QV*IV' - IV*QV') >> 14
   rxI = (IH*IV + QH*QV) >> 13
   rxQ = (QH*IV - IH*QV) >> 13

Accumulation. Powers saturate at 2^24 - 1 and correlations at the 20-bit signed
range. The first pulse of a role writes the product without adding the stored
value. Later pulses write ``sat(stored + product)``. At the final pulse the
saturated sums go to the moment estimator and nothing is written back to banks
A and B.

.. list-table:: Store entries
   :header-rows: 1

   * - Store
     - Bits 63:48
     - Bits 47:32
     - Bits 31:16
     - Bits 15:0
   * - Previous pulse
     - QV
     - IV
     - QH
     - IH
   * - Bank A
     - lag-1 Q (20 bits: 63:44)
     - lag-1 I (20 bits: 43:24)
     -
     - H power (24 bits: 23:0)
   * - Bank B
     - cross Q (20 bits: 63:44)
     - cross I (20 bits: 43:24)
     -
     - V power (24 bits: 23:0)

Bank A holds the lag-1 sums and the H power, and bank B the cross-polar sums
and the V power. Each SRAM is read once and written once per gate. Gates come
at most once every 16 cycles, so the read-modify-write of one gate ends before
the next gate's read. SRAMs hold no reset state. No result depends on their
contents before the first write of a block, except where a gate was abandoned
(see Trip lanes). A later pulse then adds to what the store held before, and
the moments, velocity and corrected flag of the gate's records in that block
are undefined, as are the velocities and corrected flags of later radials that
pair with them or are checked against them. The records still leave with their
gate, trip, flag, unfolded bit and radial number. The short-pulse status bit
tells the host to discard the radial.


Moment estimator
----------------

For the final sums of trip ``k`` at gate ``g``, with ``n0 = M - k + 1`` lag-0
pulses and ``n1 = M - k`` lag-1 pulses::

   (_, m1)  = cordic(R1I, R1Q)
   (_, mx)  = cordic(RxI, RxQ)
   power    = L(PH) - L(n0)
   zdr      = L(PH) - L(PV)
   velocity = angle16(R1I, R1Q)
   width    = max(0, L(PH + PV) + L(n1) - L(n0) - L(m1) + 184 - 1024)
   rhohv    = L(mx) - 184 + 768 - ((L(PH) + L(PV)) >> 1)
   phidp    = angle16(RxI, RxQ)

Each result is a 16-bit signed value. Logarithms are in Q8 base-2 units. 184 is
the CORDIC gain in those units, and 1024 and 768 undo the product scalings.
``width`` is minus the logarithm of the lag-1 correlation coefficient, from
which the spectrum width follows with the Nyquist velocity. ``rhohv`` is the
logarithm of the copolar correlation coefficient.


Unfolder
--------

Each trip's radials reach the unfolder gate by gate, in gate order. The trips'
gates interleave in any order. For each trip the unfolder keeps two flags in
flip-flops, *A-valid* and *last-valid*, cleared by ``rst_n``.

At the first gate of a radial that carries a clear, both flags of that trip
are cleared before the gate is used. A radial carries a clear after a
discarded block and at a block start that changes the gate layout (Blocks and
pulses). A radial therefore pairs with, and is checked against, radials of its
own layout only, unless a clear is lost as described below.

Block A radial (flag 0). Each gate's record carries the raw velocity. The
velocity is written into the trip's block-A field of the store. After the
radial's last gate, A-valid is set.

Block B radial (flag 1). The radial is *paired* if A-valid is set at its first
gate. For a paired radial, with ``NA`` the unfolding ratio register
(``PRT_A : PRT_B = NA : NA + 1``, ``NA`` from 2 to 7), ``vA`` the stored block-A
velocity and ``vB`` this radial's velocity::

   psi = sign16(vB - vA)                   difference wrapped to 16 bits
   n   = ((NA + 1) * psi - vB + 2^15) >> 16
   V   = (vB + n * 2^16) >> 3               16-bit unfolded velocity

``V`` is in units of 8/65536 of block B's velocity interval. Correction of an
isolated fold error uses the neighbours that exist: ``V`` of gate ``g - 1`` and
of gate ``g + 1`` of this radial (before their own correction), and the stored
last-radial velocity of gate ``g`` if last-valid was set at the radial's first
gate. For each neighbour ``u``, ``k_u = (u - V + 2^12) >> 13``. If there are at
least two neighbours and all ``k_u`` are equal and not zero, the record carries
``V + k_u * 2^13`` and the corrected flag. The velocity written to the
last-radial field is the record's. After the radial's last gate, last-valid is
set to whether the radial was paired.

An unpaired block B radial carries the raw velocity and writes nothing.

The unfolder closes a radial at its last gate, without waiting for the next
radial. Where the last gates of a radial were abandoned, the radial closes at
the first gate of the next radial.

Widths and edges. ``V`` and the corrected velocity are taken modulo 2^16
(only ``NA`` = 7 can leave that range). ``k_u`` uses the full difference, not
a 16-bit one. A gate is the first of a radial when no radial of its trip is
open or its radial number differs from the open one. At such a gate the open
radial is closed first, then the clear is applied, then pairing is decided.
Block-A radials leave last-valid alone and block-B radials leave A-valid
alone. Records of block-A and unpaired block-B radials carry unfolded and
corrected at 0.

A radial none of whose gates reaches the unfolder, because every gate of its
final pulse was abandoned, has no effect and its clear is lost. The next
radial can then pair with a discarded block. The short-pulse status bit marks
that case.

Each trip writes its own half of a velocity store entry through the bit mask.
Trip ``k`` uses store ``(k - 1) / 2`` and half ``(k - 1) mod 2``.

.. list-table:: Velocity store entry, half h
   :header-rows: 1

   * - Bits
     - Field
   * - 32h+15 : 32h
     - block-A velocity (raw)
   * - 32h+31 : 32h+16
     - last-radial velocity (unfolded)


Records and the stream
----------------------

Each gate of a radial gives a record of two 64-bit beats, in the format that
the interface description gives. Records of one trip leave in gate order. The
record FIFO holds 16 whole records and covers short ``m_axis_tready`` stalls.
One more record waits in the output register, so behind a stalled stream 17
records wait and the 18th is dropped. A record that finds the FIFO full is dropped whole, and the dropped-record counter
counts it. With records waiting and ``m_axis_tready`` high, beats leave on
consecutive ``aclk`` edges, one record every two. Records leave at 2 x TRIPS
beats per gate, at most 0.25 beats a
``clk`` cycle, against the stream's 0.5.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8 ns
     - skid buffer, fitter, lanes, correlators, moments, unfolder, FIFO
       write side
   * - ``aclk``
     - 16 ns
     - registers, FIFO read side, stream

Both clocks are defined on their ports in one time base, so every path between
them is timed as synchronous. No clock is asynchronous and no path between them
carries a false path.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is
asserted asynchronously at its port. Each domain's synchronizer gives two
resets:

* an asynchronous reset, asserted at once and released two edges after the
  port rises, for registers that only their own domain reads;
* a synchronous reset, asserted and released two edges after the port changes,
  for every register that the other domain reads: the FIFO pointers, the
  committed configuration, the counters and the status bits.

A reset therefore changes a register that the other domain reads only on a
clock edge, and that crossing stays timed. In the edges before its
synchronous reset acts, such a register also never samples a signal that the
asynchronous reset is changing, directly or through the registers and clock
gates in front of it, so that it takes an old value or a new one, never a mix:

* Records enter the FIFO through a stage without asynchronous reset, behind
  the unfolder's record, which has no reset, and its valid, which has.
* The counters and the radial count count registered events. The skid
  buffer's occupancy and the release latency pass a value register without
  reset behind an asynchronously cleared valid, then a second one behind a
  synchronously reset valid, before the high-water mark and the worst latency
  take them.
* The committed set is two banks and a select register. The bank not in use
  takes the written set on the ``aclk`` edge after each write, and a
  ``COMMIT`` flips the select, so one register decides whether it is taken.
* The ``STATUS`` clear mask is loaded on the edge that raises
  ``s_axil_awready``, and the clear toggle alone decides the clear.
* The stream's read pointer decides on synchronously reset copies of the
  output register's valid and last.

``test_mode`` bypasses both synchronizers.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The input is ignored and no new record enters the FIFO. All ``clk``
       state returns to its reset value, including the counters, the status
       bits, the high-water mark, the unfolder's flags and the block control.
       The records in the FIFO are emptied whole. A record whose first beat is
       on the stream is finished. The first block set copied afterwards sets
       ``STATUS`` bit 6.
   * - ``aresetn``
     - The AXI4-Lite port accepts nothing and ``m_axis_tvalid`` is low. The
       configuration registers and the committed set return to their
       defaults, which the next block set copies, setting ``STATUS`` bit 6. The FIFO is emptied whole,
       and a record in progress on the stream is cut.
   * - both
     - Both of the above. The FIFO is empty afterwards.

``rst_n`` empties the FIFO on the edge at which its synchronous reset takes
effect, two ``clk`` edges after the port falls. A record moved into the output
register by then is sent whole. Records that reach the FIFO after ``aresetn``
falls and before the ``aclk`` edge at which its synchronizer releases are
discarded and not counted. Only a record that finds the FIFO full on a ``clk``
edge up to the ``aclk`` edge at which the synchronous reset first acts, the
third after the fall, is dropped and counted. With both sides in reset both
pointers go to 0.

Minimum lengths. ``rst_n`` must be low for at least 8 ``clk`` cycles and
``aresetn`` for at least 8 ``aclk`` cycles. That covers the two synchronizer
stages, the synchronous reset's own edge and the FIFO pointer update in the
other domain, with margin. After ``aresetn`` rises the AXI4-Lite port accepts
its first transfer at the fourth ``aclk`` edge at the earliest. A word on the
ports at the third ``clk`` edge after ``rst_n`` rises is accepted, and words at the
first two edges are lost.


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 8 ns, ``aclk`` 16 ns
   * - ``scan_shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` and ``aclk`` at 40 ns, in phase

Every flip-flop is scanned. There are 16 chains, each within one clock domain,
stitched by location after global placement. Clock gates (``sg13g2_slgcp_1``)
take ``scan_en`` on their test input, so every gate is open in shift.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_trip[k].u_corr.u_clock_gate``
     - correlator pipeline
     - gate valid or any step busy
   * - ``u_trip[k].u_mom.u_clock_gate``
     - moment pipeline
     - sum valid or any stage busy
   * - ``u_unfold.u_clock_gate``
     - unfolder pipeline
     - moment valid or any stage busy
   * - ``u_stream.g_entry[n].u_clock_gate``
     - record FIFO entry n (128 bits)
     - the write of entry n
   * - ``u_stream.u_count_gate``
     - ``DROPPED_RECORDS`` counter
     - a dropped record, or reset
   * - ``u_fit.u_burst_gate``
     - burst capture (32 x 28 bits)
     - each shift of the capture
   * - ``u_fit.u_trigger_gate``
     - fit IF, pulse tag and PRF flag
     - an accepted trigger
   * - ``u_fit.u_result_gate``
     - fit results and staged NCO words
     - the three cycles of a fit that load them
   * - ``u_ctrl.u_block_gate``
     - block set of the lane control
     - ``block_load``
   * - ``u_skid.u_status_gate``
     - ``DROPPED_WORDS``, ``REJECTED_TRIGGERS``, ``SKID_HIGH_WATER``
     - a drop, a rejected trigger, a new high-water mark, or reset

Each gated register keeps its own enable in the RTL, and that enable implies
the gate's, so the gate changes no register's value. The gates of release 1.3
(from ``u_stream.g_entry`` down) come from the power breakdown of release 1.2
(``runs/power_1_2.rst``), which showed the record FIFO clocked every cycle
and written 16 times in the workload.


Rates and limits
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Input rate
     - at most four valid words in any five cycles
   * - Gate length ``G``
     - 16 to 256 words
   * - Gate count ``N``
     - 1 to 512
   * - Block pulses ``M``
     - ``TRIPS + 1`` to 1023
   * - Fit latency
     - 70 cycles from the last burst sample, bound 104
   * - Shortest accepted trigger spacing
     - ``t31 - t0 + 71`` cycles: 102 at one word a cycle, 109 or 110 at four
       words in five
   * - Peak occupancy at the shortest spacing and four words in five
     - about 0.8 x 110 = 88 words, and 101 at one word a cycle; never over
       104 (below)

The lanes advance one word a cycle and the input brings at most 0.8, so in a
steady run the lanes catch up and wait at each trigger entry. The release
then comes exactly 70 cycles after the last burst sample, and the words
waiting at the release are those that arrived since the trigger.

The lanes stop only at a trigger entry, and only until its fit is staged. At
most ``32 + 70`` words can arrive between an accepted trigger and its release,
even at one word a cycle, and the lanes then run at one word a cycle while the
input brings no more than that. Occupancy therefore never exceeds 104 words,
which every bench run asserts from ``SKID_HIGH_WATER``. The buffer of 256
never fills, and the drop logic and its counter are a guard that the ports
cannot reach. The release latency is 70 at every pulse.


Power
-----

Power is measured by sign-off's ``power`` check on the final netlist with its
extracted wires, at the typical corner (1.20 V, 25 C), over the whole of the
bench's workload run (9,484 cycles of ``clk`` at 8 ns, four words in five
cycles, two PRF blocks). Release 1.2 drew 91.1 mW there. Release 1.3 must
draw at most 82.0 mW in the same run, 10% less, with the function of release
1.2 and the same clocks, outline, pins and margins. The clock gates of
"Modes" carry the saving.


Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - 512x64 read data to its capture flip-flop
     - 8.0 - 0.24 - 1.05 x 6.5 = 0.93 ns for wire, skew and setup
   * - 2P 256x32 read data to its capture flip-flop
     - 8.0 - 0.24 - 1.05 x 5.3 = 2.2 ns
   * - ``lane_advance`` register to every lane register
     - one cycle, about 7.3 ns after derates, no exception
   * - NCO phase accumulator, 32-bit add with load
     - one cycle
   * - Input port to first register
     - 8.0 - 3.2 - 0.24 = 4.56 ns

SRAM read data goes straight into a flip-flop placed at the macro's pins. The
SRAMs' input hold times are large even at the slow corner (0.85 ns on address,
1.05 ns on data and mask), so every SRAM input gets hold padding near the
macro.


Physical plan
-------------

Size
~~~~

At ``TRIPS`` = 2 the block synthesizes to 127,906 cells with 14,168
registers in release 1.5 and holds nine SRAMs. The area below was planned on
126,140 cells and 13,600 registers at the freeze. That is 20% above the first estimate of
105,000, because the moment estimator's two pipelined CORDICs and the fitter's
captured burst with its mixers are larger than estimated. ``TRIPS`` = 3 does
not fit the 7 mm2 ceiling, and ``TRIPS`` = 2 is nearer the estimate than
``TRIPS`` = 1 (the run record ``runs/synthesis_trips.rst``).

.. list-table:: Area at TRIPS = 2
   :header-rows: 1

   * - Item
     - mm2
   * - Seven 512x64 (784.5 x 191.3 um) and two 2P 256x32 (702.8 x 137.0 um)
     - 1.050 + 0.193 = 1.243
   * - Cells after synthesis
     - 1.720
   * - Scan, 15 um2 on each of 13,600 registers
     - 0.204
   * - Clock tree, repair and hold buffers, about 18% of the cells
     - 0.346
   * - Placed total
     - 3.513
   * - Core at 66% utilization
     - 5.32 (2.83 x 1.88 mm)
   * - Die with a 40 um margin
     - 5.70 (2.91 x 1.96 mm)

Outline
~~~~~~~

The RTL is frozen. From here on it changes only for a reason from a report, a
review or a failing test. Release 1.2 changed it once after tape-out, to add
``STATUS`` bit 6 (new configuration in use) and the metal revision in ``ID``
bits 7:4 (doc/interface.rst). The change was made on the spare cells of release
1.1, in the metal and via layers alone, so the outline, the base layers and the
pins below stay those of release 1.1. Release 1.3 changed it for power alone:
it added clock gates in front of registers that already had those enables, so
every register kept its value at every clock, and the layout was built again
from synthesis on the same outline and pins. Release 1.5 changed it for a
reset-assertion hazard at the clock-domain crossings (DR-12, Clocks and
resets): the registers named in ``scripts/prove_release_changes.txt`` changed
or were added, every other register keeps the next-state function of release
1.4 (``make prove-release``), and both levels were laid out again from
synthesis on their outlines and pins.

The outline comes from the routed layout of the frozen RTL on a trial outline
of 2930 x 1980 um (``runs/flow_trial.rst``, run B). There the cells took 2.097
mm2 after the clock tree, hold repair and antenna diodes, and the SRAMs 1.259
mm2 of the row grid. At 66% utilization the core is (2.097 + 1.259) / 0.66 =
5.085 mm2. A die of width 1.5 H and height H with a 40 um margin then needs
(1.5 H - 80) (H - 80) = 5.085 mm2, so H = 1908 um. Rounded to 10 um the die
is 2860 x 1910 um (5.463 mm2), and its core on the site and row grid is
2779.7 x 1825.7 um (5.075 mm2). The macro rows, 2433.4 um long, start at x =
380 um and end inside the core. The frozen outline holds the cells added
since, the spare cells among them, so the routed utilization now lies above
66%.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2860 x 1910 um, 5.463 mm2
   * - Core
     - (40.32, 41.58) to (2820.00, 1867.32) um, 5.075 mm2
   * - Routed utilization
     - 68.9% in release 1.5 (cells and spares 2.251 mm2, SRAMs 1.243 mm2,
       ``scripts/check_floorplan.py --routed``)

Floorplan
~~~~~~~~~

Data flows from west to east, so the die is wide in x.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North row
     - trip 1's previous-pulse store and accumulator banks A and B, R0 with
       pins facing south, 40 um apart, from x = 380 um eastwards
   * - South row
     - trip 2's three stores, MX with pins facing north, placed alike
   * - West middle
     - the skid buffer pair, one R0 and one MX, pins facing a 100 um channel
       where the ``rx_`` ports enter, level with the channel's rows
   * - South-west opening
     - the south pins (AXI4-Lite, trigger, scan, clocks, resets) and the
       register block
   * - Central band, west half
     - skid read logic, burst fitter and the lane front ends of every trip
   * - Central band, under each row
     - that trip's correlator and moment estimator
   * - East
     - the velocity store against the east edge, the unfolder and the FIFO
       beside the stream pins

Signals use Metal1 to Metal5. Metal1 to Metal4 are blocked over the SRAMs.
The grid uses horizontal Metal1 rails, vertical TopMetal1 straps, which are
also the block's supply pins, and horizontal Metal5 straps over the SRAMs
that cross their vertical Metal4 supply pins. The ring is on Metal5 and
TopMetal1. TopMetal2 carries nothing of the block.

Clocking
~~~~~~~~

Both clocks enter in the south-west opening. Each runs as a trunk to the die
centre and is built as a tree from there, with at most eight loads on any
driver. The SRAM clock pins hang on the register tree, not on a tree of their
own, so an SRAM is clocked with the flip-flops that capture its read data.
Clock gates sit with the registers that they drive. Scan uses 16 chains, 15 on
``clk`` and one on ``aclk``, stitched by location, and no chain ends on the
first stage of a synchronizer.

Pins
~~~~

The signal pins are fixed. ``flow/pins.tsv`` gives the layer, rectangle, edge
and order of each of the 323 signal pins, taken from the final DEF of release
1.0 (commit 926f6a3) by ``scripts/write_pin_file.py``. The floorplan places
every pin from that file alone and stops on a port that the file lacks or an
entry that names no port, so a netlist change moves no pin. ``make
check-pins`` compares the pins of the final DEF with the file, shape for shape.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix after tape-out be made in the metal layers alone.
They stand in groups of 16 cells, each group 33.6 x 11.34 um over three rows.
The mix follows the cell report of synthesis. Its two most used gates are
``sg13g2_a22oi_1`` (15,894) and ``sg13g2_o21ai_1`` (13,432), followed by the
inverter, the 2-input NAND and NOR and ``sg13g2_xnor2_1``. Two scan flip-flops
with reset of the design's own kind, one clock gate of the kind that the RTL
instantiates, a buffer and a 2:1 mux complete it.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.01
   * - ``sg13g2_slgcp_1``
     - 1
     - 30.84
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
   * - ``sg13g2_a22oi_1``
     - 1
     - 10.85
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 14.52
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
   * - ``sg13g2_tielo``
     - 4
     - 29.03
   * - Group
     - 16
     - 273.97

Every logic input of a spare is tied low through the group's tie cells, at
most eight inputs on each, as the Liberty fanout limit allows. The flip-flops
are therefore held in reset. From release 1.3 their clock pins hang on the
group's clock gate, whose clock pin is on ``clk`` and whose test input is on
``scan_en``. The tree builder puts the gate on its nearest leaf, and with
``GATE`` tied low the two flip-flops draw no clock power. In release 1.2 the
240 spare flip-flops sat on the leaves themselves and drew 1.26 mW
(``runs/power_1_2.rst``). An ECO that takes a flip-flop ties its group's
``GATE`` high through a spare inverter from the group's tie, or connects it to
an enable, in the metal layers alone. The flip-flop then needs no new clock
wire, and its clock arrives one gate delay after the leaf. Outputs are left
open. The spare flip-flops are left off the scan chains.

The reach of a group sets its pitch. An inserted gate adds up to two nets of
the length between its logic and the group. At the slow corner, 165 um of
wire (28.6 fF at the platform's 0.173 fF/um) driven by an ``sg13g2_inv_1``
adds about 0.17 ns to a net, and its resistance adds about 5 ps more. Two
such nets take 0.35 ns, or 4% of the ``clk`` period. In the routed layout of
``runs/signoff_4.rst``, 10 of the 39,849 setup endpoints have less than 0.5 ns
of slack at the slow corner and 790 less than 1 ns (the flow's own
extraction), so most paths can take such a change. The groups therefore stand on a checkerboard lattice of
150 um pitch, so that no point of the rows is more than 151 um from the centre
of a group. No cell of a group lies more than 12.2 um from its centre, which
puts every point of the rows within 165 um of a spare of each kind. That
figure is the bound of ``make check-spares``. The lattice points over the
SRAMs move to the nearest free place, groups are added where a row is still
out of reach, and groups that the others make redundant are taken out again.
Of 25 phases of the lattice, the flow keeps the one that needs the fewest
groups.

.. list-table:: Spare cells of the release 1.5 layout (``make check-spares``)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 120
   * - Cells
     - 1,920, of which 480 ties
   * - Area
     - 32,877 um2, 1.48% of the standard cells (2.218 mm2)
   * - Largest distance from the rows
     - 150.1 um (``sg13g2_sdfrbpq_1``) to 156.6 um (``sg13g2_slgcp_1``)

The spares are created by ``flow/spares.tcl`` before global placement, placed
FIXED and named with the prefix ``spare_``. Their ties, logic gates and tie
nets are marked dont_touch, so that no repair or buffering reaches them. The
flip-flops and clock gates are not, because the tree builder refuses a
dont_touch sink. Their
fixed places and tied inputs keep them out of every repair. The scan stitching
and the clock gate placement pass over the prefix.


Derivative sagato_rcp_t1
------------------------

``sagato_rcp_t1`` is a second block for radars that recohere one trip. It is
``sagato_rcp`` with ``TRIPS`` = 1 inside a wrapper of that name, which has the
same ports and instantiates the block as ``u_rcp``, so every instance name of
the derivative starts with ``u_rcp.``. It is a level of its own beside
``sagato_rcp``, which stays as released. Everything in this specification
holds for the derivative with ``TRIPS`` = 1, and this section states what
that means. The interface description gives what is seen at its ports and
registers.

Function
~~~~~~~~

The derivative keeps first-trip processing only. It has one trip lane, one
correlator with its previous-pulse store and accumulator banks A and B, one
moment estimator, and the unfolder with one velocity store. With the two 2P
256x32 of the skid buffer it holds six SRAMs.

.. list-table:: Units at TRIPS = 1
   :header-rows: 1

   * - Unit
     - At ``TRIPS`` = 1
   * - Skid buffer, lane control, burst fitter
     - unchanged
   * - Trip lane
     - lane 1, which loads ``theta0`` at every release
   * - Correlator and moment estimator
     - trip 1. Lag-0 products from pulse 1 of a block, lag-1 products from
       pulse 2, previous-pulse store written at pulses 1 to ``M - 1``,
       ``n0 = M`` and ``n1 = M - 1``
   * - Unfolder
     - one velocity store, of which trip 1 uses half 0 (bits 31:0). Bits
       63:32 are never written.
   * - Record stream and registers
     - unchanged, apart from the registers that the interface description
       lists for ``TRIPS`` = 1

The input, the skid buffer, the burst fitter and the lane control do not
depend on ``TRIPS``. The input takes four words in five cycles without a
drop, occupancy stays at or below 104 words, and every release comes 70
cycles after the pulse's last burst sample, within the bound of 104, as in
"Rates and limits". ``afc_word`` is formed as in "Burst fitter".

Rules that name TRIPS
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - At ``TRIPS`` = 1
   * - Block pulses ``M``
     - 2 to 1023
   * - Short pulse (``STATUS`` bit 2)
     - a processed pulse holds fewer than ``D[1][f] + N*G`` words
   * - Gate layout that marks a discard at a block start
     - ``G``, ``N`` and the two range delays of trip 1
   * - Records
     - trip 1 only, two beats a gate, at most 0.125 beats a ``clk`` cycle
       against the stream's 0.5
   * - ``ID``
     - 0x52435011

The range delay words of trip 2 are unmapped in the derivative, so a write
to them, committed or not, changes no block set and marks no discard.

The clock gates are those of the table in "Modes" for ``k`` = 1, each below
``u_rcp.``. Clocks, resets and their minimum lengths, the modes and the timing
budgets are those of ``sagato_rcp``.

Size
~~~~

Synthesis of the release 1.5 RTL at ``TRIPS`` = 1 gives 81,134 cells, 9,854
of them registers, and six SRAMs, against 79,658 at the first synthesis at one
trip (``runs/synthesis_trips.rst``) and 127,906 for ``sagato_rcp``. The 1,476
cells more than at the first synthesis come from the RTL changes of releases
1.1 to 1.5 and the synthesis settings since, and were not broken down
further. The derivative's planned size is therefore about
80,000 cells, not the 63,000 that a 40% cut of 105,000 would give: the burst
fitter and the skid buffer, which hold most of the flip-flops outside the
trips, do not scale with them. The limits' ``cells`` of 126,000 leaves room
for synthesis settings.

Outline
~~~~~~~

The outline comes from a routed trial layout of the frozen RTL at ``TRIPS`` =
1 on the plan's estimate of 2370 x 1580 um, with floorplan A below
(``runs/floorplan_t1.rst``). There the cells took 1.451 mm2 after the clock
tree, repair, hold buffers and antenna diodes, the spare cells 0.026 mm2, and
the six SRAMs 0.802 mm2 of the row grid. At 66% utilization the core is
(1.476 + 0.802) / 0.66 = 3.452 mm2. A die of width 1.5 H and height H with a
40 um margin then needs (1.5 H - 80) (H - 80) = 3.452 mm2, so H = 1583.6 um.
Rounded to 10 um the die is 2380 x 1580 um (3.760 mm2), below the limit of
3.90 mm2, and its core on the site and row grid is 2299.7 x 1496.9 um (3.442
mm2).

.. list-table:: Frozen outline of sagato_rcp_t1
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2380 x 1580 um, 3.760 mm2
   * - Core
     - (40.32, 41.58) to (2340.00, 1538.46) um, 3.442 mm2
   * - Routed utilization
     - 66% within 1%, held by ``make check-utilization LEVEL=sagato_rcp_t1``;
       66.3% in release 1.5 (cells and spares 1.489 mm2, SRAMs 0.793 mm2)

Floorplan
~~~~~~~~~

Trip 1's previous-pulse store and accumulator bank A stand in a north row
from x = 380 um, pins facing south. Bank B and the velocity store stand in a
south row that ends at the core's east edge, pins facing north, with the
velocity store at the east end beside the unfolder and the stream pins. The
skid pair stands against the west edge around the middle, as in
``sagato_rcp``, with a 100 um channel between its two SRAMs where the
samples enter. The south-west corner stays open for the south pins and the
register block. Of four arrangements placed and routed, this one had the
shortest wires, the narrowest spread of the lane registers and the lowest
``clk`` skew (``runs/floorplan_t1.rst``).

The pins are those of ``sagato_rcp`` on the same edges and in the same order
(``flow/levels/sagato_rcp_t1_pins.tsv``): south pins at the same x, west pins
164.64 um lower, so that they keep their place against the skid channel, and
east pins just above the velocity store, from y = 300.2 um. They are fixed
from release 1.4 on.
