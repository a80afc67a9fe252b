.. ----------------------------------------------------------------------------
.. r20_convergence_diagnosis.rst : causes of the estimator's divergence
.. ----------------------------------------------------------------------------

==========================================================
R20: causes of the estimator's divergence in release 1.2
==========================================================

Release 1.2's function converges a lone burst in about half of the slots
and no burst of a slot with two or more bursts (specification, section
16.3; design review DR-27 and DR-28). This run separates the causes on
the reference model of release 1.2 (ECO 1's patched tree), in stages that
each add one real element to an ideal receiver:

::

    make convergence_diagnosis
    python3 scripts/convergence_study.py --model-root build/eco1/tree --diagnosis

The run was made at commit bf187db. The stimulus is that of the study of
section 16.3, with two changes. The weakest burst has an amplitude of 300 at
the pulse peak, whose P of 19,200 or more clears ``THRESHOLD`` alone, and a
slot whose samples reach full scale is drawn again from the next seed, so
that no slot of a row clips. Rows of two bursts join those of three. Each
row holds 500 slots, run at two engines, or three for three bursts, with the
registers at reset. A burst converges when its lane's final soft symbols
hold at most 4 payload symbol errors of 440. The run takes about 5 minutes
on 8 processes.

1. Stages
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Passes run from
   * - scoring
     - the transmitted symbols themselves, scored as sent, one symbol late
       and a quarter turn off, to show that alignment and phase are judged
   * - genie
     - the true parameters, with the transmitted symbols in every
       regeneration and no update
   * - true seeds
     - the true parameters, with the decided soft symbols and no update
   * - true seeds, updates
     - the true parameters, with the updates of section 8.2
   * - acquired
     - the acquisition's seeds, as the block runs

The true parameters are those that the seeds of section 5.3 would give
without error: start and delay to 1/16 sample, frequency rounded to a unit
and the amplitude at the reference sample.

2. Results
==========

The run printed this table of converged bursts.

::

    Diagnosis at max(2, bursts) engines: bursts converged at each stage
      row             scoring late/turned     genie  true seeds   + updates    acquired
      one burst        100.0%      100.0%    100.0%      100.0%      100.0%       56.8%
      two 0 dB         100.0%      100.0%    100.0%        0.0%        0.0%        0.0%
      two 3 dB         100.0%      100.0%    100.0%        0.0%        0.0%        0.0%
      two 6 dB         100.0%      100.0%    100.0%       28.3%        0.2%        0.0%
      two 10 dB        100.0%      100.0%    100.0%       99.9%        0.0%        4.0%
      three 0 dB       100.0%      100.0%    100.0%        0.0%        0.0%        0.0%
      three 3 dB       100.0%      100.0%    100.0%        0.0%        0.0%        0.0%
      three 6 dB       100.0%      100.0%    100.0%        0.0%        0.0%        0.0%

The scoring finds every sent symbol right and every late or turned copy
wrong, so the study's alignment and phase are sound. With the transmitted
symbols the cancellation converges every burst of every row, so the
regeneration's alignment, scaling, clip at 64 and the residual's
saturation are sound too. The losses come from three causes.

2.1 Cancellation of decided symbols
-----------------------------------

With true parameters and no update, two bursts at 10 dB converge, but at
6 dB only 28.3% do, and none at 0 or 3 dB or with three bursts. The soft
symbols of section 6.4 lie at 106 to 212 for a unit symbol (the matched
filter gain of 0.83 times |a|^2 / 2^S) and saturate at 127, so the clip to
64 in the regeneration (section 6.1) turns every symbol into a hard
decision. In pass 1 nothing is cancelled, and a user 6 dB below another
decides about a third of its symbols wrong. Those symbols are regenerated
at full weight in pass 2, and each wrong one doubles the interference it
was meant to remove. A wrong decision of the strong user then makes the
weak one decide its neighbours wrong in the same direction, and the pair
holds from pass to pass.

2.2 Parameter update
--------------------

The updates of section 8.2 take two bursts at 10 dB from 99.9% to 0%. The
first update is applied to every user, also to the weak one, which sees the
strong user uncancelled in pass 1. Its decisions are then mostly
interference, and its decision-directed amplitude grows (to more than
twice the true one in traced slots), its delay is moved to the clamp and its
frequency by tens of units. Its regeneration in pass 2 then corrupts the
strong user, whose own update follows. A lone burst is unharmed. Three
further weaknesses were found in traced slots:

* The frequency gain is 2^-(b + FREQUENCY_SHIFT - 3) with b = bitlen(|a|^2),
  which is 0.125 to 0.25 of the error at the reset shift. Three updates
  remove about 45% of a seed error.
* E_f of section 6.5 sums the lag-one products q_j conj(q_{j-1}). The
  noise terms cancel from symbol to symbol, but the product of two
  interference terms does not, so its error grows as 1/SINR, about 24
  units at 10 dB by that reckoning. A delay error biases it further.
* The new amplitude is the mean over the burst, whose phase belongs to its
  centre, while theta places the phase at the UW centre. A frequency step
  of d units leaves a phase error of about d x 439 x 2 pi / 65,536 at the
  next pass.

2.3 Seeds
---------

A lone burst converges in every slot from true seeds and in 56.8% from the
acquired ones. The run printed the seeds' frequency errors (excerpt):

::

    Frequency error of the acquired seeds, by rank of power, in 2^-16 turn per sample
      row           rank    median     p90     p99    seeded
      one burst     0         10.1    25.5    45.2 500 of 500
      two 6 dB      0         24.0    58.0   101.0 497 of 500
      two 6 dB      1         83.1   211.2   348.8 451 of 500
      two 10 dB     0         16.5    40.7    66.2 493 of 500
      two 10 dB     1        116.5   289.8   449.1 271 of 500

The seed frequency is the angle between the two halves of the UW
correlation, 32 samples apart (section 5.3), taken on raw samples, where
the pulse's own intersymbol interference and the payload of other bursts
enter. Its median error is 10 units for a lone burst, against a stimulus
range of plus or minus 10, so a seed of 0 would be better. Beside a
stronger burst the weak one's seed is noise. At 10 dB the weak burst is
seeded in only 271 of 500 slots, because its P lies near the side-lobe
level of 5/16 of the strong one's P (section 5.2) and the strong burst's
payload correlation adds to it.

3. Outcome
==========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cause
     - Finding
     - Change of version 3 (specification, section 17)
   * - Cancellation
     - hard regeneration of unreliable users; pairs of wrong decisions
     - a user below a quality level over the UW is not cancelled; weight
       2^W of its symbols from the quality
   * - Update
     - updates from interference; gain 1/8 to 1/4; E_f noise 1/SINR;
       amplitude phase at the burst centre
     - updates only above the quality level; amplitude from the UW at the
       reference sample; frequency from block terms and fourth powers at a
       gain of 1
   * - Seeds
     - median frequency error 10 units alone, 80 to 120 beside a stronger
       burst; weak burst 10 dB down seeded in 54% of slots
     - seed frequency limited to a register range (reset 0); side-lobe
       level P/4; a user below the drop level taken off from pass 2

What version 3 achieves, and where it falls short, is run record R21.
