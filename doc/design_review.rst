.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. ----------------------------------------------------------------------------

=======================
Conger-MPE design review
=======================

1. Scope
========

The architecture plan was reviewed against the statement of work before the
specification and the RTL were written. Each finding below is a concrete case
that the plan, as it stood, got wrong. The plan and the specification were
fixed for each, and each is covered by a testbench run or a flow check. A
second reading of the plan later gave six more cases (SR-1 to SR-6), which all
held and are handled in the same way.

2. Findings
===========

The table lists each finding with its failing case, its severity, the fix and
the test or run that covers it. Test names are the testbench runs of the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With four engines and one register per hop, engine k demaps 3-k
       return hops after the east end and its lane needs 3-k more hops, so
       lane 0 reaches the formatter six cycles after lane 3 and a beat would
       pair symbols of different addresses.
     - high
     - Lane k is delayed by 2k cycles in the engine, every lane carries its
       address and its own valid, and the formatter forms beat j only when
       every active lane holds address j (specification, sections 7 and 9).
     - ``collision``; project runs with ``ENGINE_COUNT`` 2 and 5
   * - DR-2
     - A slot with four users followed by one with two leaves engines 2 and 3
       regenerating the old users, which are then subtracted as ghost
       interferers.
     - medium
     - Every seed load sets or clears the active bit of every engine and
       clears the amplitude of engines without a user. Inactive engines
       regenerate zero, write nothing, drive no lane and are clock gated.
     - ``users``
   * - DR-3
     - An FEC that is ready half of the time on average but in 40-cycle
       bursts overflows a 16-beat FIFO, and a dropped last beat loses
       ``sym_tlast``.
     - medium
     - The FEC contract is a window bound, beats beyond it are dropped,
       counted and flagged, and the last beat always has an entry.
     - ``fec_stall``
   * - DR-4
     - The first outline rule counted the memory column's channels as logic
       area, so the regions outside the column started at 65 to 68%, and the
       formatter strip could not hold its FIFO.
     - medium
     - Each region is sized from its own contents, and the outline is chosen
       so that the logic outside the memory column fills 62% of the core
       outside it.
     - floorplan check in CI, utilization per region
   * - DR-5
     - The odd-phase copy of a strong even-phase burst keeps 0.55 of its
       peak and outranks a weak real user, so one user is seeded twice.
     - medium
     - Both phases form one peak list, a peak within one sample of a stronger
       one is dropped before ranking, and users within one sample are seeded
       as one.
     - ``acquisition``
   * - DR-6
     - A reset that clears the held address and data while a request is
       crossing makes the ``clk`` half perform an access with reset values.
     - medium
     - Held address, data, direction and read data have no reset, only the
       handshake state is reset, and the ``clk`` half acts on a request only
       after it has seen it low.
     - ``core_reset``, ``bus_reset``
   * - DR-7
     - A synchronized ``ahb_hresetn`` releases the slave two edges late, so a
       write in the first cycle after the release is lost with an OKAY.
     - medium
     - ``ahb_hresetn`` is timed as an input in the AHB-Lite budget and used
       without a synchronizer.
     - ``bus_reset``
   * - SR-1
     - Users at different delays have no common symbol index: counted from
       each burst, beats misalign and the last beats never form; counted
       from a delay that a timing update then moves, regeneration uses the
       wrong symbols.
     - high
     - Symbol addresses are slot positions, fixed per user at the seed by
       the start j0, which delay updates never move. Every lane carries 512
       symbols with zeros outside the burst, the delay is held to -2 to 2
       samples from 2*j0, and the start is published in ``USER_POSITION``.
     - ``collision``, ``workload``
   * - SR-2
     - Two equal users two samples apart leave a middle peak of about 1.1 on
       the other phase, which would suppress both real peaks and seed one
       false user between them.
     - high
     - A middle peak that 9/16 of the sum of its neighbours' correlations
       explains is removed as a ghost before the neighbour rule.
     - ``acquisition``
   * - SR-3
     - After a core reset in mid-slot the channelizer resumes mid-slot, and
       a slot counted by samples stays misframed for good.
     - medium
     - Slots are framed by ``smp_tlast`` at position 1023. A slot with
       ``smp_tlast`` elsewhere, or without it at 1023, is discarded, counted
       and flagged, and framing restarts after the next ``smp_tlast``.
     - ``framing``, ``core_reset``
   * - SR-4
     - An FEC that meets the ready rule can still fill a 16-entry FIFO of
       which one entry is reserved for the last beat, and the rule did not
       cover the drain after the final pass.
     - medium
     - The FIFO has 18 entries (16 of backlog, one of latency, one for the
       last beat), and the contract runs until ``sym_tlast`` is accepted.
     - ``fec_stall``
   * - SR-5
     - A channelizer that stalls the residual for two slots gave no defined
       outcome for the third slot's final pass.
     - medium
     - That slot's residual is dropped whole, counted and flagged. A buffer
       that is still draining is never written.
     - ``residual_stall``
   * - SR-6
     - After a short ``ahb_hresetn``, an acknowledge still high from the
       previous access completes the first new access with old data.
     - medium
     - Both resets have a minimum length, the ``hclk`` half keeps its
       acknowledge synchronizer running through its reset, and it raises no
       request until the synchronized acknowledge reads low.
     - ``bus_reset``

3. Change after the RTL freeze
==============================

The side-lobe level of the peak list (specification, section 5.2) was added
after the RTL freeze, because the acquisition seeded UW side lobes as users.
The change was given one reading against the statement of work and the
changed specification alone. The reading worked its cases from its own
model of sections 5.1 and 5.2, written from the text, with a shaped UW,
random QPSK payload and a noise of 40 in I and Q. Its findings are listed
below with the outcome of each. The reading found the side lobes ahead of a
burst removed in all of about 900 trials at two and five engines, and the
arithmetic of the derivation, the boundaries at starts 0, 15, 16, 63, 64 and
79, and the handling of equal metrics correct.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-8
     - A single burst at start 1 with P of about 59,000 gave a second user
       at 73 (P 19,870), from its payload, because starts 64 or more after
       an entry were not compared with it. In random single-burst slots a
       false second user came in 68 of 300 slots at P of about 60,000.
     - high
     - The drop test now holds against every entry at any distance, since a
       later start lies in the payload of every earlier burst. Removal still
       reaches one UW length. The reading found that this removes 62 of 90
       false seeds at 64 samples or more. Payload peaks of 5/16 of P or
       more, and peaks summed from several bursts, are still seeded. The
       specification says so, and the ``users`` run at five engines stays a
       listed miss for that cause.
     - ``test_start_below_the_level_of_a_distant_entry_is_dropped``;
       ``make engine_counts`` (listed miss)
   * - DR-9
     - "The first of them whose start is below 16" could be read by rank.
       With ``THRESHOLD`` at 4,096, a burst at 0 (P 5,950) lost the last
       place to a side lobe at 12 of a burst at 64 (P 79,154), which that
       burst then removed.
     - medium
     - The start with the smallest m keeps the last place.
     - ``test_earliest_early_start_keeps_the_last_place``
   * - DR-10
     - The loss of an early burst was bounded by a P of 170,000, which no
       input reaches (P is at most 131,072), and the bound was not tied to
       ``THRESHOLD``.
     - medium
     - The specification states that no early burst is lost while
       ``THRESHOLD`` is 12,492 or more.
     - specification only
   * - DR-11
     - For a burst between two samples the side lobes are larger than the
       derivation's figures, and at two samples they can exceed 5/16 of P.
       With noise, a burst at 68 + 7/16 made start 69 a ghost and gave users
       at 68 and 70, one burst counted twice (1 to 2 in 60 bursts at delays
       of 6/16 to 9/16).
     - medium
     - Fixed by ECO 1 (release 1.1, specification section 15). A start
       whose weaker neighbour lies below half its P passes the ghost test
       only with 8E < P, so the stronger start of a single burst is not a
       ghost. In the trials of specification section 15.4, single bursts
       counted twice fell from 2 of 640 to 0, and none was lost.
     - ``test_burst_between_two_samples_seeds_one_engine``;
       ``acquisition`` slot 10; acquisition trials
   * - DR-12
     - In the ghost rule, outside the change: equal bursts at 30 and 32
       with a phase difference of -0.55 rad made the real peak at 30 the
       ghost, and seeded 31 and 29, losing both bursts (2 of 12 random
       phase pairs).
     - medium
     - Fixed by ECO 1 (release 1.1). The ghost of a run is the start with
       the largest key, which ranks first a start whose two neighbours
       reach 5/8 of its P, and then the larger margin P - 4E. In the trials
       of specification section 15.4, pairs on the grid with a burst lost
       fell from 12 to 0 of 240 equal and from 46 to 14 of 240 unequal
       ones.
     - ``test_equal_bursts_two_samples_apart_keep_both_peaks``;
       ``acquisition`` slot 11; acquisition trials
   * - DR-13
     - The text did not say whether the list is trimmed after each
       insertion or after start 79. With three engines the two readings
       seed different users.
     - low
     - The list is trimmed after each insertion.
     - specification only
   * - DR-14
     - "For one such entry" read as a single entry, "(5/16 of P)" is not
       floor(5P/16) (3 against 4 at P = 15), and the level read as set by
       every start in both directions.
     - low
     - The wording now says any entry, gives the rounding, and says that
       only list entries, all earlier, set levels.
     - specification only

4. ECO 1: acquisition start selection
=====================================

ECO 1 changes the choice of ghosts in the peak list (specification, section
15) to fix DR-11 and DR-12. The change was given one reading against the
statement of work and the changed specification alone. The reading wrote
its own model of sections 5 and 15 from the text and assumed what the text
leaves open: ``THRESHOLD`` at 16,384, as the 0.256 x 64,000 of section 5.2
implies, Gaussian noise of 40 in I and Q with samples rounded and saturated
to 12 bits, a root-raised-cosine pulse truncated at 40 samples each side, a
random QPSK payload, frequencies within 10 x 2^-16 turn per sample and
``ENGINE_COUNT`` at 2. A burst counted as seeded by the criterion of section
15.4, and the two bursts of a pair needed two different users.

The reading found the rest of the change correct. The pulse matched the 128
coefficients of section 3.2. Of about 6,400 single bursts over all delays,
none was lost or counted twice, and the stronger start was never a ghost.
ECO 1 lost no burst in 200 trials of each of the DR-11 and DR-12 cases, nor
at the edges of the start range on the grid. On the grid two samples apart
it lost 2 of 600 equal and 36 of 600 unequal pairs, against 40 and 105 in
release 1.0, and it did as well or better for three bursts 2 to 3 samples
apart and for a weak burst beside a strong one. E stays below 2^19 and P at
or below 131,072, so no exact product overflows.

The table lists the findings in the same form as sections 2 and 3. Figures
of the project's trials are those of the specification, section 15.4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Off-grid pairs 1 to 2 samples apart lose bursts that release 1.0
       seeded. Bursts at 45.55 and 47.14 (amplitude 1,088 each): start 47
       (E/P 0.14, weaker neighbour 0.41 of P) fails the test and stays a
       candidate, so the neighbour rule drops start 48, which release 1.0
       seeded once 47 was its ghost. Of 990 such pairs, ECO 1 lost 59
       bursts that release 1.0 seeded and gained 5.
     - medium
     - Not fixed. Three stricter second branches (8N >= 5P or 16N >= 11P
       in place of 2N >= P, 16E < 3P in place of 4E < P) were worse, in
       the reading's model (44 to 76 such losses, against 20 to 22 for ECO
       1 on the same pairs) and on the project's trials (68, 90 and 99,
       against 25). Off-grid pairs were added to the trials, and the figure
       (25 lost and 6 gained of 824 bursts) stands in sections 15.3 and
       15.4. The README lists it as open.
     - acquisition trials, off-grid pairs
   * - DR-16
     - A real peak that passes the test alone is a ghost where neither
       neighbour passes. Equal bursts at 67.31 and 70.06: start 70, the
       strongest of the slot (E/P 0.22, weaker neighbour 0.63 of P), is
       the ghost and the burst at 70.06 is lost. Of 91 bursts that ECO 1
       lost at spacings of 2 to 3 samples, 37 had their nearest start
       removed this way. The never-a-ghost statement of section 15.2 held
       for single bursts only.
     - medium
     - Not fixed. No change of the pass thresholds helped. The variants of
       DR-15 lost 5 to 9 bursts of these pairs that release 1.0 seeded,
       against 3 for ECO 1, and ECO 1 still loses fewer of them than
       release 1.0 (27 against 35 in the trials). Section 15.3 gives the
       case and its figure (6 of the 27 at a ghost, release 1.0: 9 of 35),
       and section 15.2 limits the statement to single bursts. The README
       lists it as open.
     - acquisition trials, off-grid pairs
   * - DR-17
     - Section 15.3 said that bursts less than two samples apart are
       seeded as one. ECO 1 seeded both bursts of 237 of 270 equal pairs
       1.5 to 2 samples apart, and of 115 of 249 at 1 to 1.5.
     - low
     - Section 15.3 now says that bursts whose strongest starts are
       adjacent are seeded as one, by the neighbour rule. In the trials
       that held for 138 of 800 off-grid pairs, at spacings of 1.01 to
       2.80 samples, and none of them was seeded at both bursts.
     - acquisition trials, off-grid pairs
   * - DR-18
     - The figures of section 15.2 did not reproduce. Without noise the
       ghost's weaker neighbour went down to 0.663 of its P (text: 0.73),
       the real peaks' outer neighbours spanned 0.376 to 0.971 with 277 of
       640 at 5/8 or more (text: 0.41 to 0.63, mostly below), the outer
       neighbour of a burst between two samples reached 0.63 at d = 1/16
       (text: 0.52), and the weaker strong start had E/P down to 0.110
       (text: 0.21).
     - low
     - The rule is unchanged. Section 15.2 restates the bounds from the
       reference model without noise, by range of d and with the phase
       dependence of P (ghost's weaker neighbour 0.69 or more, outer
       neighbours 0.38 to 0.89, a table by d), and gives the margins that
       keep the stronger start of a single burst from passing (0.02 of P
       on E and 0.08 on N at mid-sample). The count of starts that passed
       the test of release 1.0 in the single-burst trials is now 184 (E/P
       0.137 or more), and none passes ECO 1.
     - reference model without noise; single-burst trials
   * - DR-19
     - "P - 4E is positive and below P" fails at E = 0, and "one
       subtraction" suggested taking 4E < P from the sign of the 19-bit
       key, which wraps. A constructed full-scale slot (start 40, P
       131,048, E 236,998) gives P - 4E = -816,944, read as +231,632, and
       start 40 would become a ghost. Realistic slots reach 4E - P of
       163,970 only.
     - low
     - Section 15.1 now says that every comparison is exact, that P - 4E
       is negative only for starts that fail, and that keys are compared
       only between starts that both pass, where P - 4E lies between 1 and
       P. The cost is given as the peak filter forms it: 8E and 4E against
       P at full width, and each neighbour compared with P separately, so
       no minimum is formed.
     - ``acquisition`` case, bit-exact against the model (it holds no
       wrapping slot)
   * - DR-20
     - The trial input was not fully specified. Magnitudes up to 1,100
       exceed 12-bit full scale where two bursts add (an equal pair at
       1,033 peaks at 3,373), and neither the rounding and saturation of
       the trial samples nor ``THRESHOLD`` was stated. A grid pair at 26
       and 28 (amplitude 1,033) lost the burst at 28 with noise, and not
       without.
     - low
     - Section 15.4 states the generator's rounding (to nearest, ties to
       even), the saturation to -2,048 to 2,047 and ``THRESHOLD`` at
       16,384, and how many trial slots reach full scale (144 of 240 equal
       pairs on the grid). Magnitudes are not capped, because the block
       sees saturated input too. The trials file records the threshold and
       the sample format.
     - acquisition trials (saturation reported per group)

5. Derivative conger_mpe3
=========================

The plan of the three-engine derivative (floorplan document, section 12,
its flow settings and its limits) was given one reading against the
statement of work and the plan alone, before its first sign-off run. The
reading worked the cases below through it and recomputed each budget.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Figures that held
   * - Outline and regions
     - core 4,347.36 x 1,069.74 um, die 4,367.52 x 1,092.42 um (3.998:1);
       283 rows is the least height for 4:1; region widths add up
   * - Pins
     - west 62 (27 ``smp_*`` in the north half, 35 ``res_*`` in the south
       half), east 54, north 125, all far below the track pitch; port
       register columns of 94.5, 128.5 and 200.3 um inside their pin
       regions
   * - Residual round trip
     - return delays 6, 4 and 2 cycles and lane delays 0, 2 and 4 for
       engines 0 to 2 align every engine and lane; read to write 29 cycles
       against 96; slot about 4,570 cycles against 5,120
   * - Long axis
     - longest single-cycle nets about 3,750 um, about 2.6 ns with
       clock-to-output and setup against 7.692 ns; combiner hops 788 um;
       ``sym_tready`` to the FIFO enables about 2.8 ns against 3.66 ns
   * - Clock and SRAM read
     - about 0.1 ns more insertion than ``conger_mpe``; read path 0.44 ns
       before the clock offset of section 10
   * - Static IR drop
     - about 140 mW (117 mA), worst drop about 0.3 mV against 36 mV at
       627 and 580 feed points
   * - Sign-off size and scan
     - 142,474 cells against about 150,000; 1,114 flops a ``clk`` chain;
       ``scan_en`` tree about 2,700 buffers; reset bound 4.4 ns against
       7.692 ns

The reading found five faults, all of low severity, which the table lists.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - The 512x64 are 784.48 um wide in a column of 806.40 um, so their
       20 um side keep-outs cut 221 of the 283 rows about 9 um into the
       west logic and into slice 0. The planned figures left the cut out:
       the west logic is at 62.3%, not 61.9%, slice 0 at 62.8%.
     - low
     - Section 12.2 takes the rows as the floorplan check reads them. The
       column is not widened, which would take the die past 4:1.
     - ``make mpe3_check_floorplan``
   * - DR-22
     - The plan gave the delay line a span of 672 um to 342 um east of the
       slice's centre, but its last column stands at 270 um.
     - low
     - Section 12.2 gives 600 um, from -330 to +270 um.
     - ``make mpe3_check_slices``
   * - DR-23
     - The formatter is planned at 59.5%, and its width was said to follow
       from rounding to sites, which adds at most 0.48 um. It is what the
       4:1 outline leaves, 17 sites more. Its limit of 66% was 6.5 points
       above the plan.
     - low
     - Section 12.2 gives the reason, and the limit is 64%.
     - ``make mpe3_check_floorplan``
   * - DR-24
     - The plan named a 16-beat FIFO, while the RTL and the specification
       have 18 entries.
     - low
     - Section 12.2 says 18 entries of 52 bits.
     - ``fec_stall`` run
   * - DR-25
     - The derivative's limits hold no outline, so a wider ``DIE_AREA``
       would pass the floorplan check, which compares with the settings,
       and sign-off.
     - low
     - The sign-off configuration carries a goal of 4,771,200 um2 on
       ``die_area_um2`` until the specification's limits take it.
     - sign-off goals

The derivative's bench and a model study of colliding users (specification,
section 16.3) gave four more findings. They concern the function of release
1.2, which the derivative keeps, since this job changes no algorithm. Each
stays open and is stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - At three engines slot 4 of the ``acquisition`` case seeds a third,
       false user at start 50, where no burst lies. The UW of the burst at
       20 (amplitude 800, 600 units of frequency) meets its own payload 30
       samples later, and the sum reaches P = 18,614, above ``THRESHOLD``
       and above the side-lobe level of both bursts. At two engines it
       ranks third and is not seeded.
     - medium
     - None in this job. The specification states the false user. The
       derivative's bench expects the two real users of the slot
       (``designs/conger_mpe3/``), so it fails there. Version 3 seeds the
       same false user at three engines and takes it off at the drop test
       of the last update; the seed count stays as it is in release 3.0,
       listed with ``conger_mpe3_v3``'s acquisition run.
     - ``acquisition`` run of ``conger_mpe3`` and of ``conger_mpe3_v3``,
       which fail at slot 4 (3 users seeded, 2 expected), misses listed in
       ``signoff/pending``
   * - DR-27
     - No burst of a slot with three bursts converges, at any power spread
       from 0 to 10 dB and at two or three engines: 0 of 1,500 bursts a row
       end with fewer than 5 of 440 payload symbols wrong. Bursts seeded
       within 5 units of frequency diverge too (0 of 415).
     - high
     - None in this job: the parameter updates of the specification
       (section 6) would have to change.
     - ``scripts/collision_study.py``
   * - DR-28
     - A single clean burst converges in 268 of 500 slots. A seed 15 units
       of frequency or more off (173 of 500) keeps its error through the
       three updates, since the seed's angle spans only 32 samples. Slots 1
       and 2 of ``basic`` end with 182 and 153 payload symbols wrong.
     - high
     - None in this job: the frequency seed and its pull-in (sections 5.3
       and 6) would have to change.
     - ``scripts/collision_study.py``
   * - DR-29
     - The third engine takes a false user in 0.8% of slots of three bursts
       at 0 dB and 35.0% at 10 dB, against 0.2% to 4.0% at two engines.
     - medium
     - None in this job. The integration notes tell the chip's software
       to treat users by their metric.
     - ``scripts/collision_study.py``

6. Version 3 of the function
============================

The change of version 3 (specification, section 17, and its reference
model) was reviewed before its RTL was merged, by a reading that had no
part in it and got the statement of work and the change. The reading
worked through a single burst at the edge of the frequency range and
beyond it, two bursts at 0 and 10 dB, false and weak users, the register
defaults and field widths, the slot budget and the cell count of the added
arithmetic against each outline's utilization limits, and recomputed the
derivations. The angle scalings (shifts 6, 4 and 5), the reach of D_4 (511
units), the gain 77/4,096, the quality test's products and the sampling of
the new registers held. A single burst converged at every frequency tried
from 10 to 100 units at an amplitude of 300, and up to 200 at 1,500. The
findings follow. DR-26 to DR-29 are answered by version 3 in part: false
users fall 5 to 20 times, a single burst converges in every slot, and the
two-burst rows stay below their goals (R21).

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - DR-30
     - Two bursts at 0 dB and 3 dB converge no burst (0 of 200, 0 of 80).
       A burst whose UW lies clear of the other burst reads a high quality
       and is cancelled at full weight though its payload SINR is below
       0 dB; 7 of 100 slots at 0 dB hold no user above the update level,
       so passes 2 to 4 repeat pass 1.
     - high
     - None in this job. Decided symbols at 0 dB fail from true
       parameters too (R20); section 17.8 states the rows. Open.
     - ``make convergence_study`` (R21)
   * - DR-31
     - The side-lobe level P/4 lets a payload or side-lobe peak of the
       stronger burst outrank the weaker burst for the last engine: at
       10 dB the weaker burst is not seeded in 47 of 120 slots, 41 of them
       so. The drop frees the engine after pass 2, but nothing reseeds it.
     - high
     - None in this job: loading a freed engine from a ranked spare of the
       peak list would change the slot sequence, and since R24 the drop
       frees an engine only after pass 3. A list of 3, 4 or 6 places would
       hold the weaker burst in 76.2%, 80.6% and 83.6% of slots, which
       bounds the row at 88.1% to 91.8% only if every seeded burst
       converged (R25), so no spare is added. On the model, a second
       acquisition on the residual after pass 2 with 8 passes lifts the
       row to 68.4%, and to 89.9% with frequency terms over four blocks
       (R27); it needs a second correlator and a longer slot schedule,
       which the architecture's bounds for version 3 rule out. Open,
       listed with the 10 dB goal.
     - study row two at 10 dB, column not seeded (R21);
       ``make convergence_seeding`` (R25); R27, rebuilt at commit
       34adc67
   * - DR-32
     - The added arithmetic may not fit the outlines' utilization limits:
       an estimate of +5,700 cells and +75,000 um2 for each engine puts the
       engine slices near 73% against 66%, and ``conger_mpe3_v3`` near
       160,000 cells.
     - high
     - The RTL shares each product between the two cycles of a symbol and
       the block products over 16 cycles: one engine synthesizes to 37,999
       cells (33,423 in release 1.2, +14%) and the update to 5,981 (6,532).
       Placed, the engine slices hold 70.2% and 70.4% of their rows in
       ``conger_mpe_v3`` (limit 73%) and 69.5% to 69.8% in
       ``conger_mpe3_v3`` (limit 72%), with the core at 72.8% and 70.7%
       (R24). Closed.
     - ``make v3_check_floorplan``, ``make v3mpe3_check_floorplan`` (R22,
       R24)
   * - DR-33
     - A weak user with a clean UW takes its delay step from the
       uncancelled stronger burst (E_t of -86,229,198 moves R from 16 to
       the clamp at 47) and was dropped after pass 2 (the drop test comes
       after pass 3 since R24).
     - medium
     - None in this job. A delay step limited to 8 sixteenths saved 1 of
       120 bursts in the review. Open.
     - study row two at 10 dB (R21)
   * - DR-34
     - The drop test removes real users in three-burst slots: 49 of 269 at
       6 dB, a user whose interferer was not cancelled in pass 2.
     - medium
     - Fixed by the change set's fifth patch: the drop test is made once,
       after pass 3, at a level in units of 1/16 (reset 2, -9.0 dB), so
       every real burst of the cases keeps its engine at two and three
       engines. False users per slot rise by at most 0.04 in the study
       (R24). Closed.
     - acquisition run at two engines, collision and users runs at three,
       which failed before the fix and pass (R24)
   * - DR-35
     - A user held below the update level from pass 1 is never updated
       and never dropped; 3 of 49 false users stay to the end, against the
       text of section 17.2.
     - medium
     - Section 17.2 now states that most, not all, such users are taken
       off. The behaviour stays. Open.
     - study column false users per slot (R21)
   * - DR-36
     - Any FREQUENCY_LIMIT above 0 makes two bursts worse (73/21 strong
       and weak converged of 80 at 0, 56/10 at 10, 31/1 at 255).
     - medium
     - Section 17.2 states the effect and that 0 is the value for offsets
       up to 10 units; the field serves larger offsets. Fixed in the text.
     - ``convergence_study.py --set frequency_limit=127`` (R21)
   * - DR-37
     - The interface document had no version 3 map; USERS.COUNT is the
       count of the final mask, not of the seeded users, and a drop leaves
       a gap in sym_tuser (101 at three engines).
     - medium
     - Interface document, section 7, gives the registers, the counts,
       USERS and the masks. Fixed.
     - registers run and the dropped-user check of the bench
   * - DR-38
     - The model's parameter word had no cancel and W, so a trace of the
       parameters could not show them.
     - medium
     - ``designs/v3/0004-parameter-word.patch`` packs bits 83:79 and
       prints both fields. Fixed.
     - model test ``test_parameter_word_holds_cancel_and_weight``
   * - DR-39
     - The text of W did not match its formula, which lies one to two
       steps above the stated slope.
     - low
     - Section 17.5 restated. Fixed.
     - study (R21)
   * - DR-40
     - Section 10's budget was not restated for version 3, and the drain
       of the block terms was not counted.
     - low
     - Section 17.7 gives the budget with the drain and the measured
       slots. Fixed.
     - ``bench_slot_cycles`` of the workload run at two and three engines

7. Output formatter under stalls across final passes
====================================================

An FEC sink held low through several final passes gives one finding,
which applies to every level of releases 1.0 to 2.0 and to version 3 as
handed off at release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 26 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - DR-41
     - With ``sym_tready`` low through two final passes, the second slot's
       beat 511 waits in the deskew buffers for a free FIFO entry, and the
       start of the third slot's final pass clears the buffers. The
       ``sym_tlast`` beat is lost and not counted, so the FEC sees one
       frame end fewer than slots and ``SYMBOL_DROP_COUNT`` reads one
       less than the beats lost.
     - high
     - Beat 511 that finds the FIFO full waits in a held place that the
       next final pass does not clear, and one that finds the place taken
       is dropped and counted (specification, section 9). Releases 1.3 and
       2.1 and both version 3 levels carry the change on new layouts.
       Release 1.0's locked RTL keeps the fault, and so do 1.1, 1.2 and 2.0.
       Fixed.
     - ``fec_stall`` run from release 1.3 (verification document, section
       9.1); R29
