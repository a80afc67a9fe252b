.. ----------------------------------------------------------------------------
.. r21_convergence_v3.rst : convergence of version 3 on the model
.. ----------------------------------------------------------------------------

==================================================
R21: convergence of version 3 on the model
==================================================

Version 3 of the function (specification, section 17) answers the three
causes of run record R20. Its reference model is ECO 1's model with
``designs/v3/0001-estimator-model.patch``, built by ``make v3_tree``. This
run measures it against release 1.2's model with the stimulus of R20, 500
slots a row, at two and three engines, at commit bf187db:

::

    make convergence_study
    python3 scripts/convergence_study.py --model-root build/eco1/tree
    python3 scripts/convergence_study.py --model-root build/v3/tree
    python3 scripts/convergence_study.py --model-root build/v3/tree --set FIELD=VALUE ...

The results are tabulated in section 17.8 of the specification. The lines
of version 3's run at reset values (excerpt):

::

      row           engines       all strongest    middle   weakest  not seeded  false/slot  redrawn
      one burst           2    100.0%    100.0%         -         -        0.0%       0.000        0
      one at edge         2    100.0%    100.0%         -         -        0.0%       0.000        0
      two 6 dB            2     10.4%     19.2%         -      1.6%        6.8%       0.026        0
      two 10 dB           2     53.3%     87.2%         -     19.4%       22.1%       0.036      303
      two 10 dB           3     54.2%     86.2%         -     22.2%       16.6%       0.048      303
      three 0 dB          3      0.0%      0.0%      0.0%      0.0%       11.2%       0.014        0

1. Targets
==========

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Target
     - Release 1.2
     - Version 3
     - Goal
     - Status
   * - One burst converges
     - 56.8% (55.2% at the edge)
     - 100% (100% at the edge)
     - 99%
     - met
   * - Both bursts of two at 6 dB
     - 0
     - 10.4% (2 engines), 10.3% (3)
     - 90%
     - missed, listed
   * - Both bursts of two at 10 dB
     - 4.0%
     - 53.3% (2 engines), 54.2% (3)
     - 90%
     - missed, listed
   * - Two at 0 and 3 dB, three at 0, 3 and 6 dB
     - 0
     - 0
     - stated
     - stated
   * - False users per slot, worst row
     - 0.892
     - 0.048
     - stated
     - stated

2. Attempts on the two-burst rows
=================================

Each row below is a different change of the estimator, judged on the same
slots. The first three are settings of version 3's model, reproducible with
``--set``; the last three were tried on a scratch copy of the model, on 100
to 200 slots with the weakest burst at 320, and were not kept, so their
figures cannot be rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Attempt
     - Two at 6 dB
     - Two at 10 dB
     - Verdict
   * - Version 3 at reset
     - 10.4%
     - 53.3%
     - kept
   * - Seed frequency as in release 1.2 (``frequency_limit=127``)
     - 0.8%
     - 19.0%
     - the seed limit is worth 34 points at 10 dB
   * - Decision-directed frequency only (``clean_level=255``)
     - 12.4%
     - 56.9% (58.3% at 3 engines, the best figure)
     - one burst at the edge falls to 97.6%, below its goal, so the
       fourth powers stay at reset
   * - Every user updated and cancelled (``update_level=0``)
     - 7.5%
     - 48.2%
     - the quality gate is worth 5 points
   * - No drop (``drop_level=0``)
     - 10.2%
     - 53.3%
     - same convergence, 11 to 20 times the false users
   * - Regeneration weight from the SINR against plain on and off
       cancellation (scratch)
     - 16% against 10%
     - 53% against 47%
     - kept, as W
   * - Outlier erasure of symbols far beyond the unit size (scratch)
     - no gain
     - no gain
     - dropped
   * - Seed delay from the neighbours' P (scratch)
     - no gain
     - 65% against 62%
     - dropped: two bursts 2 samples apart are seeded half a sample off

3. Limits
=========

Two bounds stand behind the misses, both from the run's own tables. At
10 dB the weaker burst is seeded in 322 of 500 slots, since the stronger
burst's payload correlates with the UW near the weaker burst's P before
anything is cancelled, so the row cannot pass 82%. With true parameters as
seeds and version 3's updates, the stages of ``--diagnosis`` on version 3's
model converge 47.6% of the bursts at 6 dB and 78.1% at 10 dB: four passes
of parallel cancellation leave pairs of wrong decisions of the two users.
A re-acquisition on a later pass's residual or more passes would lift
them; both change the units or the slot schedule that version 3 keeps
(the architecture's bounds), so the two targets stay in
``signoff/pending`` with their best figures.

The bench's ``convergence`` run repeats the count on a few tens of slots
of this stimulus on the RTL, and the configurations of ``conger_mpe_v3``
and ``conger_mpe3_v3`` hold goals on its figures.
