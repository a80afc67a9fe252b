.. ----------------------------------------------------------------------------
.. release_1_3.rst : release record of Conger-MPE 1.3 and 2.1
.. ----------------------------------------------------------------------------

===================================
Conger-MPE releases 1.3 and 2.1
===================================

Release 1.3 of ``conger_mpe`` and release 2.1 of the derivative
``conger_mpe3`` are releases 1.2 and 2.0 with the formatter's held place
for beat 511 (specification, section 9; interface, section 5;
``designs/conger_mpe_1_3/``). Both version 3 levels, ``conger_mpe_v3``
and ``conger_mpe3_v3``, carry the same change. All four are new layouts of
their released outlines with their released pins, regions, power grids and
settings, apart from the two settings of version 3 in the floorplan
document, sections 13.5 and 13.6 (run record R29).

Only release 1.3 is signed off. Release 2.1 and both version 3 levels are
SIGNOFF OPEN on the items of ``signoff/pending`` that stood at release 3.0
(the acquisition's seed count at three engines, design review DR-26, and
the two-burst convergence goals of version 3), with every layout check and
own script passing or reporting its listed miss. Releases 1.0 to 1.2 and
2.0 stay as released, signed off or open as at release 3.0 (commit
d1398df, R28), with their views.

The release commit is 515a954. Later commits on main add the figures and
records of its runs and change no input of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Run
     - Commit
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout (R30)
     - 515a954
     - 170 min 51 s at eight threads, make's status 0. SIGNOFF PASS for
       1.3 (29 checks); SIGNOFF OPEN for 2.1 (25 passed; open: bench,
       coverage, mutants, gatesim), ``conger_mpe_v3`` (28 passed; open:
       goals) and ``conger_mpe3_v3`` (24 passed; open: bench, coverage,
       mutants, gatesim, goals), each open item a row of
       ``signoff/pending``. ``lock`` did not apply in the clone (no locked
       files beside it); ``signoff lock`` passes in the project's
       checkout. Every own script passed or reported its listed miss
       (``engine_counts``, the random-start runs of both three-engine
       levels). Recorded figures equal R29's, and the committed views
       equal those rebuilt
   * - ``signoff run --release signoff/conger_mpe_1_3.toml``
     - 515a954
     - ``SIGNOFF PASS conger_mpe_1_3: 31 passed; not applicable: frozen,
       levels, faults``, in the project's checkout on R30's build, with
       the committed figures of 3716b2e: ``lock`` (1 of 1) and ``record``
       (16 of 16) passed; 40 min 40 s, for 25 minutes beside the CI dry
       run (R30, section 4)
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - 3716b2e
     - 39 passed, 0 failed, 4 listed misses (``mpe3_cases``,
       ``model_v3_real_bursts``, ``function_mpe3``, ``function_v3mpe3``);
       25 min 34 s beside the release run of 1.3; ``build/`` at most
       4.0 GiB (R30, section 3)
   * - The kit's extra DRC rules
     - \-
     - open on all four new GDS: the runs on those of 1.3 and
       ``conger_mpe_v3`` were stopped unfinished after 2 h 11 min and
       2 h (R30, section 5); not run on those of 2.1 and
       ``conger_mpe3_v3``

Verdicts:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Verdict
     - Open items (rows of ``signoff/pending``)
   * - ``conger_mpe`` 1.3
     - SIGNOFF PASS
     - none of the command; own check ``engine_counts`` (the users run at
       five engines, not a built level) listed
   * - ``conger_mpe3`` 2.1
     - SIGNOFF OPEN
     - ``conger_mpe3:bench``, ``:gatesim`` (two rows), ``:coverage``,
       ``:mutants``, ``mpe3_cases``, ``mpe3_random_start``: the
       acquisition's false third user in slot 4 (DR-26)
   * - ``conger_mpe_v3``
     - SIGNOFF OPEN
     - ``conger_mpe_v3:goals:pair_burst_convergence``,
       ``convergence_two_6db``, ``convergence_two_10db``
   * - ``conger_mpe3_v3``
     - SIGNOFF OPEN
     - ``conger_mpe3_v3:goals:pair_burst_convergence``,
       ``conger_mpe3_v3:bench``, ``:gatesim``, ``:coverage``,
       ``:mutants``, ``v3mpe3_random_start``, ``model_v3_real_bursts``
       (DR-26 at three to five engines)

Known weaknesses of the change:

- An FEC that stalls through more final passes than the held place covers
  loses the ``sym_tlast`` beats of the later slots that find the place
  taken; each is dropped, counted and flagged (specification, section 9).
- The bench does not check a held beat 511 that enters the FIFO in the
  cycle in which a beat of the next slot is ready, so that this beat is
  formed one cycle later (verification document, section 9.1).
- The Liberty arcs of 1.3 and 2.1 differ from those of 1.2 and 2.0, by up
  to 2.37 ns on ``res_tdata[2]`` of 1.3, so a chip top times the instance
  again (integration notes, section 18.1).
