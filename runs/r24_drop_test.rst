.. ----------------------------------------------------------------------------
.. r24_drop_test.rst : drop test at the last update, layouts and sign-off
.. ----------------------------------------------------------------------------

======================================================
R24: drop test at the last update, both levels again
======================================================

Version 3 took a user off its engine from the second pass on when its SINR
over the unique word lay below ``DROP_LEVEL`` / 4 (design review DR-34).
That judged real bursts under a stronger user that was not yet cancelled.
In slot 4 of the acquisition case the burst at 20 lies 600 units off in
frequency, beyond the reach of the first update, so neither user is ever
cancelled, and the burst at 55 stays at -7.2 dB in every pass. It was
dropped after pass 2 at two engines. In ``collision_3`` slot 2 the burst
at 70 fell from -2.6 dB to -14.8 dB in pass 2, when the other two users
were cancelled with wrong frequencies, and was dropped as well.

The fix, ``designs/v3/0005-drop-test.patch``, makes the drop test once,
after pass 3, at a level in units of 1/16 with reset 2 (-9.0 dB). The
false user at start 50 of the same slot, a correlation of the burst at
20's unique word with its own payload, reads -13.6 dB and is still taken
off. The parameter update forms 16 P - d N for the drop level on its
shared multiplier, so the update keeps its 58 cycles. ``QUALITY`` resets
to 0x003F0204. Two variants were judged on the model first, on the cases
at 2 to 5 engines and 200 slots of the study:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Drop test
     - Case misses at 2, 3, 4, 5 engines
     - Two at 10 dB, converged (2 engines)
     - False users per slot, two at 10 dB (2, 3 engines)
     - Verdict
   * - after passes 2 and 3, level 1/4 (version 3 before)
     - 1, 4, 7, 14
     - 57.0%
     - 0.035, 0.050
     - DR-34
   * - after passes 2 and 3, level 2/16
     - 0, 2, 2, 10
     - 57.0%
     - 0.050, 0.070
     - collision_3 slot 2 still dropped
   * - after pass 3 only, level 1/4
     - 1, 3, 7, 14
     - not run
     - not run
     - the acquisition slot still dropped
   * - after pass 3 only, level 2/16
     - 0, 1, 2, 10
     - 57.0%
     - 0.055, 0.090
     - kept
   * - after passes 2 and 3, level 1/16
     - 0, 2, 2, 13
     - not run
     - not run
     - false users published at 4 and 5 engines

The variants were run on a scratch copy of the model, so only the kept
one rebuilds from the repository. The miss left at three engines is the false seed at start 50 (DR-26),
which the acquisition seeds before any pass and the count check of the
seeds counts. At four and five engines the acquisition also seeds false
users where engines outnumber bursts, and two collision slots publish
fewer users than bursts.

1. Model
========

``scripts/convergence_study.py --model-root build/v3/tree`` on 500 slots
a row, at reset values (``build/study/v3_r24.txt``), against R21:

::

      row           engines       all strongest    middle   weakest  not seeded  false/slot  redrawn
      one burst           2    100.0%    100.0%         -         -        0.0%       0.000        0
      one at edge         2    100.0%    100.0%         -         -        0.0%       0.000        0
      two 6 dB            2     10.2%     18.8%         -      1.6%        6.4%       0.032        0
      two 10 dB           2     53.3%     87.2%         -     19.4%       22.0%       0.052      303
      two 10 dB           3     54.2%     86.2%         -     22.2%       16.3%       0.094      303
      three 6 dB          3      0.0%      0.0%      0.0%      0.0%       13.1%       0.074      112

.. list-table::
   :header-rows: 1

   * - Row (2 engines, or 3 where given)
     - R21, converged
     - R24, converged
     - R21, not seeded or dropped
     - R24, not seeded or dropped
     - R21, false users per slot
     - R24, false users per slot
   * - one burst
     - 100%
     - 100%
     - 0
     - 0
     - 0
     - 0
   * - two at 6 dB
     - 10.4%
     - 10.2%
     - 6.8%
     - 6.4%
     - 0.026
     - 0.032
   * - two at 10 dB
     - 53.3%
     - 53.3%
     - 22.1%
     - 22.0%
     - 0.036
     - 0.052
   * - two at 10 dB, 3 engines
     - 54.2%
     - 54.2%
     - 16.6%
     - 16.3%
     - 0.048
     - 0.094
   * - three at 6 dB, 3 engines
     - 0
     - 0
     - 26.1%
     - 13.1%
     - 0.028
     - 0.074

Convergence is unchanged within 0.2 points, half as many bursts of three
lose their user at three engines, and false users rise by up to 0.046 a
slot. The two-burst goals stay missed (``signoff/pending``).

2. Bench, coverage and mutants
==============================

With the cases written again by the fixed model, sign-off's bench passes
every run of ``conger_mpe_v3`` (16 of 16 items) and every run of
``conger_mpe3_v3`` but the acquisition run, which fails on the false seed
at 50. Coverage of ``conger_mpe_v3`` then measured and passed. Its mutants
caught 24 of 30 over all modules (80%, against 85%):

::

    FAIL  mutants      1 of 3 items passed, 178 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Two gains slots (``designs/v3/0006-bench-mutants.patch``) answered two of
the six survivors: the seed CORDIC's subtracting carry stuck, seen once
``FREQUENCY_LIMIT`` 255 lets the measured seed frequency through, and
bit 14 of engine 1's D_b fold sum stuck at 0, seen in a slot whose block
pair sums to exactly 16,384. The bench then catches 26 of 30 and 20 of 20
in control logic. The four left reach no output (verification document,
section 11.2).

3. Layouts and sign-off
=======================

Both levels were laid out again by ``make v3_final`` and ``make
v3mpe3_final`` with their settings unchanged, at eight threads, and their
views rebuilt and committed (commit d24c100). The detailed router ended
with 0 violations on both.

RESULTS
