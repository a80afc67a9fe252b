.. ----------------------------------------------------------------------------
.. r30_clean_signoff.rst : make signoff of the four levels with the held beat
.. ----------------------------------------------------------------------------

==================================================================
R30: make signoff of the four levels from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran in a fresh clone
of commit 515a954 with an empty ``build/``, and no other run beside it. It
builds release 1.3 of ``conger_mpe``, release 2.1 of the derivative
``conger_mpe3`` and both version 3 levels, ``conger_mpe_v3`` and
``conger_mpe3_v3``, from their patched trees to GDS, with their hand-off
views, the sign-off command and the project's own checks. Commit 515a954
has the inputs of R29 (commit 98e4340): the commits between them change
documents, CI's steps and the recorded figures of 1.3 and 2.1 only.

1. Verdicts
===========

``make signoff`` ended with make's status 0 after 170 min 51 s (from
00:12:12 to 03:03:03 UTC, at eight threads). It printed these four
verdicts:

::

    SIGNOFF PASS conger_mpe_1_3: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe3 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe_v3 (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN conger_mpe3_v3 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, levels, faults, record

The ``lock`` check compares the project with the locked files that lie
beside its checkout, and this clone has none beside it, so the check did
not apply here; each verdict therefore counts one check fewer than R28's.
``signoff lock`` in the project's own checkout at the same commit gave
``LOCK PASS`` (0 of 39 locked files missing or changed), and the release
run of 1.3 below passed ``lock`` too. ``record`` does not apply with
``--record``, which writes the figures.

The open items that the reports name are rows of ``signoff/pending``, the
same as at release 3.0:

- ``conger_mpe3`` (2.1) and ``conger_mpe3_v3``, bench: ``fail
  run/test=acquisition``, "case acquisition seeds 3 users in slot 4, not
  2" (design review DR-26); coverage and mutants cannot run while that
  run fails; gatesim: the same run on the synthesized and the routed
  netlist, from each of the four start states.
- ``conger_mpe_v3`` and ``conger_mpe3_v3``, goals: ``pair_burst_convergence``
  0.396 against 0.9.

Make reported each listed miss of the own checks as such:

::

    engine_counts: a miss that signoff/pending lists
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    mpe3_random_start: a miss that signoff/pending lists
    conger_mpe3: SIGNOFF OPEN, listed misses of signoff/pending stand
    conger_mpe_v3: SIGNOFF OPEN, listed misses of signoff/pending stand
    random_start_miss: 3 of 36 runs failed, all of them acquisition runs
    v3mpe3_random_start: a miss that signoff/pending lists
    conger_mpe3_v3: SIGNOFF OPEN, listed misses of signoff/pending stand

Every other own check passed on all four layouts: the floorplan and R1
checks (1,260 registers at 0.00 um on 1.3, 1,916 on both three-engine
levels, 1,355 on ``conger_mpe_v3``), no TopMetal2 shape, equivalence of
the routed netlist with the RTL (52 s, 70 s, 56 s and 71 s in the order
above), scan shift of all 16 chains, four-state from X and a two-state
random start, random start 36 of 36 on 1.3 and ``conger_mpe_v3``
(``fec_stall`` among the runs), the engine clock-gate runs, timing by
mode and corner, the clock report, and ``LEF PINS EQUAL`` against release
1.2 or 2.0 at every level.

2. Same layouts as R29
======================

With ``--record`` sign-off wrote its figures of the four levels to
``runs/signoff.csv``. The rows of 1.3 and 2.1 came out byte for byte equal
to those that a first clean run of commit 98e4340 had recorded (committed
in 515a954; that run was stopped by a shutdown of the machine, R29), and the
rows of both version 3 levels equal R29's figures (setup +0.383 and +0.315
ns, hold +0.031 and +0.047 ns, 110,805 and 154,180 cells, 105.6 and
131.3 mW); commit 3716b2e holds them. The ``rebuilt`` check found all
six committed views of each level, written from R29's layouts, equal to
those built from this run's (6 of 6 items at every level), so the
extracted timing models agree to the last digit.

R29's working build was lost, so its DEFs cannot be compared by hash. For
later runs, the SHA-256 of this run's final DEFs begin with:

::

    conger_mpe_1_3   6_final.def  9293ddbfe6a1537f  135,365,590 bytes
    conger_mpe3      6_final.def  15a0d45451a3e74b  189,935,954 bytes
    conger_mpe_v3    6_final.def  4a5359e30ab037f3  140,704,657 bytes
    conger_mpe3_v3   6_final.def  51a6d7ec598af342  198,264,177 bytes

3. CI dry run
=============

``.ci/run`` in a fresh clone of 3716b2e (515a954 with the recorded
figures of this run), with a new, empty folder as HOME and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, passed:
39 passed, 0 failed, 4 listed misses (``mpe3_cases``,
``model_v3_real_bursts``, ``function_mpe3``, ``function_v3mpe3``), in
25 min 34 s, beside the release run of 1.3 (eight threads) and with no
other run. ``build/`` held at most 4.0 GiB (sampled every 15 s). After the
run its HOME held what the tools write on their own (``.klayout``,
``.local``, ``.rustup``).

4. Release run of 1.3
=====================

``signoff run signoff/conger_mpe_1_3.toml --release`` ran in the
project's own checkout at commit 3716b2e, whose ``build/`` was this run's,
with its own ``--out``. It started at 03:05:46 UTC beside the CI dry run
and ended at 03:46:26:

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe_1_3: 31 passed; not applicable: frozen, levels, faults

Release 1.3 so passes the release bars with nothing open, ``lock`` and
``record`` included.

5. Kit's extra DRC rules
========================

The kit's extra DRC rules are not part of ``make signoff``. ``make
rel13_extra_rules`` and ``make v3_extra_rules`` ran on this run's GDS of
1.3 and ``conger_mpe_v3`` side by side, the first from 03:41 UTC, in the
release run's last minutes, the second from 03:52. Both were stopped
unfinished at 05:52, to land the work within the session: the deck part
``extra0`` had run 2 h 4 min and 1 h 52 min on one thread each, against
about 1 h 30 min for the longest part on release 1.2's GDS alone (R15).
Neither run reached a verdict, so the extra rules stay open on all four
new GDS.

They have not been run on the GDS of 2.1 and ``conger_mpe3_v3`` (about
three hours and 20 GB each, R19 and R24), which stays open.
