.. ----------------------------------------------------------------------------
.. release_1_2.rst : release record of Conger-MPE 1.2
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 1.2
=========================

Release 1.2 is release 1.1 (design commit 0d9f2ff) with ECO 2, which moves
the clock and reset pins of ECO 1's flops onto the trees as the trees were
built (floorplan document, section 10.1) and changes no logic. Its layout is
the ECO 2 stage on ECO 1's routed database. The design of release 1.2 is
commit 3657677. Later commits on main change documents, run records, the
tools table and a comment on the goals in ``signoff/conger_mpe_eco2.toml``,
and add the recorded figures to ``runs/signoff.csv``. Releases 1.0 and 1.1
stay buildable from the same checkout and are signed off by
``signoff/conger_mpe.toml`` and ``signoff/conger_mpe_eco1.toml``; release
1.2 is signed off by ``signoff/conger_mpe_eco2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout (R14)
     - 3657677
     - SIGNOFF PASS for release 1.0 (30 checks), ECO 1 (31) and ECO 2
       (31), figures recorded; every own check passed on the three
       layouts; ``engine_counts`` and ``arc_compare`` failed as listed;
       78 min 45 s
   * - ``signoff run --release`` on the ECO 2 configuration, on R14's build
     - 3657677 with R14's ``runs/signoff.csv``
     - SIGNOFF PASS, 32 checks passed (the figures held to
       ``runs/signoff.csv``); 23 min 39 s
   * - ``make handoff``, ``make eco1_handoff`` and ``make eco2_handoff``
       within R14
     - 3657677
     - every view of the three releases built and checked against its
       layout; the committed views equal those built (rebuilt, 6 of 6 in
       each run)
   * - The kit's extra DRC rules on the 1.2 layout (R15)
     - 5140ff9, same DEF as 3657677
     - no marker; 95 min 55 s
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - b70b15d
     - 21 passed, 0 failed, 1 listed miss (``arc_compare``); 22 min 28 s
       beside the release run

The release run's verdicts are these.

::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         1 of 1 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  placement    3 of 3 items passed, 141 s
    PASS  grid         7 of 7 items passed, 245 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  crossings    12 of 12 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  macros       11 of 11 items passed, 374 s
    PASS  coverage     6 of 6 items passed, 426 s
    PASS  parasitics   3 of 3 items passed, 459 s
    PASS  electrical   28 of 28 items passed, 461 s
    PASS  corners      15 of 15 items passed, 467 s
    PASS  slack        63 of 63 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  frozen       7 of 7 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  clocks       24 of 24 items passed, 602 s
    PASS  constrained  26 of 26 items passed, 602 s
    PASS  sdc          30 of 30 items passed, 604 s
    PASS  power        4 of 4 items passed, 662 s
    PASS  routing      6 of 6 items passed, 844 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  lvs          11 of 11 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  rtl          7 of 7 items passed, 1407 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe_eco2: 32 passed; not applicable: levels, faults

Open at release: the clock to output of ``res_tdata[4]`` lies 39.9 ps above
release 1.0's at the slow corner (signoff/pending, R13), and the ECO 2
layout is built by ``make signoff``, not by CI. The sign-off command's
routing check holds the spaced nets to the LEF's spacing, not to their
double-spacing rule, as its note says. Density was not checked.
