.. ----------------------------------------------------------------------------
.. r25_seeding_bound.rst : what the one acquisition leaves for the passes
.. ----------------------------------------------------------------------------

=========================================================
R25: the one acquisition bounds the two-burst goal at 10 dB
=========================================================

Version 3 misses its two-burst goals (90% of the bursts of two-burst slots
at 6 and 10 dB; 10.2% and 53.3% at two engines in R24). R21 named two
bounds: the weaker burst at 10 dB is seeded in 322 of 500 slots, and from
true parameters four passes converge 47.6% and 78.1%. Design review DR-31
asked whether loading a freed engine from a ranked spare of the peak list
would lift the first bound. This run measures that bound before any RTL is
written: where the one acquisition of a slot, made on the raw samples
before anything is cancelled, leaves the weakest burst, and how often a
peak list longer than the engines would hold it.

::

    make convergence_seeding
    python3 scripts/convergence_study.py --model-root build/v3/tree --seeding

The run was made at commit d36c2e7, on version 3's model at reset values,
with the stimulus of R21 and R24 (500 slots a row, the weakest burst at an
amplitude of 300, no sample at full scale). For each slot it counts the
weakest burst as having a P at or above ``THRESHOLD`` within one sample of
its start, as kept by the ghost and neighbour rules (section 5.2), and as
seeded when the peak list has 2, 3, 4 or 6 places. It takes about a
minute on 8 processes (``build/study/seeding.txt``).

1. Results
==========

::

    Weakest burst of each slot after the one acquisition: P at or above THRESHOLD within one
    sample of its start, kept by the ghost and neighbour rules, and seeded by a peak list of
    as many places as the column says
      row           P >= thr      kept 2 places 3 places 4 places 6 places
      two 0 dB         98.0%     98.0%    98.0%    98.0%    98.0%    98.0%
      two 3 dB         97.4%     96.6%    96.0%    96.0%    96.0%    96.0%
      two 6 dB         95.2%     93.4%    90.2%    91.8%    92.2%    92.2%
      two 10 dB        94.2%     88.6%    64.4%    76.2%    80.6%    83.6%
      three 0 dB       97.6%     97.0%    65.0%    93.0%    93.4%    93.4%
      three 3 dB       96.0%     94.4%    27.2%    89.6%    90.6%    90.6%
      three 6 dB       93.2%     90.0%    12.6%    78.0%    83.8%    85.4%

The column of 2 places at 10 dB, 64.4%, is the 322 of 500 of R21. With
the stronger burst uncancelled, the weaker burst's P at 10 dB lies below
``THRESHOLD`` in 5.8% of slots, the ghost and neighbour rules drop it in
5.6% more, and the side-lobe rule and the ranking leave it out of a list
of two places in another 24.2%. This run counts those steps and does not
trace the starts that outrank it; the review of design review DR-31 found
a payload or side-lobe peak of the stronger burst in 41 of the 47 slots of
120 where the weaker burst was not seeded.

2. What it bounds
=================

A row's figure counts both bursts of each slot. The stronger burst is
seeded in every slot, so a row's best figure is (100% + the weaker burst's
seeded share) / 2, and only if every seeded burst converges:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Two bursts at 10 dB
     - Weaker burst seeded
     - Bound of the row
     - Goal
   * - two engines, as built (2 places)
     - 64.4%
     - 82.2%
     - 90%
   * - a spare reseeded into a freed engine (3 places)
     - 76.2%
     - 88.1%
     - 90%
   * - spares of a list of 4 places
     - 80.6%
     - 90.3%
     - 90%
   * - spares of a list of 6 places
     - 83.6%
     - 91.8%
     - 90%
   * - every kept start
     - 88.6%
     - 94.3%
     - 90%

The bound passes 90% only with three or more spares, each reseeded into
a freed engine, and then only if every seeded burst converges. From true
parameters version 3's four passes converge 78.1% of the bursts of this
row (R21, stages of ``--diagnosis``), and a reseeded burst would have at
most the passes that remain after its engine is freed, which since R24 is
after pass 3. Reseeding from the one acquisition's list therefore cannot
reach the goal at 10 dB, and a change that could must give the weaker
burst an acquisition on a residual from which the stronger burst has been
cancelled. The correlator of the acquisition unit is busy with the next
slot's capture during the passes (architecture, section 4), so that needs
a second correlator or a longer slot schedule, both outside the bounds of
version 3 (architecture, section 11).

At 6 dB the acquisition is not the limit: the weaker burst is seeded in
90.2% of slots at two engines, and the miss lies in the passes (47.6% from
true parameters, R21).

3. Outcome
==========

- DR-31 is answered with these figures: a spare of the peak list cannot
  lift the 10 dB row to its goal, so none is added. The finding stays
  open with the goal.
- The rows ``convergence_two_10db``, ``conger_mpe_v3:goals:...`` and
  ``conger_mpe3_v3:goals:...`` of ``signoff/pending`` name this bound.
- Nothing in the design changed, and no layout was run.
