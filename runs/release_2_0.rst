.. ----------------------------------------------------------------------------
.. release_2_0.rst : release record of Conger-MPE 2.0
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 2.0
=========================

Release 2.0 holds two hard macros. ``conger_mpe`` stays at release 1.2
(design commit 3657677), unchanged: its RTL, design file, ECO patches, ECO
stages and layouts rebuild byte for byte. ``conger_mpe3`` is the derivative
with three engines, release 1.2's function under a top of its own
(``rtl/conger_mpe3.sv``), with its own outline, floorplan, sign-off
configuration (``signoff/conger_mpe3.toml``) and views
(``views/conger_mpe3/``). The design of release 2.0 is commit 06c9642.
Later commits on main add run records, documents, the recorded figures in
``runs/signoff.csv`` and the CI script's comment, and change no input of
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout (R18)
     - 06c9642
     - SIGNOFF PASS for ``conger_mpe`` 1.0 (30 checks), 1.1 (31), 1.2 (31)
       and ``conger_mpe3`` (30), figures recorded; every own check passed
       on the four layouts; ``engine_counts`` and ``arc_compare`` failed as
       listed; 128 min 54 s
   * - ``signoff run --release`` on ``conger_mpe3``, on R18's build
     - 06c9642 with R18's ``runs/signoff.csv``
     - SIGNOFF PASS, 31 checks passed, the figures held to
       ``runs/signoff.csv`` (record, 16 of 16); 27 min 26 s
   * - ``signoff run --release`` on ``conger_mpe_eco2``, on R18's build
     - 06c9642 with R18's ``runs/signoff.csv``
     - SIGNOFF PASS, 32 checks passed (record, 16 of 16): release 1.2
       still passes; 22 min 8 s
   * - ``make mpe3_handoff`` within R18
     - 06c9642
     - GDS, LEF, Liberty at both corners, netlist, SPEF from sign-off's
       extraction and SDC by mode, checked against the layout; the
       committed views equal those built (rebuilt, 6 of 6)
   * - The kit's extra DRC rules on the ``conger_mpe3`` layout (R19)
     - 06c9642
     - not completed in the release session (latch-up deck 0 markers);
       completed alone in a later session: PASS, 0 markers in all six
       decks, 2 h 53 min
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - b0deb1c, and a3227e3 with the records
     - 25 passed, 0 failed, 1 listed miss (``arc_compare``) both times;
       22 min 33 s beside the extra DRC rules, and 18 min 9 s alone

The release run of ``conger_mpe3`` gave these verdicts.

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  crossings    12 of 12 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  coverage     6 of 6 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 571 s
    PASS  electrical   28 of 28 items passed, 572 s
    PASS  slack        63 of 63 items passed, 582 s
    PASS  macros       11 of 11 items passed, 582 s
    PASS  corners      15 of 15 items passed, 582 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  constrained  26 of 26 items passed, 872 s
    PASS  clocks       24 of 24 items passed, 872 s
    PASS  sdc          30 of 30 items passed, 873 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  lvs          11 of 11 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  rtl          7 of 7 items passed, 1631 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe3: 31 passed; not applicable: frozen, levels, faults

A release run leaves out the kit's extra DRC rules above 10,000 cells; on
the derivative they stay open (R19). The derivative's hand-off is in
``views/conger_mpe3/`` (abstract, timing models at both corners,
constraints by mode), and ``make mpe3_handoff`` builds its GDS, netlist and
parasitics beside them. The integration notes, section 16, give what the
chip top changes to place it.

What is closed and open in release 2.0 stands in the README. In short:
every sign-off check passes on ``conger_mpe`` 1.0, 1.1 and 1.2 and on
``conger_mpe3``, with every own check on all four layouts, except the
derivative's acquisition run (correction below). The derivative's extra
DRC rules were completed clean later (R19). Open are the port arc
``res_tdata[4]`` of release 1.2
(+39.9 ps, listed), the users run at five engines (listed), and the
function's known weaknesses, which the derivative shares and the review
records as DR-15, DR-16 and DR-26 to DR-29.

Correction of 2026-12-25
========================

The derivative's SIGNOFF PASS above, in R18 and in the release run, stood
only because its bench accepted a false user. The patch of the derivative's
bench expected three users in slot 4 of the acquisition case, which holds
two bursts (starts 20 and 55). The third user is start 50, where the unique
word of the burst at 20 meets its own payload (P 18,614 against
``THRESHOLD`` 16,384, design review DR-26). The figures above stay as those
runs printed them at 06c9642.

The correction of the derivative's acquisition counts
(``designs/conger_mpe3/0001-acquisition-counts.patch``) expects the real
bursts at three engines: two users in slot 4 and three in slot 8, the
other slots as at two engines. ``signoff run signoff/conger_mpe3.toml
--only design,bench`` on the tree rebuilt by ``make mpe3_tree`` then gave:

::

    FAIL  bench        15 of 16 items passed, 35 s
            fail run/test=acquisition,cases=conger_mpe3: BENCH FAIL, after: ERROR 218.217 ns,
            start: case acquisition seeds 3 users in slot 4, not 2
    SIGNOFF FAIL conger_mpe3 (not signed off): 1 passed; failed: bench; not run: lock, ...

The bench stops shortly after its first error. On a copy of the bench that
expects three users in slot 4, the run compares all eleven slots and
passes, so the count check is the run's only fault and the RTL follows the
model. The miss is listed in ``signoff/pending``, and the same command then
gives:

::

    OPEN  bench        15 of 16 items passed, 36 s
    SIGNOFF PARTIAL conger_mpe3 (not signed off): 1 passed; open: bench; not run: lock, ...

The table gives the derivative's verdicts before and after.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Slot 4 expecting 3 users (06c9642)
     - Slot 4 expecting 2 users
   * - Bench on the RTL
     - 16 of 16
     - 15 of 16, the acquisition run fails, listed
   * - Whole sign-off run
     - SIGNOFF PASS, 30 checks (R18)
     - SIGNOFF OPEN at best: gate simulation repeats the failing run on
       both netlists, and coverage and mutants need every run to pass, so
       these items are listed too
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - cannot pass, since nothing may be open there

After the correction the design and bench checks were run, and then
coverage, mutants and gate simulation on the dev build's netlists, which
gave ``OPEN`` for all three with the acquisition run as the only failing
item (gate simulation 22 of 24 items, the acquisition run on both
netlists). The layout checks were not run again. ``make signoff`` takes
SIGNOFF OPEN for the derivative, reports its listed misses and goes on to
its own checks. Release 2.0 therefore holds
``conger_mpe`` 1.2 signed off and ``conger_mpe3`` not signed off, with its
acquisition miss listed.
