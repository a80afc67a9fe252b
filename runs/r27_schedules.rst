.. ----------------------------------------------------------------------------
.. r27_schedules.rst : schedules beyond version 3's bounds, and the frequency lag
.. ----------------------------------------------------------------------------

=====================================================================
R27: what a second acquisition, more passes and a longer lag would give
=====================================================================

Version 3 misses its two-burst goals (90% of the bursts of two-burst slots
at 6 and 10 dB; 10.2% and 53.3% at two engines in R24). R21 and R25 found
two limits: the one acquisition seeds the weaker burst at 10 dB in 64.4%
of slots, and from true parameters four passes converge 47.6% and 77.8% to
78.1%. Both records named a second acquisition on the residual of a later
pass, or more passes, as the way past them, and both lie outside the
units and slot schedule that version 3 keeps (architecture, section 11).
This run measures what each of them would give on the model before any
decision on them, and what else the passes need.

::

    make convergence_schedules
    python3 scripts/convergence_study.py --model-root build/v3/tree --schedules
    python3 scripts/convergence_study.py --model-root build/v3/study_tree --schedules

The run was made at commit 7a13442 on 8 processes, 18 min 37 s for both
models, with the stimulus of R21, R24 and R25 (500 slots a row, the weakest
burst at an amplitude of 300, no sample at full scale, registers at reset
values), at max(2, bursts) engines. Its output is ``build/study/
schedules.txt`` and ``schedules_lag.txt``.

1. Schedules
============

Each schedule runs the model's passes, update and drop test (at the last
update) as they are, and changes only what the name says:

- *N passes*: the slot runs N passes in place of 4.
- *second acquisition after pass K*: after the update of pass K, the
  acquisition of section 5 correlates the residual that pass K + 1 would
  see, with the users of pass K cancelled, and its ranked users take the
  engines whose user lies below the update level or was taken off,
  skipping starts within two samples of a user that stays. A user so
  loaded starts as a seed does.
- *true seeds*: the passes start from the true parameters (R20's stage
  "true seeds, updates").

The first row of each model, *version 3, 4 passes*, reproduces the model's
own slot: its figures equal those of R24 (10.2% and 53.3%). The second
model is version 3's with ``designs/v3/study/frequency-lag.patch``, which
no level builds (section 3).

2. Results, version 3's model
=============================

Bursts that converge (at most 4 payload symbol errors of 440), the weakest
burst alone, and false users per slot:

::

      row           schedule                                           all   weakest  false/slot
      two 6 dB      version 3, 4 passes                              10.2%      1.6%       0.032
      two 6 dB      6 passes                                         11.4%      3.2%       0.044
      two 6 dB      8 passes                                         11.1%      3.8%       0.082
      two 6 dB      second acquisition after pass 1, 4 passes        11.4%      2.6%       0.024
      two 6 dB      second acquisition after pass 1, 6 passes        10.9%      4.0%       0.042
      two 6 dB      second acquisition after pass 2, 4 passes        10.6%      3.2%       0.014
      two 6 dB      second acquisition after pass 2, 6 passes        12.2%      5.8%       0.028
      two 6 dB      second acquisition after pass 2, 8 passes        12.3%      6.6%       0.076
      two 6 dB      true seeds, 4 passes                             47.6%     46.8%       0.024
      two 6 dB      true seeds, 8 passes                             48.5%     49.0%       0.052
      two 10 dB     version 3, 4 passes                              53.3%     19.4%       0.052
      two 10 dB     6 passes                                         58.3%     29.4%       0.050
      two 10 dB     8 passes                                         59.8%     33.4%       0.064
      two 10 dB     second acquisition after pass 1, 4 passes        55.5%     28.6%       0.046
      two 10 dB     second acquisition after pass 1, 6 passes        62.3%     44.8%       0.060
      two 10 dB     second acquisition after pass 2, 4 passes        58.5%     33.0%       0.022
      two 10 dB     second acquisition after pass 2, 6 passes        66.2%     50.4%       0.030
      two 10 dB     second acquisition after pass 2, 8 passes        68.4%     55.8%       0.044
      two 10 dB     true seeds, 4 passes                             77.8%     66.2%       0.032
      two 10 dB     true seeds, 8 passes                             82.7%     75.6%       0.048

One burst, at the edge of the range too, converges 100% under every
schedule. Two bursts at 0 and 3 dB and three bursts at 0, 3 and 6 dB
converge no burst under any schedule (at most 0.1%), from true seeds too.

A second acquisition and more passes, the two changes that R21 and R25
named, lift the 10 dB row from 53.3% to 68.4% together and the 6 dB row
from 10.2% to 12.3%. With true seeds and 8 passes the 10 dB row reaches
82.7%. So neither change, nor both, reaches a goal with version 3's
passes: the passes themselves are a limit at both rows.

3. Cause in the passes: the frequency terms
===========================================

Slots of the 10 dB row were traced from true seeds (a scratch script over
the model, not kept). In 19 of 199 slots the stronger burst itself fails,
at 10 dB above the other. The stronger user's first update, made with the
weaker burst uncancelled, moves its frequency 2 to 5 units off (for
example from a true 9.7 to 14, 6.3 to 11, -3.2 to -8). Its regeneration in
pass 2 then leaves that error in the residual: at an amplitude near 950, a
frequency 4 units off leaves about 320 at the far end of the burst, beside
the weaker burst of 300. The weaker user then decides up to 130 of 440
symbols wrong in pass 2, its own update goes further off (to -18, -45 or -418 units), and its
regeneration spoils the stronger user in turn. In five slots traced further
(another scratch script), the stronger user regenerated in pass 2 with its
true frequency and its updated amplitude left the weaker user with no
wrong symbol in each; with its updated frequency and its true amplitude,
the weaker user decided 46 to 86 symbols wrong in four of the five.

The frequency terms D_b and D_4 of section 17.4 multiply each block of
eight symbols by the block before it (b_n conj(b_{n-1})), so their angle
spans 16 samples and carries the noise of two blocks, which grows as
1/SINR. The study patch multiplies each block by the block four places
before it (b_n conj(b_{n-4}), 64 samples) and divides the step by 4 more.
The reach of both terms falls from 511 to 127 units, still above what the
seeds need at reset (the frequency limit of 0 seeds every user at 0, and
the stimulus lies within 10 units). On the same stimulus:

::

      row           schedule                                           all   weakest  false/slot
      two 6 dB      version 3, 4 passes                              14.6%      4.2%       0.026
      two 6 dB      6 passes                                         16.3%      7.2%       0.028
      two 6 dB      8 passes                                         17.1%      8.0%       0.030
      two 6 dB      second acquisition after pass 1, 4 passes        14.5%      5.8%       0.018
      two 6 dB      second acquisition after pass 1, 6 passes        15.8%      8.8%       0.022
      two 6 dB      second acquisition after pass 2, 4 passes        15.2%      6.6%       0.008
      two 6 dB      second acquisition after pass 2, 6 passes        17.3%     10.8%       0.010
      two 6 dB      second acquisition after pass 2, 8 passes        18.1%     12.0%       0.012
      two 6 dB      true seeds, 4 passes                             67.7%     65.0%       0.018
      two 6 dB      true seeds, 8 passes                             70.3%     68.0%       0.018
      two 10 dB     version 3, 4 passes                              60.5%     29.0%       0.038
      two 10 dB     6 passes                                         70.6%     45.4%       0.040
      two 10 dB     8 passes                                         73.3%     49.4%       0.040
      two 10 dB     second acquisition after pass 1, 4 passes        69.4%     48.0%       0.034
      two 10 dB     second acquisition after pass 1, 6 passes        80.6%     66.8%       0.036
      two 10 dB     second acquisition after pass 2, 4 passes        73.9%     57.0%       0.006
      two 10 dB     second acquisition after pass 2, 6 passes        87.0%     79.2%       0.012
      two 10 dB     second acquisition after pass 2, 8 passes        89.9%     83.2%       0.010
      two 10 dB     true seeds, 4 passes                             95.0%     91.0%       0.032
      two 10 dB     true seeds, 8 passes                             95.6%     92.0%       0.036

One burst still converges 100% under every schedule, and the rows of 0 and
3 dB and of three bursts stay at 0%. Lags of 2 and 8 blocks were tried on
100 slots in scratch copies of the model (not kept): 2 gave less than 4,
and 8 the same as 4 within 2 points.

4. Cost of each part of the seeds
=================================

``--seed-parts`` (added at commit ce9d201, run there on 8 processes, 1 min
52 s for both models, output ``build/study/seed_parts.txt`` and
``seed_parts_lag.txt``) takes the slots where the acquisition seeds every
burst and runs the four passes from the true parameters with one part
taken from the acquired seed, and from the acquired seeds with the true
frequency::

    python3 scripts/convergence_study.py --model-root build/v3/tree --seed-parts --rows "two 6 dB,two 10 dB"
    python3 scripts/convergence_study.py --model-root build/v3/study_tree --seed-parts --rows "two 6 dB,two 10 dB"

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Seeds of the passes
     - 6 dB, v3
     - 6 dB, lag 4
     - 10 dB, v3
     - 10 dB, lag 4
   * - true
     - 47.2%
     - 68.0%
     - 80.5%
     - 95.6%
   * - true, frequency 0 as seeded
     - 15.5%
     - 22.1%
     - 57.5%
     - 78.6%
   * - true, acquired amplitude
     - 43.4%
     - 63.3%
     - 79.7%
     - 95.6%
   * - true, acquired start and delay
     - 21.7%
     - 34.8%
     - 77.0%
     - 92.1%
   * - acquired, true frequency
     - 22.4%
     - 34.9%
     - 76.5%
     - 91.0%
   * - acquired
     - 9.4%
     - 13.8%
     - 58.1%
     - 67.5%

Every burst is seeded in 448 of 500 slots at 6 dB and 315 of 500 at
10 dB. The seed frequency costs most: at reset (``FREQUENCY_LIMIT`` 0)
every user starts at frequency 0, up to 10 units from its burst, and the
first update of the weaker user comes only once the stronger one is
cancelled. At 10 dB with the longer lag, the acquired seeds converge 67.5%
of these bursts and 91.0% with the true frequency. At 6 dB the start and
delay of the seed cost nearly as much (34.8% with only those acquired),
since the seed's delay lies on the half-sample grid (0 or 16 sixteenths)
and the first updates are made under the other burst.

5. What it means for the goals
==============================

- Within version 3's bounds (one acquisition, four passes), the longer lag
  lifts the 10 dB row from 53.3% to 60.5% and the 6 dB row from 10.2% to
  14.6%. It changes the engines' frequency terms only (three more values of b
  and of c held in each engine), but misses both goals by far; it is not
  made in version 3, whose layouts and sign-off stand.
- The 10 dB goal needs all three changes together: the longer lag, a
  second acquisition on the residual after pass 2, and 8 passes, which
  give 89.9%, at the goal's edge. 8 passes take about twice the slot
  schedule of section 17.7 (4,681 and 4,865 of 5,120 cycles at 4 passes),
  so they need a second set of passes in parallel or a faster clock, and
  the second acquisition needs a second correlator, since the first
  captures the next slot during the passes. Both lie outside the
  architecture's bounds for version 3.
- The 6 dB goal lies beyond every schedule tried: 18.1% at best, and
  67.7% to 70.3% from true seeds. It needs better seeds (frequency, start
  and delay; section 4) and better passes: traced slots of 6 dB (scratch,
  from true seeds with the longer lag) show the two users' updates, both
  made under the other's interference, swinging their errors from pass to
  pass. That is a property of parallel cancellation with hard decisions,
  and needs another cancellation scheme, which this run does not try.
- Register settings do not change this. On 100 slots of each row, a halved
  frequency or timing gain (``FREQUENCY_SHIFT`` 1, ``TIMING_SHIFT`` 5) or
  an update level of 8 or 16 moved the 6 dB row's schedules from acquired
  seeds by at most 7.5 points on either model, none above 24% (runs of
  ``--schedules`` with ``--set``, whose output was read and not kept).
  From true seeds, ``FREQUENCY_SHIFT`` 1 lifted version 3's model from
  42.5% to 58.0% and left the longer lag's at 68%.

6. Rebuild
==========

``make convergence_schedules`` from a clean clone of commit be2c8eb, with
an empty build/, ran all four studies in 22 min 5 s on 8 processes. Its
``schedules.txt``, ``schedules_lag.txt``, ``seed_parts.txt`` and
``seed_parts_lag.txt`` are byte for byte equal to those of the runs above.

At release 3.0 the study left the project, since no level builds its
model variants: commit b35d554 removed ``make convergence_schedules``, the
``--schedules`` and ``--seed-parts`` modes of
``scripts/convergence_study.py`` and the model patch
``designs/v3/study/frequency-lag.patch``. The figures of this record
rebuild from a checkout of commit 34adc67 (or be2c8eb) with ``make
convergence_schedules``.

7. Outcome
==========

- Design review DR-31 and section 17.8 of the specification carry these
  figures. The rows ``convergence_two_6db`` and ``convergence_two_10db``
  of ``signoff/pending`` name R27.
- The decision that version 3 leaves open is restated: the 10 dB goal
  needs a second correlator, twice the passes and the longer lag; the
  6 dB goal needs a new cancellation scheme; or both goals are restated.
- Release 3.0 keeps the architecture's bounds for version 3 (no second
  correlator, no longer slot schedule) and the goals as they are; both
  stay listed with these figures. The longer lag alone is not built in
  3.0: another layout, sign-off and extra-rule cycle of both levels for
  goals still missed (specification, section 17.8).
- Nothing in the design changed, and no layout was run.
