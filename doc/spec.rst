Capraia-acq engine and prototype specification
==============================================

Capraia-acq searches all 28 GLONASS FDMA slots of the L1 and L2 bands for
their code phase and Doppler. Each band is split into 64 channels by a
polyphase channelizer, 14 of which carry the band's slots. A slot processor
removes each slot's residual offset, applies its calibrated phase and delay
and resamples it to 2,048 samples per code period. A snapshot unit per slot
stores three code periods as 4-bit I and Q, and one FFT correlator searches
every stored snapshot over the Doppler bins. This document defines the
engine's arithmetic bit for bit, its timing and its control, and the
prototype that carries it on the LFE5U-85F.

The fixed-point model in ``model/`` implements exactly the arithmetic given
here, and the RTL matches it bit for bit. Where this document and the model
disagree, the model is wrong.

.. contents::
   :local:
   :depth: 1

Notation
--------

All data are two's complement integers. ``sN`` is a signed N-bit value and
``uN`` an unsigned one. A complex value has its real part (I) and imaginary
part (Q) in the same format.

``rnd(x, s)`` is the arithmetic right shift of the integer ``x`` by ``s``
bits, rounded to nearest with ties to even (convergent rounding). For
``s = 0`` it returns ``x``. In integer terms, with ``q = floor(x / 2^s)`` and
``r = x - q * 2^s``, the result is ``q + 1`` when ``r > 2^(s-1)``, or when
``r = 2^(s-1)`` and ``q`` is odd, and ``q`` otherwise.

``sat(x, N)`` clips ``x`` to ``[-2^(N-1), 2^(N-1) - 1]`` and raises the
saturation event of its point when it clips. ``usat(x, N)`` clips to
``[0, 2^N - 1]``.

Every requantization in the engine is ``sat(rnd(x, s), N)`` with its own
sticky flag. Complex values are rounded and saturated part by part, and
either part clipping raises the flag.

Frequency plan
--------------

Each front end delivers complex baseband samples at ``fs`` (36 MS/s on L1,
28 MS/s on L2). Channel ``c`` of the 64-channel grid is centred at
``c * fs / 64`` (562.5 kHz or 437.5 kHz spacing), with ``c`` taken from -32
to 31. Slot ``k`` (-7 to +6) lies in channel ``c0 + k``. The specification
assumes that each front end's LO places slot 0 exactly on channel ``c0 = 8``,
so that the slots occupy channels 1 to 14 and stay clear of DC:

============ ============== ================== ==================
Band         Slot 0 carrier  LO (assumed)       Channel spacing
============ ============== ================== ==================
L1           1,602.0 MHz     1,597.5 MHz        562.5 kHz
L2           1,246.0 MHz     1,242.5 MHz        437.5 kHz
============ ============== ================== ==================

The slot NCO removes whatever offset remains: front-end LO error and any
calibrated offset. The Doppler search is done in the correlator. The channel
filter passes a carrier within 189.5 kHz of the channel centre on L1 and
147.4 kHz on L2 with at most 0.5 dB loss (see `Prototype filter`_), so the
LO error plus the largest Doppler must stay inside that offset.

Slot numbering in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine numbers its 28 slots ``s = 0 to 27``. Slots 0 to 13 are L1 and
14 to 27 are L2. Within a band, engine slot ``i = s mod 14`` is GLONASS
frequency number ``k = i - 7``.

Front-end samples
-----------------

A front-end sample is 8-bit I and 8-bit Q (``s8``). It arrives as two cycles
of the forwarded clock on four LVDS pairs, two bits per pair per cycle
(DDR). Pair 0 carries I[7:4], pair 1 I[3:0], pair 2 Q[7:4] and pair 3
Q[3:0], most significant bit first: the rising edge of the first cycle
carries bit 3 of the nibble, its falling edge bit 2, the rising edge of the
second cycle bit 1 and its falling edge bit 0.

While its training request is asserted, a front end sends the training
sample I = 0x5C, Q = 0xA3 continuously, in the same framing. The receiver
sets each pair's delay tap and finds the first cycle of a sample from it.

Band sample index and epochs
----------------------------

A counter on the 10 MHz reference marks an epoch every 10,000 reference
cycles (1 ms) and numbers it with a 16-bit epoch number ``e``. The band's
sample index ``n_in`` is zero at the first sample after the epoch at which
the band restarted (epoch ``R``), and the sample that starts epoch ``e``
has index ``(e - R) * 36,000`` on L1 and ``(e - R) * 28,000`` on L2. A band
restarts only at an even epoch number, because 2 ms is a whole number of
channel samples (1,125 on L1, 875 on L2) and so every channel's phase
relative to the input is the same after every restart.

The model takes a band's samples as the array ``x[n_in]``, ``n_in >= 0``,
with ``x[n] = 0`` for ``n < 0``. All band state is a function of ``n_in``
only.

Channelizer
-----------

The channelizer is a critically sampled polyphase filter bank with
``M = 64`` branches and ``T = 8`` taps per branch. The prototype lowpass
``h[0..511]`` is stored as ``s18`` coefficients.

Polyphase filter
~~~~~~~~~~~~~~~~

Block ``m`` (``m >= 0``) is complete when sample ``64 m + 63`` has arrived.
Branch ``p`` (0 to 63) of block ``m`` is

.. code-block:: text

   v[p] = sum over t = 0..7 of h[64 t + p] * x[64 m + 63 - 64 t - p]
   u[p] = rnd(v[p], CHAN_FIR_SHIFT)

computed exactly before the rounding, for I and Q separately. ``u`` is not
saturated and the polyphase filter has no flag, because the committed
prototype keeps every branch inside ``s18`` for any ``s8`` input. Branch
``p`` sums only its own eight coefficients and ``|x|`` is at most 128, so

.. code-block:: text

   |v[p]| <= 128 * max over p of (sum over t = 0..7 of |h[64 t + p]|)
           = 128 * 202,317 = 25,896,576           (branch 31)

which is 0.77 of 2^25, so ``v`` fits ``s26``. After the shift by 8 this is
101,158.5, which rounds to 101,158 against the ``s18`` limit of 131,071.
Because +128 is not an ``s8`` value, the largest sum that front-end data can
reach is 25,860,990 in magnitude (-128 against each positive coefficient of
branch 31 and 127 against each negative one), which rounds to 101,019. A
prototype whose bound rounds past 131,071 needs the saturation and the flag
back. The model refuses such a table, and
``tests/model/test_channelizer.py`` computes the bound from the branch
table that the RTL reads. OVERFLOW bits 0 and 4 read as zero.

64-point FFT
~~~~~~~~~~~~

``U = FFT64(u)`` is the radix-2^2 decimation-in-frequency FFT defined under
`FFT arithmetic`_, with 18-bit data, the band's 6-bit shift schedule and
three stages. Its output is in bit-reversed order. Bin ``b`` (natural order)
of block ``m`` is channel sample ``m`` of channel ``c = (-b) mod 64``, so
slot ``k`` is bin ``b = (-(c0 + k)) mod 64`` (bins 63 down to 50 for slots
-7 to +6). The band's bin map holds, for each engine slot ``i``, the bin
that feeds it, and resets to these values.

Slot processor
--------------

For engine slot ``i`` of a band, ``z[n]`` is channel sample ``n`` of that
slot (``s18`` complex), ``n >= 0``, and ``z[n] = 0`` for ``n < 0``.

NCO and mixer
~~~~~~~~~~~~~

The slot's 32-bit NCO phase at channel sample ``n`` is

.. code-block:: text

   phi[n] = (BIAS_PHASE[i] + FREQ[i] * n) mod 2^32

which the hardware makes with one adder, loading ``BIAS_PHASE[i]`` at the
restart. The table index is ``a = phi[n] >> 22`` (10 bits). The slot NCO
table holds ``cos_t[a] = round(131071 cos(2 pi (a + 0.5) / 1024))`` and
``sin_t[a] = round(131071 sin(2 pi (a + 0.5) / 1024))``, both ``s18``. The
half-entry offset centres the truncated phase, so truncation adds no
phase bias. The mixer computes ``z * exp(-j 2 pi phi / 2^32)``:

.. code-block:: text

   w_re = sat(rnd(z_re * cos_t + z_im * sin_t, SLOT_MIX_SHIFT), 14)
   w_im = sat(rnd(z_im * cos_t - z_re * sin_t, SLOT_MIX_SHIFT), 14)

The saturation sets the band's mixer flag. Mixer outputs for ``n < 0`` are
zero.

Resampler
~~~~~~~~~

Output ``j`` (``j >= 0``) of the slot lies at input position
``P = (j * K + DELAY[i]) / 4096`` channel samples, with ``K = 1,125`` on L1
and ``K = 875`` on L2, so 2,048 outputs span exactly one millisecond. The
integer part is ``n0 = (j * K + DELAY[i]) >> 12`` and the fraction is the
12-bit ``mu = (j * K + DELAY[i]) & 4095``. ``DELAY[i]`` is a ``u14`` bias
delay in steps of 1/4096 channel sample (0.434 ns on L1, 0.558 ns on L2).

The interpolator is the cubic Catmull-Rom (Keys, a = -1/2) kernel in Farrow
form. All its FIR coefficients are halves, so it needs adders and the three
multiplications by ``mu`` per part only. With ``x_m1, x_0, x_1, x_2`` the
mixed samples ``w[n0 - 1]`` to ``w[n0 + 2]``, each part is

.. code-block:: text

   c1 = x_1 - x_m1                                  (2 v1)
   c2 = 2 x_m1 - 5 x_0 + 4 x_1 - x_2                (2 v2)
   c3 = -x_m1 + 3 x_0 - 3 x_1 + x_2                 (2 v3)
   t3 = rnd(c3 * mu, 12)
   t2 = rnd((c2 + t3) * mu, 12)
   t1 = rnd((c1 + t2) * mu, 12)
   y  = sat(rnd(2 x_0 + t1, 1), 14)

``c1``, ``c2``, ``c3`` and the sums are exact (they fit ``s18`` for
``s14`` inputs), and ``mu`` is a ``u12`` operand. The final saturation sets
the band's Farrow flag. The Farrow coefficient table in ``rtl/gen`` lists
the integer matrix above for the model and the documentation.

Requantizer
~~~~~~~~~~~

Each snapshot unit requantizes its slot's output to 4 bits with the slot's
gain shift ``GAIN[s]`` (0 to 15):

.. code-block:: text

   q = sat(rnd(y, GAIN[s]), 4)        (per part, range -8 to 7)

and stores the byte ``{q_re[3:0], q_im[3:0]}``. The saturation sets the
slot's requantizer flag. Only one slot of a band writes in any cycle, so the
hardware requantizes each band's write bus once with the gain of the slot
being written. Two requantizers then give the same bytes as 28.

Beside each band's requantizer, a 14-bit counter per slot adds the parts
that saturate, I and Q counted separately. A slot's counter starts again
from the saturations of its snapshot sample 0, which is the first write of
every capture of that slot, so CLIP_COUNT shows the count of the slot's
last capture (at most 12,288) and, during a capture, the count so far.

GAIN sets the level of the slot's noise at the requantizer. Every GLONASS
signal lies below the noise before correlation, so the snapshot parts are
close to Gaussian and CLIP_COUNT measures that level. The table gives the
PNR loss of the requantizer against the count. ``python3 -m model.gain``
makes it from 42 captures per band (three seeds of all 14 slots, each slot
carrying a 48 dB-Hz signal). It scales the slot outputs in 3 dB steps before
the requantizer at GAIN 5, and compares the PNR of each signal through the
floating-point correlator with that of the unquantized slot output. The
level is the rms of one part in snapshot LSBs (L2 levels are up to 1% higher),
the counts are means with their range over the 42 captures where it matters,
and the standard error of each loss is 0.005 to 0.04 dB.

========== ================== ================== ========== ==========
Level       CLIP_COUNT L1      CLIP_COUNT L2      Loss L1    Loss L2
========== ================== ================== ========== ==========
0.7         0                  0                  0.29 dB    0.31 dB
1.0         0                  0                  0.10 dB    0.13 dB
1.4         0                  0                  0.03 dB    0.05 dB
1.9         1 (0 to 4)         1 (0 to 5)         0.03 dB    0.03 dB
2.7         54 (28 to 89)      62 (32 to 88)      0.02 dB    0.02 dB
3.9         507 (409 to 619)   544 (459 to 646)   0.02 dB    0.04 dB
5.5         1,801              1,864              0.11 dB    0.13 dB
7.8         3,715              3,782              0.27 dB    0.31 dB
11.0        5,737              5,804              0.45 dB    0.52 dB
15.5        7,414              7,465              0.61 dB    0.70 dB
22.0        8,802              8,847              0.76 dB    0.83 dB
========== ================== ================== ========== ==========

Too much level costs more than too little (0.45 dB at four times the best
level against 0.29 dB at a quarter of it on L1), because a clipped part
loses its largest values. This matches the finding for FFT shift schedules
that overflow costs more than rounding (*Finite Precision Arithmetic in
Polyphase Filterbank Implementations*, section 5.2), and the level is a
trade between rounding noise and headroom, as for the digitiser level of the
filterbank studied there (section 3.5).

You set each slot's GAIN by capturing, reading every slot's CLIP_COUNT,
writing the new gains and capturing again until no slot changes. GAIN takes
effect at the next capture.

================ ==============================================================
CLIP_COUNT        Next GAIN
================ ==============================================================
0                 one lower, but never lower than a gain that the slot has left
                  upwards since you started
1 to 1,500        unchanged (the target window)
above 1,500       one higher, at most 15
================ ==============================================================

At the nominal front-end noise of 12 LSB, GAIN 5 gives about 50 and lies in
the window. REQUANT_FLAGS is set at every gain in the window, so it gives no
guidance. The window spans more than the factor of 2 in level of one GAIN
step, so a slot that has reached it does not oscillate. Near the top of the
window a slot can read 1,500 or less at one capture and more at a later one,
and it then moves up once and stays. A slot that a strong signal dominates has
parts far from Gaussian and can read 0 at one gain and more than 1,500 at
the next lower one (the strong L2 slot of `Neighbour leakage`_ reads 1,694
at GAIN 7 and 0 at GAIN 8). The floor in the first row keeps it at the
higher gain.

The specification takes front-end noise of 3 to 48 LSB rms per part as the
front end's range. ``python3 -m model.gain`` follows the rule in every slot
of both bands from every starting GAIN, at 17 levels spread evenly in dB
over that range and with a new capture each time:

================================================================ ======== ========
Check                                                             Limit    Result
================================================================ ======== ========
Captures until the count is first in the window                   13       13
GAIN changes after that, within 18 captures                       1        1
PNR at any GAIN used after that, below the PNR at the best GAIN   0.2 dB   0.19 dB
================================================================ ======== ========

The largest loss is on L2 at 3 LSB, where the slot holds GAIN 2 (count just
under 1,500) before it moves up to GAIN 3. ``tests/model/test_gain.py``
asserts these limits at two levels in ``make model-test`` and at all 17 in
``make model-test-full``.

Snapshot
--------

A capture at epoch ``E`` stores outputs ``j = 2048 (E - R)`` to
``2048 (E - R) + 6143`` of every slot of a band that restarted at ``R``,
so snapshot sample ``n`` (0 to 6143) is output ``2048 (E - R) + n``, and
code period ``n >> 11`` lies in memory word ``n``. ``E - R >= 2`` is
required, so the filter history is full. The pin-to-snapshot latency in
samples is therefore a constant of the design.

Processing delay
~~~~~~~~~~~~~~~~

The prototype is symmetric about tap 255.5, so channel sample ``m`` is
centred on band sample ``64 m - 192.5``, and output ``j`` on band sample
``64 (j K + DELAY[i]) / 4096 - 192.5``. The interpolator adds no delay. A
code period that starts at time ``t`` (in 2.048 MHz samples, counted from
the start of epoch ``E``) is therefore found by the correlator at code phase

.. code-block:: text

   tau = (t + (12320 - DELAY[i]) / K) mod 2048

which is ``t`` plus 10.951 samples on L1 and 14.080 samples on L2 with
``DELAY = 0``. The scenario generator plants its code phases with this
offset (``model.scenario.code_phase_offset``).

Correlator
----------

The correlator searches snapshot ``S[n]`` (``n = 0 .. 6143``, 4-bit parts)
over ``NUM_BINS`` Doppler bins. For each bin ``b`` (0 to ``NUM_BINS - 1``)
and period ``p`` (0 to 2) it processes the 2,048 samples
``n = 2048 p + t``.

Doppler mixer
~~~~~~~~~~~~~

The Doppler phase increment of bin ``b`` is
``inc[b] = (DOPPLER_FIRST + b * DOPPLER_STEP) mod 2^32`` (both registers
are 32-bit two's complement, in units of ``2.048 MHz / 2^32``). The phase is
continuous over the three periods: ``theta[n] = inc[b] * n mod 2^32`` for
``n = 0 .. 6143``. With ``a = theta >> 22`` and the Doppler table
``dcos[a] = round(8191 cos(2 pi (a + 0.5) / 1024))``,
``dsin[a] = round(8191 sin(2 pi (a + 0.5) / 1024))`` (``s14``), the mixer
output is exact and fits ``s18``:

.. code-block:: text

   d_re = S_re * dcos + S_im * dsin
   d_im = S_im * dcos - S_re * dsin

Forward FFT
~~~~~~~~~~~

``X = FFT2048(d)``, the radix-2^2 decimation-in-frequency FFT of
`FFT arithmetic`_, 18-bit data, 6 stages, shift schedule ``SCHED_FWD``.
Its output is in bit-reversed order.

Code product
~~~~~~~~~~~~

The code ROM holds ``C[r]``, ``s18`` complex, at the bit-reversed address
``r`` of bin ``bitrev11(r)`` (see `Code spectrum`_). For every output
``X[r]``:

.. code-block:: text

   Y_re = sat(rnd(X_re * C_re + X_im * C_im, 17), 18)
   Y_im = sat(rnd(X_im * C_re - X_re * C_im, 17), 18)

which is ``X * conj(C)``. The saturation sets the code-product flag.

Inverse FFT
~~~~~~~~~~~

``y = IFFT2048(Y)``, the radix-2^2 decimation-in-time inverse FFT of
`FFT arithmetic`_, bit-reversed in and natural order out, 18-bit data,
6 stages, schedule ``SCHED_INV``. Output ``y[tau]`` is the correlation at
code phase ``tau`` (0 to 2047 samples of 1/2.048 MHz).

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   P[tau] = usat(rnd(y_re^2 + y_im^2, POW_SHIFT), 24)
   A[tau] = P[tau] for period 0, A[tau] + P[tau] for periods 1 and 2

``A`` is ``u26`` and never overflows. The power saturation sets the power
flag.

Peak and noise sum
~~~~~~~~~~~~~~~~~~

In period 2 of each bin, every final ``A[tau]`` is visited in the order
``tau = 0 .. 2047``, bins in increasing order. The peak is the first
largest value: a later cell replaces it only when strictly larger. The
noise sum is the ``u48`` sum of every final ``A[tau]`` of every bin of the
slot, including the peak. The slot's result holds the peak value, its code
phase ``tau``, its bin ``b``, the noise sum, the capture epoch ``E`` and the
slot's status flags. The peak-to-noise ratio used for every comparison in
this document is

.. code-block:: text

   PNR = 10 log10( peak * NUM_BINS * 2048 / noise_sum )   dB

FFT arithmetic
--------------

Both FFT sizes use the same stage arithmetic. Data are ``s18`` complex and
twiddles ``s18`` complex with ``W_L^k = round(65536 exp(-j 2 pi k / L))``
(so 1 is 65,536). A twiddle product is

.. code-block:: text

   tw(x, w) = ( sat(rnd(x_re w_re - x_im w_im, 16), 18),
                sat(rnd(x_re w_im + x_im w_re, 16), 18) )

and a multiplication by ``W_L^0`` is skipped (exact). A stage of span ``L``
in an FFT of size ``N`` reads ``W_L^m`` as entry ``m N / L`` of that FFT's
twiddle table. Each stage has a
2-bit shift ``sh`` (0, 1 or 2; the value 3 acts as 2) from its FFT's shift
schedule, stage 0 in bits 1:0. After a stage's butterflies the 20-bit
result is requantized as ``sat(rnd(x, sh), 18)``. A stage's overflow flag is
set by its butterfly requantization and by its twiddle products.

Forward, decimation in frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input is in natural order. The 64-point FFT has three radix-2^2 stages
of span 64, 16 and 4. The 2,048-point FFT has five radix-2^2 stages of span
2,048, 512, 128, 32 and 8, followed by a radix-2 stage of span 2. Stage 0 is
the first stage in processing order. A radix-2^2 stage works on each
block of ``L`` consecutive elements ``x[0..L-1]``, with ``Q = L/4`` and
``n = 0 .. Q-1``:

.. code-block:: text

   a0 = x[n] + x[n+2Q]        a1 = x[n+Q] + x[n+3Q]
   b0 = x[n] - x[n+2Q]        b1 = x[n+Q] - x[n+3Q]
   o[n]    = a0 + a1                     (quarter 0)
   o[n+Q]  = a0 - a1                     (quarter 1)
   o[n+2Q] = b0 - j b1                   (quarter 2)
   o[n+3Q] = b0 + j b1                   (quarter 3)
   o = sat(rnd(o, sh), 18)
   quarter q offset n is then multiplied by W_L^(n r(q)), r = (0, 2, 1, 3)

A stage of span 4 has only ``n = 0`` and so no twiddle. The stage of span
8 has ``n = 0, 1`` and uses ``W_8``.
The radix-2 stage (span 2) computes ``o[0] = x[0] + x[1]``,
``o[1] = x[0] - x[1]`` and requantizes with its shift. After all stages,
element ``r`` holds bin ``bitrev(r)``.

A 64-point FFT has 3 stages and two twiddle multipliers, and the 2,048-point
FFT 6 stages and five twiddle multipliers.

Inverse, decimation in time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse FFT is the transpose of the forward flow graph with conjugated
twiddles, and computes ``y[t] = sum over k of Y[k] exp(+j 2 pi k t / N)``
without the 1/N factor. Its input element ``r`` holds bin ``bitrev(r)``, so
the forward output feeds it unchanged. Its stages run in the reverse order:
the radix-2 stage of span 2 first (stage 0), then radix-2^2 stages of span
8, 32, 128, 512 and 2048 (stages 1 to 5). A radix-2^2 stage, on each block of
``L`` consecutive elements with ``Q = L/4`` and ``n = 0 .. Q-1``:

.. code-block:: text

   quarter q offset n is first multiplied by conj(W_L^(n r(q))), r = (0, 2, 1, 3)
   (g0, g1, g2, g3) = elements n, n+Q, n+2Q, n+3Q after the twiddles
   e0 = g0 + g1          e1 = g0 - g1
   f0 = g2 + g3          f1 = j (g2 - g3)
   o[n]    = e0 + f0     o[n+2Q] = e0 - f0
   o[n+Q]  = e1 + f1     o[n+3Q] = e1 - f1
   o = sat(rnd(o, sh), 18)

The stage of span 8 uses twiddles ``W_8``. After all stages, element ``t``
holds ``y[t]`` in natural order. The inverse shift schedule numbers its
stages in this processing order (stage 0 is the radix-2 stage).

Default shift schedules
~~~~~~~~~~~~~~~~~~~~~~~

The committed defaults, loaded at reset, are derived in
`Shift schedules and the strong-tone case`_.

================= ========= ===================================
Register          Default   Shift by stage (stage 0 first)
================= ========= ===================================
SCHED_CHAN_L1     0x01A     2, 2, 1
SCHED_CHAN_L2     0x01A     2, 2, 1
SCHED_FWD         0x6AA     2, 2, 2, 2, 2, 1
SCHED_INV         0x155     1, 1, 1, 1, 1, 0
POW_SHIFT         8
GAIN (every slot) 5
================= ========= ===================================

Shift schedules and the strong-tone case
----------------------------------------

The defaults are set for front-end noise of 12 LSB rms per part and a tone
30 dB above the noise power of one channel (67.1 LSB amplitude) at the
centre of an L1 slot, the case ``tests/cases/tone30.json``. You can repeat
the derivation, and the checks at the end of this section, with
``python3 -m model.derive_schedules``. It fails if the committed values
differ from the ones it derives.

Overflow corrupts the most significant bits and costs far more than the
rounding noise of one more shift (*Finite Precision Arithmetic in Polyphase
Filterbank Implementations*, section 5.2, Shift register regime versus
Quantisation Efficiency). Every FFT is therefore shifted so that its worst
case cannot overflow, with the shifts placed early. A part can grow by more
than one bit per radix-2 stage even where the magnitude cannot (section
3.5.2, Quantisation in the FFT), so the bounds below are taken on the
magnitude, which no part exceeds.

At 12 LSB the noise is 5,783 rms in ``u``, 1,448 at the channel output, 84
at the slot output and 2.64 in the snapshot with GAIN = 5, where 0.7% of the
parts sit at -8 or 7 (19% with GAIN = 4). Every later rounding step is far
below this noise, so the shifts chosen here cost no measurable sensitivity.

================ =============================================================
Unit             Derivation
================ =============================================================
Channel FFT      The tone reaches the channel output as a part of 65,717 with
                 5 shifts (2, 2, 1), 6 dB below full scale in ``s18`` and in
                 the ``s14`` slot word. With 4 shifts it saturates both the
                 FFT and the slot mixer.
Forward FFT      A snapshot has ``|S| <= 8 sqrt(2)``, so ``|d| <= 92,671`` and
                 ``|X| <= 92,671 * 2048 / 2^shifts``. 11 shifts keep every
                 possible snapshot inside ``s18``, and 10 do not.
Code product     ``|C| <= 135,465``, so ``|Y| <= 95,777`` after 11 forward
                 shifts, and the code product can never saturate.
Inverse FFT      The largest correlation a snapshot can hold is a noise-free
                 code at 7 on both parts, at its own Doppler. One shift on
                 each of stages 0 to 4 leaves its peak part at 38,254, 10.7 dB
                 below full scale. Four shifts leave only 4.7 dB.
Power            That peak has ``|y|^2 = 2^31.44``, so POW_SHIFT = 8 is the
                 smallest shift that keeps it inside ``u24``. Noise cells
                 average about 1,400 in ``P``.
================ =============================================================

Every requantization rounds ties to even (section 2.11.3, Rounding), because
ties away from zero leave a bias that long non-coherent sums expose (section
5.3, Rounding scheme test). The model keeps ties away from zero as
``model.fixedpoint.rnd_away`` so that a test can show that bias.

With the committed values the checks give:

============================================================ ======== =========
Check                                                         Limit    Result
============================================================ ======== =========
Overflow flags in tone30 with the tone (every FFT stage,      none     none
code product, power, mixer, Farrow)
Largest PNR change of another slot, tone30 with against       0.5 dB   0.08 dB
without the tone
Largest fixed against floating-point PNR difference,          0.5 dB   0.14 dB
ci_short, full28 and tone30 (C/N0 40 to 50 dB-Hz)
============================================================ ======== =========

The tone slot itself saturates its requantizer and loses its signal (its PNR
falls from 13.6 to 6.6 dB). A tone elsewhere in the passband reaches the
channel output no larger than at the centre, and the forward FFT bound holds
for any snapshot, so the centre case sets the schedules.

Overflow flags
--------------

The flag of every FFT stage (see `FFT arithmetic`_) is a sticky bit of
OVERFLOW (Capraia-acq interfaces, Register map). It is set by a saturation in
any frame and stays set until you clear it. The correlator bits collect every
frame of every searched slot. The channel FFT bits collect every block from
the band's restart for as long as the band runs, so they also see the blocks
after a capture, which the model does not run. A test that compares the
channel bits with the model must therefore keep the input after the capture
from raising a new one.

Setting one stage alone
~~~~~~~~~~~~~~~~~~~~~~~

You can set any single stage's bit with a host-written schedule and a
noise-free input that keeps its power in one FFT bin. The generator
``python3 -m model.overflow_cases`` writes one case per stage
(``tests/cases/overflow_<fft>_stage<s>.json``), each of which raises exactly
one bit of OVERFLOW in the model. A case holds one 64-sample period for each
band, which the front end repeats from absolute sample 0. Every channel block
after the first seven is then the same, and the channel bits cannot change
after the capture. Each case restarts both bands at epoch 2, captures at
epoch 4 and searches one slot over one Doppler bin (slot 14 in the L2 channel
cases, slot 0 in all others).

In the channel cases both parts of one band's input are held at 100. The
branch sums then lie between 51,202 and 51,229, and only bin 0 grows,
fourfold per stage with the twiddle 1. The stage under test has shift 0 and
the other two have shift 2. Its output of about 204,900 saturates, and the
later stages keep 131,071 exactly, because four times 131,071 shifted by 2
is 131,071 again.

In the correlator cases a tone at the centre of slot 0's channel gives the
slot a constant output. It is placed in the middle of the rounding interval
of the wanted snapshot value at GAIN 8, so the snapshot is constant too. For
the forward FFT the snapshot is (-8, -8) and DOPPLER_FIRST is 0, which makes
the mixer output the constant (-65,728, -65,328). That input grows like the
channel case, fourfold per radix-2^2 stage and twofold in the radix-2 stage.
The stage under test has shift 0, the others have 2 and the radix-2 stage
has 1. When the radix-2 stage is tested, the other five have 2 and the
doubling alone overflows.

For the inverse FFT, DOPPLER_FIRST is a whole number of kHz, so the mixer
turns the constant snapshot into a tone on one bin. Forward schedule 0x2AA
(2, 2, 2, 2, 2, 0) and the code product then give that bin a magnitude of
131,122 to 142,812 while both of its parts stay inside ``s18``. One bin passes
through the inverse FFT without growth, each stage only turning it with its
twiddles. A stage overflows where a twiddle first turns the value onto an
axis, and the bin and the snapshot decide which stage that is. The stages
before it have shift 0 and the stage under test has shift 2, which leaves a
quarter of full scale for the stages after it.

Stage 0 of the inverse FFT is a radix-2 stage without twiddles. A single bin
from 1,024 to 2,047 sits at an odd address and leaves the stage as ``Y`` and
``-Y``, so it overflows only when a part of ``Y`` is exactly -131,072, which
``s18`` holds and its negation does not. In the stage 0 case stage 0 has
shift 0 and the other stages have shift 2. DOPPLER_FIRST is 2,117,527
(1.0097 kHz), for which the code product of bin 2047 has a real part of
-131,072 in the third period without saturating. That value depends on the
Doppler and code tables. The generator refuses to write a case that misses
its stage, so a change of the tables shows up there.

=========== ====== ===================== ================================== ===========
FFT          Stage  Input                 Settings                           OVERFLOW
=========== ====== ===================== ================================== ===========
Channel L1   0      L1 at (100, 100)      SCHED_CHAN_L1 0x028                0x0000002
Channel L1   1      L1 at (100, 100)      SCHED_CHAN_L1 0x022                0x0000004
Channel L1   2      L1 at (100, 100)      SCHED_CHAN_L1 0x00A                0x0000008
Channel L2   0      L2 at (100, 100)      SCHED_CHAN_L2 0x028                0x0000020
Channel L2   1      L2 at (100, 100)      SCHED_CHAN_L2 0x022                0x0000040
Channel L2   2      L2 at (100, 100)      SCHED_CHAN_L2 0x00A                0x0000080
Forward      0      snapshot (-8, -8)     SCHED_FWD 0x6A8                    0x0001000
Forward      1      snapshot (-8, -8)     SCHED_FWD 0x6A2                    0x0002000
Forward      2      snapshot (-8, -8)     SCHED_FWD 0x68A                    0x0004000
Forward      3      snapshot (-8, -8)     SCHED_FWD 0x62A                    0x0008000
Forward      4      snapshot (-8, -8)     SCHED_FWD 0x4AA                    0x0010000
Forward      5      snapshot (-8, -8)     SCHED_FWD 0x2AA                    0x0020000
Inverse      0      snapshot (5, -7)      SCHED_INV 0xAA8, Doppler 1.0097    0x0080000
                                          kHz (bin 2047)
Inverse      1      snapshot (-8, 3)      SCHED_INV 0x008, 1 kHz (bin 2047)  0x0100000
Inverse      2      snapshot (-8, 4)      SCHED_INV 0x020, 4 kHz (bin 2044)  0x0200000
Inverse      3      snapshot (-7, -5)     SCHED_INV 0x080, 8 kHz (bin 2040)  0x0400000
Inverse      4      snapshot (-8, 3)      SCHED_INV 0x200, -5 kHz (bin 5)    0x0800000
Inverse      5      snapshot (-7, -6)     SCHED_INV 0x800, -1 kHz (bin 1)    0x1000000
=========== ====== ===================== ================================== ===========

The inverse cases also set SCHED_FWD 0x2AA and POW_SHIFT 12, so that neither
the forward FFT nor the power saturates. The correlator cases set GAIN 8 in
slot 0. Every setting not named here keeps its reset value.

``make engine-overflow`` writes the testbench files of each case and runs it
on the engine testbench (``tb/engine/tb_engine_overflow.sv``) with the FPGA
wrapper bodies, and ``make engine-overflow-full`` adds the ASIC bodies. The
testbench writes every setting through the register port as a host does. It
compares the result registers, the snapshot, CLIP_COUNT, OVERFLOW and
REQUANT_FLAGS with the model, and it requires the tested FFT's field of
OVERFLOW to hold the one stage. ``tests/model/test_overflow_stages.py``
checks that the committed cases match their generator, and it checks the
premises above in the model: the branch sums, the mixer output and the
single large bin of every inverse case.

Neighbour leakage
-----------------

A GLONASS satellite's main lobe is 1.022 MHz wide, wider than the slot
spacing, so part of its power lies in the neighbouring channels. Some of it
falls inside their passband, and some in the transition band above half the
channel spacing, which the critically sampled channelizer folds back. Every
satellite uses the same code, so the correlator of a neighbouring slot finds
that power as a second correlation peak. A tone has no such spread, which is
why the strong-tone case moves no other slot by more than 0.08 dB.

The case of ``model/leakage.py`` puts a satellite in every slot of one band:
one at 75 dB-Hz (code phase 700.3 samples, Doppler 1,500 Hz) and the others
at 45 dB-Hz, 30 dB below it, with noise of 12 LSB. The search covers 21 bins
from -5 kHz, and every slot's GAIN comes from the gain rule of
`Requantizer`_ applied to the capture (the strong slot settles at GAIN 7 on
L1 and 8 on L2, its neighbours at 5 or 6). The case is compared with the
same case in which the strong satellite is also at 45 dB-Hz.
Accumulator values are referred to the requantizer input by 4^GAIN, so slots
at different gains compare. ``python3 -m model.leakage`` gives the figures
below over seeds 1 to 4, with the strong satellite in slot 0 (``--band L1``
or ``L2``) or slot -7 (``--strong-k -7``). The strong slot's own peak lies at
its planted code phase and Doppler with a PNR of 26.6 dB on L1 and 25.7 dB
on L2.

================= ================== ================== ================== ==================
Slot distance      L1 largest PNR     L1 noise floor     L2 largest PNR     L2 noise floor
                   drop               rise               drop               rise
================= ================== ================== ================== ==================
1                  4.9 dB             3.5 to 5.0 dB      5.7 dB             7.4 to 7.6 dB
2                  2.9 dB             1.5 to 1.8 dB      4.5 dB             2.9 to 3.2 dB
3                  1.9 dB             0.9 to 1.2 dB      2.8 dB             1.8 to 2.1 dB
4                  1.1 dB             0.6 to 0.9 dB      1.6 dB             1.1 to 1.3 dB
5 to 7             1.0 dB             0.2 to 0.6 dB      1.1 dB             0.2 to 0.8 dB
================= ================== ================== ================== ==================

The floor rise is that of the slot's mean accumulator value. The PNR drop of
a slot is that of its own 45 dB-Hz satellite, or of the leaked peak where
that replaces it. Beyond the floor rise it varies with the noise, because
the leaked power adds to the peak cell with a random phase. The L1 figures
cover the strong satellite in slot 0 and in slot -7. In the second
placement, slots 8 to 13 away drop by at most 0.45 dB and their floors rise
by 0.04 to 0.20 dB.

Only the two neighbouring slots see a second peak. It lies in the strong
satellite's Doppler bin, within 4 samples (one chip) of its code phase, and
it is spread over several samples rather than one cell:

================================================ ================== ==================
Second peak in a neighbouring slot                L1                 L2
================================================ ================== ==================
Above the slot's noise floor                      8.1 to 10.5 dB     8.4 to 10.1 dB
Below the strong slot's own peak                  27.8 to 31.5 dB    25.2 to 26.9 dB
Neighbours whose own satellite it replaced        11 of 12           7 of 8
================================================ ================== ==================

In slots two or more away, no cell within 8 samples and one bin of the
strong code phase rises more than 5.9 dB above the floor, and the same cells
reach up to 6.3 dB without the strong satellite. With GAIN 5 in every slot (``--default-gain``,
L1) the strong slot clips (CLIP_COUNT about 8,000), so its peak and the
neighbours' floors are compressed and the second peak appears only 21 to
23 dB below the strong peak, while the largest PNR drops are the same.

A peak that a slot reports at the code phase and Doppler bin of a much
stronger satellite in the neighbouring slot must therefore be taken as that
satellite's leakage. The search reports only the largest cell, so in most of
these runs the neighbour's own satellite was not reported at all. The requirement that a 30 dB tone moves no other slot's metric by more
than 0.5 dB is met (see the previous section), and no such limit applies to
a satellite 30 dB above the others. ``tests/model/test_leakage.py`` checks
these figures with a tolerance of 1 dB for seed 1 on L1 in
``make model-test``, and for all four seeds of the three placements in
``make model-test-full``.

Reacquisition of a neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver that tracks a neighbour of the strong satellite can search it as
a reacquisition (see `Reacquisition`_). ``python3 -m model.leakage --reacq``
searches the snapshots of each neighbour of the strong slot, with the same
gains, once more in the window that such a receiver would predict. The
centre is the neighbour's own planted code phase plus
``model.scenario.code_phase_offset``, rounded, and the half-width is
8 samples (two chips). The 5 bins of 500 Hz are centred on the neighbour's
own Doppler, so its own bin is bin 2. Its own satellite counts as found when
the result lies within one sample of the window centre and in its own bin,
which for the full search is the bin of the planted Doppler. Over seeds 1 to
4 and the three placements, the 20 neighbour runs give:

=================================== ========== ================ ========== ================
Search                               L1 found   L1 PNR           L2 found   L2 PNR
=================================== ========== ================ ========== ================
Full search, 21 bins                 4 of 12    8.6 to 12.1 dB   2 of 8     9.5 to 9.7 dB
Reacquisition, 5 bins, ``w = 8``     11 of 12   7.8 to 12.1 dB   7 of 8     5.7 to 9.7 dB
Both, without the strong satellite   12 of 12   12.0 to 14.9 dB  8 of 8     12.5 to 14.4 dB
=================================== ========== ================ ========== ================

The PNR is that of the found results, with the bin count of the search. In
all 14 full searches that missed the own satellite, the reported peak was the
leaked one, in the strong satellite's bin and within 4 samples of its code
phase. No window held that code phase, so a reacquisition never reported the
leaked peak. The own satellite's PNR is lower than without the strong
satellite by about the floor rise of the first table. The two reacquisitions
that missed it were both in the slot just below the strong one (L1 seed 1
and L2 seed 4), and their results lay within one sample of the centre but
one bin low, at 4.0 and 7.7 dB. Note that the count of 18 replaced peaks
above includes every run in which the full search's peak left its cell,
while this table counts a peak within one sample as found. Each placement
runs in about 20 s, with ``--band L2`` or ``--strong-k -7`` as above and
``--half-width`` to change ``w``. No model test checks this table.

Fixed constants
---------------

================= ======= ===============================================
Constant          Value   Use
================= ======= ===============================================
CHAN_FIR_SHIFT    8       polyphase branch sum to ``s18``
SLOT_MIX_SHIFT    21      slot mixer to ``s14``
Farrow fraction   12      bits of ``mu``
Code product      17      shift of ``X * conj(C)``
Twiddle product   16      shift of every twiddle multiplication
================= ======= ===============================================

Generated tables
----------------

``model/gen_tables.py`` writes every table the engine reads into
``rtl/gen`` as hexadecimal memory files, and the constants into
``rtl/gen/capraia_tables_pkg.sv``. The model reads the same files. Run
``python3 -m model.gen_tables`` to write them and
``python3 -m model.gen_tables --check`` to confirm that the committed files
match a fresh run.

============================ ========== =======================================================
File                         Words      Contents
============================ ========== =======================================================
chan_proto.mem               512 x 18   prototype lowpass ``h[0..511]``
chan_proto_branch.mem        64 x 144   ``h`` by branch, word ``p`` = ``{h[448+p], ..., h[p]}``
chan_twiddle.mem             64 x 36    ``W_64^k``, ``k = 0..63``, ``{re, im}``
chan_twiddle_s0.mem          64 x 36    64-point stage 0, ``W_64^m``, ``m = 0..63``
chan_twiddle_s1.mem          16 x 36    64-point stage 1, ``W_16^m``, ``m = 0..15``
slot_nco.mem                 1024 x 36  slot NCO ``{cos_t, sin_t}``
doppler_nco.mem              1024 x 28  Doppler ``{dcos, dsin}``
doppler_nco_quarter.mem      256 x 28   Doppler ``{dcos, dsin}``, ``a = 0..255``
corr_twiddle.mem             2048 x 36  ``W_2048^k``, ``k = 0..2047``, ``{re, im}``
corr_twiddle_s0.mem          2048 x 36  2,048-point stage 0, ``W_2048^m``
corr_twiddle_s1.mem          512 x 36   2,048-point stage 1, ``W_512^m``
corr_twiddle_s2.mem          128 x 36   2,048-point stage 2, ``W_128^m``
corr_twiddle_s3.mem          32 x 36    2,048-point stage 3, ``W_32^m``
corr_twiddle_s4.mem          8 x 36     2,048-point stage 4, ``W_8^m``
corr_twiddle_s0_quarter.mem  512 x 36   2,048-point stage 0, ``W_2048^m``, ``m = 0..511``
corr_twiddle_s1_quarter.mem  128 x 36   2,048-point stage 1, ``W_512^m``, ``m = 0..127``
corr_twiddle_s2_quarter.mem  32 x 36    2,048-point stage 2, ``W_128^m``, ``m = 0..31``
code_spectrum.mem            2048 x 36  ``C[r]`` in bit-reversed order, ``{re, im}``
code_spectrum_half.mem       1024 x 36  ``C[k]``, ``k = 0..1023``, ``{re, im}``, word 0
                                        ``{C_re[0], C_re[1024]}``
farrow.mem                   4 x 4 x 8  Catmull-Rom Farrow matrix, doubled
============================ ========== =======================================================

Each file starts with two ``//`` comment lines, which ``$readmemh`` skips,
and then holds one hexadecimal two's complement word per line. A complex
word is ``{re, im}`` with the real part in the upper half (9 digits for
36 bits, 7 for 28). A per-stage twiddle file holds ``W_L^m`` for
``m = 0 .. L-1`` of the stage of span ``L``, which equals every
``(2048 / L)``-th word of ``corr_twiddle.mem`` (``64 / L``-th of
``chan_twiddle.mem``). ``farrow.mem`` holds the matrix row by row, rows
``2 v0`` to ``2 v3`` and columns ``x_m1``, ``x_0``, ``x_1``, ``x_2``.

Folded tables
~~~~~~~~~~~~~

The correlator reads the quarter and half files, which keeps each of its
tables within one or two block RAMs. Every value that it rebuilds from them
equals the whole table's, so the arithmetic above is unchanged.
``model/gen_tables.py`` refuses to write a folded file that does not
rebuild its whole table exactly, and ``model.tables.load`` checks every
folded file against the whole table again.

======================== ===================================================================
Folded file               Rebuilds
======================== ===================================================================
quarter twiddle files     ``W_L^m = (-j)^q W_L^(m mod L/4)`` with ``q = floor(4 m / L)``, for
                          the stages of span ``L`` of 128 and more. A radix-2^2 stage
                          never uses ``m >= 3L/4``, so ``q`` is 0, 1 or 2.
doppler_nco_quarter.mem   entry ``a + 256 q`` of the Doppler table, which is entry ``a``
                          rotated by ``q`` quarter turns. The mixer rotates the snapshot
                          sample by ``(-j)^q`` instead, which gives the same product.
code_spectrum_half.mem    ``C[k]`` for ``k <= 1024`` and ``C[k] = conj(C[2048 - k])`` above,
                          which holds because the sampled code is real. ``C[0]`` and
                          ``C[1024]`` are real, so word 0 holds both real parts.
======================== ===================================================================

The package holds the fixed shifts, the reset values of the shift
schedules, POW_SHIFT, GAIN, NUM_BINS, DOPPLER_FIRST, DOPPLER_STEP and
SLOT_MASK, the bin map (``BIN_MAP_DEFAULT[i]``, the same in both bands) and
the table file names.

Code spectrum
~~~~~~~~~~~~~

The GLONASS C/A code is the 511-chip maximal sequence of
``G(x) = 1 + x^5 + x^9``, from the 9-stage register loaded with all ones and
read at the output of its 7th stage, chip rate 511 kHz. Chip value 0 maps
to +1 and 1 to -1. Sample ``t`` (0 to 2047) of one period holds chip
``floor(t * 511 / 2048)``. ``C`` is the 2,048-point DFT of that period,
scaled so that its largest part is 131,071, and rounded.

Prototype filter
~~~~~~~~~~~~~~~~

The prototype is a 512-tap Kaiser-windowed sinc with its cutoff at half the
channel spacing, scaled so that its largest coefficient is 131,071:

.. code-block:: text

   h[n] = round(131071 * g[n] / max(g)),   g[n] = sinc((n - 255.5) / 64) * kaiser(n, beta = 7)

with ``sinc(x) = sin(pi x) / (pi x)`` and the 512-point Kaiser window. Its
DC gain is 8,391,012 (2^23.0). The response is 0.5 dB down at 0.337 of the
channel spacing (189.5 kHz on L1, 147.4 kHz on L2), 3 dB down at 0.442
(248.4 kHz and 193.2 kHz), and at least 70 dB down from 0.8 channel
onwards.
Search sequence
---------------

A search captures both bands at one common epoch and then searches every
enabled slot. You run it as follows:

1. Write the slot settings (FREQ, BIAS_PHASE, BIAS_DELAY, BIN_MAP, GAIN)
   and the channelizer schedules, then restart both bands (CONTROL bits 1
   and 2) so the shadowed settings take effect.
2. Wait until STATUS shows both bands running. RESTART_EPOCH gives each
   band's restart epoch ``R``.
3. Write the search registers (SLOT_MASK, NUM_BINS, DOPPLER_FIRST,
   DOPPLER_STEP, POW_SHIFT, SCHED_FWD, SCHED_INV).
4. Read EPOCH and write CAPTURE with an epoch ``E`` at least two ahead of
   it and at least two after each band's ``R``.
5. At epoch ``E`` both bands store outputs ``2048 (E - R)`` to
   ``2048 (E - R) + 6143`` of every enabled slot. The capture ends about
   3 ms after ``E``.
6. The correlator then searches the enabled slots in order 0 to 27, each
   over ``NUM_BINS`` bins, and queues one result per slot.
7. Read RESULT_COUNT, read each head entry and pop it with RESULT_POP.
   Snapshots can be read through SNAP_ADDRESS and SNAP_DATA once the
   scheduler is idle.

The capture epoch is stored with every result, so results from different
searches cannot be mixed up.

Search time
~~~~~~~~~~~

The correlator processes one (slot, bin, period) every 2,048 cycles without
gaps, so a full search takes

.. code-block:: text

   28 slots x 41 bins x 3 periods x 2,048 cycles = 7,053,312 cycles
                                                = 130.62 ms at 54 MHz

to which the capture adds at most 2 ms of waiting for ``E`` and 3 ms of
snapshot, and the correlator pipeline about 0.1 ms. The total of about
135.7 ms meets the 0.2 s limit with 64 ms to spare.

Reacquisition
-------------

A receiver that has lost a satellite for a short time still knows its
Doppler and code phase to within a few hundred hertz and a few chips. A
reacquisition searches only that window in each slot, so a pass over the
28 slots takes tens of milliseconds, and a strong neighbour's leaked peak
outside the window is not reported. You select it with SEARCH_MODE = 1
before CAPTURE. The receivers, bands, snapshots and trace work as for a
full search, and a full search gives exactly the results of release 1.0.

Search
~~~~~~

Slot ``s`` uses entry ``s`` of the search copy of the window table: the
first increment ``F[s]``, the centre ``c[s]`` (0 to 2,047) and the
half-width ``w[s]`` (values above 1,024 act as 1,024). With
``N = REACQ_NUM_BINS`` (1 to 15), the slot is searched over the bins

.. code-block:: text

   inc[b] = (F[s] + b * REACQ_DOPPLER_STEP) mod 2^32,   b = 0 .. N - 1

with every other step of `Correlator`_ unchanged. A cell ``tau`` of any bin
is inside the window when

.. code-block:: text

   d = (tau - c) mod 2048,   d <= w  or  d >= 2048 - w

so ``w = 0`` holds the one cell ``tau = c`` and ``w = 1,024`` holds all
2,048. The peak is taken over the cells inside the window only, visited as
in `Peak and noise sum`_ (``tau = 0 .. 2047``, bins in increasing order,
a later cell replaces the peak only when strictly larger), so it is the
first largest cell inside the window. The noise sum still covers every cell
of every searched bin, inside the window or not, and PNR keeps its formula
with ``NUM_BINS`` replaced by ``N``. The result reports the bin as ``b``
and sets these flags in RESULT_POSITION:

================ =========================================================
Bit              Set when
================ =========================================================
[24]             always, for a reacquisition
[25]             the peak is in bin 0
[26]             the peak is in bin ``N - 1``
[27]             ``w < 1,024`` and ``tau = (c - w) mod 2048``
[28]             ``w < 1,024`` and ``tau = (c + w) mod 2048``
================ =========================================================

A peak on a flag's edge tells you to widen the window or move it that way.
A full search leaves bits [28:24] zero. With ``w = 1,024``, ``F[s]`` equal to
DOPPLER_FIRST, REACQ_DOPPLER_STEP equal to DOPPLER_STEP and ``N`` equal to
NUM_BINS (15 or fewer), a reacquisition gives the full search's peak, code
phase, bin and noise sum, with only bits [24:26] added.

Window table
~~~~~~~~~~~~

The table has 28 entries of two 32-bit words and is held in one block RAM
of the scheduler, reached through the engine's SRAM wrapper. The RAM holds
the host copy (words 0 to 55) and the search copy (words 64 to 119). At an
accepted CAPTURE, in either mode, the scheduler copies the 56 words of the
host copy into the search copy, reading a word in one cycle and writing it
in the next, 112 cycles in all, and holds a host table access until the
copy has ended. The search reads only the search copy, so
a write after the CAPTURE never changes the running search, its recapture
included, and a slot that the host did not rewrite keeps its last entry.

After every ``clk_engine`` reset the scheduler writes the reset values
(``F = -20,971,520``, ``c = 0``, ``w = 1,024``) into both copies, one word
per cycle for 112 cycles. Table accesses are answered NOT_READY during this
walk. TABLE_RESET is set from the reset until the host clears it after the
walk, and a reacquisition CAPTURE is REJECTED while it is set. Clear it
before you write the entries of a pass, so that a reset between two table
writes sets it again and never lets a pass search default windows without a
sign.

The scheduler reads the entries from the search copy ahead of the starts.
The correlator keeps two of them (``F[s]``, ``c[s]`` and ``w[s]``) in the
order of the starts, the one of the slot offered to it and the one of the
next slot, so a reacquisition start follows the previous one as quickly as
a full-search start does. At a start the entry is latched into the slot's
configuration bank, whose index travels down the pipeline with each frame,
so the peak stage always judges a cell against its own slot's window,
although the last bin of slot ``s`` is still in the peak stage while the
mixer has moved to slot ``s + 1`` (two 2,048-point FFTs delay a cell by
more than 4,094 cycles). The window test is registered one cycle ahead of
the peak compare.

Time
~~~~

A reacquisition takes ``28 x N x 3 x 2,048`` cycles for 28 slots, with the
capture as for a full search:

.. code-block:: text

   28 slots x 5 bins x 3 periods x 2,048 cycles = 860,160 cycles = 15.93 ms

With up to 1 ms of waiting for the next epoch, the two epochs of lead that
CAPTURE needs and 3 ms of snapshot, the last result of 28 slots over 5 bins
is queued within 25 ms of the CAPTURE write.

Epoch numbers
-------------

The epoch number is 16 bits and wraps every 65,536 epochs (65.5 s), and a
receiver can run reacquisitions for days without a reset. Every epoch
comparison in the design therefore holds across any number of wraps:

- The CAPTURE check takes ``E - EPOCH`` modulo 65,536 and accepts 2 to
  32,767.
- ``E - R`` is checked only while a band is young. The scheduler counts the
  epoch ticks since each band entered running, up to 3. Once a band has
  seen 3 ticks, its ``R`` lies at least 2 epochs before ``EPOCH`` and so
  before any ``E`` that passes the first check, and ``R`` is not compared.
  A young band's ``E - R`` is at most 32,770 and is taken modulo 65,536.
- A recapture takes the first epoch at least 2 ahead of ``EPOCH`` and of
  the ``R`` of each young band.
- The capture window and the band's index check use differences modulo
  65,536 (or the band's sample index modulo 2^27, which is 65,536 epochs of
  2,048 output samples), which the wrap does not change. The receivers,
  speed bridges and trace copy epoch numbers and compare none.
- A recording holds 0.5 s, so take the difference of two trace header
  epoch numbers modulo 65,536.

The top-level tests ``wrap_full`` and ``wrap_reacq`` reach the wrap by
forcing the epoch number of the reference domain to 65,526 during epoch 0,
before either receiver has trained, so the bands restart, capture and
search on both sides of the wrap. A band that has run for more than 32,768
epochs cannot be reached that way, because a force during the run is an
index slip. The engine's control testbench covers it by ticking the epoch
inputs of the engine directly past 65,536 epochs.

Fixed latency and clock loss
----------------------------

Every piece of band state is a function of the band's sample index, which
is zero at the first sample after the restart epoch ``R``. The capture
window is defined in output samples from ``R``, so the latency from a
front-end pin to a snapshot sample is a constant of the design in samples.
The code phase that the correlator reports for a signal includes this
constant. ``model.scenario.code_phase_offset(band)`` gives it.

Restarts
~~~~~~~~

A band restarts at the first even-numbered epoch after it becomes ready.
Two milliseconds are 1,125 L1 or 875 L2 channel samples, so every channel
sees the same input phase after any restart. At an odd epoch, channel
``c`` would shift by ``c x 562.5`` (L1) or ``c x 437.5`` (L2) cycles, and
every odd channel would invert against its even neighbours.

At the restart the channelizer history and the resampler position are
cleared, every slot NCO is loaded with its BIAS_PHASE, and the shadowed
FREQ, BIAS_DELAY, BIN_MAP and SCHED_CHAN values take effect.

Epoch capture
~~~~~~~~~~~~~

The epoch counter on ``clk_ref`` is reset only by configuration. It marks an
epoch every 10,000 reference cycles and holds the 16-bit epoch number
stable for the whole millisecond. Each receiver samples the epoch in its
forwarded-clock domain. Index zero is the first sample whose first rising
edge (the one that carries bit 3 of each nibble) follows the epoch edge.

The forwarded clocks and the reference are locked, so the epoch edge meets
the forwarded clock at the same phase every time, and a synchronizer must
never decide index zero. During training each receiver therefore measures
that phase to a tenth of a forwarded cycle (36 L1 or 28 L2 forwarded
cycles span exactly 5 reference cycles, so the reference edges fall at 5
distinct phases). It captures the epoch with a flop at least a quarter
cycle away from the edge, which is one of these:

=========================== ==================================================
Capture                     Correction
=========================== ==================================================
Rising-edge flop            none
Falling-edge flop, edge in  none
the half cycle after a
rising edge
Falling-edge flop, edge in  the sample is tagged one cycle earlier, because
the half cycle before a     the falling-edge flop sees the edge one cycle
rising edge                 after a rising-edge flop would
Rising-edge or falling-edge the epoch is counted on by a fixed number of
flop on the early level,    cycles per band and flop
one reference cycle ahead
=========================== ==================================================

With the correction of its capture, every choice takes the same sample as
index zero. LINK_Lx reports the choice and its margin. A retraining keeps
the previous choice and its correction while its margin is still a quarter
cycle, so that a small drift of the front end never moves index zero. A
margin below a quarter cycle, or a change of the choice between trainings,
sets an event flag.

Where the epoch counter starts after configuration is arbitrary, and one
reference cycle is 3.6 L1 or 2.8 L2 samples, so the epoch edge can take
any of five places against the front-end samples. LINK_Lx [17:12] gives
the place as a position in forwarded cycles that names the reference phase
of the epoch edge (0 to 4), derived from the phase that the receiver
measures against the forwarded clock (see Capraia-acq interfaces, Links).
To keep the L1 to L2 alignment of a calibration, proceed as follows:

1. At the calibration, store LINK_L1 [17:12] with the bias table.
2. After each configuration, wait until LINK_L1 reports trained and read
   LINK_L1 [17:12].
3. Write EPOCH_ALIGN with ``(p_stored - p_now) mod 5``, where ``p`` is the
   field divided by 7 and rounded down.

Both bands then retrain and restart at the next even epoch, and LINK_L1
[17:12] reads the stored value again.

Index checks
~~~~~~~~~~~~

Each receiver counts forwarded cycles between captured epochs. The count
must be exactly 72,000 (L1) or 56,000 (L2), and the epoch must fall in the
same cycle of a sample every time. An epoch that has not arrived one cycle
after it was due is flagged at once, so an epoch lengthened by EPOCH_ALIGN
never reaches a sample mark. The engine counts samples between epoch
marks and checks that the count is a multiple of 36,000 or 28,000 that
agrees with the epoch numbers. Any mismatch is an index slip.

Hold and resume
~~~~~~~~~~~~~~~

The bridge's watchdog declares a front-end clock lost after 32 engine
cycles without a toggle from the forwarded-clock domain. A clock loss, an
index slip and a bridge overflow are handled alike, without the host:

1. The event is flagged in EVENTS and counted in LINK_COUNTS_Lx.
2. The band is held: its clock gate closes and a capture of that band in
   progress is invalidated.
3. The receiver requests training once its clock is back, sets its delay
   taps and framing, and measures the epoch phase again.
4. The band restarts at the next even epoch with index zero, so it resumes
   at exactly the latency it had.

The other band keeps running throughout. Snapshots captured before the
event stay valid, and a search in progress continues. If the event falls in
a capture, the scheduler waits until both bands run again and captures both
at a new common epoch ``E'``, the first one at least two ahead of the
current epoch and of each band's ``R``, before it searches.

Clocks and resets
-----------------

============ ========== ======================================== ===================================
Clock        Frequency  Source                                   Contents
============ ========== ======================================== ===================================
clk_ref      10 MHz     board reference, PLL input pin, bank 2   epoch counter
clk_engine   54 MHz     PLL A, VCO 540 MHz, CLKOS = VCO / 10     engine, bridge read sides
clk_cfg      27 MHz     divider wrapper on clk_engine            engine register file
clk_fe_l1    72 MHz     L1 forwarded clock, PCLK pair, bank 7    L1 receiver, bridge write side
clk_fe_l2    56 MHz     L2 forwarded clock, PCLK pair, bank 6    L2 receiver, bridge write side
clk_sdram    100 MHz    PLL B, VCO 600 MHz, CLKOP = VCO / 6      trace SDRAM controller
clk_usb      60 MHz     FT232H CLKOUT, PCLK pin, bank 3          host bridge
============ ========== ======================================== ===================================

PLL A uses CLKI_DIV 1, CLKFB_DIV 27 with feedback on CLKOP at 270 MHz
(CLKOP_DIV 2), and CLKOS_DIV 10. The automatic search of the ECP5 PLL
tool settles on 53.33 MHz for this ratio, so the values are set by hand.
On the FPGA, clk_cfg and the band clock gates keep ``clk_engine`` and hand
an enable to the flops behind them, so every engine path is timed in one
clock.

PLL B uses CLKI_DIV 1 and CLKFB_DIV 10 with feedback on CLKOP, and CLKOP_DIV
and CLKOS_DIV 6. CLKOP is ``clk_sdram``. CLKOS lags it by three VCO cycles
(5 ns, 180 degrees) and reaches the ``sdram_clk`` pin only through an output
DDR register, so no flop is clocked by it.

Clock crossings
~~~~~~~~~~~~~~~

============================ ============== ==================================================
From                          To             Method
============================ ============== ==================================================
clk_fe_l1, clk_fe_l2          clk_engine     sample FIFO with gray pointers, 16 entries;
                                             clock-alive toggle through two flops
clk_ref                       clk_fe_l1/l2   epoch level captured with measured margin, epoch
                                             number held stable for 1 ms
clk_ref                       clk_engine     epoch toggle through two flops, number held
                                             stable for 1 ms
clk_engine                    clk_ref        EPOCH_ALIGN request as a toggle through two flops,
                                             its count held with one bit per value. The
                                             engine reset clears both, and a toggle change
                                             that finds no count bit set is ignored
clk_engine                    clk_fe_l1/l2   band running level through two flops, so
                                             that every write-side flop sees a band stop
                                             at one edge (after a clock loss the read side
                                             drops the entries written until the band runs
                                             again); retrain toggle through two flops
clk_usb                       clk_cfg        four-phase request and acknowledge, data held;
                                             after a reset the request is taken only once
                                             it has been seen low
clk_engine                    clk_usb        engine reset level through a reset synchronizer
                                             (falls at once, rises after two edges), then
                                             two flops
clk_engine                    clk_cfg        synchronous, by the divider enable
clk_engine                    clk_sdram      trace band FIFOs with gray pointers, 512 entries;
                                             recording request level through two flops
clk_sdram                     clk_engine     trace band FIFO read pointers in gray code;
                                             recording state and SDRAM ready through two
                                             flops, stop and trigger pointers held until the
                                             state shows stopped
clk_usb                       clk_sdram      dump request as a four-phase handshake, start
                                             and length held
clk_sdram                     clk_usb        dump FIFO with gray pointers, 512 words; dump
                                             acknowledge through two flops, its answer held
============================ ============== ==================================================

The trace registers (0x050 to 0x057) sit in ``clk_engine`` behind the engine's
external window, so a host access reaches them by the same handshake as every
other register, and no register crosses into ``clk_sdram`` directly. Each
trace FIFO also carries an up and a linked level through two flops both
ways, through which each side learns of a reset of the other side's domain
(`Reset of one domain alone`_).


Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Every domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer, except ``clk_sdram``, whose reset passes
two flops both ways and is applied synchronously, so that the SDRAM pin
registers never take a command stage cleared between two edges. The receivers take the reset of their
domain through two more flops and apply it synchronously, so it reaches
them at the third forwarded-clock edge after it asserts, or at the first
edges after a stopped forwarded clock returns. The reset button resets every domain, the
lock of PLL A holds ``clk_engine`` in reset and the lock of PLL B holds
``clk_sdram`` in reset. No port accepts a transfer while the logic behind it is in
reset. The bridges' sample FIFOs reset as a unit. Each side of a trace FIFO
is reset by its own domain alone and learns of the other side's reset
through a link handshake at its own clock edges, so a reset of one domain
never reaches the other domain's logic between two of its edges.

=================== =====================================================================
Domain               What its reset alone does
=================== =====================================================================
clk_ref              Configuration only. The epoch numbering starts again from zero.
clk_fe_l1, l2        The receiver loses its taps and framing and requests training when
                     the reset ends. The bridge FIFO is reset on both sides. The engine
                     sees the link untrained, holds the band and restarts it after training.
clk_engine, clk_cfg  Every engine register returns to its reset value, the bands are held,
                     captures and searches stop, the result queue is emptied and the bridge
                     FIFOs are reset on both sides. The receivers keep their taps and
                     framing, and the bands restart at the next even epoch. An
                     EPOCH_ALIGN write lengthens the next epoch by its whole value when
                     the reference domain has taken it before the reset (up to 400 ns
                     after the write), and is dropped otherwise. A host soft
                     reset (CONTROL bit 0) does the same after its write is acknowledged,
                     and also makes both receivers retrain. The host bridge answers a
                     register access NOT_READY while it sees the reset, and also one that
                     the reset meets before the engine has acknowledged it. The register
                     side of the bridge leaves the reset ignoring the request until it has
                     seen it low, so no access is performed after the reset.
clk_usb              The host bridge drops any partial request and waits for a sync byte.
                     A register access in flight on the engine side completes there and
                     its response is not sent. A trace dump in progress is abandoned, its
                     response is not finished and the dump FIFO is emptied. The recording
                     and the SDRAM contents are not affected.
clk_sdram            The trace controller stops at the third clk_sdram edge after the
                     reset button is pressed, or the fourth if the first flop misses the
                     press, the SDRAM pins show NOP with DQ floated from the next edge,
                     and it sets the SDRAM up again without the power-up wait. A recording
                     in progress is abandoned and TRACE_STATUS shows idle with the aborted
                     bit set. A stopped trace stays stopped with its data and pointers. A
                     dump in progress ends early, and the host bridge sends the rest of
                     its words as zero and then ABORTED. A dump request that the reset
                     catches before it is answered, or that arrives during the reset, is
                     answered NOT_READY at once, and the bridge takes the next request. No
                     refresh is issued during the reset, so a reset longer than about 60
                     us can lose SDRAM contents.
=================== =====================================================================

A flip-flop that a reset can clear asynchronously must not feed, through
logic, a synchronous input of a flip-flop or RAM on its own clock that the
same reset does not also clear, because the clear then reaches those
destinations at an arbitrary point of the cycle and they can take different
choices. ``make reset-check`` runs ``flow/reset_check.py`` on the
synthesized netlist to find every such path. It traces each reset back to
the inputs and flip-flops that can assert it, counting a reset synchronizer
as asserting with its own input, and it also fails on a destination without
reset unless a row of ``constraints/reset_waivers.csv`` covers it with a
reason.

Budgets
-------

============================ ======== ====== ======== ===========
Unit                          LUTs     EBR    MULT18   MULT18 used
============================ ======== ====== ======== ===========
Receivers and bridges         1,200    2      0        0
Channelizers (2)              12,000   12     48       48
Slot processors (2)           7,000    4      16       16
Snapshot units (28)           4,200    84     0        0
Correlator                    11,500   20     46       45
Scheduler and queue           3,000    2      0        0
Trace and SDRAM               4,000    6      0        0
Host bridge, registers        2,500    2      0        0
Total                         45,400   132    110      109
LFE5U-85F                     83,640   208    156
============================ ======== ====== ======== ===========

The last column is what synthesis of the whole design uses
(``flow/synth.sh --hierarchy``, release 3.0 run). The correlator's
multipliers are five complex twiddle multipliers in each FFT, 18 in all:
four of them take four MULT18 each, and the stage of span 8 takes two,
because W_8 has parts of equal size at odd m and is 1 or -j at even m. The
code product takes four, the Doppler mixer three (a complex product in
three real ones) and the power two. Each channelizer has 16 FIR
multipliers and two complex twiddle multipliers.

The slot processor of L1 needs 28.672 M Farrow outputs and 7.875 M mixer
operations per second, 36.55 M of its 54 M cycles (68%), and that of L2
34.80 M (64%). The channelizer FIR computes one branch per cycle, 64 of the
96 cycles per L1 block and 64 of 123.4 per L2 block.

The trace records 36 MS/s and 28 MS/s of 16-bit samples, 1,024 Mb/s,
against 3,200 Mb/s peak and about 2,240 Mb/s at 70% efficiency for the
32-bit SDR SDRAM at 100 MHz. Each band's ring is 36/64 or 28/64 of the
64 MB, so both hold 0.5 s. In the whole design the trace takes 2,982 LUTs
(LUT4 plus two per CCU2C), 1,956 flip-flops and 3 EBR against its 4,000 and
6 (``flow/synth.sh --hierarchy``, release 3.0).

Pins and banks
--------------

Every port of the top level has its pin, bank and I/O standard in the pin
plan (``doc/pinplan.rst``), which ``scripts/pinplan.py`` writes from the
Trellis database together with ``constraints/capraia.lpf``. The front-end
pairs sit on the left side in banks 7 (L1) and 6 (L2) at 2.5 V, the
reference on a PLL input pin in bank 2, the USB FIFO, the reset button, the
LEDs and the trigger output in bank 3, and the SDRAM in banks 0 and 1, all
at 3.3 V.
