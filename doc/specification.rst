.. ----------------------------------------------------------------------------
.. specification.rst : Conger-MPE block specification
.. ----------------------------------------------------------------------------

=============================
Conger-MPE block specification
=============================

1. Design
=========

Conger-MPE is the iterative multi-packet estimator of a satellite random-access
gateway demodulator. It takes slots of 1,024 complex samples (QPSK at two
samples per symbol, 12-bit I/Q, 26 MS/s) from the channelizer, finds up to
``ENGINE_COUNT`` colliding bursts by their unique word (UW), and refines the
delay, frequency, complex amplitude and soft symbols of every user over four
passes of parallel interference cancellation. Soft symbols go to the FEC
decoder and the final residual goes back to the channelizer. The demodulator
chip carries two instances, one for each 13 Msym/s carrier.

The block is one flat hard macro in IHP SG13G2. The core clock ``clk`` runs at
130 MHz, five cycles for each sample, so one slot lasts 5,120 cycles. The
AHB-Lite register slave runs on the fabric clock ``hclk`` at 100 MHz, which is
asynchronous to ``clk``. The sign-off level and the RTL top are both named
``conger_mpe``.

The reference model in ``model/`` is the executable form of sections 3 to 9.
The RTL is bit-exact against it for every soft symbol, residual sample, seed
and parameter.

1.1 Units
---------

The RTL contains the units below, one module for each file. ``ENGINE_COUNT`` is
the sizing parameter (range 2 to 5), set from the first synthesis as section 14
describes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Capture and acquisition
     - ``capture``, ``acquisition``
     - slot framing, sample buffer writes, UW correlation on both sample
       phases, peak list, seeds
   * - Estimator engine
     - ``engine`` and its parts (one for each user)
     - regeneration, own signal plus residual, derotation, matched filter,
       error terms, soft demapping
   * - Residual combiner
     - ``combiner_stage`` (one for each engine)
     - forward sum, residual return bus, symbol lane registers
   * - Iteration controller and parameter table
     - ``iteration_controller``, ``parameter_table``
     - slot and pass schedule, shared update datapath, user table
   * - Output formatter
     - ``output_formatter``
     - lane deskew, soft-symbol FIFO, AXI4-Stream master
   * - Register block
     - ``ahb_registers``, ``register_bridge``
     - AHB-Lite slave in ``hclk``, four-phase bridge into ``clk``
   * - Wrappers
     - ``sram_512x64``, ``sram_512x16``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     - the only modules that instantiate kit cells and macros

2. Arithmetic conventions
=========================

All arithmetic is two's complement. Every narrowing rounds half up and then
saturates, with the two operators below. No other rounding or wrapping is used
unless a step says so (phase accumulators wrap modulo 2^16).

::

    rshift_round(v, s) = floor((v + 2^(s-1)) / 2^s)     for s > 0
    rshift_round(v, 0) = v
    sat(v, w)          = min(max(v, -2^(w-1)), 2^(w-1) - 1)
    bitlen(v)          = number of bits of v >= 0 without leading zeros
                         (bitlen(0) = 0, bitlen(1) = 1, bitlen(255) = 8)
    v >> s             = floor(v / 2^s)   (arithmetic shift, used only where named)

A complex value is a pair of integers (re, im). ``sat`` and ``rshift_round``
act on each part. The product of two complex values is formed exactly, as
re = ar*br - ai*bi and im = ar*bi + ai*br, before any narrowing.

3. Signal formats
=================

3.1 Samples and bursts
----------------------

A slot holds samples x[n], n = 0 to 1023, each with 12-bit I and Q. A burst is
472 QPSK symbols at two samples per symbol: a unique word of 32 symbols and
440 payload symbols. Each symbol is (+-1, +-1) before the pulse shaping. The
transmit pulse is a root-raised-cosine with roll-off 0.35. A burst of user u
starts at sample m (the position of its first UW symbol), with m from 0 to 79,
so its last symbol lies at sample m + 942, at most 1021.

The UW is given by the 64-bit constant ``UW = 0xC0FE086D65C14198``. UW symbol k
(k = 0 to 31) is u_k = (1 - 2*b[2k], 1 - 2*b[2k+1]), where b[i] is bit i of
``UW``. Its aperiodic autocorrelation has a largest side lobe of 8.9 against a
peak of 64.

3.2 Pulse coefficients
----------------------

Regeneration and the matched filter share one table of real coefficients
c[mu][i], mu = 0 to 15 (fractional delay in sixteenths of a sample), i = 0 to 7
(tap). The coefficient is the root-raised-cosine pulse p(t) (symbol period of
two samples, roll-off 0.35) at t = i - 3 - mu/16 samples, divided by p(0) and
scaled by 256, rounded to the nearest integer. The table below holds the
values that the RTL and the model use.

.. list-table::
   :header-rows: 1

   * - mu
     - i = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - -32
     - -20
     - 142
     - 256
     - 142
     - -20
     - -32
     - 13
   * - 1
     - -29
     - -25
     - 130
     - 255
     - 154
     - -14
     - -34
     - 12
   * - 2
     - -25
     - -30
     - 118
     - 254
     - 165
     - -7
     - -37
     - 10
   * - 3
     - -22
     - -34
     - 106
     - 251
     - 176
     - 1
     - -39
     - 8
   * - 4
     - -19
     - -38
     - 94
     - 248
     - 187
     - 9
     - -41
     - 6
   * - 5
     - -15
     - -40
     - 82
     - 243
     - 197
     - 18
     - -43
     - 4
   * - 6
     - -12
     - -42
     - 71
     - 237
     - 207
     - 28
     - -44
     - 1
   * - 7
     - -8
     - -43
     - 59
     - 231
     - 215
     - 38
     - -44
     - -2
   * - 8
     - -5
     - -44
     - 48
     - 224
     - 224
     - 48
     - -44
     - -5
   * - 9
     - -2
     - -44
     - 38
     - 215
     - 231
     - 59
     - -43
     - -8
   * - 10
     - 1
     - -44
     - 28
     - 207
     - 237
     - 71
     - -42
     - -12
   * - 11
     - 4
     - -43
     - 18
     - 197
     - 243
     - 82
     - -40
     - -15
   * - 12
     - 6
     - -41
     - 9
     - 187
     - 248
     - 94
     - -38
     - -19
   * - 13
     - 8
     - -39
     - 1
     - 176
     - 251
     - 106
     - -34
     - -22
   * - 14
     - 10
     - -37
     - -7
     - 165
     - 254
     - 118
     - -30
     - -25
   * - 15
     - 12
     - -34
     - -14
     - 154
     - 255
     - 130
     - -25
     - -29

3.3 Sine table and phase
------------------------

Phases are 16-bit unsigned fractions of a turn. The rotation for phase phi is
rot(phi) = (COS[k], SIN[k]) with k = phi >> 6 (ten bits), where
COS[k] = round(2047 * cos(2*pi*k/1024)) and SIN[k] = round(2047 * sin(2*pi*k/1024)).
The values lie in -2047 to 2047. The RTL holds a quarter-wave table and
derives the other quadrants by symmetry, which gives exactly the same values.

3.4 User parameters
-------------------

Each engine e holds the parameters of one user. They are constant during a
pass and change only at a seed load or a parameter update.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Width
     - Meaning
   * - active
     - 1
     - the engine holds a user in this slot
   * - start (j0)
     - 9 bits, unsigned
     - symbol address of the first UW symbol, m >> 1
   * - delay (R)
     - 8 bits, signed
     - symbol j lies at sample 2*j + R/16, in sixteenths of a sample; kept in
       -32 to 47
   * - frequency (f)
     - 16 bits, signed
     - phase step for each sample, in 2^-16 of a turn
   * - phase (theta)
     - 16 bits, unsigned
     - phase at sample 0, theta = (-f * n_ref) mod 2^16
   * - amplitude (a)
     - 12 bits I and Q, signed
     - complex amplitude at the pulse peak, in sample units
   * - soft shift (S)
     - 5 bits, unsigned
     - S = max(0, bitlen(a.re^2 + a.im^2) - 8)

The reference sample of a user is n_ref = 2*j0 + 32, near the centre of its UW.
The derived fields are D = R >> 4 (whole samples, -2 to 2) and mu = R & 15.

Symbol addresses are slot positions. Address j (0 to 511) belongs to samples
2j and 2j+1 of the slot, whatever the user's delay. The burst of a user covers
addresses j0 to j0 + 471. Addresses outside the burst hold the soft symbol 0.
A delay update moves R but never j0, so a user's symbols keep their addresses
from pass to pass and the lanes of all users share one address space.

4. Capture and slot framing
===========================

Capture accepts one sample in each cycle in which ``smp_tvalid`` and
``smp_tready`` are both high, and writes two samples into each 64-bit word of
the sample buffer that is being filled (bits 23:0 hold sample 2w, bits 47:24
sample 2w+1, bits 63:48 are 0).

A slot is framed by ``smp_tlast``. A sample with ``smp_tlast`` high must be at
position 1023, and a sample at position 1023 must carry ``smp_tlast``. Framing
follows these rules:

* A slot whose ``smp_tlast`` comes at position p below 1023 is discarded. The
  next sample is position 0 of a new slot.
* A sample at position 1023 without ``smp_tlast`` discards the slot. Capture
  then drops samples until the next sample with ``smp_tlast`` (which is also
  dropped), and the sample after it is position 0.
* Each discarded slot increments ``FRAME_ERROR_COUNT`` and sets
  ``IRQ_STATUS.FRAME_ERROR``. A discarded slot is not processed and gives no
  residual and no soft symbols.
* After ``rst_n`` the first accepted sample is position 0. If the channelizer
  was mid-slot, the first slot is discarded by the rules above and framing is
  regained at its ``smp_tlast``.

Capture fills one of the two sample buffers while the other is processed. A
complete slot is handed to the iteration controller, and capture continues in
the lowest-numbered free buffer. A buffer is free once the controller
has finished the final pass that reads it. ``smp_tready`` is low while no
buffer is free and while the core is in reset. The core leaves reset at the
second ``clk`` edge after ``rst_n`` rises (at once in test mode), and
``smp_tready`` can rise at the next edge.
At the workload rate of one sample in five cycles a buffer is always free in
time, so ``smp_tready`` stays high.

``CONTROL.ENABLE`` and ``THRESHOLD`` are sampled in the cycle in which the
sample at position 0 is transferred. A slot captured while ``ENABLE`` is 0 is
accepted at the port and dropped, and the drop is not counted as an error.
Framing errors in such a slot are counted as in any other slot. A slot
boundary needs a free buffer even while ``ENABLE`` is 0.

5. Acquisition
==============

5.1 Correlation
---------------

Acquisition correlates the UW against the samples of the slot as they are
captured. For m = 0 to 80:

::

    C1[m] = sum over k = 0..15  of conj(u_k) * x[m + 2k]
    C2[m] = sum over k = 16..31 of conj(u_k) * x[m + 2k]
    C[m]  = C1[m] + C2[m]
    P[m]  = |C[m].re| + |C[m].im|

C1 and C2 fit in 18 bits, C in 19 bits and P in 19 bits (unsigned), so no
saturation is needed. C[-1] is
taken as 0. Even m is the even sample phase and odd m the odd phase, and both
phases form one list.

5.2 Peak list
-------------

The threshold ``THRESHOLD.VALUE`` (19 bits) is sampled at position 0 of the
slot. A start m (0 to 79) is a candidate when P[m] >= THRESHOLD and m is not a
ghost. A ghost is the sum of the half-sample copies of two bursts two samples
apart, so a middle peak that its neighbours explain is removed before the
neighbour rule. The half-sample ratio of the pulse is 0.555, taken as 9/16:

::

    G[m]    = rshift_round(9 * (C[m-1] + C[m+1]), 4)
    test[m] = 4 * (|C[m].re - G[m].re| + |C[m].im - G[m].im|) < P[m]
    ghost   = test[m] and not (test[m-1] and P[m-1] > P[m])
                      and not (test[m+1] and P[m+1] > P[m])

test[-1] and test[80] are false. Both real peaks of two equal bursts two
samples apart also pass the test, because each is close to 9/16 of the sum of
its neighbours, so only the strongest start of a run of starts that pass the
test is a ghost.

A candidate m is kept unless a neighbouring candidate is stronger:

* m is dropped if m-1 is a candidate and P[m-1] >= P[m];
* m is dropped if m+1 is a candidate and P[m+1] > P[m].

Equal neighbours therefore keep the earlier start, and users within one sample
of each other are seeded as one.

The kept starts enter the peak list in order of m, which removes the UW side
lobes of stronger bursts. The list is ranked by P, larger first, and by m,
smaller first, for equal P. Each list entry m' sets the side-lobe level

::

    L(P[m']) = (P[m'] >> 2) + (P[m'] >> 4)

which is 5/16 of P[m'] rounded down in each term, so it may lie up to 1
below floor(5 P / 16). When start m enters, it is compared with every entry,
all of which are earlier starts:

* m is dropped if P[m] < L(P[m']) for any entry m';
* otherwise every entry m' with m - m' < 64 (one UW length) and
  P[m'] < L(P[m]) is removed, and m is inserted at its rank.

The drop test holds at any distance, because a later start's correlation
window lies in the payload of every earlier burst, while removal reaches
back one UW length only. The list has ``ENGINE_COUNT`` + 1 places and is
trimmed after each insertion. Entries ranked ``ENGINE_COUNT`` and lower are
lost, except the one with the smallest m among those with m below 16, which
keeps the last place. After start 79 the first ``ENGINE_COUNT`` entries are
the users of the slot, and user r (rank r) goes to engine r.

The level is derived from the aperiodic side lobes of the UW alone (section
3.1), which the pulse raises, because a start between two symbol lags takes
0.555 of each. The correlation of a shaped UW with nothing around it
reaches 0.181 of its peak magnitude three or more samples from its start,
and 0.216 at two samples, for a burst on the sample grid. P lies between the
magnitude of C and 1.414 times it, so a side lobe reaches at most 0.256 and
0.305 of the burst's P. The level of 5/16 (0.3125) lies above both. Three or
more samples out, its margin of 0.057 of P covers the correlation noise,
about 1,400 in P at three standard deviations for a noise of 40 in I and Q,
at the 64,000 of the weakest burst whose side lobes reach the reset value of
``THRESHOLD``. A burst between two samples has larger side lobes. At two
samples they can exceed the level, and the ghost test and neighbour rule of
this section remove them instead.

A burst after a stronger one is therefore seeded only if its P reaches 5/16
of the stronger one's, about 10 dB below it, and is taken for a side lobe
otherwise. Within one UW length the same holds for a burst before a
stronger one, and for two bursts two samples apart. A burst 64 or more
samples before every stronger start is not compared with it, and the last
place keeps it while side lobes of the later, stronger burst outrank it,
until that burst removes them. Such a burst is lost only if a side lobe that
the list holds lies less than 64 samples from it and the burst is below 5/16
of that side lobe. The side lobes of a burst 64 or more samples later reach
at most 0.305 of 131,072, the largest P, so this needs P below 12,492 and
cannot happen while ``THRESHOLD`` is 12,492 or more.

The level bounds the UW's own side lobes, and most of the correlation with
the payload of earlier bursts. That correlation can still reach 5/16 of the
burst's P at some starts (in about half of the bursts, by the reference
model without noise), and the correlations of several bursts add, so such a
start can pass the rule and be seeded when it reaches ``THRESHOLD``. Such a
false user takes an engine, and the soft symbols of its lane are noise.

5.3 Seeds
---------

For the user at start m, with C = C[m], C1 = C1[m] and C2 = C2[m]:

::

    active = 1
    j0     = m >> 1
    R      = 16 * (m & 1)
    a      = sat(rshift_round(C, 6), 12)
    dd     = C2 * conj(C1)                        (exact, 37 bits)
    sh     = max(0, bitlen(max(|dd.re|, |dd.im|)) - 14)
    angle  = cordic_angle(dd.re >> sh, dd.im >> sh)
    f      = rshift_round(angle, 5)
    theta  = (-f * n_ref) mod 2^16,  n_ref = 2*j0 + 32
    S      = max(0, bitlen(a.re^2 + a.im^2) - 8)
    metric = P[m]

An engine that receives no user is loaded with active = 0, a = (0, 0) and all
other fields 0.

``cordic_angle`` is a vectoring CORDIC of 14 iterations on integers. It returns
the angle of (x, y) in 2^-16 of a turn as a signed 16-bit value:

::

    ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in 0..13:
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    angle = ((z + 32768) mod 65536) - 32768

The three assignments in each line use the values from before the line.

6. Estimator engine
===================

Engine e processes every sample of the slot once in each pass p (p = 1 to 4).
All of its steps use the parameters of section 3.4. An inactive engine
regenerates zero, writes no symbols, accumulates nothing, drives its lane as
invalid and has its clock gated off for the pass.

6.1 Regeneration
----------------

In pass 1 every engine regenerates zero. In passes 2 to 4 an active engine
regenerates its user from the soft symbols s[j] that it wrote in the previous
pass. Each symbol is first limited to unit size, and the limited symbols are
placed at the even sample positions:

::

    b[j]      = (clip(s[j].re, -64, 64), clip(s[j].im, -64, 64))   for j = 0..511
    z[2j]     = b[j],  z[2j+1] = 0,  z[q] = 0 for q outside 0..1023
    SUM[n]    = sum over i = 0..7 of c[mu][i] * z[n - D + 3 - i]
    u[n]      = sat(rshift_round(SUM[n], 4), 13)
    phi[n]    = (theta + f * n) mod 2^16
    (cs, sn)  = rot(phi[n])
    w[n]      = sat(rshift_round(a * (cs, sn), 11), 12)
    g[n]      = sat(rshift_round(u[n] * w[n], 10), 16)

for n = 0 to 1023. A limited symbol of 64 and the peak coefficient of 256 give
u = 1024, which w scales to the user's amplitude.

6.2 Residual and own signal
---------------------------

The combiner forms the residual from the sum of every engine's regenerated
sample, and each active engine adds back its own:

::

    F[n] = x[n] - sum over engines of g_e[n]       (exact, 19 bits)
    r[n] = sat(F[n], 16)
    y[n] = sat(g[n] + r[n], 16)

6.3 Derotation and matched filter
---------------------------------

::

    d[n]  = sat(rshift_round(y[n] * (cs, -sn), 11), 16)     (rot(phi[n]) conjugated)
    d[q]  = 0 for q outside 0..1023
    M[q]  = sat(rshift_round(sum over i = 0..7 of c[mu][i] * d[q + D - 3 + i], 9), 16)

The matched filter is evaluated at the symbol points q = 2j and the midpoints
q = 2j - 1 of every address j = 0 to 511, and at q = -2 for the timing term of
a burst that starts at address 0. m_j = M[2j] is the symbol sample. The same
formula holds for every q, so M[-2] is in general not zero.

6.4 Soft demapping
------------------

For each address j:

::

    v      = m_j * conj(a)                           (exact)
    s[j]   = sat(rshift_round(v, S), 8)   if j0 <= j <= j0 + 471
    s[j]   = (0, 0)                       otherwise
    hat[j] = (+1 if v.re >= 0 else -1, +1 if v.im >= 0 else -1)

s[j] is written to the symbol memory (bits 7:0 I, bits 15:8 Q) for the next
pass. In the final pass it is also the soft symbol of lane e at address j.

6.5 Error terms
---------------

Over the addresses of the burst (j0 <= j <= j0 + 471) the engine accumulates
three terms in 48-bit registers, which cannot overflow:

::

    q_j      = m_j * conj(hat[j])
    A       += q_j                                                  (amplitude)
    E_t     += M[2j-1].re * (m_j.re - m_{j-1}.re)
             + M[2j-1].im * (m_j.im - m_{j-1}.im)                   (Gardner timing)
    E_f     += q_j.im * q_{j-1}.re - q_j.re * q_{j-1}.im            (frequency, j > j0 only)

m_{j-1} = M[2j - 2] is taken whether or not j - 1 lies in the burst. The
accumulators are cleared at the start of each pass.

7. Residual combiner and array timing
=====================================

The engines form a linear systolic array from west to east. Stage 0 is next to
the memory column and stage ``ENGINE_COUNT``-1 next to the output formatter.
The buses are registered once in every ``combiner_stage``.

* The forward bus carries, for each sample n, the index n and the running sum
  F, which starts as x[n] at stage 0. Stage k subtracts g_k[n] as the sum
  passes. The sum is 19 bits wide and is exact.
* At the east end F[n] becomes r[n] = sat(F[n], 16) and enters the return bus,
  which carries r[n] and n westwards past every stage to the residual buffer.
* Stage k sees sample n on its forward register k cycles after stage 0, and
  receives r[n] on its return register a fixed number of cycles after that,
  two fewer for each stage further east. Engine k delays its own g_k[n] by
  exactly that count before it forms y[n]. The count is computed in the RTL
  from k and ``ENGINE_COUNT``.
* A pass-start token travels on the forward bus ``TOKEN_LEAD`` cycles ahead of
  sample 0, so each engine starts its regeneration in step with its own
  forward stage. Samples 0 to 1023 then follow on consecutive cycles with no
  gap.
* Engine k sends its soft symbols east on lane k (valid, address, 16 bits of
  data), one register for each stage that it passes. Engine k delays its lane
  by 2k cycles before the first register, which equalizes the arrival of the
  lanes at the formatter to within a few cycles.

8. Iteration controller and parameter update
============================================

8.1 Slot sequence
-----------------

For each complete slot the controller loads the seeds of section 5.3 into the
parameter table and the engines, runs passes 1 to 4 over the slot's sample
buffer, and updates the parameters after passes 1, 2 and 3. Only the final
pass (pass 4) writes the residual buffer and sends soft symbols to the output
formatter. All four passes run even when no user was found, so that the
residual of every accepted slot is delivered.

8.2 Parameter update
--------------------

After pass p (p = 1, 2, 3) the controller reads the accumulators A, E_t and E_f
of each active engine and computes, with the parameters a, R, f used in the
pass and the register fields ``LOOP_GAIN.TIMING_SHIFT``,
``LOOP_GAIN.FREQUENCY_SHIFT`` and ``AMPLITUDE_GAIN.VALUE`` sampled at the start
of the slot's processing:

::

    power  = a.re^2 + a.im^2
    b      = bitlen(power)
    a'     = sat(rshift_round(A * AMPLITUDE_GAIN, 16), 12)
    R'     = min(max(R - rshift_round(E_t, b + TIMING_SHIFT), -32), 47)
    f'     = sat(f + rshift_round(E_f, max(0, b + FREQUENCY_SHIFT - 3)), 16)
    theta' = (-f' * n_ref) mod 2^16
    S'     = max(0, bitlen(a'.re^2 + a'.im^2) - 8)

The frequency shift is three bits shorter than the timing shift, so that the
register can raise the frequency loop gain up to eight times above that of
the timing form. The reset value 3 gives a gain of 0.125 to 0.25 for each
update, which was the most stable setting in the model's collision runs.
active and j0 do not change. Inactive engines keep their cleared parameters.
The parameter table and the ``USER`` registers show the parameters of the
final pass of the last processed slot (section 8.3).

8.3 Published parameters
------------------------

When a slot's final pass ends, the parameters that it used, the seed metric
and the active mask are copied into the read-only ``USER`` registers and
``USERS``, and ``SLOT_COUNT`` increments. Reads therefore always return the
set of one whole slot.

9. Output formatter
===================

The formatter receives ``ENGINE_COUNT`` lanes. In the final pass each active
lane delivers addresses 0 to 511 in order, exactly once each. The formatter
keeps a deskew buffer of 8 entries for each lane and forms beat j once every
active lane holds address j. The beat carries symbol j of every lane
(``sym_tdata`` bits 16k+15:16k for lane k, Q above I), the active mask on
``sym_tuser`` (zeros in the data of inactive lanes) and ``sym_tlast`` on
j = 511. A slot with no active user gives no beats.

Beats enter an 18-entry FIFO, which feeds the AXI4-Stream port. The
occupancy is counted before the beat is written, at the start of the cycle
for beat 511 and the held beat, and after any read in the same cycle for
every other beat. The rule for each beat:

* beat 511 (with ``sym_tlast``) is written when 17 entries or fewer are
  occupied, which is always so if the FEC keeps the contract below;
* beat 511 that finds 18 entries goes to the held place, which holds one
  beat and is not cleared by the next final pass, and is dropped if the held
  place is taken;
* any other beat is written when 16 entries or fewer are occupied, and is
  dropped otherwise.

The held beat enters the FIFO ahead of every later beat in the first cycle
that starts with 17 entries or fewer, and no beat is formed in that cycle. An FEC that stalls through several final passes therefore receives
the ``sym_tlast`` beat of the first slot that found the FIFO full, and the
``sym_tlast`` beats of later slots that end while it is held are dropped.
Each dropped beat increments ``SYMBOL_DROP_COUNT`` and sets
``IRQ_STATUS.SYMBOL_DROP``.

The FEC contract: from the cycle in which the first beat of a final pass is
offered on the port until the beat with ``sym_tlast`` is accepted,
``sym_tready`` is high in at least W/2 - 16 cycles
of every window of W consecutive cycles. Under the contract no beat is
dropped. One entry covers the write-to-read latency and one is kept for the
last beat, so the 16 entries of the contract are all usable for backlog.

10. Slot schedule
=================

The table gives the cycle budget of one slot at 130 MHz. The figures for the
RTL as built are recorded in section 14.

.. list-table::
   :header-rows: 1

   * - Phase
     - Budget (cycles)
     - Notes
   * - Acquisition tail after the slot's last sample
     - 128 at most
     - peak list and seeds
   * - One pass
     - 1,024 + latency + update
     - one sample in every cycle
   * - Latency, sample memory read to soft-symbol write
     - 96 at most
     - the mission's limit
   * - Parameter update between passes
     - 64 at most
     - shared datapath in the controller
   * - Four passes and tail
     - 4,864 at most
     - leaves 256 cycles of the 5,120

``FIGURE slot_cycles`` of the workload run is the largest number of cycles over
its slots from the transfer of a slot's last sample to the transfer of that
slot's last soft-symbol beat. The limit is 5,120.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 130 MHz (7.692 ns)
     - 230 ps, 50 ps
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 100 MHz (10 ns)
     - 300 ps, 50 ps
     - AHB-Lite slave and its half of the bridge

11.2 Register bridge
--------------------

Configuration and status registers live in the ``clk`` domain. An AHB-Lite
access in ``hclk`` raises a request that crosses by a two-flop synchronizer.
The ``clk`` half performs the access and raises an acknowledge that crosses
back, and both sides return to zero before the next access (four-phase).
Address, write data, direction and read data are held stable while the
handshake is active, and these held registers have no reset. Only the
request, the acknowledge and the handshake state are reset, so an access
caught by either reset is performed whole or dropped, never performed with
reset values. After its reset the ``clk`` half acts on a request only once it
has seen the request low. The ``hclk`` half keeps its acknowledge
synchronizer running through ``ahb_hresetn`` and raises no request until the
synchronized acknowledge reads low. For the same reason the request
synchronizer in ``clk`` and the core reset synchronizer in ``hclk`` have no
reset: a cleared request synchronizer would look like a request seen low and
let a stale request through, and a cleared core reset synchronizer would give
ERROR to the first access after ``ahb_hresetn``. The slave inserts wait states until the
handshake completes.

11.3 Resets
-----------

Each domain has its own active-low reset. ``rst_n`` is asserted
asynchronously and released through a ``reset_synchronizer`` of two flops.
``ahb_hresetn`` follows the AMBA convention: the fabric releases it on an
``hclk`` edge, it is timed as an input within the AHB-Lite budget and it is
used without a synchronizer, so a transfer in the first cycle after its
release is accepted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - While asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles and 120 ns
     - the whole ``clk`` domain and the ``clk`` half of the bridge
     - ``smp_tready``, ``res_tvalid`` and ``sym_tvalid`` are low, and AHB-Lite
       accesses, including one already waiting on the handshake, get an ERROR
       response
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles and 6 ``clk`` cycles
     - the AHB-Lite slave and its half of the bridge
     - the core keeps processing with its configuration, and an access in
       flight is performed whole or dropped while the ``clk`` half returns to
       idle

The minimum of ``rst_n`` covers its own synchronizer and pipeline flush and
lets the ``hclk`` half see the core reset through its two-flop synchronizer
(three ``hclk`` cycles) before it ends. At any ratio of the two clocks, the
minimum of ``ahb_hresetn`` covers the acknowledge of a request that was
crossing when the reset began (up to four ``clk`` cycles and two ``hclk``
cycles).

The core reset state reaches ``hclk`` through a synchronizer, so for up to
two ``clk`` cycles and three ``hclk`` cycles after ``rst_n`` rises an access
can still get ERROR. An
access that starts later completes normally. After ``ahb_hresetn`` rises an
access in the first ``hclk`` cycle is accepted and completes normally.

11.4 Test modes
---------------

Three timing modes are signed off.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 130 MHz, ``hclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
   * - ``capture``
     - 0
     - 1
     - both 25 MHz

The function is specified in ``func`` only, and ``shift`` and ``capture`` serve
scan tests. Test mode bypasses the reset synchronizers. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``.
Sixteen scan chains are stitched by location after the first global
placement. Chains 0 to 14 hold only ``clk`` flops and chain 15 holds the
``hclk`` flops. ``A_MEN`` of every SRAM is held low while ``scan_en`` is high,
so shifting never writes a memory.

12. Memories
============

Every memory is a single-port IHP macro behind a wrapper. The table gives the
instances, six at ``ENGINE_COUNT`` = 2.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``sample_buffer[0:1]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - received samples of the current and the next slot, two per word
   * - ``residual_buffer[0:1]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - final-pass residual, two 16-bit I/Q samples per word (bits 31:0
       sample 2w, bits 63:32 sample 2w+1)
   * - ``symbol_memory[k]``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - the 512 soft symbols of user k

The slow-corner clock-to-output is 6.45 ns for the 512x64 and 6.31 ns for the
512x16 against a period of 7.692 ns. Each read data bit is therefore captured
by a flop with no logic in front of it, and the buffer select follows that
flop. The BIST port is tied off (``A_BIST_EN`` = 0), ``A_BM`` is tied high and
``A_DLY`` is tied to 1.

Each symbol memory serves one regeneration read and one demap write in every
two cycles, on alternate cycles. The read of address j in a pass comes before
its write, so a pass reads only the previous pass's symbols.

A final pass writes its residual into a residual buffer that is free, that is,
one whose previous contents have been sent with ``res_tlast`` or that was
never written. If neither buffer is free when a final pass starts, that slot's
residual is dropped whole: the pass writes no buffer, ``RESIDUAL_DROP_COUNT``
increments and ``IRQ_STATUS.RESIDUAL_DROP`` is set. A buffer that is still
draining is never written. Residual buffers drain in the order in which they
were written.

13. Floorplan
=============

The floorplan is given in the floorplan document. From west to east the core
holds the west logic, the memory column, one slice for each engine and the
output formatter. Samples in and residual out are on the west edge, soft
symbols on the east edge, AHB-Lite, clocks, resets and scan on the north edge.

14. Size and engine count
=========================

The engine count is set from the first synthesis at full size to the value in
2 to 5 whose total cell count comes nearest 112,000. The table gives the
trial synthesis of the whole block at each count, with every register kept
under its own name, at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``ENGINE_COUNT``
     - Cells
     - Registers
     - Standard-cell area
   * - 2
     - 102,911
     - 12,251
     - 1.45 mm2
   * - 3
     - 141,336
     - 16,008
     - 1.97 mm2
   * - 4
     - 179,149
     - 19,930
     - 2.49 mm2
   * - 5
     - 219,062
     - 23,820
     - 3.01 mm2

One engine with its combiner stage comes to about 38,800 cells and
0.58 mm2 with scan flops, against the plan's estimate of 24,000 cells, and
acquisition to about 18,000 cells against 9,000. The engine's area is close
to the plan's, but its mean cell is smaller (12.7 um2 against 17.5 um2). The
count nearest 112,000 is therefore 2, and ``ENGINE_COUNT`` is 2. The block
then holds six SRAMs: four 512x64 and two 512x16. After the correlator line
and the seed registers were put behind clock gates and the long paths were
split, the block synthesized to 100,372 cells (sign-off run R6). The
side-lobe rule of section 5.2 adds about 1,750 cells to the peak list, and
the block synthesizes to 102,267 cells (run R8).

14.1 RTL freeze
---------------

The RTL of commit 2da684f is frozen, with the outline of the floorplan
document: a die of 3,781.92 x 960.12 um (3.631 mm2). Its aspect ratio is
3.94 rather than 4, because the channels of the memory column were widened
to 76.04 um for the buses that meet at channel A's west end. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

One change followed the freeze. The ``users`` run at five engines, and a
directed slot in which a strong burst's UW side lobes outranked a weak burst
at two engines, showed that the peak list seeded side lobes. The side-lobe
level of section 5.2 was added to the peak list, with no change of ports,
registers or schedule, and the layout was built again on the same outline.

15. ECO 1: acquisition start selection
======================================

ECO 1 replaces the choice of ghosts in the peak list of section 5.2. The
correlation, the estimate G[m], ``THRESHOLD``, the neighbour rule, the
side-lobe level and the ranking are unchanged, as are the ports, registers
and schedule. Section 5.2 keeps the rule of release 1.0, in which the
strongest start of a run that passes the ghost test is the ghost.

15.1 Rule
---------

Each start m (0 to 79) gets a deviation E, the weaker of its neighbours N,
a pass flag and a key:

::

    E[m]    = |C[m].re - G[m].re| + |C[m].im - G[m].im|
    N[m]    = min(P[m-1], P[m+1])
    pass[m] = (8 * E[m] < P[m])
              or (4 * E[m] < P[m] and 2 * N[m] >= P[m])
    K[m]    = (8 * N[m] >= 5 * P[m], P[m] - 4 * E[m])
    ghost   = pass[m] and not (pass[m-1] and K[m-1] > K[m])
                      and not (pass[m+1] and K[m+1] > K[m])

P[-1] is 0, and pass[-1] and pass[80] are false. Keys are compared on their
first field (1 above 0) and then on the second. Every comparison is made on
exact values, with no rounding beyond that of G. E fits in 20 bits. P - 4E
is negative for some starts that fail the test, but keys are compared only
between two starts that both pass, and there 4E < P, so P - 4E lies between
1 and P and fits in 19 bits. Equal keys make both starts ghosts, as equal P
did in release 1.0. A start m is a candidate when P[m] >= THRESHOLD and m is
not a ghost.

Per start the hardware compares each neighbour with P[m] separately
(2 P[m-1] >= P[m] and 2 P[m+1] >= P[m] for the pass flag, 8 P[m-1] >= 5 P[m]
and 8 P[m+1] >= 5 P[m] for the key), so no minimum is formed. It compares
8E and 4E with P at full width, forms P - 4E in 19 bits, and compares the
20-bit key with that of the next start. Every product is a shift or a shift
and an add, so no multiplier is needed.

15.2 Derivation
---------------

Two bursts A and B at starts s and s + 2 give C[s+1] close to
0.555 (A + B), which passes the ghost test for any A and B, while the real
peaks pass it only for some amplitudes and phases. In release 1.0 the
strongest of the run was taken as the ghost, but 0.555 times the magnitude
of A + B falls below that of A when the phases differ, and P, which lies
between 1 and 1.414 times the magnitude of C depending on its phase, moves
the balance further. Equal bursts at 30 and 32 with a phase difference of
-0.55 rad then lost both bursts.

The ghost lies between two real peaks, so both of its neighbours are strong.
A real peak has its own half-sample copy on its outer side, with its phase
and 0.555 of its magnitude, but the phase dependence of P spreads the ratio
of two metrics around the ratio of magnitudes. The reference model was run
without noise on 320 pairs of equal bursts on the sample grid (32 phase
differences, 10 random phases and payloads each). The weaker neighbour of
the ghost was 0.69 of its P or more, and the outer neighbours of the real
peaks lay between 0.38 and 0.89 of theirs, 299 of 640 at or above 5/8. The
first field of the key therefore does not separate the two by itself. It
decides only between starts that pass, and 529 of the 640 real peaks failed
the test. One real peak passed with its weaker neighbour at 5/8 of its P or
more, and the larger margin P - 4E of the ghost put the ghost first. Where
the first field does not decide, as for unequal bursts, the margin does. The
ghost
fits G up to side lobes and payload, with E/P of 0.08 for bursts in phase,
0.13 at a quarter turn and 0.17 at 13/32 of a turn, while a real peak A
keeps a deviation of about 0.376 A - 0.312 B. Nearer to opposite phases the
middle start is 0.35 of the peaks' P or less, and the 20 middle starts that
failed the test there all lay below ``THRESHOLD``. Both bursts of all 320
pairs were seeded.

A burst between two samples at s + d gives two strong starts, s and s + 1,
and the outer neighbour of each is a side lobe 1 + d or 2 - d samples from
the burst. The table gives the bounds without noise over 16 phases at each
delay d, in sixteenths of a sample. The figures are symmetric in d and
1 - d within a few hundredths.

.. list-table::
   :header-rows: 1

   * - d
     - Outer neighbour / P
     - E/P, weaker of the two
     - E/P, stronger start
     - N/P, stronger start
   * - 1/16 and 15/16
     - 0.64 at most
     - 0.110 or more
     - 0.326 or more
     - 0.49 to 0.64
   * - 2/16 to 3/16, 12/16 to 14/16
     - 0.62 at most
     - 0.146 or more
     - 0.315 or more
     - 0.35 to 0.62
   * - 4/16 to 11/16
     - 0.52 at most
     - 0.202 or more
     - 0.269 or more
     - 0.26 to 0.52

The stronger start therefore fails both branches of the test without noise.
Its smallest E/P, 0.269 at d = 8/16 and 9/16, clears the limit of 0.25 of
the second branch by 0.02 of P only, but there its weaker neighbour is at
most 0.42 of its P, 0.08 below the 0.5 that the branch also needs. Where its
weaker neighbour reaches half its P (d up to 4/16 and from 11/16), its E/P
is 0.30 or more. The weaker of the two strong starts can pass with 8E < P
near d = 0 and d = 1 and be a ghost, which removes only a start that the
neighbour rule drops anyway.
In release 1.0 a start of the pair could pass by noise alone, as start 69
did for a burst at 68 + 7/16, and the side lobe beyond it became a second
user. In the rule above a start whose weaker neighbour lies below half its P
must pass with 8E < P. In the single-burst trials of section 15.4, 184 starts
a quarter to three quarters of a sample from the burst passed the test of
release 1.0, with E/P of 0.137 or more, and none of them passes the rule
above. Starts further from the burst are its weaker half-sample copies, and
removing them as ghosts is harmless. The ghost of a stronger and a weaker
burst on the grid (P of the weaker 0.23 to 0.42 of the stronger) can have
its weaker neighbour below half its P, and it then still passes, with E/P
of 0.095 at most in 13 such trials. Without noise, at each of the 16 delays
and 16 phases, the stronger start of a single burst is never a ghost. This
holds for single bursts only, as section 15.3 states for pairs.

15.3 Limits
-----------

The rule corrects the choice of ghost on the sample grid. The following
cases are still wrong:

* A burst two samples after or before a stronger one is lost where its P
  lies below 5/16 of the stronger one's or below ``THRESHOLD``, as section
  5.2 states. Above that, up to about 0.45 of it, the weaker burst's own
  start can fall below its half-sample copy, which is then seeded one
  sample off, or a payload peak of section 5.2 can outrank it at two
  engines.
* Side lobes three samples from a burst between two samples can still
  reach 5/16 of its P, which the side-lobe rule does not remove. A burst at
  56 + 7/16 with P of 59,888 gave a side lobe at 59 with P of 19,260
  (0.32), which was seeded.
* Bursts whose strongest starts are adjacent are seeded as one, because the
  neighbour rule keeps only the stronger of two adjacent candidates. Here a
  burst's strongest start is the one of largest P less than one sample from
  it that is not a ghost. In the off-grid trials of section 15.4 the
  strongest starts of 138 of the 800 pairs were the same or adjacent, at
  spacings of 1.01 to 2.80 samples, and none of these pairs had both bursts
  seeded. Release 1.0 seeded both of the bursts at 46.84 and 48.38 of the
  ``workload`` case's seventh slot, because its ghost rule removed start
  48. ECO 1 seeds start 48 alone.
* Off-grid pairs 1 to 2 samples apart lose bursts that release 1.0 seeded.
  The start between the two bursts can fail the test, because its weaker
  neighbour lies below half its P and 8E is not below P. It then stays a
  candidate, and the neighbour rule drops the weaker start beside it, which
  release 1.0 seeded once the middle start was its ghost. In the trials
  ECO 1 lost 25 bursts of such pairs that release 1.0 seeded and seeded 6
  that release 1.0 lost, of 824. Stricter second branches (8N >= 5P or
  16N >= 11P in place of 2N >= P, or 16E < 3P in place of 4E < P) lost 68
  to 99 of them on the same trials, so the rule is kept.
* A real peak that passes the test on its own is a ghost where neither
  neighbour passes, because a run of one start is its own largest key. This
  removes the nearest start of a burst 2 to 3 samples from another where
  the start between them is weak. Of the 27 bursts of such pairs that ECO 1
  lost in the trials, 6 had their nearest start removed as a ghost (release
  1.0: 9 of 35). ECO 1 lost 3 bursts of these pairs that release 1.0
  seeded and seeded 11 that it lost, of 776.
* Unequal pairs on the grid at spacings other than two samples, and three
  or more bursts within a few samples, were not part of the trials.

15.4 Measured figures
---------------------

The trials hold 640 single bursts, 40 at each of the 16 delays, 240 pairs
of equal bursts and 240 pairs of unequal bursts two samples apart on the
sample grid, and 800 pairs off the grid. An off-grid pair has a spacing
drawn evenly from 1 to 3 samples and a random fractional start, and half of
these pairs are equal. In an unequal pair the weaker burst has 0.35 to 1.0
times the amplitude of the stronger, and in an off-grid pair either burst
can be the weaker. Magnitudes are 470 to 1,100 (the gain on QPSK symbols of
1 + j and its rotations), which gives P of 29,386 to 96,410 for the single
bursts and 13,120 to 117,708 for the off-grid pairs. Phases and starts are
random over the slot, and the frequency lies within 10 x 2^-16 turn per
sample. ``ENGINE_COUNT`` is 2 and ``THRESHOLD`` is 16,384, its reset value.

The slots are made by the reference model's signal generator. It shapes
each burst with the root-raised-cosine pulse truncated at 40 samples each
side, adds Gaussian noise of 40 in I and Q, rounds each sample to the
nearest integer (ties to even) and saturates it to -2,048 to 2,047. No
magnitude is capped, so two bursts that add can reach full scale. Samples 0
to 142, which C[0] to C[80] read, reach full scale in 2 of the 640
single-burst slots, 144 of the 240 equal pairs, 94 of the 240 unequal pairs
and 405 of the 800 off-grid pairs.

A burst counts as seeded when a user lies less than one sample from it, and
the two bursts of a pair need two different users. A single burst is
counted twice when more than one user lies within three samples of it. The
figures are those of the reference model:

::

    python3 scripts/acquisition_trials.py measure --model-root <tree of ECO 1>

The table gives the trials with a burst lost, or counted twice, under both
rules.

.. list-table::
   :header-rows: 1

   * - Trials
     - Count
     - Release 1.0
     - ECO 1
   * - Single bursts counted twice
     - 640
     - 2 (0.3%)
     - 0
   * - Single bursts lost
     - 640
     - 0
     - 0
   * - Equal pairs on the grid with a burst lost
     - 240
     - 12 (5.0%)
     - 0
   * - Unequal pairs on the grid with a burst lost
     - 240
     - 46 (19.2%)
     - 14 (5.8%)
   * - Equal off-grid pairs 1 to 2 samples apart with a burst lost
     - 204
     - 60 (29.4%)
     - 65 (31.9%)
   * - Unequal off-grid pairs 1 to 2 samples apart with a burst lost
     - 208
     - 67 (32.2%)
     - 81 (38.9%)
   * - Equal off-grid pairs 2 to 3 samples apart with a burst lost
     - 196
     - 9 (4.6%)
     - 3 (1.5%)
   * - Unequal off-grid pairs 2 to 3 samples apart with a burst lost
     - 192
     - 26 (13.5%)
     - 24 (12.5%)

Of the 14 unequal pairs on the grid that ECO 1 still loses, five have the
weaker burst below ``THRESHOLD`` or below the side-lobe level of the
stronger one.

The next table counts the bursts that one rule seeds and the other loses.

.. list-table::
   :header-rows: 1

   * - Trials
     - Bursts
     - Seeded by release 1.0 and lost by ECO 1
     - Seeded by ECO 1 and lost by release 1.0
   * - Single bursts
     - 640
     - 0
     - 0
   * - Equal pairs on the grid
     - 480
     - 0
     - 23
   * - Unequal pairs on the grid
     - 480
     - 0
     - 64
   * - Off-grid pairs 1 to 2 samples apart
     - 824
     - 25
     - 6
   * - Off-grid pairs 2 to 3 samples apart
     - 776
     - 3
     - 11

16. Derivative ``conger_mpe3``
==============================

``conger_mpe3`` is a second flat hard macro with the function of release 1.2
at three engines. Its top module holds one instance ``u_core`` of
``conger_mpe`` with ``ENGINE_COUNT`` set to 3, and it is built from the RTL
of release 1.2, which is the frozen RTL with the patches of ECO 1. No unit is
copied or changed, so sections 2 to 12 and 15 hold with ``ENGINE_COUNT`` = 3,
and every instance path inside the core gains the prefix ``u_core.``.
``conger_mpe`` stays as released. The ports and registers of the derivative
are given in the interface document, section 6.

16.1 Differences
----------------

The table lists every figure of this specification that differs between the
two blocks, with the source of each. N stands for ``ENGINE_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Item
     - ``conger_mpe``
     - ``conger_mpe3``
     - Source
   * - ``ENGINE_COUNT``
     - 2
     - 3
     - parameter of the top
   * - Estimator engines and combiner stages
     - 2
     - 3
     - one of each for every engine (section 7)
   * - Soft-symbol lanes
     - 2
     - 3
     - one for every engine (section 9)
   * - ``sym_tdata``
     - 32 bits
     - 48 bits
     - 16 N
   * - ``sym_tuser``
     - 2 bits
     - 3 bits
     - N
   * - Places of the peak list
     - 3
     - 4
     - N + 1 (section 5.2)
   * - SRAMs
     - six: four 512x64, two 512x16
     - seven: four 512x64, three 512x16
     - one 512x16 for every engine (section 12)
   * - Registers
     - 21
     - 25
     - 13 + 4 N (interface document, section 6)
   * - Latency, sample read to soft-symbol write
     - 27 cycles
     - 29 cycles
     - derived in section 16.2, limit 96
   * - Slot cycles of a slot in which every engine holds a user
     - 4,399 (measured, run R14)
     - 4,436 (derived and measured, run R18)
     - section 16.2, limit 5,120
   * - Cells at the trial synthesis of section 14
     - 102,911
     - 141,336
     - release 1.0 RTL before the side-lobe rule and ECO 1

16.2 Latency and slot schedule
------------------------------

The latency is counted from the cycle in which the controller presents the
read of sample word j to the sample buffer to the cycle in which engine k
presents the write of s[j] to its symbol memory. The table gives its parts.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Part
     - Cycles
     - Source
   * - Sample buffer read to the forward input of stage 0
     - 3
     - ``iteration_controller``: two cycles of read latency (the SRAM and
       the capture in its wrapper) and the forward register
   * - Forward input of stage 0 to that of stage k
     - k
     - ``combiner_stage``: one forward register in every stage
   * - Forward input of stage k to the residual at engine k
     - 2 (N - k)
     - ``engine``: ``RETURN_DELAY`` = 2 (``ENGINE_COUNT`` - ``INDEX``)
   * - Residual r[2j] at engine k to the write of s[j]
     - 20
     - ``engine_sequencer``: ``WRITE_FIRST`` = ``RESIDUAL_FIRST`` + 13 + 7
   * - Total for engine k
     - 23 + 2 N - k
     -

Engine 0 has the longest path. It takes 27 cycles at two engines, which is
the figure of run R4, and 29 cycles at three engines, where engines 1 and 2
take 28 and 27. The limit of section 10 is 96.

Each added engine that holds a user lengthens the slot by 37 cycles, from
the parts below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Part
     - Cycles
     - Source
   * - Passes 1 to 3
     - 3 each, 9
     - engine k ends its pass ``PASS_LAST`` = ``WRITE_LAST`` +
       ``LANE_DELAY`` cycles after its own token, which is k + 1,066 + 2 N
       cycles after the token at stage 0, and the controller ends the pass
       when the last active engine is done
   * - Final pass, to the last soft-symbol beat
     - 3
     - lane k is delayed by ``LANE_DELAY`` = 2k and then registered once in
       each stage from k to N - 1, so symbol 511 of every lane reaches the
       formatter 1,066 + 3 N cycles after the token at stage 0
   * - Parameter updates
     - 8 each, 24
     - ``iteration_controller`` reads eight accumulator words of each active
       engine on consecutive cycles
   * - Seed load
     - 1
     - one load cycle for each engine
   * - Total
     - 37
     -

The workload run measured 4,399 cycles at two engines (run R14), and 4,473
and 4,510 at four and five engines (verification document, section 6.1),
which is 74 and 111 cycles more, as the rule gives. An added engine that
holds no user adds 13 cycles (2 in each of passes 1 to 3, 3 in the final
pass, 1 in each update and 1 in the load). A slot that takes 4,399 cycles at
two engines therefore takes 4,436 in ``conger_mpe3`` where a third user is
seeded, 684 below the limit of 5,120, and 4,412 where none is. The
derivative's workload run measures 4,436 cycles (goal
``bench_slot_cycles``, run R18). Seeding takes one seed calculation more
than at two engines. The acquisition's assertion ``seeds_ready`` checks in
every run that the seeds are ready when the slot completes, and it held in
every run of the derivative's bench.

16.3 Colliding users
--------------------

The estimator was run on the reference model of release 1.2 at three and at
two engines, on 500 seeded slots for each row of the tables below. The
bursts follow the stimulus of the expected-response cases (their
description, section 2): random starts from 0 to 79, random phases and
payloads, frequencies within 10 units of 2^-16 turn per sample and noise of
40 in I and Q. Every register keeps its reset value. The weakest of three
bursts has an amplitude of 320 at the pulse peak, the low end of the cases'
range, so that it clears ``THRESHOLD`` on its own. The strongest lies above
it by the spread in power, and the middle one halfway between in dB. One row
keeps the strongest at 440 instead, so that no sample reaches full scale,
and one row draws each amplitude from 320 to 440 as the cases do. The
reference is a slot that holds the first burst alone, at 320. The slots of
one seed differ between rows only in their amplitudes and in the bursts
left out. The figures are those of the command below, which
takes about 200 s on four processes and prints the same figures on
every run.

::

    python3 scripts/collision_study.py --model-root build/eco1/tree

A burst counts as seeded when a user's start lies less than one sample from
it, and each user serves one burst. A user that serves no burst is a false
user. A slot is fully seeded when every engine serves a burst, or every
burst is seeded where there are fewer bursts than engines. A seeded burst converges when the signs of its user's final soft
symbols (section 9) match the transmitted payload symbols in all but at most
4 of 440, a symbol error rate below 1%. A soft-symbol part of 0 counts as an
error. A burst that does not converge is lost. The table gives the seeding
of each row, in slots, and the outcome of its bursts.

.. list-table::
   :header-rows: 1
   :widths: 20 8 13 12 12 12 11 12

   * - Amplitudes
     - Engines
     - Slots fully seeded
     - Slots without the weakest
     - Slots with a false user
     - Bursts converged
     - Bursts seeded and diverged
     - Bursts not seeded
   * - 320, one burst
     - 3 or 2
     - 100%
     -
     - 0
     - 53.6%
     - 46.4%
     - 0
   * - 320, 320, 320 (0 dB)
     - 3
     - 86.6%
     - 5.4%
     - 0.8%
     - 0
     - 94.9%
     - 5.1%
   * -
     - 2
     - 98.0%
     - 34.2%
     - 0.2%
     - 0
     - 66.0%
     - 34.0%
   * - 452, 380, 320 (3 dB)
     - 3
     - 84.4%
     - 10.8%
     - 5.2%
     - 0
     - 94.4%
     - 5.6%
   * -
     - 2
     - 98.2%
     - 71.8%
     - 0.8%
     - 0
     - 66.1%
     - 33.9%
   * - 638, 452, 320 (6 dB)
     - 3
     - 75.6%
     - 20.2%
     - 16.2%
     - 0
     - 91.3%
     - 8.7%
   * -
     - 2
     - 97.0%
     - 87.2%
     - 2.2%
     - 0
     - 65.7%
     - 34.3%
   * - 1,012, 569, 320 (10 dB)
     - 3
     - 38.0%
     - 58.2%
     - 35.0%
     - 0
     - 78.1%
     - 21.9%
   * -
     - 2
     - 94.6%
     - 92.8%
     - 4.0%
     - 0
     - 64.9%
     - 35.1%
   * - 440, 247, 139 (10 dB)
     - 3
     - 6.8%
     - 90.2%
     - 3.0%
     - 0
     - 61.7%
     - 38.3%
   * -
     - 2
     - 78.2%
     - 95.2%
     - 0.8%
     - 0
     - 59.4%
     - 40.6%
   * - 320 to 440 each
     - 3
     - 87.2%
     - 6.2%
     - 4.0%
     - 0
     - 95.1%
     - 4.9%
   * -
     - 2
     - 98.2%
     - 47.6%
     - 0.4%
     - 0
     - 66.1%
     - 33.9%

No burst of a slot with three bursts converges, at any spread and at either
engine count. The same holds in the committed cases with more than one
burst: both bursts of ``users`` slot 1 and every seeded burst of ``users``
slot 0 and of the three ``collision`` slots end with 230 to 367 of their 440
payload symbols wrong. The divergence of three users of equal power, a known
weakness of release 1.2, is therefore one case of a wider one. A third engine
seeds the third burst of most slots, but its lane then carries diverged soft
symbols like the other two.

A single burst converges in 268 of 500 slots. The outcome follows the
frequency error of its seed, as the next table gives for the seeded bursts
at three engines, with the rms frequency error of the final pass. Errors are
in units of 2^-16 turn per sample.

.. list-table::
   :header-rows: 1

   * - Seed frequency error
     - One burst, converged
     - Final rms error
     - Three bursts, converged
     - Final rms error
   * - below 5
     - 124 of 126
     - 3.3
     - 0 of 415
     - 41.3
   * - 5 to 10
     - 103 of 115
     - 7.6
     - 0 of 371
     - 45.4
   * - 10 to 15
     - 40 of 86
     - 13.2
     - 0 of 372
     - 45.8
   * - 15 or more
     - 1 of 173
     - 22.3
     - 0 of 6,575
     - 121.1

A single burst seeded 15 units or more off keeps that error through the
three updates and diverges. Such seeds are common, because the seed's angle
is measured over the 32 samples between the centres of the two UW halves
(section 5.3), over which one unit of frequency turns the phase by only
0.003 rad. Slots 1 and 2 of the ``basic`` case are seeded 15 and 16 units off and
end with 182 and 153 payload symbols wrong. In slots of three bursts most
seeds are 15 units or more off, and bursts seeded within 5 units diverge as
well, with a final rms error of 41.3 units, so the updates move the
parameters away from a good seed.

At three engines all three bursts are seeded in 84% to 87% of slots up to
3 dB and with the cases' amplitudes. Most of the other slots hold two bursts
less than 2 samples apart (52 of 67 at 0 dB), which are seeded as one
(section 15.3). The weakest
burst is lost more often as the spread grows. At 10 dB its P lies near the
side-lobe level of 5/16 of the strongest burst's P (section 5.2), and with
the strongest at 440 it lies below ``THRESHOLD``. At 6 and 10 dB, with the
weakest at 320, the sum of the bursts reaches full scale in 71.4% and 100%
of slots. The row with the strongest at 440 stays below full scale and
converges no better.

The third engine takes a false user where no burst fills it: in 0.8% of
slots at 0 dB, 5.2% at 3 dB, 16.2% at 6 dB and 35.0% at 10 dB, against 0.2%
to 4.0% at two engines. Of the 183 false users at 10 dB, 147 lie more than
3 samples from every burst, so they are not second starts of a burst. A
false user holds an engine and a lane whose soft symbols are noise, as
section 5.2 states for the payload correlation of strong bursts and the
verification document, section 6.1, for five engines.

The ``acquisition`` case holds one such user at three engines. Its slot 4
carries bursts at starts 20 and 55, and the third engine is seeded at start
50, where no burst lies. There the unique word of the burst at 20 (amplitude
800, 600 units of frequency) meets its own payload 30 samples later, and P
reaches 18,614 against a ``THRESHOLD`` of 16,384. At two engines this start
ranks third and is not seeded. The user is not intended: the derivative's
testbench expects two users in that slot, so its acquisition run fails
there and stays an open miss (design review DR-26; verification document,
section 10).

These figures describe the function of release 1.2, which ``conger_mpe``
shares. The derivative changes no algorithm.

17. Version 3 of the function
=============================

Version 3 changes the estimator so that the parameter loop converges. It is
built as two levels, ``conger_mpe_v3`` (top ``conger_mpe``, two engines, on
the outline of release 1.0) and ``conger_mpe3_v3`` (top ``conger_mpe3``,
three engines, on the outline of release 2.0). Ports, clocks, modes,
resets, memories, units and engine counts are those of releases 1.2 and
2.0, and sections 2 to 16 hold except where this section replaces them.
The reference model of version 3 is ECO 1's model with the change set of
``designs/v3/``, which ``make v3_tree`` applies in ``build/v3/tree``.

17.1 Causes in release 1.2
--------------------------

The model of release 1.2 was run in stages that separate the causes of
design review findings DR-26 to DR-29 (run record R20). The scoring and the
cancellation are sound. With the true parameters and the transmitted
symbols in the regeneration, every burst of every row converges. Three
causes remain.

* Cancellation. With true parameters and no update, the decided symbols
  leave a slot of two bursts at 0 dB unresolved and converge 29% of the
  bursts at 6 dB. The soft symbols of section 6.4 lie at 106 to 212 for a
  unit symbol and saturate at 127, so the regeneration of section 6.1,
  which clips at 64, is a hard decision. A user whose decisions are mostly
  interference in pass 1 is cancelled at full weight in pass 2.
* Update. The update of section 8.2 is applied to every user after every
  pass. A weak user in pass 1 sees the stronger user uncancelled, and its
  decision-directed amplitude, delay and frequency are moved far off, after
  which its regeneration corrupts the stronger user. The frequency loop
  has a gain of 0.125 to 0.25, so three updates remove about 45% of a seed
  error. The lag-one frequency term of section 6.5 has an error that grows
  as 1/SINR (about 24 units at 10 dB) and a bias under a delay error.
* Seeds. The seed frequency of section 5.3 is measured over 32 samples of
  raw samples. Its median error is 12 units for a lone burst and over 40
  beside a second one, larger than the range of the stimulus (10 units).
  The side-lobe level of 5/16 lies at the P of a burst 10 dB below a
  stronger one and drops it in about half of those slots.

17.2 Seeds and peak list
------------------------

The side-lobe level of section 5.2 becomes a quarter of P:

::

    L(P[m']) = P[m'] >> 2

The level now admits some UW side lobes of bursts on the sample grid
(up to 0.256 of their P at three samples, section 5.2). Such a start is
seeded, and the drop test of section 17.5 takes most of them off their
engines after the third pass, once the burst that they belong to is
cancelled. With the test after the second pass, 46 of 49 went in a
review of 150 slots at 10 dB (design review DR-35).

The seed frequency of section 5.3 is limited to the range that the system
expects:

::

    f = clip(rshift_round(angle, 5), -FL, FL),   FL = SEED.FREQUENCY_LIMIT

``FREQUENCY_LIMIT`` (8 bits, reset 0) is sampled with ``THRESHOLD`` at
position 0 of the slot. At the reset value every user is seeded at
frequency 0, and the first update measures the frequency (section 17.5).
A larger limit lets the seed's own error through: with 127, two bursts at
10 dB converge in 19.0% of bursts instead of 53.3% (run record R21), so 0
is the value for offsets up to 10 units, and a larger one serves only
offsets beyond the reach of the first update (511 units for a clean user).
A seed sets the two new parameters ``cancel`` and ``weight`` to 0.

17.3 User parameters and regeneration
-------------------------------------

The parameters of section 3.4 gain two fields.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Width
     - Meaning
   * - cancel
     - 1
     - the engine regenerates its user in the next pass
   * - weight (W)
     - 4 bits, signed, -7 to 1
     - weight 2^W of the soft symbols in the next regeneration

The parameter word becomes 84 bits, with cancel in bit 79 and W in bits
83:80 above the fields of section 3.4. An engine regenerates zero when its
user is inactive, when cancel is 0 and in pass 1. Otherwise the limited
symbols of section 6.1 become

::

    b[j] = (clip(wt(s[j].re), -64, 64), clip(wt(s[j].im), -64, 64))
    wt(x) = x << W                  for W >= 0
    wt(x) = rshift_round(x, -W)     for W < 0

and the rest of section 6.1 is unchanged.

17.4 Error terms
----------------

The amplitude term A and the frequency term E_f of section 6.5 are removed.
The timing term E_t stays. Over the addresses of the burst, with
k = j - j0 (0 to 471), m_j = M[2j], q_j = m_j * conj(hat[j]) and the UW
symbols u_k of section 3.1, the engine forms

::

    N      = max(0, bitlen(|a.re| + |a.im|) - 6)
    A_u   += m_j * conj(u_k)                          k < 32
    E_u   += m_j.re^2 + m_j.im^2                      k < 32
    t_j    = (sat(rshift_round(m_j.re, N), 8), sat(rshift_round(m_j.im, N), 8))
    w_j    = rshift_round(t_j^2, 6)                   each part
    B     += q_j
    B4    += w_j^2

where z^2 is (z.re^2 - z.im^2, 2 z.re z.im). At the end of each block of
eight symbols (k mod 8 = 7, block n = k >> 3, 0 to 58):

::

    b_n    = sat(rshift_round(B, N + 3), 16)          each part
    c_n    = rshift_round(B4, 8)                      each part
    z      = b_n * conj(b_{n-1})                      n > 0
    D_b   += z                                        n > 0 and z.re > |z.im|
    D_4   += c_n * conj(c_{n-1})                      n > 0
    B      = B4 = 0

All products and sums are exact. A_u fits in 23 bits, E_u in 37, D_b in 39
and D_4 in 37, and the accumulators are cleared at the start of each pass.
N scales the symbol sample to 19 to 53 for a unit symbol of amplitude a.
D_b measures the phase step over 16 samples from the decisions, and drops a
block pair whose step exceeds 45 degrees, where the decisions fold. D_4
measures four times the step from the fourth powers, which need no
decision and hold for a frequency error up to 511 units.

17.5 Parameter update
---------------------

The quality of a user is its SINR over the unique word. With the level v of
a register field, in units of 1/4, the test

::

    Q(v) = (4 + v) * |A_u|^2 >= 64 * v * E_u          (exact)

holds when |A_u|^2 / (64 E_u - |A_u|^2) >= v / 4, since A_u is 64 times
the symbol sample of a unit symbol and 64 E_u - |A_u|^2 is 4,096 times the
noise and interference in each part. The drop test counts its level d in
units of 1/16:

::

    Q16(d) = (16 + d) * |A_u|^2 >= 64 * d * E_u        (exact)

After pass p (1 to 3), for each active engine, in this order:

1. If p = 3 and Q16(``DROP_LEVEL``) fails, the engine is loaded with the
   inactive parameters of section 5.3 for the rest of the slot.
2. Else if Q(``UPDATE_LEVEL``) fails, cancel and W become 0 and every other
   parameter keeps its value.
3. Otherwise, with a, R, f and S of the pass:

::

    a'     = sat(rshift_round(A_u * AMPLITUDE_GAIN, 12), 12)
    R'     = min(max(R - rshift_round(E_t, b + TIMING_SHIFT), -32), 47),  b = bitlen(|a|^2)
    f'     = sat(f + rshift_round(angle(D_4), 6 + FREQUENCY_SHIFT), 16)   if Q(CLEAN_LEVEL)
    f'     = sat(f + rshift_round(angle(D_b), 4 + FREQUENCY_SHIFT), 16)   else if D_b.re > 0
    f'     = f                                                            otherwise
    theta' = (-f' * n_ref) mod 2^16
    S'     = max(0, bitlen(a'.re^2 + a'.im^2) - 8)
    cancel'= 1
    W'     = 1                                            if 64 E_u - |A_u|^2 <= 0
    W'     = clip(19 + S - bitlen(64 E_u - |A_u|^2), -7, 1)   otherwise
    angle(D) = cordic_angle(D.re >> h, D.im >> h),  h = max(0, bitlen(max(|D.re|, |D.im|)) - 14)

``cordic_angle`` is that of section 5.3. The amplitude is taken at the
reference sample n_ref, the centre of the UW, where theta places the phase,
so a frequency step leaves it valid. A_u is 53.16 a (the peak coefficient
gives a matched-filter gain of 108,881 / 131,072 = 0.83, times 64), and
77 / 4,096 is 1 / 53.16 within 0.06%. A frequency error of one unit turns
the phase by 16 units of 2^-16 turn over 16 samples, and its fourth power
by 64. W follows the slope of the posterior mean of a QPSK part at the
measured SINR, as a power of two, so a user in interference is cancelled
at a fraction of its weight. The constant 19 sets it one to two steps above
0.8 times that slope. Constants of 15 to 19 gave the same result on two
bursts at 0 dB (design review DR-39), and a weight of 2^0 or more makes
the regeneration hard. The last pass is not
followed by an update.

The drop test is made once, after the third pass, when the other users
have been cancelled for two passes. Made after the second pass at 1/4, it
took real bursts off their engines while a stronger user was not yet
cancelled, or cancelled with wrong decisions (design review DR-34). The
side lobes and payload peaks that the acquisition seeds fall far below the
reset level of 2 (-9.0 dB) once their burst is cancelled. Over the study's
slots, the change costs up to 0.04 false users per slot (section 17.8).
The parameter update forms 16 P - d N for the drop test on its shared
multiplier, as 4 P - v N for the other levels, with no added cycle.

17.6 Registers
--------------

Register offsets keep their meaning. The table gives every register of
version 3 that differs from section 4 of the interface document.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x018
     - ``LOOP_GAIN``
     - RW
     - 0x00000004
     - [4:0] ``TIMING_SHIFT``, [12:8] ``FREQUENCY_SHIFT``, a right shift of
       the measured frequency error (reset 0, the full step)
   * - 0x01C
     - ``AMPLITUDE_GAIN``
     - RW
     - 0x0000004D
     - [15:0] ``VALUE``, the gain on A_u (section 17.5)
   * - 0x034
     - ``QUALITY``
     - RW
     - 0x003F0204
     - [7:0] ``UPDATE_LEVEL`` (reset 4, 0 dB), [15:8] ``DROP_LEVEL`` in
       units of 1/16 (reset 2, -9.0 dB), [23:16] ``CLEAN_LEVEL`` (reset 63,
       12 dB)
   * - 0x038
     - ``SEED``
     - RW
     - 0
     - [7:0] ``FREQUENCY_LIMIT``

``QUALITY`` and the loop gains are sampled at the start of a slot's
processing, as in section 8.2. ``USERS`` and the ``USER`` registers show
the users of the final pass, so a dropped user reads as inactive with its
seed metric.

17.7 Slot schedule
------------------

The update of an active engine takes 58 cycles, against 8 in release 1.2
(section 16.2), for the quality products, the amplitude product and the
CORDIC, which share one 13 x 13 multiplier. An inactive engine takes 1
cycle. Each update then lasts 86 cycles more than in release 1.2 at two
engines and 136 more at three. A pass ends when D_4 of the last block is
final, 8 cycles later at two engines and 7 at three, since D_4 trails the
last symbol by 19 cycles. From release 1.2's measured slots (4,399 and
4,436 cycles, section 16.2) the slot takes about

::

    2 engines:  4,399 + 3 x 86 + 4 x 8   = 4,689 cycles
    3 engines:  4,436 + 3 x 136 + 4 x 7  = 4,872 cycles

both below the limit of 5,120. The budget of section 10 becomes the
following for version 3, with N active engines.

.. list-table::
   :header-rows: 1

   * - Phase
     - Budget (cycles)
   * - Acquisition tail after the slot's last sample
     - 128 at most
   * - One pass
     - 1,024 + latency + drain of the block terms (19)
   * - Parameter update between passes
     - 64 at most for each active engine, 58 as built
   * - Four passes and tail
     - 5,120 less the slot's input margin, measured by the workload run

The workload run of the version 3 bench measured 4,681 cycles at two
engines and 4,865 at three, and 5,049 and 5,176 at four and five engines,
where five engines exceed the limit, as the verification of other engine
counts reports. ``FIGURE slot_cycles`` of the workload run stays the
measure.

17.8 Convergence
----------------

The study of run records R21 and R24 runs the reference models of release
1.2 and version 3 on 500 slots for each row, with the stimulus of section 16.3 and
two changes: the weakest burst has an amplitude of 300 at the pulse peak,
whose P clears ``THRESHOLD`` alone, and a slot that reaches full scale is
drawn again, so that no sample clips. Every register keeps its reset value.
The row at the edge holds one burst at a frequency of plus or minus 10
units. The table gives the bursts that converge (at most 4 payload symbol
errors of 440), the bursts that are not seeded or lose their user, and the
false users for each slot, at two and three engines.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Bursts
     - Converged, 1.2
     - Converged, v3
     - Not seeded, 1.2
     - Not seeded, v3
     - False users per slot, 1.2
     - False users per slot, v3
   * - one
     - 56.8%, 56.8%
     - 100%, 100%
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - one at the edge
     - 55.2%, 55.2%
     - 100%, 100%
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - two at 0 dB
     - 0, 0
     - 0, 0
     - 3.0%, 3.0%
     - 3.0%, 3.0%
     - 0.010, 0.012
     - 0.004, 0.006
   * - two at 3 dB
     - 0, 0
     - 0, 0
     - 5.3%, 5.2%
     - 2.9%, 2.9%
     - 0.056, 0.086
     - 0.006, 0.020
   * - two at 6 dB
     - 0, 0
     - 10.2%, 10.0%
     - 16.1%, 15.5%
     - 6.4%, 5.6%
     - 0.258, 0.468
     - 0.032, 0.048
   * - two at 10 dB
     - 4.0%, 4.0%
     - 53.3%, 54.2%
     - 39.9%, 39.4%
     - 22.0%, 16.3%
     - 0.566, 0.892
     - 0.052, 0.094
   * - three at 0 dB
     - 0, 0
     - 0, 0
     - 35.0%, 8.6%
     - 34.5%, 6.7%
     - 0.026, 0.084
     - 0.008, 0.020
   * - three at 3 dB
     - 0, 0
     - 0, 0
     - 35.6%, 10.7%
     - 34.3%, 7.3%
     - 0.054, 0.192
     - 0.006, 0.036
   * - three at 6 dB
     - 0, 0
     - 0, 0
     - 37.3%, 19.8%
     - 35.1%, 13.1%
     - 0.112, 0.466
     - 0.018, 0.074

A single burst converges in every slot, at the edge of the range too. Of
two bursts at 10 dB, the stronger converges in 86% to 87% of slots and the
weaker in 19% to 22%, so 53% to 54% of the bursts converge against a goal
of 90%. At 6 dB 10% do. False users fall by a factor of 2 to 11 against
release 1.2. Two bursts at 0 and 3 dB and every slot of three bursts still
converge no burst. The version 3 columns are those of R24, with the drop
test of section 17.5 made after the third pass. Made after the second pass
(R21), it converged the same bursts within 0.2 points, took more real
users off their engines (11.2% to 26.1% not seeded or dropped at three
engines in slots of three bursts, against 6.7% to 13.1%) and left fewer
false users (0.048 at most, against 0.094).

Two limits stand behind the misses. The acquisition sees each slot once,
before any cancellation, and the payload of a burst 10 dB stronger
correlates with the UW at a level near the weaker burst's P. The weaker
burst is then seeded in 322 of 500 slots (R21), which bounds the row at
82% of its bursts. Four passes of parallel cancellation then leave pairs of
wrong decisions of the two users: with the true parameters as seeds and
the updates of version 3, two bursts at 6 dB converge in 47.6% and at
10 dB in 78.1% (R21). Run R27 measured on the model what lies beyond
those limits: a second acquisition on the residual after pass 1 or 2, 6 or
8 passes, and frequency terms D_b and D_4 (section 17.4) that multiply each
block by the block four places before it (64 samples) in place of the one
before. A stronger user's first update, made beside the uncancelled weaker
burst, leaves its frequency 2 to 5 units off with the terms of one block
pair. Within version 3's four passes, a second acquisition after pass 2
gives 58.5% at 10 dB, and 73.9% with the four-block terms; with 8 passes as
well, 68.4% and 89.9%. The 6 dB row stays at 18.1% or less under every
schedule, and at 70.3% at most from true seeds. In slots where every burst
is seeded, the seed frequency of 0 at reset costs the most, and at 6 dB
the seed's start and delay nearly as much. The second acquisition needs a
second correlator and 8 passes a longer slot schedule, which the
architecture's bounds for version 3 rule out, so both two-burst goals stay
missed in release 3.0 and are listed with these figures and causes.

The four-block frequency terms alone fit version 3's units and schedule
and would lift the 10 dB row by 7.2 points (to 60.5%) and the 6 dB row by
4.4 (to 14.6%). They are not built in release 3.0: they would need
another layout, sign-off and extra-rule cycle of both version 3 levels,
for goals that would still be missed by far. The study of R27 was removed
from the project at release 3.0, since no level builds its model
variants; its figures rebuild at commit 34adc67 (``make
convergence_schedules``).
