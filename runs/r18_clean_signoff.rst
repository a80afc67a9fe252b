.. ----------------------------------------------------------------------------
.. r18_clean_signoff.rst : clean make signoff of release 2.0
.. ----------------------------------------------------------------------------

==================================================
R18: make signoff of release 2.0 from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
06c9642 with an empty ``build/`` in 128 min 54 s, at eight threads. It
rebuilt release 1.0 of ``conger_mpe`` to GDS, ECO 1 on its routed database
and ECO 2 on ECO 1's, and then the derivative ``conger_mpe3`` from ECO 1's
patched tree, each with its hand-off views, the sign-off command and the
project's own checks. The four verdicts are below.

::

    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS conger_mpe_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS conger_mpe_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS conger_mpe3: 30 passed; not applicable: frozen, levels, faults, record

The derivative's run took 31 min 20 s. Its checks passed in this order:

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     6 of 6 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 511 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  slack        63 of 63 items passed, 696 s
    PASS  power        4 of 4 items passed, 937 s
    PASS  routing      6 of 6 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  lvs          11 of 11 items passed, 1778 s
    PASS  rtl          7 of 7 items passed, 1880 s
    PASS  goals        2 of 2 items passed, 0 s

Every own script passed on the four layouts: R1's check (1,260 registers
in each release of ``conger_mpe`` and 1,916 in ``conger_mpe3``, all at
0.00 um), the floorplan check, TopMetal2 (no shape), equivalence in two
steps (``conger_mpe3``: 43 s and 2 s, 59 s in all), scan shift through all 16 chains,
four-state from X and from a random start, random start (36 of 36 each),
the clock-gate runs (three engine gates in the derivative), timing by mode
and the clock report. ``make engine_counts`` failed at five engines and
``make arc_compare`` on ``res_tdata[4]``, both as ``signoff/pending``
lists. Timing by mode of the derivative, on the parasitics of sign-off's
extraction, equals sign-off's figures:

::

    func     slow  setup    0.355 ns  hold    0.184 ns
    shift    slow  setup   28.316 ns  hold    0.289 ns
    capture  slow  setup   28.316 ns  hold    0.184 ns
    func     fast  setup    2.626 ns  hold    0.055 ns
    shift    fast  setup   29.161 ns  hold    0.091 ns
    capture  fast  setup   29.161 ns  hold    0.055 ns

The routed DEFs of all four layouts equal those of the working tree byte
for byte, and the committed views of all four equal those just built
(rebuilt, 6 of 6 in each run). The run wrote the derivative's 14 figures
into ``runs/signoff.csv``; the rows of releases 1.0 to 1.2 did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - conger_mpe 1.2
     - conger_mpe3
   * - Synthesized cells
     - 103,012
     - 142,474
   * - Die area
     - 3.631 mm2
     - 4.771 mm2
   * - Setup, func, slow
     - +0.390 ns
     - +0.355 ns
   * - Hold, fast
     - +0.039 ns
     - +0.057 ns
   * - Power at the workload
     - 101.6 mW
     - 127.3 mW
   * - Slot cycles
     - 4,399
     - 4,436
   * - Sign-off run time
     - 24 min 6 s (ECO 2, this run)
     - 31 min 20 s

Not run here: the kit's extra DRC rules, which sign-off leaves out at this
size and ``make mpe3_extra_rules`` runs alone (R19).

Correction of 2026-12-25: the derivative's SIGNOFF PASS in this run stood
only because its bench expected three users in slot 4 of the acquisition
case, which holds two bursts, and so accepted the false user at start 50
(P 18,614 against ``THRESHOLD`` 16,384, design review DR-26). The figures
above stay as the run printed them at 06c9642. With the correction of the
derivative's acquisition counts, which expects two users in slot 4, the
acquisition run fails there (``case acquisition seeds 3 users in slot 4,
not 2``), and the bench passes 15 of 16 runs. The miss is listed in
``signoff/pending`` with the items that follow from it (the same run on
both netlists in gate simulation, and coverage and mutants, which need
every run to pass). The derivative's verdict is therefore SIGNOFF OPEN,
not PASS. ``make signoff`` now takes SIGNOFF OPEN for the derivative and
goes on to its own checks. The design, bench, coverage, mutant and gate
simulation checks were run after the correction (``runs/release_2_0.rst``
gives their lines); the layout checks were not.
