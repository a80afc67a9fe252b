.. ----------------------------------------------------------------------------
.. release_3_0.rst : release record of Conger-MPE 3.0
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 3.0
=========================

Release 3.0 holds four levels: ``conger_mpe`` at release 1.2 and the
derivative ``conger_mpe3`` at release 2.0, both as released, and the two
levels of version 3 of the function, ``conger_mpe_v3`` (top
``conger_mpe``, two engines) and ``conger_mpe3_v3`` (top ``conger_mpe3``,
three engines). Version 3 changes no unit, memory, port, clock, mode or
slot schedule of the releases before it (architecture, section 11; the
specification, section 17). Releases 1.0 and 1.1 stay buildable and
signed off from the same checkout.

Only releases 1.0, 1.1 and 1.2 are signed off. Release 2.0 and both
version 3 levels are SIGNOFF OPEN on items that ``signoff/pending`` lists,
with every layout check and every own script passing or reporting its
listed miss. The two-burst convergence goals of version 3 were missed
after three different, well-founded attempts (run records R21, R25 and
R27), and the architecture's bounds for version 3 stand: no second
correlator and no longer slot schedule. The acquisition's seed count at
three engines (design review DR-26) is held the same way. By the
statement of work's rule for such targets,
hand-off and the release go on from the best routed databases, those of
R24 for version 3 (equal in R26) and R18 for release 2.0, and none of the
three levels is signed off.

The release commit is d1398df. Later commits on main add this record's
run figures, R28's record, the README's run references and documents,
and change no input of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Run
     - Commit
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout (R28)
     - d1398df
     - 184 min 46 s at eight threads, make's status 0. SIGNOFF PASS for
       ``conger_mpe`` 1.0 (30 checks), 1.1 (31) and 1.2 (31); SIGNOFF OPEN
       for ``conger_mpe3`` 2.0 (26 passed; open: bench, coverage,
       mutants, gatesim), ``conger_mpe_v3`` (29 passed; open: goals) and
       ``conger_mpe3_v3`` (25 passed; open: bench, coverage, mutants,
       gatesim, goals), each open item a row of ``signoff/pending``.
       Every own script passed or reported its listed miss
       (``engine_counts``, ``arc_compare``, the random-start runs of both
       three-engine levels). ``runs/signoff.csv`` byte for byte equal to
       the committed file; the 22 DEFs and six GDS equal to the earlier
       builds (R24's for version 3, which R26 matched too)
   * - ``signoff run --release``
     - \-
     - not run: it cannot pass on a level with an open item. Open at
       release 2.0 and ``conger_mpe3_v3``: the acquisition run at three
       engines (``case acquisition seeds 3 users in slot 4, not 2``,
       DR-26) and coverage, mutants and gate simulation, which need that
       run; at both version 3 levels: ``pair_burst_convergence: 0.39583
       (at least 0.9)``. Releases 1.0 to 1.2 keep their release runs
       (R14, and on R18's build)
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - d1398df
     - 34 passed, 0 failed, 5 listed misses (``mpe3_cases``,
       ``model_v3_real_bursts``, ``arc_compare``, ``function_mpe3``,
       ``function_v3mpe3``); 11 min 14 s alone, with a new, empty HOME;
       ``build/`` at most 3.2 GiB (R28, section 3)
   * - The kit's extra DRC rules
     - R24, R19, R15
     - 0 markers on the GDS of both version 3 levels (R24), the
       derivative (R19) and release 1.2 (R15); R28 rebuilt the same GDS

Verdicts at release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Verdict
     - Open items (rows of ``signoff/pending``)
   * - ``conger_mpe`` 1.0
     - SIGNOFF PASS
     - none of the command; own check ``engine_counts`` (the users run at
       five engines, not a built level) listed
   * - ``conger_mpe_eco1`` (1.1)
     - SIGNOFF PASS
     - none
   * - ``conger_mpe_eco2`` (1.2)
     - SIGNOFF PASS
     - none of the command; own check ``arc_compare`` (``res_tdata[4]``,
       +39.9 ps against 1.0, R13) listed
   * - ``conger_mpe3`` (2.0)
     - SIGNOFF OPEN
     - ``conger_mpe3:bench``, ``:gatesim`` (two rows), ``:coverage``,
       ``:mutants``, ``mpe3_cases``, ``mpe3_random_start``: the
       acquisition's false third user in slot 4 (DR-26; release record
       of 2.0)
   * - ``conger_mpe_v3``
     - SIGNOFF OPEN
     - ``conger_mpe_v3:goals:pair_burst_convergence``,
       ``convergence_two_6db`` (10.2% against 90%), ``convergence_two_10db``
       (53.3%); R21, R24, R25, R27
   * - ``conger_mpe3_v3``
     - SIGNOFF OPEN
     - ``conger_mpe3_v3:goals:pair_burst_convergence`` (10.0% and 54.2% at
       three engines), ``conger_mpe3_v3:bench``, ``:gatesim``,
       ``:coverage``, ``:mutants``, ``v3mpe3_random_start``,
       ``model_v3_real_bursts`` (DR-26 at three to five engines); R24,
       R26, R28

1. Version 3 of the function
============================

Version 3 changes the estimator so that the parameter loop converges
(specification, section 17; run records R20 to R24). Its change set in
``designs/v3/`` (model, RTL, testbench and cases) is applied by ``make
v3_tree`` to a copy of ECO 1's patched tree, and two levels are built from
it by the released scripts on the released outlines, with the pins of the
released blocks: ``conger_mpe_v3`` (release 1.0's outline, release 1.2's
pins) and ``conger_mpe3_v3`` (release 2.0's outline and pins). Both are
new layouts, not ECOs.

Since R23 the drop test is made once, after the third pass, at a level in
units of 1/16 (``designs/v3/0005-drop-test.patch``, DR-34 closed). Before,
it took real bursts off their engines while a stronger user was not yet
cancelled, so the acquisition run failed at two engines and the collision
and users runs at three. Two more gains slots
(``0006-bench-mutants.patch``) answer two mutants that survived once the
runs passed (R24).

The model study (500 slots a row, stimulus kept below full scale and above
``THRESHOLD``, registers at reset; R24, with R21 before the drop change)
gave these convergence figures at two engines, against release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Bursts in the slot
     - Release 1.2
     - Version 3
     - Goal
   * - one
     - 56.8%
     - 100%
     - 99%, met
   * - one, at the edge of the frequency range
     - 55.2%
     - 100%
     - stated
   * - two at 6 dB
     - 0%
     - 10.2%
     - 90%, missed
   * - two at 10 dB
     - 4.0%
     - 53.3%
     - 90%, missed
   * - two at 0 and 3 dB, three at 0, 3 and 6 dB
     - 0%
     - 0%
     - stated
   * - false users per slot, worst row (either engine count)
     - 0.892
     - 0.094
     - stated

The two-burst goals are missed after the attempts of R21: the acquisition
sees a slot once before any cancellation, which seeds the weaker burst at
10 dB in only 64% of slots, and four passes of parallel cancellation leave
pairs of wrong decisions (47.6% and 78.1% from true parameters). Run R25
(``make convergence_seeding``) measured what a longer peak list would give:
spares reseeded into freed engines would hold the weaker burst at 10 dB in
76% to 84% of slots, which bounds the row at 88% to 92% only if every
seeded burst converged. Run R27 ran the model beyond version 3's bounds: a
second acquisition on the residual after pass 2 and 8 passes lift the
10 dB row only to 68.4% and the 6 dB row to 12.3%. A stronger user's first
update, made beside the uncancelled weaker burst, leaves its frequency 2 to
5 units off, since the frequency terms span one pair of blocks; frequency
terms over four blocks give 60.5% and 14.6% in version 3's schedule, and
89.9% and 18.1% with the second acquisition and 8 passes. Within four
passes, a second acquisition after pass 2 gives 58.5% at 10 dB, and 73.9%
with the four-block terms. The 10 dB goal therefore needs a second
correlator, twice the passes of the slot schedule and the longer frequency
terms together, and the 6 dB goal another cancellation scheme (70.3% at
most from true seeds). The architecture's bounds for version 3 rule out
the first two, so both goals stay listed with these figures. R27's study
(its make target, modes of ``scripts/convergence_study.py`` and model
patch) was removed at release 3.0, since no level builds its model
variants; its figures rebuild at commit 34adc67 with ``make
convergence_schedules`` (R27, section 6).

The four-block frequency terms alone fit version 3's units and schedule
(+7.2 points at 10 dB, +4.4 at 6 dB). They are not built in release 3.0:
they would need another layout, sign-off and extra-rule cycle of both
version 3 levels, for goals that would still be missed by far
(specification, section 17.8).

2. Targets and measured results of the version 3 levels
=======================================================

The two levels' targets against their measured results, from their
sign-off runs of R24 (design inputs of commit ``d24c100``, both with
``--record``), repeated with equal figures, DEFs and GDS by ``make
signoff`` from a clean checkout of commit ``2d0e993`` (R26). This table
stood in the README until release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 26 10

   * - Item
     - Target
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
     - Status
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 checks passed, open: goals
     - SIGNOFF OPEN, 25 checks passed, open: bench, coverage, mutants,
       gatesim, goals
     - open
   * - Setup, slow corner, functional mode
     - >= 0 ns
     - +0.398 ns
     - +0.371 ns
     - closed
   * - Hold, fast corner, functional mode
     - >= 0 ns
     - +0.059 ns
     - +0.041 ns
     - closed
   * - Outline
     - release 1.0's and 2.0's
     - 3,781.92 x 960.12 um
     - 4,367.52 x 1,092.42 um
     - closed
   * - Pins
     - those of releases 1.2 and 2.0
     - LEF pins equal (``make v3_lef_pins``)
     - LEF pins equal
     - closed
   * - Size
     - ceiling 224,000 and 284,000 cells
     - 111,168 synthesized cells
     - 154,178
     - closed
   * - Utilization (sign-off)
     - at most the flow's limit
     - 73.9% (limit 75%)
     - 72.0% (limit 73%)
     - closed
   * - Static IR drop
     - 3%
     - 0.08%
     - 0.09%
     - closed
   * - Power at the workload
     - no target
     - 104.8 mW
     - 130.8 mW
     - recorded
   * - Slot cycles (workload run)
     - 5,120
     - 4,681
     - 4,865
     - closed
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
     - closed
   * - Equivalence, routed netlist
     - proof
     - passes
     - passes
     - closed
   * - Register correspondence (sign-off ``rtl``)
     - passes
     - passes
     - passes (1,501 s; 3,132 of 57,080 points rest on 20,000 random
       cycles); in R23 it failed
     - closed
   * - Bench
     - every run passes
     - 12 of 12 runs
     - 11 of 12: acquisition seeds a false third user in slot 4 (DR-26)
     - open, listed
   * - Coverage
     - 90% lines and branches
     - 99.8% and 99.6%
     - cannot run while a bench run fails
     - open, listed
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30 and 20 of 20
     - cannot run while a bench run fails
     - open, listed
   * - Gate simulation
     - every run on both netlists
     - passes
     - the acquisition run fails on both netlists
     - open, listed
   * - Convergence in the bench
     - one burst 0.99, two bursts 0.90
     - 12 of 12; 19 of 48 (0.396)
     - 12 of 12; 19 of 48
     - two-burst open, listed
   * - Own checks on the layout
     - pass
     - floorplan, R1 (1,355 registers at 0.00 um), TopMetal2, equivalence
       (32 s), 16 scan chains, four-state, random start (36 of 36), clock
       gates, timing by mode, clock report pass
     - the same pass (R1 1,916 registers at 0.00 um, equivalence 48 s,
       clock gates 3 of 3 and 5 of 5 slots); random start fails 3 of 36
       runs on the acquisition seed count
     - open, listed
   * - CI
     - passes, about 30 minutes
     - 34 passed, 0 failed, 5 listed misses, 11 min 30 s, build/ at most
       3.4 GB (CI dry run of ``34adc67``, fresh clone, empty HOME)
     - same run
     - closed
   * - Kit's extra DRC rules
     - clean
     - clean, 862 rules, 0 markers, 81 min (R24 GDS)
     - clean, 862 rules, 0 markers, 2 h 34 min (R24 GDS)
     - closed

The picture of the README, ``doc/conger_mpe_v3_floorplan.png``, is the
routed ``conger_mpe_v3`` of R24 (``make v3_floorplan_picture``), on release
1.0's outline, with the port-register columns at release 1.2's pins.

3. Closed, open and known weaknesses
====================================

What stood in the README's status section at release 2.0 with version 3
under way, brought up to release 3.0.

Closed: every sign-off check of the command on ``conger_mpe`` 1.0, 1.1 and
1.2, R1's check and every own script on the four layouts, from one clean
checkout (R18). The derivative ``conger_mpe3`` is not signed off. Its
verdict is SIGNOFF OPEN, because its acquisition run fails on the false
user of DR-26 (correction of 2026-12-25, ``runs/release_2_0.rst``), and it has no release
pass. The committed views of release 1.0 (``views/``), 1.1 (``views/eco1/``),
1.2 (``views/eco2/``) and the derivative (``views/conger_mpe3/``) equal those
that R18 built. The version 3 levels pass every sign-off check of their
layouts and every own script (R24); ``conger_mpe_v3`` is open only on the
two-burst convergence goal, and ``conger_mpe3_v3`` also on its acquisition
run's false seed (DR-26), with the coverage, mutant and gate-simulation
checks that need that run. Their views (``views/conger_mpe_v3/``,
``views/conger_mpe3_v3/``) equal those that R24 built.

What CI runs, and what runs in ``make signoff`` only, is given in the
verification document, section 12.

Open items and known weaknesses, each miss a row of ``signoff/pending``:


- Version 3 is not signed off. Its two-burst convergence goals are missed
  (10.2% and 53.3% of the bursts at 6 and 10 dB against 90%, R24), and at
  three engines its acquisition run fails where the acquisition seeds a
  false user (DR-26), so coverage, mutants and gate simulation of
  ``conger_mpe3_v3`` stay open and its random-start runs fail the same way.
  At four and five engines the model still seeds false users and two
  collision slots publish fewer users than bursts (CI step
  ``model_v3_real_bursts``). All are listed in ``signoff/pending``.
- The 10 dB goal lies beyond the one acquisition that version 3 keeps: even
  spares of a longer peak list would hold the weaker burst in at most 84%
  of slots (R25). On the model it is reached, at 89.9%, only with a second
  acquisition on the residual after pass 2, 8 passes and frequency terms
  over four blocks together (R27); the architecture's bounds for version 3
  allow none of the first two, and they stand. The 6 dB goal stays at
  18.1% or less under every schedule tried (R27). The four-block terms
  alone (+7.2 and +4.4 points) are not built in 3.0 (section 1).
- The derivative of release 2.0 fails its random-start runs on the same
  acquisition run (3 of 36, R26); the first clean ``make signoff`` stopped
  there because the miss was not listed.
- Sign-off's register correspondence of ``conger_mpe3_v3`` passes on the
  layout of R24 but failed on that of R23, where the check read the RTL by
  an optimised path that names the bits of two-dimensional registers by a
  flat index while the netlist keeps both indices (8,822 registers
  unpaired on each side). On R24's layout it read the RTL by its plain
  path. What makes the check choose the optimised path was not found.
- The version 3 layouts move port arcs against releases 1.2 and 2.0: the
  residual outputs' clock to output of ``conger_mpe_v3`` rises by up to
  1.82 ns (``res_tdata[17]``, 3.95 ns at the slow corner), integration
  notes, section 17.2. Every port still meets its budget in sign-off.
- ``conger_mpe3_v3`` synthesizes to about 155,000 cells; its sign-off run
  takes about 40 minutes, most of it in the register correspondence.
- Design review DR-30, DR-31, DR-33, DR-35 and DR-36 (version 3) stay open: no
  burst of two at 0 or 3 dB converges, the weaker burst's engine goes to a
  false user at 10 dB, a weak user takes its delay step from an
  uncancelled interferer, users held below the update level never recover.
  With the drop test at the last update, false users per slot rise to at
  most 0.094 (R24).
- The derivative's acquisition run fails (listed in ``signoff/pending``):
  slot 4 of its case holds two bursts, at starts 20 and 55, and the
  acquisition seeds a third, false user at start 50 (P 18,614 against
  ``THRESHOLD`` 16,384), where the unique word of the burst at 20 meets its
  own payload (DR-26). Gate simulation fails in the same run on both
  netlists, and coverage and mutants cannot run, so they are listed with
  it. At two engines the start ranks third and is not seeded.
- Colliding users (design review DR-26 to DR-29, specification, section
  16.3): in the model of release 1.2, which both blocks share, no burst of
  a slot of three bursts converges at any power spread from 0 to 10 dB,
  at two or at three engines, and a single clean burst converges in 268 of
  500 slots, limited by the frequency seed. The third engine of
  ``conger_mpe3`` takes a false user in 0.8% of three-burst slots at 0 dB
  and 35% at 10 dB, and in slot 4 of the acquisition case, where its bench
  fails (item above). The bench holds the RTL bit-exact to the model
  and does not judge convergence; release 2.0 changed no algorithm, and
  version 3 answers DR-27 to DR-29 only in part (section 1).
- One port arc of release 1.2 differs from 1.0's by more than 20 ps:
  ``res_tdata[4]`` clock to output, +39.9 ps at the slow corner (listed in
  ``signoff/pending``). Its long output net crosses the peak filter beside
  nets of ECO 1's new logic, whose coupling ECO 2 leaves in place; five
  further attempts did worse (R13). Every ``clk`` arc of 1.2 carries about
  +6 ps from the ``clk`` port net, which ECO 1 rerouted. The derivative
  places its port registers at the pins instead.
- The engine came out at about 38,800 cells against the plan's 24,000, so the
  engine count nearest 112,000 cells is 2, and ``conger_mpe`` holds six SRAMs
  (four 512x64 and two 512x16) instead of the eight of the plan.
- At five engines the ``users`` run fails (listed in ``signoff/pending``): in its
  slot of four bursts the acquisition seeds a fifth user from a peak that the
  four bursts' payload correlations sum to. Three rules were tried against it
  (verification document, section 6.1).
- Design review DR-15 (open): with ECO 1, pairs of bursts 1 to 2 samples
  apart off the sample grid lose 25 bursts of 824 that release 1.0 seeded,
  and gain 6. Three stricter rules lost 68 to 99. DR-16 (open, not a
  regression): a real peak 2 to 3 samples from another can be taken for a
  ghost (specification, section 15.3).
- Soft symbols of a clean user saturate at +-127, as in 1.0. Both macros
  return the same ``ID``, so software tells them apart by address.
- Hold at the fast corner leaves 39 ps in release 1.2, on the write data
  into a residual SRAM, and 57 ps in the derivative.
- The sign-off command does not check density; neither block has metal
  fill. The layout tool's extractor reads 4% more capacitance than
  sign-off's (R13), which the hand-off SPEF and timing models of
  ``conger_mpe`` carry in all three releases; the derivative's views take
  sign-off's extraction.

4. Hand-off
===========

Each level's views stand in ``views/``: release 1.2 in ``views/eco2/``,
release 2.0 in ``views/conger_mpe3/``, and the version 3 levels in
``views/conger_mpe_v3/`` and ``views/conger_mpe3_v3/`` (LEF, Liberty at the
slow and fast corners, SDC by mode; ``make v3_handoff`` and ``make
v3mpe3_handoff`` build GDS, netlist and SPEF beside them). Sign-off's
``rebuilt`` check holds the committed views equal to those that the run
builds. The integration notes, section 17, give what changes at the chip
top for the version 3 levels.
