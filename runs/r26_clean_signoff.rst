.. ----------------------------------------------------------------------------
.. r26_clean_signoff.rst : make signoff of all six levels from a clean checkout
.. ----------------------------------------------------------------------------

==============================================================
R26: make signoff of all six levels from a clean checkout
==============================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran twice in a fresh
clone with an empty ``build/``, with no other layout or sign-off run
beside it. It rebuilds release 1.0 of ``conger_mpe`` to GDS, ECO 1 on its
routed database and ECO 2 on ECO 1's, the derivative ``conger_mpe3`` of
release 2.0, and the two version 3 levels ``conger_mpe_v3`` and
``conger_mpe3_v3``, each with its hand-off views, the sign-off command and
the project's own checks.

1. First run, commit 86026fb: stopped at the derivative's random start
=========================================================================

The first run passed releases 1.0, 1.1 and 1.2 and the derivative's
sign-off (SIGNOFF OPEN on its listed misses, as README states), and then
stopped after 111 min 38 s in the derivative's own checks: its
random-start runs failed 3 of 36, all three in the acquisition run, on the
same seed count as its bench (the false user at start 50 of slot 4, design
review DR-26). Since the correction of release 2.0's bench that failure is
expected, but ``signoff/pending`` did not list it and the ``mpe3_checks``
step did not report it as a listed miss, so the run stopped there and
never reached the version 3 levels. Release 2.0's record R18 predates the
correction, so no run had shown it.

Commit 2d0e993 lists the miss (row ``mpe3_random_start``) and makes both
derivative levels report a random-start failure as a listed miss only
when ``scripts/random_start_miss.py`` finds that every failed run is an
acquisition run. That script was seen to fail on a log with a failed users
run, on a log without its summary line and on a build failure, and it
passes on the first run's log. Before, ``conger_mpe3_v3``'s step took any
random-start failure as its listed miss.

2. Second run, commit 2d0e993
=============================

The second run ended with make's status 0 after 176 min 7 s
(``real 176m7.164s``, at eight threads). It printed these six verdicts:

::

    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS conger_mpe_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS conger_mpe_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN conger_mpe3 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe_v3 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe3_v3 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, levels, faults, record

These are the verdicts that README states: releases 1.0, 1.1 and 1.2 pass;
the derivative of release 2.0 is open on its acquisition run (DR-26) and
the checks that need it; ``conger_mpe_v3`` is open only on the two-burst
convergence goal; ``conger_mpe3_v3`` is open on the same acquisition run
and checks and on that goal. Every open item is a row of
``signoff/pending``, and make reported each listed miss of the own checks
as such:

::

    engine_counts: a miss that signoff/pending lists
    arc_compare: a miss that signoff/pending lists
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    mpe3_random_start: a miss that signoff/pending lists
    conger_mpe_v3: SIGNOFF OPEN, listed misses of signoff/pending stand
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    v3mpe3_random_start: a miss that signoff/pending lists
    conger_mpe3_v3: SIGNOFF OPEN, listed misses of signoff/pending stand

2.1 Own checks on the six layouts
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Check
     - 1.0
     - 1.1 (ECO 1)
     - 1.2 (ECO 2)
     - 2.0 derivative
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
   * - Floorplan check
     - passed
     - passed
     - passed
     - passed
     - passed
     - passed
   * - R1, registers at their slice sites
     - 1,260 at 0.00 um
     - 1,260 at 0.00 um
     - 1,260 at 0.00 um
     - 1,916 at 0.00 um
     - 1,355 at 0.00 um
     - 1,916 at 0.00 um
   * - TopMetal2 shapes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Equivalence of the routed netlist
     - 38 s
     - 34 s
     - 44 s
     - 52 s
     - 35 s
     - 49 s
   * - Scan shift, 16 chains
     - passed
     - passed
     - passed
     - passed
     - passed
     - passed
   * - Four-state from X and from a random start
     - passed
     - passed
     - passed
     - passed
     - passed
     - passed
   * - Random start
     - 36 of 36
     - 36 of 36
     - 36 of 36
     - 33 of 36, acquisition (listed)
     - 36 of 36
     - 33 of 36, acquisition (listed)
   * - LEF pins against the released block
     - \-
     - \-
     - \-
     - \-
     - equal to 1.2's
     - equal to 2.0's

The clock-gate runs, timing by mode and the clock report passed on every
level. ``make engine_counts`` failed at five engines and ``make
arc_compare`` on ``res_tdata[4]`` (+39.9 ps), both as ``signoff/pending``
lists them. Timing by mode of the two version 3 levels on the parasitics
of sign-off's extraction:

::

    conger_mpe_v3                                  conger_mpe3_v3
    func     slow  setup    0.398 ns  hold 0.157   func     slow  setup    0.362 ns  hold 0.168
    shift    slow  setup   27.849 ns  hold 0.291   shift    slow  setup   28.473 ns  hold 0.267
    capture  slow  setup   27.849 ns  hold 0.157   capture  slow  setup   28.473 ns  hold 0.168
    func     fast  setup    2.637 ns  hold 0.059   func     fast  setup    2.627 ns  hold 0.040
    shift    fast  setup   29.019 ns  hold 0.090   shift    fast  setup   29.250 ns  hold 0.090
    capture  fast  setup   29.019 ns  hold 0.059   capture  fast  setup   29.250 ns  hold 0.040

2.2 Same layouts as before
--------------------------

With ``--record``, sign-off wrote its figures of all six levels to
``runs/signoff.csv``; the file came out byte for byte equal to the
committed one, so every recorded figure (slacks, cells, power, IR drop,
wire length and the rest) equals that of R14, R18 and R24. The five DEFs
of each version 3 level (floorplan, place, clock tree, route, final) equal
those of R24's build, and ``scripts/gds_compare.py`` found both GDS files
equal to R24's once the dates of their headers are set to zero:

::

    gds_compare: SAME, the two streams differ in their dates at most   (conger_mpe_v3, 15,355,181 records)
    gds_compare: SAME, the two streams differ in their dates at most   (conger_mpe3_v3, 20,915,228 records)

The kit's extra DRC rules, run on R24's GDS of each level (0 markers,
862 rules), therefore hold for the GDS that this run rebuilt. The
committed views of all six levels equal those built (sign-off's
``rebuilt`` check, 6 of 6 items on each level), and the run left no file
of the checkout changed.

3. Outcome
==========

- ``make signoff`` of all six levels from a clean checkout gives the
  verdicts that README states, with every own script passing or reporting
  its listed miss.
- The derivative's random-start miss of release 2.0 is now listed
  (``mpe3_random_start``). Releases 1.0 to 2.0 rebuild to the same
  figures.
- Release 3.0 is not made: ``conger_mpe_v3`` and ``conger_mpe3_v3`` are
  SIGNOFF OPEN, so ``signoff run --release`` cannot pass on either.
