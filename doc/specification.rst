.. ---------------------------------------------------------------------------
.. specification.rst  Porirua-DPP block specification
.. ---------------------------------------------------------------------------

#########################
Porirua-DPP Specification
#########################

1 Design
========

Porirua-DPP is the Doppler spectrum processor of a continuous-wave coherent
wind lidar. It takes one I/Q sample pair per cycle of ``clk_sample`` from the
ADC receiver, forms a power spectrum every ``FFT_POINTS`` cycles and sums the
spectra of each line of sight (LOS). In the final frame of a LOS the sums are
divided by the stored background, the strongest accepted return is found, and
its Doppler centroid gives the LOS velocity. Over each revolution of the
conical scan the velocities are fitted to a + b cos + c sin, which gives one
wind vector (u, v, w). Results leave as 64-bit records on a valid/ready stream,
and a 32-bit AHB-Lite slave holds the controls, status, event counters and two
tables. Both ports run on ``clk_fabric``.

The block is one level, ``dpp``, implemented flat in IHP SG13G2 with eight
SRAM macros and about 52,400 standard cells. In this document N stands for
``FFT_POINTS``, which is 256. A value of 128 is allowed after trial synthesis,
every rule below holds for both, and the bin width follows from N.

1.1 Units
---------

The units below are listed in data-flow order. The first estimate of each
unit's size is given beside its planned size at N = 256, which is the count
of a synthesis of that unit alone with the flow's settings (section 1.3).

+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| unit        | clock      | memories                    | function                                 | estimate | planned |
+=============+============+=============================+==========================================+==========+=========+
| window      | sample     | ``u_win_ram``               | frame control, sample times coefficient  | 1,800    | 3,350   |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| fft         | sample     | ``u_fft_d128``,             | radix-2^2 single-path delay feedback, 8  | 16,000   | 20,670  |
|             |            | ``u_fft_d64``,              | stages, 3 twiddle multipliers            |          |         |
|             |            | ``u_fft_d32``               |                                          |          |         |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| bitrev      | sample     | ``u_brev_ram``              | in-place reorder to frequency order, bin | 300      | 160     |
|             |            |                             | -N/2 first                               |          |         |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| power       | sample     | none                        | re^2 + im^2                              | 1,500    | 1,690   |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| accum       | sample     | ``u_acc_lo``, ``u_acc_hi``  | 48-bit sum per bin over a LOS            | 900      | 890     |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| normalize   | sample     | ``u_bg_ram``                | sum times background reciprocal,         | 3,000    | 7,200   |
|             |            |                             | background refresh                       |          |         |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| classify    | sample     | none                        | runs, hard-target and cloud rejection,   | 2,500    | 2,550   |
|             |            |                             | strongest run                            |          |         |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| windfit     | sample     | none                        | centroid, velocity, wind sums, solve     | 4,000    | 10,680  |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| result FIFO | sample,    | none                        | 16 records of 64 bits in flops           | 1,400    | 4,200   |
| and ahb     | fabric     |                             | AHB-Lite slave, registers, table access, | 1,200    |         |
|             |            |                             | interrupt, crossings                     |          |         |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| top level   |            |                             | flattening and the units' joins          |          | 1,010   |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+
| total       |            |                             |                                          | 32,600   | 52,400  |
+-------------+------------+-----------------------------+------------------------------------------+----------+---------+

Every multiplier is pipelined in two stages, a reduction followed by a
carry-propagate add. Every SRAM output goes straight into a capture register.

1.2 Throughput
--------------

While running, the block takes one sample pair in every cycle, delivers one
spectrum to the accumulator every N cycles and loses no frame when the LOS
changes. The FFT and bitrev together take about two frames, so the first bin
of a frame reaches the accumulator about 2N cycles after its first sample.

1.3 Size
--------

The first estimate of the block was about 32,000 standard cells. Trial
synthesis of the whole block (run R1) gave 51,340 cells at N = 256 and 49,450
at N = 128. The shorter FFT saves only 3.7%, because the size is set by the
multipliers and not by the FFT length. The twelve 16 x 16 multipliers of the
three twiddle rotations take about 14,100 cells, and the normalizer's
48 x 16 product and the wind fit's two multipliers and two dividers are the
same at either length. N = 128 would also leave ``u_fft_d128`` empty. N
therefore stays at 256, and the planned size is about 52,400 cells, made up
by unit as given in section 1.1. The unit figures come from a synthesis of
each unit alone with the flow's libraries and settings (``make unit-sizes``),
and the top-level row is the rest of the flat count. The flat synthesis of
the flow gives 52,571 cells (run R33), within the ceiling of 64,000.

2 Data path
===========

In the formulas below ``>>>`` is an arithmetic shift right (floor) and trunc
is a division rounded toward zero. sat16 clamps to [-32768, 32767], sat24 to
[-2^23, 2^23 - 1], usat16 to [0, 65535] and usat32 to [0, 2^32 - 1]. Every
other intermediate value is carried at a width that cannot overflow.

2.1 Streams and frame descriptor
--------------------------------

Units pass streams made of a valid, a first (element 0 of a frame or
spectrum) and data. While running, each stream carries one element per cycle
without gaps. The sample-side ``clear`` is asserted in the cycle in which the
run shadow falls and during reset, and every unit then returns its sequencing
state to idle at once. The streams are listed in the following table.

+----------------------------------------------+------------+-------------+-----------------------------+
| signals                                      | from       | to          | content                     |
+==============================================+============+=============+=============================+
| ``win_valid``, ``win_first``,                | window     | fft         | windowed sample             |
| ``win_re[15:0]``, ``win_im[15:0]``           |            |             |                             |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``fft_valid``, ``fft_first``, ``fft_re``,    | fft        | bitrev      | step n carries bin rev(n)   |
| ``fft_im``                                   |            |             |                             |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``brev_valid``, ``brev_first``, ``brev_re``, | bitrev     | power       | step n carries bin n XOR    |
| ``brev_im``                                  |            |             | N/2                         |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``pwr_valid``, ``pwr_first``,                | power      | accum       | bin power                   |
| ``pwr_data[31:0]``                           |            |             |                             |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``acc_valid``, ``acc_first``,                | accum      | normalize   | sum including this frame    |
| ``acc_sum[47:0]``, ``acc_desc[33:0]``        |            |             |                             |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``norm_valid``, ``norm_first``,              | normalize  | classify    | final frames of normal LOS  |
| ``norm_z[15:0]``, ``norm_desc``              |            |             | only                        |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``cls_done``, ``cls_found``,                 | classify   | windfit     | one strobe per normal LOS   |
| ``cls_sum[23:0]``, ``cls_moment[31:0]``,     |            |             |                             |
| ``cls_peak[15:0]``, ``cls_start[7:0]``,      |            |             |                             |
| ``cls_width[8:0]``, ``cls_desc``             |            |             |                             |
+----------------------------------------------+------------+-------------+-----------------------------+
| ``rec_valid``, ``rec_data[63:0]``            | windfit    | result FIFO | at most one record per      |
|                                              |            |             | cycle                       |
+----------------------------------------------+------------+-------------+-----------------------------+

Each frame carries a 34-bit descriptor. The frame control pushes it into a
queue at the end of the frame, the accumulator pops it at the first bin of
the frame's spectrum (``pwr_first``), and each later unit holds it for that
spectrum. Because the FFT and bitrev take about two frames, every unit knows
whether a spectrum is final before its first bin arrives. The fields are
these.

+---------+--------------------+--------------------------------------------------------------+
| bits    | name               | meaning                                                      |
+=========+====================+==============================================================+
| 0       | los_first          | first frame of its LOS                                       |
+---------+--------------------+--------------------------------------------------------------+
| 1       | los_final          | final frame of its LOS                                       |
+---------+--------------------+--------------------------------------------------------------+
| 2       | bg_mode            | background mode of the LOS, from ``CTRL.bg_mode`` at its     |
|         |                    | first sample                                                 |
+---------+--------------------+--------------------------------------------------------------+
| 3       | missing            | some sample of the LOS so far had ``adc_valid`` low          |
+---------+--------------------+--------------------------------------------------------------+
| 4       | no_azimuth         | the LOS began without a mark                                 |
+---------+--------------------+--------------------------------------------------------------+
| 5       | azimuth_reused     | the LOS before ended at the frame limit, so this one kept    |
|         |                    | its azimuth                                                  |
+---------+--------------------+--------------------------------------------------------------+
| 6       | revolution_start   | begun by a mark with ``mark_revolution``, or first LOS after |
|         |                    | a start                                                      |
+---------+--------------------+--------------------------------------------------------------+
| 7       | revolution_end     | ended by a mark with ``mark_revolution``                     |
+---------+--------------------+--------------------------------------------------------------+
| 19:8    | azimuth            | 12-bit azimuth of the LOS                                    |
+---------+--------------------+--------------------------------------------------------------+
| 33:20   | frames             | frames of the LOS up to and including this one (0 means      |
|         |                    | 16,384)                                                      |
+---------+--------------------+--------------------------------------------------------------+

2.2 Window
----------

With x the 12-bit signed sample (zero when ``adc_valid`` is low) and c the
16-bit unsigned coefficient at address n of ``u_win_ram``, n being the sample
index in the frame, each component is::

    w = (x * c + 4096) >>> 13

for I and Q alike. The result is 16-bit signed with \|w\| <= 16,384. Full
scale is half the 16-bit range, and the spare bit is the guard bit that the
twiddle rotations need (section 2.3).

2.3 FFT
-------

The FFT is a radix-2^2 single-path delay feedback pipeline, decimation in
frequency. Its result is defined on whole frames, and the reference model
implements this definition. Let x[0..N-1] be the windowed frame and
LOGN = log2 N. Stage s, for s = 1 to LOGN, has the span D = N >> s and, for
every n with (n & D) = 0, forms per component::

    a = x[n]
    b = x[n + D]
    x[n]     = (a + b + 1) >>> 1
    x[n + D] = (a - b + 1) >>> 1

After an odd stage s < LOGN, every element with (n & D) != 0 and
(n & D/2) != 0 is multiplied by -j, which maps (re, im) to (im, -re). After
an even stage s < LOGN every element is multiplied by the twiddle W(t)::

    M  = 4 * D
    m  = n mod M
    k1 = bit M/2 of m
    k2 = bit M/4 of m
    n3 = m mod (M/4)
    t  = n3 * (k1 + 2 * k2) * (N / M)

    pr = ar * wr(t) - ai * wi(t)
    pi = ar * wi(t) + ai * wr(t)
    yr = (pr + 8192) >>> 14
    yi = (pi + 8192) >>> 14

At N = 128 LOGN is odd, and the last stage is a single radix-2 stage with
neither -j nor a twiddle after it. The output is in storage order, in which
step n carries element n, which is bin rev(n), rev reversing LOGN bits. Each
stage halves the values with rounding, so the output is the DFT divided by N.
Nothing saturates. A rotation can raise one component by up to a factor of
1.414, and the window's guard bit keeps every component within 16 bits.

The twiddles are logic. The RTL's generator and the model compute them from
one octant::

    C(u) = round_half_away(16384 * cos(2 * pi * u / N))    u = 0 .. N/8
    S(u) = round_half_away(16384 * sin(2 * pi * u / N))

For any t, q = (t mod N) div (N/4) and r = t mod (N/4). The octant value
(cr, sr) is (C(r), S(r)) when r <= N/8, else (S(N/4 - r), C(N/4 - r)). The
quadrant q = 0, 1, 2 or 3 then gives (cos, sin) as (cr, sr), (-sr, cr),
(-cr, -sr) or (sr, -cr). wr(t) is the cos value and wi(t) the negated sin
value, so W(t) = e^(-j 2 pi t / N). The rule reproduces round_half_away of
16384 cos and 16384 sin for every t at both values of N.

The three longest feedback delays (N/2, N/4 and N/8 words) are held in
``u_fft_d128``, ``u_fft_d64`` and ``u_fft_d32``, one complex word per entry
with re in bits 31:16 and im in bits 15:0. The shorter delays are flops,
shift registers up to revision D and gated rows in revision E (section
15.2). The three twiddle multipliers follow the even stages.

2.4 Bit reversal
----------------

The bitrev buffer holds one spectrum in ``u_brev_ram`` and reorders it in
place. At step n of frame f it reads the address A_f(n) and, one cycle later,
writes the incoming FFT element to the same address through the other port.
The FFT delivers bin rev(n) at step n, and the classifier needs bin n XOR N/2
at step n, which is the frequency index n - N/2, so that bin -N/2 comes first
and a return near zero Doppler stays contiguous. Frame f + 1 must therefore
read, at step n, the address at which frame f wrote bin n XOR N/2. That bin
arrived at the step m with rev(m) = n XOR N/2, so m = rev(n) XOR 1, because
rev(N/2) = 1. The orders obey A_f+1(n) = A_f(P(n)) with P(n) = rev(n) XOR 1,
and starting from the natural order they are the powers of P. P has order
four, as the following table shows.

+----------------+----------------------------+--------------------------+
| frame f mod 4  | address at step n          | at N = 256               |
+================+============================+==========================+
| 0              | n                          | n                        |
+----------------+----------------------------+--------------------------+
| 1              | rev(n) XOR 1               | rev(n) XOR 0x01          |
+----------------+----------------------------+--------------------------+
| 2              | n XOR (N/2 + 1)            | n XOR 0x81               |
+----------------+----------------------------+--------------------------+
| 3              | rev(n) XOR N/2             | rev(n) XOR 0x80          |
+----------------+----------------------------+--------------------------+

The frame count f starts at 0 with stream cycle 0 of every run. The first
spectrum read after a start is discarded because the buffer held nothing.

The macro has no collision handling, so a read must never meet a write to the
same address. Within a frame each order is a permutation. Across a frame
boundary, the write of the last step of frame f and the read of step 0 of
frame f + 1 fall in one cycle, at the addresses N-1 and 1, N-2 and N/2+1,
N/2-2 and N/2, and N/2-1 and 0 for f mod 4 = 0 to 3. These differ for every
N of 8 or more. Two alternating orders would be simpler but put bin 0 first,
which splits a return near zero Doppler into two runs at the ends of the
frame.

2.5 Power
---------

The power unit forms p = re^2 + im^2 as a 32-bit unsigned value. Because no
component magnitude exceeds 23,170, p stays below 2^30.

2.6 Accumulator
---------------

The accumulator keeps one 48-bit unsigned sum per step n, the low 32 bits in
``u_acc_lo`` and the high 16 bits in ``u_acc_hi``, both at address n::

    S(n) = (los_first ? 0 : S_prev(n)) + p(n)

The schedule of one bin is given below, counted from the cycle in which the
read address is presented. Both halves are written in the same cycle.

+---------+--------------------------------------+----------------------------------------+
| cycle   | ports of ``u_acc_lo`` and            | datapath                               |
|         | ``u_acc_hi``                         |                                        |
+=========+======================================+========================================+
| c       | port A read address n                |                                        |
+---------+--------------------------------------+----------------------------------------+
| c+1     | read data valid                      | captured with no logic in front        |
+---------+--------------------------------------+----------------------------------------+
| c+2     |                                      | low 32 bits plus p(n), carry           |
|         |                                      | registered                             |
+---------+--------------------------------------+----------------------------------------+
| c+3     | port B writes the new sum at n       | high 16 bits plus carry                |
+---------+--------------------------------------+----------------------------------------+

A bin recurs only N cycles later, so no read-after-write bypass is needed, and
the read and write addresses of one cycle always differ. The accumulator pops
the frame descriptor at each ``pwr_first``. A spectrum of a background or
skipped LOS is accumulated or dropped as section 3.4 gives.

The accumulator also measures the interval in cycles between the first bins
of consecutive spectra within one run. Its maximum, as usat16, is reported to
the fabric as ``SPECTRUM_MAX`` when the sample side reports stopped.

2.7 Normalizer
--------------

The normalizer works on the final frame of every normal-mode LOS. Each word
of ``u_bg_ram`` holds the background B(n) in bits 47:16 and its reciprocal
R(n) in bits 15:0. The normalized bin is::

    z(n) = usat16((S(n) * R(n)) >> NORM_SHIFT)

with a 64-bit product. ``THRESHOLD``, ``CLOUD_LEVEL``, ``MIN_WIDTH`` and
``NORM_SHIFT``, and ``HT_LEVEL`` in the changed revision (section 12), are
taken from the configuration shadows at the first bin of each final frame and
held for that spectrum. The normalizer
also sequences the background refresh (section 2.10), because it owns
``u_bg_ram``.

2.8 Classifier
--------------

The classifier sees the N values z(n) of a final frame, one per cycle, and
flags each bin with flag(n) = z(n) >= THRESHOLD. A run is a maximal sequence
of flagged bins. Bins N-1 and 0 are not neighbours. The run state is held in
a loop that must settle in the cycle in which its bin arrives. The flag and
the product n * z(n) are formed one stage ahead, outside the loop. The run
state is listed below with widths that cannot overflow.

+------------+----------+-----------------------------------------------+
| field      | bits     | content                                       |
+============+==========+===============================================+
| start      | 8        | first step of the run                         |
+------------+----------+-----------------------------------------------+
| width      | 9        | number of bins                                |
+------------+----------+-----------------------------------------------+
| sum        | 24       | sum of z                                      |
+------------+----------+-----------------------------------------------+
| moment     | 32       | sum of n * z                                  |
+------------+----------+-----------------------------------------------+
| peak       | 16       | largest z                                     |
+------------+----------+-----------------------------------------------+

When a run ends, at an unflagged bin after it or at a flagged last bin, it is
copied into a candidate register. In the next cycle the accept term is formed
from registered values only::

    accept = (width >= MIN_WIDTH) && (peak <= CLOUD_LEVEL) && (sum > best_sum)

Accept enables one clock gate in front of the best-run registers (90 bits,
of which synthesis keeps the 57 that the wind fit reads), which load the candidate at the end of that cycle. Two run ends can be
one bin apart, for example a run ended by bin N-2 and a one-bin run at bin
N-1, and each candidate is still judged against a best that holds every
earlier run. The result is therefore exact. The functional change replaces
the width term with (width >= MIN_WIDTH) || (peak[15:8] < HT_LEVEL), so a
narrow run is rejected only when its peak also reaches the hard-target
level. Nothing else in the classifier changes.

The end of a spectrum follows the schedule below, counted from the cycle L in
which the last bin enters the loop. Windfit takes the result and the best-run
registers are cleared (found and sum to zero) through the same gate, before
the first accept of the next spectrum.

+----------+------------------------------------------------------------------------+
| cycle    | event                                                                  |
+==========+========================================================================+
| L        | last bin enters the loop, an open run closes into the candidate        |
+----------+------------------------------------------------------------------------+
| L+1      | last accept of the spectrum                                            |
+----------+------------------------------------------------------------------------+
| L+2      | ``cls_done``, windfit takes the best run, best-run registers cleared   |
+----------+------------------------------------------------------------------------+
| L+3      | earliest accept of the next spectrum                                   |
+----------+------------------------------------------------------------------------+

``cls_found`` is 1 when best_sum is not zero.

2.9 Wind fit
------------

For each normal LOS, windfit forms the centroid and the velocity with a small
divider and multiplier of its own. When a run was found::

    centroid = trunc((moment << 7) / sum)
    velocity = sat16(((centroid - ((N/2) << 7)) * VEL_SCALE) >>> 15)

The centroid is 15 bits, unsigned Q8.7 in steps, and the velocity is signed.
When no run was found both are zero.

The cosine and sine of the 12-bit azimuth come from this CORDIC of 14
sequential iterations, with angles in 1/65536 of a turn::

    q = az[11:10]
    r = az[9:0]
    z = r << 4
    x = 9949
    y = 0
    for i = 0 .. 13:
        d  = (z >= 0) ? 1 : -1
        x' = x - d * (y >>> i)
        y' = y + d * (x >>> i)
        z' = z - d * ATAN[i]
    ATAN[i] = round(65536 * atan(2^-i) / (2 * pi))
            = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
    (c, s) = (x, y), (-y, x), (-x, -y) or (y, -x) for q = 0, 1, 2 or 3

c and s are 16-bit signed, Q1.14. A LOS enters the revolution sums when a run
was found, no_azimuth is 0 and n < 4095::

    n   += 1
    Sc  += c                  Ss  += s
    Scc += (c * c) >>> 14     Sss += (s * s) >>> 14     Scs += (c * s) >>> 14
    Sv  += v                  Svc += (v * c) >>> 14     Svs += (v * s) >>> 14

n is 12 bits and the sums are 28-bit signed, which no sequence of 4,095 terms
can overflow. At the end of a revolution (section 3.3), after the
revolution-end LOS has been added or left out, a revolution with n < 3 clears
the sums and queues a no-fit wind record without touching the solver. A
revolution with n >= 3 copies the sums to the solver, clears them and starts
the solve, so the next revolution accumulates while the solve runs. The solve
uses the shared multiplier (24 x 18 signed, two stages) and the shared
divider (48-bit dividend, 32-bit divisor, unsigned restoring, signs handled
outside, truncating)::

    mc  = Sc / n     ms  = Ss / n     mcc = Scc / n    mss = Sss / n
    mcs = Scs / n    mv  = Sv / n     mvc = Svc / n    mvs = Svs / n
    Vcc = mcc - ((mc * mc) >>> 14)
    Vss = mss - ((ms * ms) >>> 14)
    Vcs = mcs - ((mc * ms) >>> 14)
    Wc  = mvc - ((mv * mc) >>> 14)
    Ws  = mvs - ((mv * ms) >>> 14)
    D   = Vcc * Vss - Vcs * Vcs
    if D < 65536: no fit
    bq  = sat24(trunc(((Wc * Vss - Ws * Vcs) << 14) / D))
    cq  = sat24(trunc(((Ws * Vcc - Wc * Vcs) << 14) / D))
    aq  = sat24(mv - ((bq * mc + cq * ms) >>> 14))
    u   = sat16((cq * GAIN_H) >>> 12)
    v   = sat16((bq * GAIN_H) >>> 12)
    w   = sat16((aq * GAIN_V) >>> 12)

Every division in the solve is a trunc division. ``GAIN_H`` and ``GAIN_V``
are taken at the start of the solve. D falls below 65536 when the revolution has
fewer than three distinct azimuths or they lie close together, and such a
revolution never reaches the divider. The solve always has the shared divider when it needs it, so its
length is fixed (section 4.2).

2.10 Background fold and refresh
--------------------------------

A background LOS that is not skipped is accumulated normally but makes no
record. Once the last bin of its final frame has been accumulated,
``refresh_busy`` rises in the next cycle, and the normalizer folds the sums
into the background and refreshes the reciprocal for n = 0 to N-1::

    T    = usat32(S(n) >> BG_SHIFT)
    Bn   = min(2^32 - 1, B(n) - (B(n) >> BG_ALPHA) + (T >> BG_ALPHA))
    R(n) = (Bn == 0) ? 65535 : min(65535, floor(2^24 / Bn))
    write {Bn, R(n)} at n

S(n) is read from ``u_acc_lo`` and ``u_acc_hi``, which are idle because the
accumulator drops frames meanwhile. ``BG_SHIFT`` and ``BG_ALPHA`` are taken
at the start of the refresh. The division uses the shared divider, which is
granted to the refresh only while no solve runs. Each entry takes 24 cycles
when the divider is granted at once (6 cycles of reads and writes and 18 of
division), and longer by the cycles that the request waits for the grant.
``refresh_busy`` falls 5 + 24N cycles after the last bin of the final frame
reached the accumulator when no solve intervenes, 6,149 cycles at N = 256,
and a bg_done event is raised in the next cycle.

3 Operation
===========

3.1 Run and stop
----------------

The sample side acts on its shadow of ``CTRL.run``. When the shadow is 1, the
first frame begins with the first port cycle whose ``adc_valid`` is 1, which
is stream cycle 0. From then on every cycle is a sample and frames are N
consecutive cycles. A cycle with ``adc_valid`` low gives a zero sample and
sets missing for its LOS. Stream cycles are counted at the ports.

When the shadow falls, ``clear`` empties the whole pipeline at once, frames
and LOS in flight, the revolution sums, a solve in progress and the no-fit
queue among them, and no record is made for any of them. Records already in
the result FIFO stay. A background refresh in progress runs to its end. The
sample side then reports stopped, after the refresh if one was running. The
next start begins a new LOS and a new revolution.

3.2 LOS boundaries
------------------

Marks alone set the LOS boundaries. Each cycle with ``mark_valid`` high is
one strobe. The frame whose sample enters at the ports in the strobe's cycle,
its last cycle included, is the final frame of the current LOS. The next
frame starts a new LOS with the strobe's ``mark_azimuth``.
``mark_revolution`` on the strobe makes the ending LOS revolution_end and the
new one revolution_start. Each strobe after the first in a frame replaces the
one before and raises a mark_error event. Marks are ignored while stopped and
before stream cycle 0.

Every ``adc_*`` and ``mark_*`` input is registered at its port in the same
cycle, and the two paths reach the frame control with equal latency, so a
mark stays with the sample of its port cycle.

A LOS whose frame count reaches ``LOS_MAX_FRAMES`` (14 bits, 0 meaning
16,384) ends with that frame. The count is compared with the limit at the
end of each frame as reached or passed, so a limit lowered below the count
of the LOS in progress ends it with the frame in progress. If no mark came
in that frame, the next LOS
keeps the azimuth and its no_azimuth flag, is flagged azimuth_reused and is
not revolution_start.

The first LOS after a start is flagged no_azimuth and revolution_start, and
its azimuth field is 0. It is reported but left out of the wind sums.

3.3 Revolutions
---------------

A revolution runs from a revolution_start LOS to the next revolution_end LOS.
Every normal LOS with a found run and an azimuth is added to its sums. At the
revolution end windfit makes one wind record, a fit when n >= 3 and D >=
65536, and a no-fit record otherwise. A frame-limit end never ends a
revolution.

3.4 Background mode and LOS skipping
------------------------------------

The mode of a LOS is ``CTRL.bg_mode`` at its first sample, so the mode
changes only at LOS boundaries. At the accumulator a LOS is skipped when
``refresh_busy`` is 1 at its first bin, or when its first bin follows the
last bin of a background final frame whose refresh has not started yet, as
always happens to the LOS right after a background LOS. A skipped LOS is dropped for its
whole length, even if the refresh ends meanwhile, and each dropped frame
raises a dropped_frame event. Frames cleared by a stop before they reach the
accumulator raise no dropped_frame event. Background and skipped LOS make no
record, do not touch the wind sums, and their revolution flags are ignored.
Only a background LOS that was not skipped starts a refresh. Software that
leaves background mode can wait for ``STATUS.bg_busy`` to fall before
relying on the next LOS.

4 Results
=========

4.1 Records
-----------

Every normal LOS makes one LOS record, and every revolution end makes one
wind record, fit or no fit. Background and skipped LOS, and work cleared by a
stop, make none. The bit layouts are given in Porirua-DPP Interface, section
5. A LOS record carries the azimuth, the frame count, the centroid and the
velocity, with the flags no_target (no run found), missing, no_azimuth,
azimuth_reused and revolution_start. A wind record carries n, and u, v and
w, which are zero when there is no fit.

4.2 Record timing
-----------------

Record timing is fixed, so that the reference model gives the stream cycle
at which each record is written to the result FIFO. The latencies of the
RTL are given in the following table. A sample is counted at the clk_sample
edge at which the port flops take it, and a record at the edge at which the
FIFO takes it.

+-----------+--------------------------------------------------------------+-----------------+
| symbol    | from, to                                                     | cycles          |
+===========+==============================================================+=================+
| L_ACC     | first sample of a frame at the ports, its first bin at the   | 536             |
|           | accumulator                                                  |                 |
+-----------+--------------------------------------------------------------+-----------------+
| L_LOS     | last sample of the final frame at the ports, LOS record      | 568             |
|           | written                                                      |                 |
+-----------+--------------------------------------------------------------+-----------------+
| L_SOLVE   | revolution-end LOS record written, its wind record written   | 300             |
|           | when the revolution reaches the solver (n >= 3)              |                 |
+-----------+--------------------------------------------------------------+-----------------+

LOS records come a multiple of N cycles apart, and L_SOLVE is a multiple
of neither 128 nor 256, so a fit record never falls on the cycle of a LOS
record.

L_SOLVE must not exceed 3N - 2. The shortest revolution that can be solved
is three one-frame LOS, so a solve is done before the next can start. The
bound also keeps the no-fit queue within two entries, because at most two
no-fit revolutions can end while a solve runs.

4.3 Ordering
------------

At most one record is written per cycle, and records leave the block in the
order in which they are written. The rules are these:

* LOS records are written in LOS order, each L_LOS cycles after its final
  frame.
* A fit record is written L_SOLVE cycles after its revolution-end LOS record,
  or one cycle later when a LOS record is written in that cycle.
* The no-fit record of a revolution with n < 3 is written in the cycle after
  its revolution-end LOS record when no wind record is pending ahead of it,
  else in the cycle after the last wind record ahead of it. It too moves one
  cycle later when a LOS record takes the cycle. A revolution with n >= 3
  reaches the solver, and when its D is below 65536 its no-fit record is
  written at L_SOLVE, like a fit record.
* Wind records are written in revolution order. LOS records of the next
  revolution may come between a revolution-end LOS record and its wind
  record.

5 Events and flags
==================

Events are counted on the fabric side and raise interrupt bits, as the
following table gives. Counters are 16 bits and saturate.

+----------------+--------------------------------------------+----------------------+--------------+
| event          | raised when                                | counter              | IRQ bit      |
+================+============================================+======================+==============+
| overflow       | a record is written while the FIFO is      | ``OVERFLOW_COUNT``   | 1            |
|                | full, and is dropped                       |                      |              |
+----------------+--------------------------------------------+----------------------+--------------+
| mark_error     | a mark follows another in one frame        | ``MARK_ERROR_COUNT`` | 3            |
+----------------+--------------------------------------------+----------------------+--------------+
| dropped_frame  | a frame of a skipped LOS is dropped        | ``DROPPED_FRAMES``   | none         |
+----------------+--------------------------------------------+----------------------+--------------+
| bg_done        | a refresh writes its last entry            | none                 | 2            |
+----------------+--------------------------------------------+----------------------+--------------+

The sample side keeps a pending count of each event and hands it over by
request and acknowledge. A pending count holds at most 31 events of each
kind, and later events of that kind are lost until it is handed over. A hand
over takes about 12 sample cycles, so the limit is reached only while
``clk_fabric`` is stopped or far slower than specified. An event pending when
a reset asserts may be lost, but no event is counted that did not happen and
none is counted twice.

The record flags are set as follows.

+-------------------+--------------------------------------------------------------+
| flag              | set when                                                     |
+===================+==============================================================+
| no_target         | no run was accepted in the final frame                       |
+-------------------+--------------------------------------------------------------+
| missing           | some sample of the LOS had ``adc_valid`` low                 |
+-------------------+--------------------------------------------------------------+
| no_azimuth        | the LOS began without a mark (first after a start, or kept   |
|                   | from one)                                                    |
+-------------------+--------------------------------------------------------------+
| azimuth_reused    | the LOS before ended at the frame limit without a mark       |
+-------------------+--------------------------------------------------------------+
| revolution_start  | begun by a mark with ``mark_revolution``, or first after a   |
|                   | start                                                        |
+-------------------+--------------------------------------------------------------+
| no fit (wind)     | n < 3, or D < 65536                                          |
+-------------------+--------------------------------------------------------------+

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The block has two asynchronous clocks, listed below with their modes.

+----------------+-------------+-------------+----------------------------------------------+
| clock          | func        | shift       | domain                                       |
+================+=============+=============+==============================================+
| ``clk_sample`` | 6.944 ns    | 40 ns       | datapath, every macro, FIFO write side,      |
|                |             |             | configuration shadows                        |
+----------------+-------------+-------------+----------------------------------------------+
| ``clk_fabric`` | 10 ns       | 40 ns       | AHB slave, registers, FIFO read side, result |
|                |             |             | stream, interrupt                            |
+----------------+-------------+-------------+----------------------------------------------+

Setup uncertainty is 0.21 ns on ``clk_sample`` and 0.30 ns on ``clk_fabric``,
hold uncertainty is 0.05 ns, and the slow corner (1.08 V, 125 C) with 5% OCV
sets setup. Hold is checked at the slow and fast corners.

6.2 Crossings
-------------

Every signal between the domains uses one of the structures below.

+----------------------------+------------------------------------------------------------+
| crossing                   | structure                                                  |
+============================+============================================================+
| configuration              | request and acknowledge toggles, one word held stable      |
|                            | until acknowledged, shadows loaded through a clock gate    |
+----------------------------+------------------------------------------------------------+
| table access               | request and acknowledge toggles carrying {sel, write,      |
|                            | addr[7:0], half, wdata[47:0]} and returning rdata[47:0]    |
+----------------------------+------------------------------------------------------------+
| result records             | asynchronous FIFO with Gray pointers, and a fabric output  |
|                            | register that holds a record until it is taken             |
+----------------------------+------------------------------------------------------------+
| status levels              | stopped, bg_busy and link_up through synchronizers,        |
|                            | ``SPECTRUM_MAX`` held and qualified by stopped             |
+----------------------------+------------------------------------------------------------+
| events                     | pending count per event, handed over by request and        |
|                            | acknowledge                                                |
+----------------------------+------------------------------------------------------------+

The configuration word holds ``run``, ``bg_mode``, ``THRESHOLD``,
``CLOUD_LEVEL``, ``MIN_WIDTH``, ``NORM_SHIFT``, ``VEL_SCALE``, ``GAIN_H``,
``GAIN_V``, ``BG_SHIFT``, ``BG_ALPHA`` and ``LOS_MAX_FRAMES``, 120 bits in the
base revision. The changed revision adds ``HT_LEVEL`` as bits 127:120. It is
sent whenever a configuration register has been written, and once after
every reset or link-reset release. The sample side performs a table access
only while stopped.

Every toggle and Gray pointer entering a domain passes three synchronizer
flops. Levels pass two.

6.3 Link resets
---------------

Each domain has a link reset that clears both ends of every crossing:
toggles, Gray pointers, their synchronizers, edge detectors, held request
registers and the FIFO entries behind the output register. It clears neither
the fabric output register, which only ``rst_fabric_n`` clears, nor the event
counters.

The raw reset of a domain asserts that domain's link reset asynchronously.
The raw reset of the other domain asserts it synchronously, through a
two-flop synchronizer in the surviving domain. Release of either kind goes
through the synchronizer. A change that a reset causes at the far end of a
crossing needs three edges of the surviving clock to pass the three-flop
synchronizer, while the link reset acts after two, so the surviving domain is
always cleared first. It therefore never sees a reset as a transfer, an event
or a record, and no flop in it is cleared asynchronously in mid-cycle by the
other domain's reset.

``rst_fabric_n`` is released synchronously to ``clk_fabric`` by the system and
is used directly in the fabric domain, with recovery and removal timed, so the
AHB slave takes a transfer in the first cycle after release.
``rst_sample_n`` is asserted asynchronously and released through the
``dpp_reset_sync`` synchronizer. Samples that arrive before that release are
dropped. The flops that drive the address, enables and data of ``u_win_ram``
and ``u_bg_ram`` take the same reset through two more flops, asserted and
released on clock edges: the table accesses of the window and the
normalizer, the refresh sequencer, the normalizer's bin counter and frame
selection, the accumulator's valid and first flags and the sample valid
flags. An assertion therefore never moves those pins inside the macros'
hold window, so the tables are kept. These flops are cleared at the third
edge after the assertion, within the minimum reset length (section 6.5),
and a table or refresh write due before then writes its own entry.

6.4 Reset of one domain
-----------------------

The effect of each reset alone is given in the following table.

+------------------+------------------------------------------------------------------------+
| reset            | effect                                                                 |
+==================+========================================================================+
| ``rst_sample_n`` | The pipeline, LOS, revolution sums, solve, refresh and pending events  |
|                  | are cleared. FIFO entries behind the output register are dropped. A    |
|                  | record already offered on ``res_data`` stays valid until it is taken.  |
|                  | Table accesses get an ERROR response until the sample side reports     |
|                  | stopped again. The configuration is sent again after the link reset    |
|                  | releases, and the pipeline starts as after a start if ``CTRL.run`` is  |
|                  | 1.                                                                     |
+------------------+------------------------------------------------------------------------+
| ``rst_fabric_n`` | The registers, counters and output register return to reset values.    |
|                  | The sample side's link reset clears the configuration shadows, ``run`` |
|                  | among them, so the pipeline stops at once as if run had fallen. The    |
|                  | configuration is sent again after release, and the next start begins a |
|                  | new LOS.                                                               |
+------------------+------------------------------------------------------------------------+

After either reset, table accesses get an ERROR response unless ``CTRL.run``
is 0, no configuration transfer is pending, and the sample side has reported
stopped since the last change of run was acknowledged. Frame 0 reaches the
accumulator L_ACC cycles after stream cycle 0, and the cycles before it are
not counted as lost.

6.5 Minimum reset length
------------------------

Both clocks must run while either reset is asserted. The minimum lengths are
set by the synchronous assertion of the link reset in the other domain, which
needs three rising edges of that domain's clock, as the table shows.

+------------------+--------------+--------------------+--------------------+--------------------------------+
| reset            | minimum      | ``clk_sample``     | ``clk_fabric``     | set by                         |
|                  |              | edges              | edges              |                                |
+==================+==============+====================+====================+================================+
| ``rst_sample_n`` | 30 ns        | 4 or more          | 3                  | fabric link reset assertion    |
+------------------+--------------+--------------------+--------------------+--------------------------------+
| ``rst_fabric_n`` | 30 ns        | 4 or more          | 3                  | sample link reset assertion    |
+------------------+--------------+--------------------+--------------------+--------------------------------+

A 30 ns window holds at least four rising edges of ``clk_sample`` and three
of ``clk_fabric``. The same length applies when both resets are asserted
together.

6.6 Clock gating and scan
-------------------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``dpp_clock_gate``
wrapper, with ``scan_en`` on the test enable of every gate. The gated groups
are the best-run registers, the windfit solver, the register file, the FIFO
storage and the configuration shadows. Revision E adds the gates of section
15.

The block has full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by the flow. In the shift mode both clocks run
at 40 ns with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the
reset synchronizers so that the resets are controlled from the ports, and
``scan_en`` opens every clock gate. A chain never mixes the clock domains,
so no lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The RTL ties ``scan_out`` to zero.

7 Memories
==========

All eight macros are IHP SG13G2 kit SRAMs clocked by ``clk_sample``, each
behind a wrapper. Inside every wrapper the macro instance is ``u_macro``. The
table lists them in data-flow order.

+----------------+-----------------------------------+------------------+--------------------------------+
| instance       | macro                             | size (um)        | use                            |
+================+===================================+==================+================================+
| ``u_win_ram``  | RM_IHPSG13_1P_256x16_c2_bm_bist   | 236.80 x 118.78  | window coefficients, written   |
|                |                                   |                  | over AHB only while stopped    |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_fft_d128`` | RM_IHPSG13_2P_256x32_c2_bm_bist   | 702.83 x 136.97  | stage 1 delay, N/2 words       |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_fft_d64``  | RM_IHPSG13_2P_256x32_c2_bm_bist   | 702.83 x 136.97  | stage 2 delay, N/4 words       |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_fft_d32``  | RM_IHPSG13_2P_256x32_c2_bm_bist   | 702.83 x 136.97  | stage 3 delay, N/8 words       |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_brev_ram`` | RM_IHPSG13_2P_256x32_c2_bm_bist   | 702.83 x 136.97  | in-place bit reversal          |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_acc_lo``   | RM_IHPSG13_2P_256x32_c2_bm_bist   | 702.83 x 136.97  | sum bits 31 to 0               |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_acc_hi``   | RM_IHPSG13_2P_256x16_c2_bm_bist   | 419.95 x 136.97  | sum bits 47 to 32              |
+----------------+-----------------------------------+------------------+--------------------------------+
| ``u_bg_ram``   | RM_IHPSG13_1P_256x48_c2_bm_bist   | 596.48 x 118.78  | background and reciprocal      |
+----------------+-----------------------------------+------------------+--------------------------------+

The macro area is 637,831 um2. The wrappers have the ports below, all on
``clk_sample``.

+-------------------------+----------------------------------------+--------------------------------+
| wrapper                 | ports                                  | use of the macro               |
+=========================+========================================+================================+
| ``dpp_sram_2p_256x32``, | ``clk``, ``rd_en``, ``rd_addr[7:0]``,  | port A reads, port B writes    |
| ``dpp_sram_2p_256x16``  | ``rd_data``, ``wr_en``,                |                                |
|                         | ``wr_addr[7:0]``, ``wr_data``          |                                |
+-------------------------+----------------------------------------+--------------------------------+
| ``dpp_sram_1p_256x16``, | ``clk``, ``en``, ``we``,               | one access per cycle           |
| ``dpp_sram_1p_256x48``  | ``addr[7:0]``, ``wdata``, ``rdata``    |                                |
+-------------------------+----------------------------------------+--------------------------------+

Read data is valid in the cycle after the read and is held until the next
read. It goes straight into a capture register. ``A_DLY`` and ``B_DLY`` are
tied to 1, the bit masks to all ones, and the BIST inputs inactive. The
wrappers are instantiated in ``dpp`` with the instance names above, and the
units reach them through module ports.

8 Floorplan
===========

8.1 Outline
-----------

The die has a width-to-height ratio of exactly 1.6. It is derived first, from
the cell and macro areas at 52% utilization, and the core sits inside it with
margins in the same ratio, rounded to whole placement sites (0.48 x 3.78 um).
The plan estimated 660,000 um2 of cells. The following table gives the
derivation from the synthesized netlist (52,412 cells, with the area of the
scan flops that replace its flops), which the flow repeats on every run.

+------------------------------------------+--------------------------------------+
| quantity                                 | value                                |
+==========================================+======================================+
| standard cells, scan flops included,     | 906,414 um2                          |
| before clock tree and repair             |                                      |
+------------------------------------------+--------------------------------------+
| macros                                   | 637,831 um2                          |
+------------------------------------------+--------------------------------------+
| core area at 52%                         | 2,969,700 um2                        |
+------------------------------------------+--------------------------------------+
| core at 1.6:1, on the site grid          | 2,177.28 x 1,360.80 um (52.12%)      |
+------------------------------------------+--------------------------------------+
| margins, east and west, north and south  | 30.24 um, 18.90 um                   |
+------------------------------------------+--------------------------------------+
| die                                      | 2,237.76 x 1,398.60 um (1.6000:1)    |
+------------------------------------------+--------------------------------------+

The standard cells then cover about 39% of the area between the macros.

8.2 Macro rows
--------------

The macros stand in three rows, with the logic in two bands between them.
Every macro has its pins on one long edge and faces its logic. The rows are
given below.

+------------------------------+--------------+--------------------------------------+----------------+
| row                          | orientation  | macros, west to east                 | faces          |
+==============================+==============+======================================+================+
| north, at the core's top     | R0           | ``u_win_ram``, ``u_fft_d128``,       | upper band     |
| edge                         |              | ``u_fft_d64``                        |                |
+------------------------------+--------------+--------------------------------------+----------------+
| middle, at the core's east   | MX           | ``u_brev_ram``, ``u_fft_d32``        | upper band     |
| edge                         |              |                                      |                |
+------------------------------+--------------+--------------------------------------+----------------+
| south, at the core's bottom  | MX           | ``u_acc_lo``, ``u_acc_hi``,          | lower band     |
| edge                         |              | ``u_bg_ram``                         |                |
+------------------------------+--------------+--------------------------------------+----------------+

Channels between macros are at least 40 um. The north and south rows start
at the west core edge and are 1,722 um and 1,799 um long. The middle row is
1,446 um long, which leaves a gap of about 730 um at its west end. The
middle row's position splits the free height between the bands in proportion
to their cell areas, which the flow takes from the units of each band (44%
in the upper band). In the synthesized design the middle row's lower edge
stands at 684 um on the die, which gives the upper band about 421 um and the
lower band about 528 um.

8.3 Data path
-------------

Data follows an S-shaped path. The window and the first FFT stages run west
to east under the north row. The path turns at the east end to ``u_fft_d32``
and runs back west through the flop delay stages to ``u_brev_ram``. It leaves
the upper band through the gap west of the middle row. In the lower band it
runs east through power, the accumulator, normalize, classify and windfit to
the result FIFO and the AHB slave at the east edge. ``u_acc_hi`` stands
beside the end of ``u_acc_lo`` that holds bit 31, so the carry runs east.

8.4 Pins
--------

The pin edges are the following.

+-------------+--------------------------------------------------------------------+
| edge        | pins                                                               |
+=============+====================================================================+
| west        | ``adc_i``, ``adc_q``, ``adc_valid``, ``clk_sample``,               |
|             | ``rst_sample_n``, in the upper band                                |
+-------------+--------------------------------------------------------------------+
| south       | ``mark_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, |
|             | east of ``u_bg_ram``                                               |
+-------------+--------------------------------------------------------------------+
| east        | ``ahb_*``, ``res_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``    |
+-------------+--------------------------------------------------------------------+

8.5 Layers and power grid
-------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps and
TopMetal1 straps, and the TopMetal1 straps are also the block's supply pins.
The Metal5 straps cross the macros' Metal4 supply pins. No shape is drawn on
TopMetal2, which belongs to the chip. Static IR drop is at most 2% on each
rail.

9 Clock tree
============

Each domain has its own tree, built to the targets below and measured over
every register and macro clock pin.

+--------------------------------------+--------------------+
| item                                 | target             |
+======================================+====================+
| insertion delay                      | at most 2.7 ns     |
+--------------------------------------+--------------------+
| skew                                 | at most 0.6 ns     |
+--------------------------------------+--------------------+
| early arrival at macro clock pins    | up to 0.3 ns       |
+--------------------------------------+--------------------+
| sinks per leaf                       | at most 6          |
+--------------------------------------+--------------------+

The kit's fanout limit of 8 also binds clock nets. Leaves carry at most six
sinks so that a leaf near the classifier or the register file can take two
flops of the functional change without a new buffer. The early macro clocks
stay within the skew budget.

10 Margins
==========

10.1 SRAM read path
-------------------

A macro read launches at the macro clock pin and is captured by a flop placed
at the output pin. The budget at the slow corner is derived below for the
256x32 two-port macro at 0.19 ns clock slew and 10 fF, and at the largest
clock-to-output value in its table.

+--------------------------------------------------+--------------+--------------+
| item (ns)                                        | typical      | table max    |
+==================================================+==============+==============+
| period                                           | 6.944        | 6.944        |
+--------------------------------------------------+--------------+--------------+
| setup uncertainty                                | -0.21        | -0.21        |
+--------------------------------------------------+--------------+--------------+
| clock to output, with 5% derate (5.34 or 5.57)   | -5.61        | -5.85        |
+--------------------------------------------------+--------------+--------------+
| scan flop setup                                  | -0.32        | -0.32        |
+--------------------------------------------------+--------------+--------------+
| 5% derate on 2.7 ns of clock, less common path   | -0.27        | -0.27        |
+--------------------------------------------------+--------------+--------------+
| left for the output wire                         | 0.53         | 0.29         |
+--------------------------------------------------+--------------+--------------+
| early macro clock                                | +0.30        | +0.30        |
+--------------------------------------------------+--------------+--------------+
| margin                                           | 0.83         | 0.59         |
+--------------------------------------------------+--------------+--------------+

Every capture flop is therefore placed at its macro pin.

10.2 SRAM input hold
--------------------

The macros need about 1.0 ns of input hold at the slow corner at realistic
slews (up to 1.25 ns), and 0.35 to 0.46 ns at the fast corner. The delay that
each input needs at the slow corner is derived below.

+--------------------------------------------------+----------------+
| item (ns)                                        | slow           |
+==================================================+================+
| macro hold                                       | 1.00 to 1.25   |
+--------------------------------------------------+----------------+
| hold uncertainty                                 | +0.05          |
+--------------------------------------------------+----------------+
| 5% derate on 2.7 ns of clock, less common path   | +0.27          |
+--------------------------------------------------+----------------+
| early macro clock                                | -0.30          |
+--------------------------------------------------+----------------+
| launch flop clock to output                      | -0.40          |
| (``sg13g2_sdfrbpq_1``)                           |                |
+--------------------------------------------------+----------------+
| wire                                             | -0.05          |
+--------------------------------------------------+----------------+
| delay to add                                     | 0.57 to 0.82   |
+--------------------------------------------------+----------------+

One ``sg13g2_dlygate4sd3_1`` (about 0.7 to 0.9 ns at the slow corner,
16.3 um2) on each of about 390 macro inputs covers this, about 6,400 um2,
which the cell area includes.

10.3 Classifier loop
--------------------

Two paths decide the classifier's timing, the run-state loop and the accept
term into the best-run clock gate. The estimates below use the kit's slow
Liberty at typical loads, and routed timing replaces them.

+----------------------------------------------+---------------+---------------+
| item (ns)                                    | run state     | accept        |
+==============================================+===============+===============+
| period less uncertainty and derate           | 6.46          | 6.46          |
+----------------------------------------------+---------------+---------------+
| launch flop clock to output                  | -0.47         | -0.47         |
+----------------------------------------------+---------------+---------------+
| restart mux and 32-bit moment add            | -2.9          |               |
+----------------------------------------------+---------------+---------------+
| hold mux                                     | -0.35         |               |
+----------------------------------------------+---------------+---------------+
| 24-bit compare and AND of three terms        |               | -2.3          |
+----------------------------------------------+---------------+---------------+
| wire                                         | -0.3          | -0.3          |
+----------------------------------------------+---------------+---------------+
| gate clock ahead of its leaf flops           |               | -0.5          |
+----------------------------------------------+---------------+---------------+
| capture setup (flop or gate enable)          | -0.32         | -0.45         |
+----------------------------------------------+---------------+---------------+
| margin                                       | 2.1           | 2.4           |
+----------------------------------------------+---------------+---------------+

The accept term drives one gate enable instead of 90 flop enables,
which is what makes it fit. In the RTL the functional change adds an 8-bit
compare in parallel with the width compare and one OR, about 0.3 ns. The ECO
builds the same function by clearing the minimum width that the width
compare reads while the peak byte is below the level, which puts the level
compare in series ahead of the width compare and keeps every register of
the loop. The margin that remains is given in Porirua-DPP Classifier Loop.

10.4 Accumulator split
----------------------

The operands of the 48-bit sum are spread along 1,163 um of macro edge,
``u_acc_lo`` (703 um), the 40 um channel and ``u_acc_hi`` (420 um). A single
48-bit add would run its carry across all of it in one cycle. The split
keeps each half along its own macro. The estimates below use the kit's slow
Liberty at typical loads, and routed timing replaces them.

+------------------------------------------+-------------+-------------+-------------+
| item (ns)                                | low half    | high half   | one 48-bit  |
|                                          |             |             | add         |
+==========================================+=============+=============+=============+
| period less uncertainty and derate       | 6.46        | 6.46        | 6.46        |
+------------------------------------------+-------------+-------------+-------------+
| capture flop clock to output             | -0.47       | -0.47       | -0.47       |
+------------------------------------------+-------------+-------------+-------------+
| wire along the macro edge                | -1.0        | -0.6        | -1.7        |
+------------------------------------------+-------------+-------------+-------------+
| add                                      | -2.6        | -1.8        | -3.0        |
+------------------------------------------+-------------+-------------+-------------+
| hold delay cell, macro setup and early   |             | -1.5        | -1.5        |
| macro clock                              |             |             |             |
+------------------------------------------+-------------+-------------+-------------+
| capture setup                            | -0.32       |             |             |
+------------------------------------------+-------------+-------------+-------------+
| margin                                   | 2.1         | 2.1         | -0.2        |
+------------------------------------------+-------------+-------------+-------------+

11 Timing plan
==============

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must reach within 5% of the period (0.35 ns on ``clk_sample``)
before routing starts. The critical paths are expected in this order:

1. SRAM read to capture flop (section 10.1).
2. The classifier accept term and its clock gate (section 10.3).
3. The accumulator halves (section 10.4).
4. The twiddle multipliers and their table outputs.

12 Functional change
====================

The block ships in two revisions. The base revision rejects every run
narrower than ``MIN_WIDTH`` as a hard target. The changed revision rejects a
narrow run only when its peak also reaches the hard-target level
``HT_LEVEL``, so weak narrow returns in calm air are kept. Clouds and the
choice of the strongest run are the same in both. The change is made as an
ECO on the routed base database (section 12.4).

12.1 Rule
---------

The changed revision forms the accept term of section 2.8 as::

    accept = ((width >= MIN_WIDTH) || (peak[15:8] < HT_LEVEL))
             && (peak <= CLOUD_LEVEL) && (sum > best_sum)

``HT_LEVEL`` is compared with the upper byte of the run's 16-bit peak of
z(n), so one step of the level is 256 counts of z. A narrow run whose peak
byte is equal to the level is rejected, and one whose peak byte is one below
it is kept. The table below gives the behaviour at the ends of the range.

+-------------------+-------------------------------------------------------------+
| ``HT_LEVEL``      | narrow runs                                                 |
+===================+=============================================================+
| 0 (reset value)   | all rejected, as in the base revision                       |
+-------------------+-------------------------------------------------------------+
| 1 to 254          | rejected when peak >= 256 x ``HT_LEVEL``                    |
+-------------------+-------------------------------------------------------------+
| 255               | rejected only when peak >= 0xFF00                           |
+-------------------+-------------------------------------------------------------+

The reset value of 0 gives the base rule, so software that never writes the
field sees the base behaviour in either revision.

12.2 Register field
-------------------

``HT_LEVEL`` is bits 15:8 of ``CLASSIFY``. In the changed revision the field
is read-write with a reset value of 0 and reads back the value written. In the
base revision it reads 0 and ignores writes. The ``ID`` value is the same in
both revisions, so software tells them apart by writing a nonzero level while
the block is stopped and reading it back. Revision C (section 12.5) has an
``ID`` code of its own.

``HT_LEVEL`` is a configuration setting like ``MIN_WIDTH`` and takes effect in
the same way. A write is carried to the sample domain with the whole
configuration word (section 6.2), taken from the shadows at the first bin of
each final frame and held for that spectrum (section 2.7). A level written in
mid-LOS therefore applies from the first final frame whose first bin reaches
the normalizer after ``STATUS.cfg_pending`` has cleared, and never to part of
a spectrum. Because a bin reaches the normalizer about L_ACC cycles after its
sample enters, a write made early in a final frame can still apply to that
frame.

12.3 Logic added
----------------

The field travels the path of ``MIN_WIDTH`` register by register, so every
stage is loaded by the same enable as its ``MIN_WIDTH`` neighbour. The table
below lists what the changed revision adds to the base.

+-----------------------------------------+---------+--------+------------------------------+
| item                                    | clock   | flops  | load, reset                  |
+=========================================+=========+========+==============================+
| ``u_registers.ht_level``                | fabric  | 8      | ``CLASSIFY`` write,          |
|                                         |         |        | ``rst_fabric_n``             |
+-----------------------------------------+---------+--------+------------------------------+
| ``u_config_transfer.hold[127:120]``     | fabric  | 8      | configuration send, none     |
+-----------------------------------------+---------+--------+------------------------------+
| ``u_config_transfer.cfg_word_out``      | sample  | 8      | configuration load, sample   |
| bits 127:120                            |         |        | link reset                   |
+-----------------------------------------+---------+--------+------------------------------+
| ``u_normalize.pending_ht_level``        | sample  | 8      | first bin of a final frame,  |
|                                         |         |        | none                         |
+-----------------------------------------+---------+--------+------------------------------+
| ``u_normalize.norm_ht_level``           | sample  | 8      | first normalized bin, none   |
+-----------------------------------------+---------+--------+------------------------------+
| ``u_classify.ht_level``                 | sample  | 8      | first bin in the classifier, |
|                                         |         |        | none                         |
+-----------------------------------------+---------+--------+------------------------------+

The field takes the top byte of the configuration word, so that no base bit
of the hold and shadow registers changes its index. Beside the 48 flops the
change needs an 8-bit compare of the peak byte with the level, one OR in the
accept term (``dpp_classify_accept``) and the read path of ``CLASSIFY``
bits 15:8, about 40 gates. The first three stages sit behind the clock gates
of their ``MIN_WIDTH`` neighbours and join those gates' leaves. The last three
are loaded by an enable, and each of their bits takes a multiplexer.

12.4 ECO on the base layout
---------------------------

The change is a patch applied by the build to a copy of the base RTL, with
its own sign-off variant ``eco``. The ECO starts from the routed base
database and is limited as follows.

* At most 300 standard cells added, moved or resized, repair included.
* SRAM placement, power grid, clock tree, pins and outline unchanged.
* New flops only on existing clock leaves, with at most 8 sinks on each leaf
  afterwards, and stitched into an existing scan chain of their own clock.
* Spare cells are used where they lie near the logic they serve.

The base layout provides for it in the ways listed below.

+--------------------------------+----------------------------------------------------------+
| provision                      | base layout                                              |
+================================+==========================================================+
| register field                 | ``CLASSIFY`` bits 15:8 reserved, reading 0               |
+--------------------------------+----------------------------------------------------------+
| spare flops                    | 12 scan flops with reset near the classifier on          |
|                                | ``clk_sample`` leaves and 8 near the register file on    |
|                                | ``clk_fabric`` leaves, all inputs tied low, on no chain  |
+--------------------------------+----------------------------------------------------------+
| spare gates                    | 24 near the classifier and 16 near the register file     |
|                                | (NAND2, NOR2, INV, AND2, OR2, XNOR2, A21OI, O21AI)       |
+--------------------------------+----------------------------------------------------------+
| placement density              | the classifier's square of 240 um thinned below the      |
|                                | core's average                                           |
+--------------------------------+----------------------------------------------------------+
| clock leaves                   | at most six sinks on every leaf of the tree builder      |
+--------------------------------+----------------------------------------------------------+
| scan                           | 7 chains on ``clk_sample`` and 1 on ``clk_fabric``       |
+--------------------------------+----------------------------------------------------------+

The build plans the change on the routed base from the netlist and places,
and the plan of run R33 is summarized below. The eight classifier copies take
the spare flops nearest the classifier, which sit on ungated leaves and take
an enable multiplexer. The other 40 flops are new. The register, hold and
shadow bits join the leaves of their stage's clock gate, with 4 + 4 sinks on
the two ``CLASSIFY`` gate leaves and at most 8 on the others, and the
normalizer copies join the nearest ``clk_sample`` leaves with room. Each new
flop enters the shortest chain of its clock within reach, ahead of the
nearest scan flop of that chain: 16 flops join chain 7 on ``clk_fabric``,
and 32 are spread over the seven chains on ``clk_sample``, three to five
each. The added logic is synthesized on its own for a short delay
and placed beside what it connects, taking a spare gate of the same kind
where one lies within 60 um.

+--------------------------------+---------------------------------------------+
| item                           | plan on the base of run R33                 |
+================================+=============================================+
| flops                          | 40 new, 8 spare                             |
+--------------------------------+---------------------------------------------+
| gates of the added logic       | 114 new, 1 spare                            |
+--------------------------------+---------------------------------------------+
| clock leaves that take flops   | 17, none above 8 sinks afterwards           |
+--------------------------------+---------------------------------------------+
| chain lengths afterwards       | chains 0 to 5: 994, 6: 993, 7: 568          |
+--------------------------------+---------------------------------------------+

12.5 Revision C
---------------

Revision C is the changed revision with two corrections made in metal and
vias only. Every cell, fill and spares included, keeps its master and its
place, and the change uses spare cells that the base placed. The table
below lists the corrections.

+--------------------------------+----------------------------------------------------------+
| correction                     | revision C                                               |
+================================+==========================================================+
| ``ID`` bits 7:0                | revision code 0x03, so ``ID`` reads 0x4450_0803 at       |
|                                | N = 256 (Porirua-DPP Interface, section 3)               |
+--------------------------------+----------------------------------------------------------+
| ``u_bg_ram`` in scan shift     | memory enable held low while ``scan_en`` is 1, so the    |
|                                | SRAM is neither read nor written during shift            |
+--------------------------------+----------------------------------------------------------+

The build can also move a spare flop of the change to another scan link
(``METAL_RELINK``). The changed revision's links on the base of run R33 cost
no setup, so none moves.

In shift, the write data of ``u_bg_ram`` come from ``clk_fabric`` registers
and its clock is ``clk_sample``. With both clocks in phase, the data change
inside the SRAM's hold window, and the SRAM model's timing checks, which
apply only while the memory enable is high, mark the stored words unknown.
The gate ends this, so the timed shift of revision C runs with both clocks
in phase. In functional mode ``scan_en`` is 0 and the enable is that of the
changed revision. ``scan_en`` reaches the SRAM through the scan enable's
buffer tree and must therefore settle before the next ``clk_sample`` edge
that follows a change (Porirua-DPP Integration Notes, section 6).

The RTL of revision C is a second patch applied after the first. The build
plans the edits on the routed changed revision: it compares the routed
netlist with the synthesized RTL of revision C on random input batches,
finds the pins whose function differs, and builds each new function from
free spare cells and existing nets. A patch may also go ahead of an
inverter or buffer that alone drives the pin, and the one with the least
extra wire is taken. Every patch is proven equal to the new function by an
SMT solver before it is taken. The plan of the change is given below.

+--------------------------------+-------------------------------------------------------------+
| pin                            | new function and spares                                     |
+================================+=============================================================+
| ``ahb_hrdata[1]`` register, D  | old D OR (ID decode AND register read), one AND2 and one    |
|                                | OR2 of the register file, within 59 um                      |
+--------------------------------+-------------------------------------------------------------+
| ``u_bg_ram`` memory enable     | old enable AND an inverted ``scan_en`` net, one AND2 of the |
|                                | register file ahead of the enable's buffer, 226 um from the |
|                                | enable's driver, so the buffer still drives the SRAM pin    |
+--------------------------------+-------------------------------------------------------------+

A moved link must keep the chains of a clock within one flop of each other
in length, and must start at a register with setup slack.

13 Verification figures
=======================

The reference model is bit-exact to this specification, and the testbench is
written from it. The workload run plays several
LOS changes and a revolution end with ``clk_sample`` at 6.944 ns, gives the
activity for power, and prints the figures below.

+----------------------------------+--------------------------------------------------+----------------+
| figure                           | meaning                                          | limit          |
+==================================+==================================================+================+
| ``FIGURE fft_points N``          | ``FFT_POINTS``                                   |                |
+----------------------------------+--------------------------------------------------+----------------+
| ``FIGURE spectrum_cycles N``     | longest interval between the first bins of two   | at most N      |
|                                  | consecutive spectra at the accumulator, from     |                |
|                                  | ``SPECTRUM_MAX``                                 |                |
+----------------------------------+--------------------------------------------------+----------------+
| ``FIGURE lost_frames N``         | frames of the reported LOS, frame 0 included,    | 0              |
|                                  | that never reached the accumulator               |                |
+----------------------------------+--------------------------------------------------+----------------+

The other runs are listed in the following table with what their cases hold.

+------------------+--------------------------------------------------------------------------+
| run              | content                                                                  |
+==================+==========================================================================+
| background       | a LOS in background mode and its refresh, LOS begun during the refresh   |
|                  | and skipped, normal LOS on the refreshed table, and a restart during the |
|                  | refresh                                                                  |
+------------------+--------------------------------------------------------------------------+
| ahb              | register reset values, patterns and reserved addresses, transfer sizes,  |
|                  | pipelining and tables, a record held on the stream, the mark error       |
|                  | interrupt, and marks while ``clk_fabric`` is stopped                     |
+------------------+--------------------------------------------------------------------------+
| stall            | ``res_ready`` held low until the result FIFO overflows, then the kept    |
|                  | records in order                                                         |
+------------------+--------------------------------------------------------------------------+
| reset_sample,    | the reset at its minimum length, swept across table writes, a record and |
| reset_fabric,    | an event while running, then the case. reset_sample also asserts the     |
| reset_both       | sample reset 0.3 ns after successive edges around a window table write   |
|                  | and around a refresh's write of entry 128, and reads both tables back in |
|                  | full after each reset                                                    |
+------------------+--------------------------------------------------------------------------+
| bins             | tones at the first and last bins and around zero Doppler, a return       |
|                  | straddling zero Doppler, and the full-scale corners of the FFT           |
+------------------+--------------------------------------------------------------------------+
| marks            | marks in the first and last cycle of a frame, two marks in one frame,    |
|                  | one-frame LOS back to back, LOS ended by a frame limit of 3, and a limit |
|                  | lowered below the count of the LOS in progress (6 to 3 in frame 4, and   |
|                  | 12 to 4 in frame 8, then raised to 7 in frame 22)                        |
+------------------+--------------------------------------------------------------------------+
| revolutions      | revolutions of one, two and three LOS, one-LOS revolutions while a solve |
|                  | runs, and a stop during a solve                                          |
+------------------+--------------------------------------------------------------------------+
| classify         | run ends at bins N-2 and N-1, a run from bin 0, two runs over two        |
|                  | frames, narrow runs, clouds, a run that passes the cloud level after its |
|                  | first bin, and two LOS (frames 12 and 15) whose strongest run is still   |
|                  | open at bin N-1 of the final frame while the next frame is not final     |
+------------------+--------------------------------------------------------------------------+

``make sram-hold`` runs every run again with a checker bound into both
single-port SRAM wrappers (``tests/sram_hold``). After each clock edge the
enable must not change within 0.907 ns, and after an edge with the enable
high the address within 1.380 ns and the write enable within 0.939 ns, the
largest hold times of the kit's slow-corner models of both macros. In a
zero-delay simulation this finds every change that does not come from a
clock edge, such as an asynchronous clear. The hold of paths from clock
edges is left to the timing sign-off.

14 Speed grade at 160 MHz
=========================

Revision D serves a second part whose ADC runs at 160 MSPS. It has the
function of revision C and is built again on every layer with ``clk_sample``
at 6.25 ns. Every other target is that of the 144 MHz part: ``clk_fabric``
at 10 ns, scan shift at 40 ns, the uncertainties, the 5% OCV, the corners,
the port budgets in ns, insertion delay and skew, static IR drop, the layers,
the cell ceiling and the outline goal. Revision D keeps the die, the core,
the macro rows and the pin positions of the base revision, so the chip takes
either part in the same place. The differences from revision C are listed
below.

+--------------------------------+----------------------------------------------------------+
| item                           | revision D                                               |
+================================+==========================================================+
| ``clk_sample``                 | 6.25 ns (160 MHz), crossing bound 6.25 ns                |
+--------------------------------+----------------------------------------------------------+
| ``ID`` bits 7:0                | revision code 0x04, so ``ID`` reads 0x4450_0804 at       |
|                                | N = 256 (Porirua-DPP Interface, section 3)               |
+--------------------------------+----------------------------------------------------------+
| ``u_win_ram`` in scan shift    | memory enable held low while ``scan_en`` is 1, as that   |
|                                | of ``u_bg_ram``                                          |
+--------------------------------+----------------------------------------------------------+
| ``scan_en`` in shift           | timed as an input from the tester (section 14.2)         |
+--------------------------------+----------------------------------------------------------+
| spare cells                    | groups over the whole standard-cell area (section 14.4)  |
+--------------------------------+----------------------------------------------------------+
| layout                         | built again from the RTL, not changed from another       |
|                                | revision's database                                      |
+--------------------------------+----------------------------------------------------------+

14.1 Bin width and velocity scale
---------------------------------

The bin width is the sample rate over N, 625 kHz at N = 256 (562.5 kHz in
the 144 MHz part). At 1.55 um one bin is 48.4375 cm/s. The velocity formula
of section 2.9 is unchanged, and ``VEL_SCALE`` absorbs the bin width: for a
velocity unit of 1 cm/s it is 256 times the bin in cm/s, 12,400 in revision
D and 11,160 in the 144 MHz part. The function of every unit, the latencies
and the record formats are those of revision C, so the reference model and
the testbench serve both parts.

Only the two gated SRAMs of section 14.2 differ in the RTL. Every output
still goes straight into a capture flop at its macro, and no register
stage was added, because one would change the latencies that the reference
model fixes.

14.2 Scan enable and the SRAMs in shift
---------------------------------------

The memory enables of ``u_win_ram`` and ``u_bg_ram`` are held low while
``scan_en`` is 1. Both SRAMs take their write data from ``clk_fabric``
registers, which shift in their hold window when the clocks shift in phase,
and the gate keeps both memories idle for the whole shift. With both gated,
the tester runs both clocks in phase.

In the shift mode of revision D, ``scan_en`` is timed as an input from the
tester rather than held at 1, and ``test_mode`` stays held at 1. The shift
constraints time both clocks together, because the tester drives them in
phase from one source, so the paths between the domains are checked for
setup and hold at 40 ns. The budget of ``scan_en`` is given below. It
counts from the mean clock arrival at the registers, as every port budget
does, and holds against both clocks.

+----------------------+----------------+----------------+------------------------------------------+
| port                 | input, min     | input, max     | reaches                                  |
+======================+================+================+==========================================+
| ``scan_en``          | 0 ns           | 10 ns          | every scan-enable pin, every clock-gate  |
|                      |                |                | test enable, the enables of ``u_win_ram``|
|                      |                |                | and ``u_bg_ram``, and the scan-out gates |
+----------------------+----------------+----------------+------------------------------------------+

The layout stages see only the earliest change of ``scan_en`` and keep hold
between the clocks, so that hold repair covers the ``scan_en`` tree and the
in-phase paths between the domains. In functional mode ``scan_en`` is 0.

14.3 SRAM read path at 6.25 ns
------------------------------

The budget of section 10.1, derived again at 6.25 ns, leaves nothing for the
output wire, as the table below shows for the 256x32 two-port macro.

+--------------------------------------------------+--------------+--------------+
| item (ns)                                        | typical      | table max    |
+==================================================+==============+==============+
| period                                           | 6.25         | 6.25         |
+--------------------------------------------------+--------------+--------------+
| setup uncertainty                                | -0.21        | -0.21        |
+--------------------------------------------------+--------------+--------------+
| clock to output, with 5% derate (5.34 or 5.57)   | -5.61        | -5.85        |
+--------------------------------------------------+--------------+--------------+
| scan flop setup                                  | -0.32        | -0.32        |
+--------------------------------------------------+--------------+--------------+
| 5% derate on 2.7 ns of clock, less common path   | -0.27        | -0.27        |
+--------------------------------------------------+--------------+--------------+
| left for the output wire                         | -0.16        | -0.40        |
+--------------------------------------------------+--------------+--------------+

The read closes through three terms that the table takes at their worst.
The macro clock pins are driven by leaf buffers with a slew well under the
table's 0.19 ns, which shortens the clock-to-output time. The clock derate
applies only below the point where the launch and capture clocks part, and
the common path returns the rest. The tree gives the macro clock pins an
earlier arrival than the capture flops, within the 0.6 ns skew limit.
Every output net therefore stays unbuffered and short, from the macro pin
straight to its capture flop, and the read of each macro is reported at
sign-off (Porirua-DPP run record R13).

14.4 Spare cells
----------------

Revision D places spare groups over the whole standard-cell area, so that a
later metal-only change can reach any cell. A group holds one spare flop
(``sg13g2_sdfrbpq_1``) and one of each spare gate type that the change scripts use
(``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_and2_1``,
``sg13g2_or2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1`` and
``sg13g2_o21ai_1``), with every input tied low through tie cells of its own
group, each tie driving at most eight inputs. A spare flop takes the clock of
the nearest register that the clock port drives directly, and joins the leaf
of that register's tree.

The rules are given below.

+--------------------------------------------+----------------------------------------------+
| rule                                       | value                                        |
+============================================+==============================================+
| distance from every placed standard cell   | at most 200 um, Manhattan, centre to centre  |
| to a free spare flop and to a free spare   |                                              |
| of each gate type                          |                                              |
+--------------------------------------------+----------------------------------------------+
| spare cells, ties included, against all    | at most 2%                                   |
| standard cells other than fill             |                                              |
+--------------------------------------------+----------------------------------------------+

The groups stand on free row points sampled every 10 um along the rows and
every third row, the end rows and row ends included. Each group in turn
takes the point whose Manhattan reach of 170 um covers the most points not
yet covered, the lowest and then the most western point among equals,
until every point is covered, and a group whose points the others cover is
then dropped. This greedy cover gives the same groups on every host and for
any order of the points. Revision D keeps the 84 group places of its
released layout, recovered from that layout, because the plan of release
1.2 broke ties by the order of a sort that differs between hosts
(Porirua-DPP run record R15). The 30 um left to the 200 um limit covers the
sample step, a group's own spread and the moves of legal placement.
``scripts/check_spares.py`` measures both rules on the final layout.

15 Low-power part at 144 MHz
============================

Revision E serves the 144 MHz part with less power. It has the function of
revision D, and so of revision C, and is built again on every layer with
``clk_sample`` at 6.944 ns. Every target is that of the 144 MHz part, and
the power on the workload run at the typical corner is at most 62.8 mW, 85%
of revision C's 73.91 mW. Revision E keeps the die, the core, the macro rows
and the pin positions of the base revision. The function stays cycle- and
bit-exact to the reference model, and the testbench and its workload are
those of the other revisions. The differences from revision D are listed
below.

+--------------------------------+----------------------------------------------------------+
| item                           | revision E                                               |
+================================+==========================================================+
| ``clk_sample``                 | 6.944 ns (144 MHz), crossing bound 6.944 ns              |
+--------------------------------+----------------------------------------------------------+
| ``ID`` bits 7:0                | revision code 0x05, so ``ID`` reads 0x4450_0805 at       |
|                                | N = 256 (Porirua-DPP Interface, section 3)               |
+--------------------------------+----------------------------------------------------------+
| FFT delays of 16 to 2 words    | circular buffers of gated rows (section 15.2)            |
+--------------------------------+----------------------------------------------------------+
| clock gates                    | 30 row gates, 9 pipeline gates and 8 unit gates added    |
|                                | (sections 15.2 to 15.4)                                  |
+--------------------------------+----------------------------------------------------------+
| operand isolation              | normalizer, classifier and wind-fit datapaths load only  |
|                                | while their gate is open (section 15.5)                  |
+--------------------------------+----------------------------------------------------------+
| spare cells                    | groups over the whole standard-cell area, planned on the |
|                                | revision's own rows (section 14.4)                       |
+--------------------------------+----------------------------------------------------------+

The scan enable, the SRAMs in shift and the spare rules are those of
revision D (sections 14.2 and 14.4). Every new gate is a ``dpp_clock_gate``
on ``clk_sample`` with ``scan_en`` on its test enable, so every gate is open
in scan shift, and no gate stands on ``clk_fabric``. The eight SRAM macros,
the synchronizers, the Gray pointers and the spare flops stay on the free
clocks.

15.1 Where the power goes
-------------------------

The changes aim at the rows of the breakdown of revision C's released
layout (Porirua-DPP run record R16). Of its 73.91 mW, the registers clocked
straight from ``clk_sample`` and their tree take 48.83 mW, the macros
15.55 mW and the other logic 7.66 mW. The registers behind the 32 gates of
revision C take 0.21 mW. The FFT's short delays take 9.41 mW with their
share of the tree, the solver 4.59 mW, the normalizer 4.73 mW, the
classifier 3.16 mW, the LOS fit 1.75 mW and the frame control 1.60 mW.
The workload run lasts 21,305 ``clk_sample`` cycles. The sample side is
stopped in the first 9,642 while the tables are loaded over AHB, and the
run shadow is high in 11,643. A register clocked in every cycle costs 8 to
10 uW with its share of the tree at this workload.

15.2 Short FFT delays
---------------------

The FFT feedback delays of 16, 8, 4 and 2 words are circular buffers of
flop rows instead of shift registers. A delay of D words has D rows of 32
bits (re in bits 31:16, im in bits 15:0), a one-hot pointer of D flops and
one clock gate per row. In every cycle the row under the pointer is read,
and the input word is written into the same row at the next rising edge, so
each row is clocked in one cycle of D and holds its word for exactly D
cycles. The delay of one word stays a single register written in every
cycle. The parts of a delay of D words are listed below.

+------------------+-----------------------------+---------------------------------------------------+
| part             | cells                       | function                                          |
+==================+=============================+===================================================+
| rows             | D x 32 flops, no reset      | row r is written when pointer bit r is 1          |
+------------------+-----------------------------+---------------------------------------------------+
| pointer          | D flops, one-hot            | reset to row 0 by the FFT's reset, moves on by    |
|                  |                             | one row at every edge of the FFT clock            |
+------------------+-----------------------------+---------------------------------------------------+
| row gates        | D ``dpp_clock_gate``        | enable is pointer bit r, straight from its flop   |
+------------------+-----------------------------+---------------------------------------------------+
| read select      | 32 AND-OR trees of D inputs | the row under the pointer, in front of the        |
|                  |                             | butterfly adders, with no register                |
+------------------+-----------------------------+---------------------------------------------------+

From the D-th edge of the FFT clock after the reset is released, the output
is the input of D edges before, exactly as from a shift register of D
words. A buffer gives the same delay from any pointer position, so it needs
no realignment when the FFT clock stops while the sample side is stopped
(section 15.3). The words held across a reset or a stop belong to no frame.
The first element of a frame reaches the 16-word delay 230 cycles after
``in_first`` at N = 256 (101 at N = 128), and the FFT output is not valid
until its pipeline has filled with that frame. The pointer flops are scan
flops, and a reset puts the pointer back on row 0 after a scan test.

Each row gate is enabled in one cycle of D while the FFT clock runs. The
flops clocked per cycle and the saving predicted from a gate-level
simulation of each delay alone, with random data at the typical corner and
without the clock tree, are given below.

+-----------+----------------------+---------------+-----------------+-----------------+----------+
| delay     | flops clocked per    | gates clocked | shift register  | rows            | saving   |
| (words)   | cycle, before, after | per cycle     | (mW)            | (mW)            | (mW)     |
+===========+======================+===============+=================+=================+==========+
| 16        | 512, 48              | 16            | 5.61            | 1.04            | 4.57     |
+-----------+----------------------+---------------+-----------------+-----------------+----------+
| 8         | 256, 40              | 8             | 2.81            | 0.73            | 2.08     |
+-----------+----------------------+---------------+-----------------+-----------------+----------+
| 4         | 128, 36              | 4             | 1.40            | 0.58            | 0.82     |
+-----------+----------------------+---------------+-----------------+-----------------+----------+
| 2         | 64, 34               | 2             | 0.70            | 0.50            | 0.20     |
+-----------+----------------------+---------------+-----------------+-----------------+----------+
| total     | 960, 158             | 30            | 10.52           | 2.85            | 7.67     |
+-----------+----------------------+---------------+-----------------+-----------------+----------+

The read select adds three gate levels and the pointer's buffers, about
1 ns at the slow corner, to the loop from a row through the butterfly
adders and the feedback select back into the rows.

15.3 Sample pipeline clock gates
--------------------------------

While the run shadow is low, the front of the sample pipeline has no work
and its clock is stopped. The port registers, the window, the FFT, bitrev,
power and the accumulator each have a gate in ``dpp`` at the root of the
unit's clock. Three small groups on the sample side of the fabric are gated
by the condition on which they load. Every enable is an OR of sample-domain
registers. ``run_last`` is the run shadow delayed by one cycle, ``cfg_load``
the cycle in which the configuration shadows load, and ``tbl_busy`` is high
from ``tbl_req`` to ``tbl_done`` of a table access. The gates are listed
below with their open cycles on the workload run.

+--------------------------------------------+-------+------------------------------------+-------------+
| gate                                       | flops | enable                             | open cycles |
+============================================+=======+====================================+=============+
| ``u_port_gate``                            | 39    | ``run`` or ``cfg_load``            | 11,649      |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_window_gate``                          | 220   | ``run``, ``run_last``, ``clear``,  | 13,715      |
|                                            |       | ``tbl_busy`` or the edge reset     |             |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_fft_gate``                             | 2,303 | ``run``, ``run_last`` or ``clear`` | 11,658      |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_bitrev_gate``                          | 89    | ``run``, ``run_last`` or ``clear`` | 11,658      |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_power_gate``                           | 100   | ``run``, ``run_last`` or ``clear`` | 11,658      |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_accum_gate``                           | 333   | ``run``, ``run_last``, ``clear``,  | 11,659      |
|                                            |       | ``refresh_busy`` or the edge reset |             |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_fabric.u_event_transfer.u_count_gate`` | 33    | a send or any event                | 0           |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_fabric.u_result_fifo.u_pointer_gate``  | 10    | a record written                   | 19          |
+--------------------------------------------+-------+------------------------------------+-------------+
| ``u_fabric.u_status_transfer.u_hold_gate`` | 16    | link up and no stop reported       | 11,647      |
+--------------------------------------------+-------+------------------------------------+-------------+

When the run shadow falls in cycle t, the FFT returns to idle on ``run`` at
the edge that ends t, which ``run_last`` opens, and the other units act on
``clear`` at the edge that ends t + 1. ``clear`` is held in reset, so the
gates are open through a reset of either domain. The window and
accumulator gates also stay open while the edge reset of section 6.3 is
asserted, which ends two edges after the release. The run shadow rises only
at an edge at which the shadows load, so the port registers hold the port
cycle before the first cycle with run high. A background refresh reads the
sums through the accumulator's capture registers and runs on after a stop,
so the accumulator stays clocked while ``refresh_busy`` is 1. A window table
access while stopped is clocked through ``tbl_busy``. Frames follow each
other without a gap while run is 1, and after the last frame the pipeline
runs on samples with ``adc_valid`` low, so these gates never close while run
is 1. Data registers without a reset keep their last values while stopped.
No output depends on them, because the FFT output is not valid until frame 0
has filled its pipeline (section 15.2), the first read of the bitrev buffer
after a start is discarded (section 2.4), and the first LOS after a start
overwrites the sums (section 2.6).

15.4 Unit clock gates
---------------------

The post-processing units stop their clock while they have no bin, LOS or
solve to work on. The flops behind a gate keep their own enables, and every
load falls in a cycle in which the gate's enable is high. Each enable is a
flop with an asynchronous reset, or an OR of a few, so it is known from
reset on. Three flops are added for this: ``busy`` in the LOS fit (step not
0), ``frame_closing`` in the frame control (the last cycle of a frame) and
``background_load`` in the normalizer (the cycle after a read of
``u_bg_ram``). The gates are listed below with their open cycles on the
workload run.

+----------------------------------------+-------+----------------------------------------------+-------------+
| gate                                   | flops | enable                                       | open cycles |
+========================================+=======+==============================================+=============+
| ``u_windfit.u_solver.u_solver_gate``   | 467   | a solve pending or running, a refresh        | 600         |
|                                        |       | division requested, the divider busy or done |             |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_windfit.u_solver.u_multiply_gate`` | 126   | solver in its product state                  | 156         |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_windfit.u_los.u_los_gate``         | 274   | ``cls_done``, LOS steps 1 to 34, the CORDIC  | 595         |
|                                        |       | busy                                         |             |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_classify.u_pipeline_gate``         | 418   | ``norm_valid`` or a bin in stage A or B      | 4,378       |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_normalize.u_pipeline_gate``        | 419   | the first bin of a frame, a selected frame,  | 4,431       |
|                                        |       | or its four stages and ``norm_valid``        |             |
|                                        |       | draining                                     |             |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_normalize.u_background_gate``      | 48    | ``background_load``                          | 4,352       |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_normalize.u_refresh_gate``         | 80    | ``refresh_busy``                             | 0           |
+----------------------------------------+-------+----------------------------------------------+-------------+
| ``u_frame.u_frame_gate``               | 179   | ``frame_closing``, a mark at the ports, or   | 70          |
|                                        |       | ``run`` high before the stream starts        |             |
+----------------------------------------+-------+----------------------------------------------+-------------+

The solver gate holds the sequence, the copies of the count and gains, the
variances, slopes and components, and the shared divider, whose refresh
division also opens it. The sum ring of the solver and the best-run
registers of the classifier keep their own gates. ``solve_pending`` wakes
the solver from the revolution-end LOS record until the last sum is copied,
and clears while run is low. The normalizer's refresh sequence and the
frame control's sample counter and LOS state, which act in every cycle of
a stream, stay on the free clock.

15.5 Operand isolation
----------------------

The input registers of the normalizer's product (``read_sum`` and
``capture_sum``), its reduction and shift stages, the classifier's stage A
and B registers and moment multiplier, and the two wind-fit multipliers
load only while their gate is open and hold their last value in between,
so the logic behind them does not follow the sums of frames that are not
final. No valid result changes in value or in timing. On the workload run
the bit toggles of the normalizer's pipeline registers fall from 367,912
to 147,430, and those of the classifier's stage A value and moment product
from 75,696 to 47,368.

15.6 Gate checks
----------------

Every module with a new gate asserts in simulation that no flop behind the
gate would load while it is closed, and that valid data, a table access, a
refresh read and a start each find their gate open. A failed assertion
fails the testbench run. A gate that is open when it need not be changes no
output, so the testbench cannot see it. The gate-activity test
(``tests/gate_activity``) therefore follows every gate of this section on
the workload and other runs, compares its enable in each cycle with the
activity given above, and compares its open cycles with the counts that the
reference model's schedule gives. It starts at the fourth edge of the first
sample reset, once the flops that take the reset on edges are known.

15.7 Predicted saving
---------------------

The saving of each change on the workload run is given below. The
predictions come from unit simulations and from the breakdown of revision C
at about 4 uW a flop for the clock pin and its share of the tree. The
measured figures are those of the routed trial layouts, each adding one
change to the one before (Porirua-DPP run record R17). The final layout
takes 47.03 mW, against revision C's 73.91 mW and the goal of 62.8 mW
(run record R18).

+------------------------------------+------------------+------------------+
| change                             | predicted (mW)   | measured (mW)    |
+====================================+==================+==================+
| short FFT delays (15.2)            | 7.7 to 8.5       | 5.15             |
+------------------------------------+------------------+------------------+
| sample pipeline gates (15.3)       | 5.7              | 7.32             |
+------------------------------------+------------------+------------------+
| unit gates (15.4) and operand      | 9.4 to 9.6       | 14.68            |
| isolation (15.5)                   |                  |                  |
+------------------------------------+------------------+------------------+

16 Compact part at 144 MHz
==========================

Revision F serves the 144 MHz part in the smaller outline that the chip's
floorplan allows. It has the RTL and the function of revision E, with its
gated rows, pipeline and unit gates and operand isolation, and only the
``ID`` revision code changes. It is built again on every layer in a die of
exactly 1.6:1 whose area is at most 2,504,000 um2, 80% of the 144 MHz
part's outline goal. Every other target is revision E's, power included,
and the pins keep the base's edges and their order along each edge. The
differences from revision E are listed below.

+--------------------------------+----------------------------------------------------------+
| item                           | revision F                                               |
+================================+==========================================================+
| ``ID`` bits 7:0                | revision code 0x06, so ``ID`` reads 0x4450_0806 at N =   |
|                                | 256 (Porirua-DPP Interface, section 3)                   |
+--------------------------------+----------------------------------------------------------+
| die                            | 1,995.84 x 1,247.40 um, 2,489,611 um2 (section 16.1)     |
+--------------------------------+----------------------------------------------------------+
| core                           | 1,935.36 x 1,209.60 um, margins as in the base           |
+--------------------------------+----------------------------------------------------------+
| macro rows                     | the base's rows and orientations, the middle row moved   |
|                                | west by a passage at its east end and lowered by five    |
|                                | rows (section 16.2)                                      |
+--------------------------------+----------------------------------------------------------+
| pins                           | the base's edges and order, spaced within the new edges  |
|                                | (section 16.4)                                           |
+--------------------------------+----------------------------------------------------------+
| placement density target       | 0.65 (base 0.60)                                         |
+--------------------------------+----------------------------------------------------------+
| clock tree spread bound        | 0.25 ns (base 0.35 ns, section 16.5)                     |
+--------------------------------+----------------------------------------------------------+
| global route                   | detailed routing starts only when the global route ends  |
|                                | at most one track over the router's adjusted capacity in |
|                                | revisions F and G, and with none over in revision H;     |
|                                | otherwise the flow stops (section 16.6)                  |
+--------------------------------+----------------------------------------------------------+

The grid, the scan chains, the spare rules and the clock gates are those of
revision E, laid out anew in the outline.

16.1 Outline
------------

A die of exactly 1.6:1 whose corner and margins lie on the placement grid
is a whole number of steps of 63 sites by 5 rows, 30.24 x 18.90 um. The
largest such die within 2,504,000 um2 has 66 steps, and the core keeps one
step of margin on every side, as in the base. The following table gives the
derivation, which the flow repeats on every run from the synthesized
netlist and fails above 70% utilization.

+------------------------------------------+--------------------------------------+
| quantity                                 | value                                |
+==========================================+======================================+
| die of 66 steps                          | 1,995.84 x 1,247.40 um, 2,489,611    |
|                                          | um2 (99.4% of the goal)              |
+------------------------------------------+--------------------------------------+
| die of 67 steps                          | 2,026.08 x 1,266.30 um, 2,565,625    |
|                                          | um2, over the goal                   |
+------------------------------------------+--------------------------------------+
| core of 64 steps                         | 1,935.36 x 1,209.60 um, 2,341,011    |
|                                          | um2                                  |
+------------------------------------------+--------------------------------------+
| margins, east and west, north and south  | 30.24 um, 18.90 um                   |
+------------------------------------------+--------------------------------------+
| standard cells, scan flops included,     | 921,875 um2                          |
| before clock tree and repair             |                                      |
+------------------------------------------+--------------------------------------+
| macros                                   | 637,831 um2                          |
+------------------------------------------+--------------------------------------+
| utilization                              | 66.6% (base 52.1%)                   |
+------------------------------------------+--------------------------------------+

Revision E's layout shows where the area grows after synthesis. Its final
layout holds 1,028,070 um2 of standard cells, 11% more than synthesis
gave, for the clock trees, repair and hold buffers, 917 delay cells and the
spare groups. Section 10.2 budgets about 390 delay cells, which the base
kept (344). Revisions D to F also repair hold between the clocks for the
in-phase scan shift (section 14.2), and end with 749, 917 and 877. In
revision F the standard cells fill 57% of the free row area after
placement and 61% in the final layout, against 45% in revision E (Porirua-DPP
run records R21 and R22).

16.2 Macro rows
---------------

The rows, orientations and the order within each row are the base's. Their
places are given below, as lower-left corners on the die.

+----------------------+--------------+--------------------------------------+------------+
| row                  | orientation  | macros, west to east, x (um)         | y (um)     |
+======================+==============+======================================+============+
| north, at the core's | R0           | ``u_win_ram`` 30.24, ``u_fft_d128``  | 1,107.54   |
| top edge             |              | 307.20, ``u_fft_d64`` 1,050.24       | and        |
|                      |              |                                      | 1,088.64   |
+----------------------+--------------+--------------------------------------+------------+
| middle               | MX           | ``u_brev_ram`` 396.00, ``u_fft_d32`` | 578.34     |
|                      |              | 1,159.20                             |            |
+----------------------+--------------+--------------------------------------+------------+
| south, at the core's | MX           | ``u_acc_lo`` 30.24, ``u_acc_hi``     | 18.90      |
| bottom edge          |              | 773.28, ``u_bg_ram`` 1,233.60        |            |
+----------------------+--------------+--------------------------------------+------------+

The north and south rows keep the base's places from the core's west edge
and end 202 um and 125 um short of the east edge. The middle row no longer
stands flush with the east edge. In the base, the nets that cross the
middle row east of the gap pass through its 40 um channel and the die
margin beside ``u_fft_d32``, and in revision E both overflowed the global
router's capacity. Revision F opens a passage of 103.6 um at the row's east
end and widens the channel to 60.4 um. Both are kept free of cells by soft
blockages, like every channel. The macros' west edges stand on the global
router's 7.2 um grid, because a gcell cut by a macro edge keeps only part of
its tracks, and one such column along ``u_fft_d32`` overflowed. The gap at
the row's west end, through which the data leaves the upper band, is
365.8 um wide (base 731 um).

The middle row's place splits the free height between the bands. By cell
area (45% in the upper band) its lower edge would stand at 597.24 um. The
FFT band carries the data path east under the north row and back west over
the middle row, and its horizontal routes overflowed at that height, so
the row stands five rows lower, at 578.34 um. The bands and their densities
are given below (run record R22, final layout).

+----------------------------+------------------+------------------+------------------------+
| band                       | height           | free row area    | standard-cell density  |
+============================+==================+==================+========================+
| upper band (window, FFT,   | 373.33 um        | 711,586 um2      | 62.8% (revision E      |
| bit reversal)              |                  |                  | 47.8%)                 |
+----------------------------+------------------+------------------+------------------------+
| lower band (power to the   | 422.47 um        | 806,689 um2      | 63.8% (revision E      |
| AHB slave)                 |                  |                  | 47.3%)                 |
+----------------------------+------------------+------------------+------------------------+

16.3 Data path
--------------

The data follows the base's S-shaped path (section 8.3). It leaves the upper
band through the gap west of ``u_brev_ram``. ``u_acc_hi`` keeps its place
beside the end of ``u_acc_lo`` that holds bit 31.

16.4 Pins
---------

Every pin keeps the base's edge and its place in the order along that edge.
The pins are spread at the base's pitch about the base's centre rules within
the shorter edges, as the following table gives. The pin-order check holds
every pin to the base's edge and order.

+----------+------------------------------------------------+------------------+--------------------+
| edge     | pins                                           | span (um)        | layer and pitch    |
+==========+================================================+==================+====================+
| west     | ``adc_i``, ``adc_q``, ``rst_sample_n``,        | 875.28 to 918.96 | Metal3, 1.68 um    |
|          | ``clk_sample``, ``adc_valid`` (27)             |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+
| south    | ``mark_*``, ``test_mode``, ``scan_en``,        | 1,883.52 to      | Metal2, 1.92 um    |
|          | ``scan_in``, ``scan_out`` (32), east of        | 1,943.04         |                    |
|          | ``u_bg_ram``                                   |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+
| east     | ``res_*``, ``irq``, ``rst_fabric_n``,          | 161.28 to 420.00 | Metal3, 1.68 um    |
|          | ``clk_fabric``, ``ahb_*`` (155), below the     |                  |                    |
|          | middle row                                     |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+

16.5 Grid and clock trees
-------------------------

The grid follows section 8.5 over the new places. Every macro gets its own
Metal5 straps across its Metal4 supply pins, and the TopMetal1 straps keep
their 75.6 um pitch. The clock trees carry revision E's gates. The SRAM
clock pins arrive up to about 0.3 ns before the registers (section 9), so
the tree builder may spend only 0.25 ns of spread among the registers,
which keeps their sum inside the 0.6 ns skew limit.

16.6 Routing
------------

Global routing uses the base's layer shares (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15 left unused), which set the router's adjusted
capacity. Detailed routing starts only when the global route ends at most
one track over that capacity in revisions F and G, and with none over in
revision H. Otherwise the flow stops. The router accepts an edge over the
adjusted capacity while the edge has free tracks, and in run R33 it left
one Metal4 edge one track over in revisions F and G.


17 Compact part on small delay macros
=====================================

Revision G is revision F's function with two of the FFT's long feedback
delays on the kit's 64-word two-port macro, in a smaller outline. The 128-,
64- and 32-word delays of revisions A to F use a half, a quarter and an
eighth of a 256-word two-port macro. In revision G ``u_fft_d64`` and
``u_fft_d32`` sit on RM_IHPSG13_2P_64x32_c2. ``u_fft_d128`` keeps its
256-word macro, because the kit's 64-word single-port macro, which would
have held its words in pairs, failed the kit's DRC deck when checked alone
(Porirua-DPP run record R25). The die is exactly 1.6:1 and at most
2,345,000 um2, 75% of the 144 MHz part's outline goal. Every other target
is revision E's, power included, the function stays cycle- and bit-exact,
and the pins keep the base's edges and their order along each edge. The
differences from revision F are listed below.

+--------------------------------+----------------------------------------------------------+
| item                           | revision G                                               |
+================================+==========================================================+
| ``ID`` bits 7:0                | revision code 0x07, so ``ID`` reads 0x4450_0807 at N =   |
|                                | 256 (Porirua-DPP Interface, section 3)                   |
+--------------------------------+----------------------------------------------------------+
| FFT delay macros               | RM_IHPSG13_2P_64x32_c2 for ``u_fft_d64`` and             |
|                                | ``u_fft_d32``, the 256-word two-port macro for           |
|                                | ``u_fft_d128`` as before (section 17.1)                  |
+--------------------------------+----------------------------------------------------------+
| die                            | 1,935.36 x 1,209.60 um, 2,341,011 um2 (section 17.3)     |
+--------------------------------+----------------------------------------------------------+
| core                           | 1,874.88 x 1,171.80 um, margins as in the base           |
+--------------------------------+----------------------------------------------------------+
| macro rows                     | revision F's rows and orientations, the middle row with  |
|                                | a 100 um channel and a 107.2 um passage (section 17.4)   |
+--------------------------------+----------------------------------------------------------+
| pins                           | the base's edges and order (section 17.5)                |
+--------------------------------+----------------------------------------------------------+

The placement density target, the clock tree's spread bound, the route
gate, the grid, the scan chains, the spare rules and the clock gates are
revision F's, laid out anew in the outline.

17.1 Delay macros
-----------------

The new macro and the one that it replaces are compared below. The
clock-to-output is the slow corner's at an input slew of 0.19 ns and a
load of 10 fF (section 10.1).

+-------------------------------+-------------------------+-------------------------+
| figure                        | RM_IHPSG13_2P_256x32    | RM_IHPSG13_2P_64x32_c2  |
|                               | (revisions A to F)      |                         |
+===============================+=========================+=========================+
| size (um)                     | 702.83 x 136.97         | 702.83 x 74.87          |
+-------------------------------+-------------------------+-------------------------+
| area (um2)                    | 96,267                  | 52,621                  |
+-------------------------------+-------------------------+-------------------------+
| address bits, bit mask, BIST  | 8, yes, yes             | 6, no, no               |
+-------------------------------+-------------------------+-------------------------+
| clock to output, slow (ns)    | 5.34                    | 5.302                   |
+-------------------------------+-------------------------+-------------------------+
| energy of one read and one    | 59.46 pJ                | 46.83 pJ                |
| write, typical                |                         |                         |
+-------------------------------+-------------------------+-------------------------+

The macro has the 256-word macro's ports less the bit masks and the BIST
inputs, with its signal pins on Metal2 at the same x positions along its
lower edge. The wrapper ``dpp_sram_2p_64x32`` reads on port A and writes
on port B and ties ``DLY`` high. The macro area falls by 87,292 um2 to
550,539 um2. The kit has no view of this macro on the layout platform, so
the flow and sign-off read the same kit views.

The single-port RM_IHPSG13_1P_64x64_c2_bm_bist would have held the
128-word delay as 64 pairs of words and saved a further 45,778 um2 and
about 2.1 mW while streaming. Checked alone, its GDS broke the deck's
off-grid rule at 1,024 corners of a Metal1 pin shape in its bit-line
driver cell, so it is not used. The single-port macros that the block
already uses carry the same cell (Porirua-DPP Integration Notes, section 9).

17.2 Delays
-----------

The 64- and 32-word delays keep the two-port delay of section 7, with
pointers modulo 64. A word spends DELAY - 3 cycles in the array, and the
write register, the read access and the capture register make up the rest,
so the read pointer starts 64 - (DELAY - 3) ahead of the write pointer: 3
for the 64-word delay and 35 for the 32-word delay. These are the low six
bits of the 8-bit start values of revisions A to F, so the delays' function
and timing are unchanged. The 128-word delay is revision F's.

While streaming at 144 MHz the new macro saves about 1.8 mW on each of
``u_fft_d64`` and ``u_fft_d32`` in the typical Liberty. Run record R27
gives the measured figures on the workload and over the streaming window.

17.3 Outline
------------

The largest die of whole 30.24 x 18.90 um steps (section 16.1) within
2,345,000 um2 has 64 steps. The following table gives the derivation from
the synthesized netlist, which the flow repeats on every run.

+------------------------------------------+--------------------------------------+
| quantity                                 | value                                |
+==========================================+======================================+
| die of 64 steps                          | 1,935.36 x 1,209.60 um, 2,341,011    |
|                                          | um2 (99.8% of the goal)              |
+------------------------------------------+--------------------------------------+
| die of 65 steps                          | 1,965.60 x 1,228.50 um, 2,414,740    |
|                                          | um2, over the goal                   |
+------------------------------------------+--------------------------------------+
| core of 62 steps                         | 1,874.88 x 1,171.80 um, 2,196,984    |
|                                          | um2                                  |
+------------------------------------------+--------------------------------------+
| standard cells, scan flops included,     | 920,311 um2                          |
| before clock tree and repair             |                                      |
+------------------------------------------+--------------------------------------+
| macros                                   | 550,539 um2                          |
+------------------------------------------+--------------------------------------+
| utilization                              | 67.0% (base 52.1%, revision F 66.6%) |
+------------------------------------------+--------------------------------------+

One step smaller, the south row of 1,799.26 um with its channels would
leave 45 um of the core's width for the 32 south pins east of
``u_bg_ram``, which need about 60 um.

17.4 Macro rows
---------------

The rows, orientations and the order within each row are revision F's. The
new macros are 62.1 um lower than the ones that they replace, so each
leaves a pocket of rows beside it, and the edge along which a macro lines
up decides the band that its pocket opens into. The places are given below,
as lower-left corners on the die.

+----------------------+--------------+--------------------------------------+------------+
| row                  | orientation  | macros, west to east, x (um)         | y (um)     |
+======================+==============+======================================+============+
| north, tops at the   | R0           | ``u_win_ram`` 30.24, ``u_fft_d128``  | 1,069.74,  |
| core's top edge      |              | 307.20, ``u_fft_d64`` 1,050.24       | 1,050.84,  |
|                      |              |                                      | 1,115.10   |
+----------------------+--------------+--------------------------------------+------------+
| middle, bottoms      | MX           | ``u_brev_ram`` 288.00, ``u_fft_d32`` | 593.46     |
| level                |              | 1,094.40                             |            |
+----------------------+--------------+--------------------------------------+------------+
| south, at the core's | MX           | ``u_acc_lo`` 30.24, ``u_acc_hi``     | 18.90      |
| bottom edge          |              | 773.28, ``u_bg_ram`` 1,233.60        |            |
+----------------------+--------------+--------------------------------------+------------+

The pocket under ``u_fft_d64`` (64.3 um) and the one over ``u_fft_d32``
(62.1 um) open into the FFT band, whose data runs east under the north row,
turns south to ``u_fft_d32`` and comes back west over the middle row.
``u_fft_d32`` keeps its pins toward that band, so its pocket lies beside
its pins. The middle row stands at 593.46 um, which gives the lower band
revision F's area in the narrower core (437.6 um of height), and the FFT
band the rest with its pockets.

Nets between the bands cross the middle row west of ``u_brev_ram``, in the
channel between the two middle macros and in a passage at the row's east
end. With revision F's 60 um channel, the FFT band's pockets drew
lower-band logic east, and the channel's Metal2 overflowed at the global
route. The channel is 100 um and the passage 107.2 um, one gcell wider than
revision F's, and the gap at the row's west end is 257.8 um (run record
R26). The bands and their densities after placement are given below. The
FFT band counts its pockets and the channels of the north row.

+----------------------------+------------------+------------------+------------------------+
| band                       | height           | free row area    | standard-cell density  |
+============================+==================+==================+========================+
| FFT band (window, FFT, bit | 320.41 um, up to | 669,924 um2      | 63.2% (revision F      |
| reversal)                  | 446.77 um by the |                  | 57.2%)                 |
|                            | pockets          |                  |                        |
+----------------------------+------------------+------------------+------------------------+
| lower band (power to the   | 437.59 um        | 809,661 um2      | 61.3% (revision F      |
| AHB slave)                 |                  |                  | 59.3%)                 |
+----------------------------+------------------+------------------+------------------------+

17.5 Pins
---------

Every pin keeps the base's edge and its place in the order along that edge,
spread by the rules of section 16.4 within the new edges, as given below.

+----------+------------------------------------------------+------------------+--------------------+
| edge     | pins                                           | span (um)        | layer and pitch    |
+==========+================================================+==================+====================+
| west     | ``adc_i``, ``adc_q``, ``rst_sample_n``,        | 833.28 to 876.96 | Metal3, 1.68 um    |
|          | ``clk_sample``, ``adc_valid`` (27)             |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+
| south    | ``mark_*``, ``test_mode``, ``scan_en``,        | 1,854.72 to      | Metal2, 1.92 um    |
|          | ``scan_in``, ``scan_out`` (32), east of        | 1,914.24         |                    |
|          | ``u_bg_ram``                                   |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+
| east     | ``res_*``, ``irq``, ``rst_fabric_n``,          | 168.00 to 426.72 | Metal3, 1.68 um    |
|          | ``clk_fabric``, ``ahb_*`` (155), below the     |                  |                    |
|          | middle row                                     |                  |                    |
+----------+------------------------------------------------+------------------+--------------------+

17.6 Grid, clock trees and routing
----------------------------------

The grid, the clock trees and the route gate follow sections 16.5 and 16.6.
The new macro brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4 like
the others, and the Metal5 straps at 10.8 um cross its supply bands at least
twice. The two new macros need 72 tie cells on their unused inputs, against
508 on the two 256-word macros that they replace.

18 Square part for a second chip
================================

Revision H is revision G's function, RTL and macros in a square die for a
second chip, which places the block in a square slot of 1,545 x 1,545 um at
one of its corners, with the ADC receiver, the scanner controller and the
test controller south of the slot and the fabric east of it. Only the
``ID`` revision code changes in the RTL. The block is built again on every
layer with its pins on the south and east edges alone. Every other target
is revision G's, power included, and the function stays cycle- and
bit-exact. The differences from revision G are listed below.

+--------------------------------+----------------------------------------------------------+
| item                           | revision H                                               |
+================================+==========================================================+
| ``ID`` bits 7:0                | revision code 0x08, so ``ID`` reads 0x4450_0808 at N =   |
|                                | 256 (Porirua-DPP Interface, section 3)                   |
+--------------------------------+----------------------------------------------------------+
| die                            | 1,542.24 x 1,542.24 um, 2,378,504 um2 (section 18.1)     |
+--------------------------------+----------------------------------------------------------+
| core                           | 1,505.76 x 1,504.44 um, margins 18.24 um east and west,  |
|                                | 18.90 um north and south                                 |
+--------------------------------+----------------------------------------------------------+
| macros                         | two columns (section 18.2)                               |
+--------------------------------+----------------------------------------------------------+
| pins                           | south and east edges in the order of section 18.3        |
+--------------------------------+----------------------------------------------------------+

The placement density target, the clock tree's spread bound, the route
gate, the scan chains, the spare rules and the clock gates are revision
G's, laid out anew in the outline.

18.1 Outline
------------

A square die whose corner and margins lie on the placement grid has a side
that is a whole number of sites (0.48 um) and of rows (3.78 um), so it
steps by 30.24 um. The largest such side within the slot is 51 steps, and
each margin is the fewest sites or rows that give at least 18 um. The
following table gives the derivation from the synthesized netlist, which
the flow repeats on every run.

+------------------------------------------+--------------------------------------+
| quantity                                 | value                                |
+==========================================+======================================+
| die of 51 steps                          | 1,542.24 x 1,542.24 um, 2,378,504    |
|                                          | um2                                  |
+------------------------------------------+--------------------------------------+
| die of 52 steps                          | 1,572.48 um on a side, outside the   |
|                                          | slot                                 |
+------------------------------------------+--------------------------------------+
| margins                                  | 38 sites (18.24 um) and 5 rows       |
|                                          | (18.90 um)                           |
+------------------------------------------+--------------------------------------+
| core                                     | 1,505.76 x 1,504.44 um, 2,265,326    |
|                                          | um2                                  |
+------------------------------------------+--------------------------------------+
| standard cells, scan flops included,     | 920,416 um2                          |
| before clock tree and repair             |                                      |
+------------------------------------------+--------------------------------------+
| macros                                   | 550,539 um2                          |
+------------------------------------------+--------------------------------------+
| utilization                              | 64.9% (base 52.1%, revision G 67.0%) |
+------------------------------------------+--------------------------------------+

The square cannot use revision G's 1.6:1 width, so it is 1.6% larger than
revision G's die. Its Activ density is lower (section 18.5).

18.2 Macro columns
------------------

The eight macros are 4,767 um wide and the core 1,506 um, so at most two
can stand side by side, and revision G's three full-width rows do not fit.
The macros stand in two columns instead, each macro facing the logic of its
unit, and the data flows up the west column and down the east one. The
places are given below, as lower-left corners from the core's corner.
Every macro keeps its Metal2 pins on a horizontal edge: R0 faces them
south, MX and R180 north.

+-----------------+-------------+-------------------+------------+-------------------------------------------+
| macro           | orientation | x (um)            | y (um)     | faces                                     |
+=================+=============+===================+============+===========================================+
| ``u_win_ram``   | MX          | 0                 | 0          | the window, by the ADC pins               |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_fft_d128``  | MX          | 30.24             | 200.34     | stages 1 and 2 (band A)                   |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_fft_d64``   | R0          | 30.24             | 567.00     | stages 1 and 2 (band A)                   |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_fft_d32``   | MX          | 30.24             | 650.16     | stages 3 to 8 and the bit reversal        |
|                 |             |                   |            | (band B)                                  |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_brev_ram``  | R0          | 30.24             | 1,364.58,  | band B                                    |
|                 |             |                   | top flush  |                                           |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_acc_lo``    | R0          | 802.56, east      | 1,364.58,  | the power unit and the accumulator        |
|                 |             | flush             | top flush  |                                           |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_acc_hi``    | R180        | 1,085.76, east    | 1,096.20   | the accumulator, its bit 0 under          |
|                 |             | flush             |            | ``u_acc_lo``'s bit 31                     |
+-----------------+-------------+-------------------+------------+-------------------------------------------+
| ``u_bg_ram``    | MX          | 788.16            | 831.60     | the normalizer                            |
+-----------------+-------------+-------------------+------------+-------------------------------------------+

The window stands at the ADC pins in the south-west corner. Stages 1 and 2
lie in band A between ``u_fft_d128`` and ``u_fft_d64``, and the hop from
stage 2 to stage 3 passes round the ends of ``u_fft_d64`` and ``u_fft_d32``,
which stand back to back 30.24 um off the core's west edge. Stages 3 to 8
and the bit reversal fill band B up to ``u_brev_ram`` at the north edge. The
stream crosses to the east column at the north as the bit reversal's output
into the power unit, then falls through the accumulator between
``u_acc_lo`` and ``u_acc_hi``, the normalizer over ``u_bg_ram``, and the
classifier, the wind fit, the result FIFO and the AHB slave in the
south-east, by the east pins.

Four passages where nets pass a macro's end are kept free of cells by soft
blockages, as given below from the core's corner. The placer leaves them
to the routes, and the legalizer alone may put a cell there.

+------------------------------------------+-----------------------------+-----------------------------+
| passage                                  | x (um)                      | y (um)                      |
+==========================================+=============================+=============================+
| east of ``u_bg_ram``                     | 1,398.96 to the east edge   | 831.60 to 950.38            |
+------------------------------------------+-----------------------------+-----------------------------+
| west of ``u_bg_ram``, where the          | 748.16 to 778.16            | 821.60 to 960.38            |
| normalizer's outputs pass                |                             |                             |
+------------------------------------------+-----------------------------+-----------------------------+
| east of ``u_fft_d64`` and ``u_fft_d32``  | 743.07 to 773.07            | 557.00 to 735.00            |
+------------------------------------------+-----------------------------+-----------------------------+
| east of ``u_fft_d128``                   | 743.07 to 773.07            | 190.34 to 347.00            |
+------------------------------------------+-----------------------------+-----------------------------+

The west macros stand 30.24 um off the core's west edge, which leaves a
further passage along that edge for the hop from stage 2 to stage 3. The
regions and their densities after placement are given below (run record
R30).

+--------------------------+-------------------------------------+---------------+-------------------------+
| region                   | extent from the core's corner (um)  | free row area | standard-cell density   |
|                          |                                     | (um2)         |                         |
+==========================+=====================================+===============+=========================+
| window                   | x 0 to 733, y 0 to 200.34           | 115,269       | 49.9%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+
| band A                   | x 0 to 733, y 200.34 to 567         | 167,473       | 60.7%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+
| band B                   | x 0 to 733, y 567 to the top        | 471,238       | 56.6%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+
| accumulator              | x 733 to the east, y 1,096.2 up     | 154,703       | 58.5%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+
| normalizer               | x 733 to the east, y 831.6 to       | 130,184       | 44.5%                   |
|                          | 1,096.2                             |               |                         |
+--------------------------+-------------------------------------+---------------+-------------------------+
| south-east               | x 733 to the east, y 0 to 831.6     | 639,624       | 59.0%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+
| core                     |                                     | 1,678,491     | 56.7%                   |
+--------------------------+-------------------------------------+---------------+-------------------------+

The well of ``u_bg_ram``'s control block reaches its pin edge, so the row
over that edge must be an N row, whose well lies on its far side, as in
every earlier revision. ``u_bg_ram`` therefore stands one row lower than
the trial first placed it (run record R31).

18.3 Pins
---------

The south edge takes the ADC, sample clock and reset, mark, test and scan
pins, and the east edge the result, interrupt, fabric clock and reset and
AHB pins. The north and west edges have none. Along each edge the groups
follow the data flow in the order below, each bus in its bit order from
bit 0, with ``scan_in`` and ``scan_out`` alternating by chain. The
pin-order check holds the layout to this map. Spans are given along the
edge from the die's corner.

+----------+---------------------------------------------------------------+------------------+-----------------+
| edge     | groups in order (pins)                                        | span (um)        | layer and pitch |
+==========+===============================================================+==================+=================+
| south,   | ``adc_i`` (12), ``adc_q`` (12), ``adc_valid``,                | x 259.20 to      | Metal2, 1.92 um |
| west to  | ``clk_sample``, ``rst_sample_n``, ``mark_valid``,             | 370.56           |                 |
| east     | ``mark_revolution``, ``mark_azimuth`` (12), ``test_mode``,    |                  |                 |
|          | ``scan_en``, ``scan_in`` and ``scan_out`` (16), 59 in all     |                  |                 |
+----------+---------------------------------------------------------------+------------------+-----------------+
| east,    | ``res_ready``, ``res_valid``, ``res_data`` (64), ``irq``,     | y 119.28 to      | Metal3, 1.68 um |
| south to | ``rst_fabric_n``, ``clk_fabric``, ``ahb_hreadyout``,          | 378.00           |                 |
| north    | ``ahb_hresp``, ``ahb_hrdata`` (32), ``ahb_hsel``,             |                  |                 |
|          | ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3),        |                  |                 |
|          | ``ahb_hready``, ``ahb_haddr`` (12), ``ahb_hwdata`` (32), 155  |                  |                 |
|          | in all                                                        |                  |                 |
+----------+---------------------------------------------------------------+------------------+-----------------+

The south pins stand just east of ``u_win_ram``, by the window, and the east
pins in the south-east, by the fabric and below ``u_bg_ram``.

18.4 Grid and clock trees
-------------------------

The grid follows section 16.5 over the new places. ``clk_sample`` enters at the
south edge at x 307.20 um, beside the window, and ``clk_fabric`` at the
east edge at y 233.52 um, beside the fabric. The clock trees, their gates
where the tree splits and the route gate follow sections 16.5 and 16.6.

18.5 Activ density
------------------

The block ships without fill. The plan expected its Activ density under the
kit's global minimum of 35% in the larger square die. The final layout has
35.17%, 0.17 point above it, and the chip's fill must raise every metal
layer over the block (Porirua-DPP Integration Notes, section 10.4).
