.. ----------------------------------------------------------------------------
.. r28_release_3_0.rst : make signoff of the release 3.0 commit
.. ----------------------------------------------------------------------------

===============================================================
R28: make signoff of all six levels at the release 3.0 commit
===============================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran in a fresh clone
of commit d1398df, the release commit of release 3.0, with an empty
``build/``. It rebuilds release 1.0 of ``conger_mpe`` to GDS, ECO 1 on its
routed database and ECO 2 on ECO 1's, the derivative ``conger_mpe3`` of
release 2.0, and the two version 3 levels ``conger_mpe_v3`` and
``conger_mpe3_v3``, each with its hand-off views, the sign-off command and
the project's own checks. For its first 15 minutes the CI dry run of the
same commit ran beside it; no other run did.

Against R26 (commit 2d0e993) the release commit removes the study of R27
(its make target, two study modes of ``scripts/convergence_study.py``
and a model patch that no level builds) and
changes documents and the reasons of two rows of ``signoff/pending``. No
input of a layout changed.

1. Verdicts
===========

The run ended with make's status 0 after 184 min 46 s (``real
184m45.919s``, at eight threads). It printed these six verdicts:

::

    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS conger_mpe_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS conger_mpe_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN conger_mpe3 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe_v3 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe3_v3 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, levels, faults, record

These are the verdicts of R26 and those that README states. The open
items that the reports name, each a row of ``signoff/pending``:

- ``conger_mpe3`` and ``conger_mpe3_v3``, bench: ``fail
  run/test=acquisition``: "case acquisition seeds 3 users in slot 4, not
  2" (design review DR-26); coverage and mutants: "run
  test=acquisition ... does not pass", so neither can measure; gatesim,
  22 of 24 items: the same acquisition run on the synthesized and the
  routed netlist, from each of the four start states.
- ``conger_mpe_v3`` and ``conger_mpe3_v3``, goals, 4 of 5 items: ``fail
  pair_burst_convergence: 0.39583 (at least 0.9)``, the two-burst goal of
  version 3.

Make reported each listed miss of the own checks as such:

::

    engine_counts: a miss that signoff/pending lists
    arc_compare: a miss that signoff/pending lists
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    mpe3_random_start: a miss that signoff/pending lists
    conger_mpe3: SIGNOFF OPEN, listed misses of signoff/pending stand
    conger_mpe_v3: SIGNOFF OPEN, listed misses of signoff/pending stand
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    v3mpe3_random_start: a miss that signoff/pending lists
    conger_mpe3_v3: SIGNOFF OPEN, listed misses of signoff/pending stand

Every other own check passed on all six layouts: floorplan and R1 checks
(1,260 registers at 0.00 um on 1.0, 1.1 and 1.2; 1,916 on both
three-engine levels), no TopMetal2 shape, equivalence of the routed
netlist (37 s, 47 s, 43 s, 46 s, 43 s and 51 s in the order above), scan
shift, four-state from X and from a random start, random start 36 of 36
on the four levels without the acquisition miss, the clock-gate runs,
timing by mode, the clock report, and the LEF pins of both version 3
levels against releases 1.2 and 2.0.

``signoff run --release`` was not run: it cannot pass on a level with an
open item, and release 2.0 and both version 3 levels have the items
above. Releases 1.0 to 1.2 keep their release runs (R14, and again on
R18's build, release record of 2.0).

2. Same layouts as before
=========================

With ``--record``, sign-off wrote its figures of all six levels to
``runs/signoff.csv``, and the clone's file came out byte for byte equal
to the committed one (``git status`` clean after the run), so every
recorded figure equals that of R14, R18, R24 and R26. The committed views
of all six levels equal those built (``rebuilt``, 6 of 6 items on each
level).

All 22 DEFs (floorplan, place, clock tree, route and final of 1.0, the
derivative and both version 3 levels, and the final DEFs of ECO 1 and ECO
2) have the same SHA-256 as those in the project's working build, which
holds R24's layouts of the version 3 levels and earlier builds of the
same inputs for releases 1.0 to 2.0; 1.0's placed and final DEFs match
``runs/release_1_0_defs.sha256``. ``scripts/gds_compare.py`` found the
six GDS files equal to the working build's once the dates of their
headers are set to zero:

::

    conger_mpe        14,506,222 records  SAME
    conger_mpe_eco1   14,614,055 records  SAME
    conger_mpe_eco2   14,616,888 records  SAME
    conger_mpe3       20,245,821 records  SAME
    conger_mpe_v3     15,355,181 records  SAME
    conger_mpe3_v3    20,915,228 records  SAME

R26's own build was not kept; R26 found its DEFs and GDS of the version 3
levels equal to R24's, which this run's equal too. The kit's extra DRC
rules, clean on R24's GDS of both version 3 levels, on R19's of the
derivative and R15's of release 1.2, therefore hold for the GDS that this
run rebuilt.

3. CI dry run
=============

``.ci/run`` in a fresh clone of d1398df, with a new, empty folder as HOME
and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the
environment, passed alone: 34 passed, 0 failed, 5 listed misses
(``mpe3_cases``, ``model_v3_real_bursts``, ``arc_compare``,
``function_mpe3``, ``function_v3mpe3``), in 11 min 14 s. ``build/`` held
at most 3.2 GiB (sampled every 15 s).

A first dry run of d1398df beside the first stages of this run gave the
same counts in 15 min 2 s, but its HOME was the folder of the earlier dry
runs, which held what the tools write on their own (KLayout's empty
folders, the synthesis tool's command history and a rustup settings
file, about 20 KB, no package). The dry runs of c91363a, 460fd15 and
34adc67 in the records used the same folder as HOME, so they too may have
started with these files. The run above is the one that counts; after it,
its HOME held the same three folders, written by the run.

4. Outcome
==========

- Release 3.0 is commit d1398df. ``make signoff`` of it from a clean
  checkout gives SIGNOFF PASS for 1.0, 1.1 and 1.2 and SIGNOFF OPEN on
  listed items only for 2.0 and both version 3 levels, with every own
  script passing or reporting its listed miss.
- Its layouts, views and recorded figures equal those of R24 and R26.
