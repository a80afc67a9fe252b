.. ----------------------------------------------------------------------------
.. release_1_0.rst : release record of Conger-MPE 1.0
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 1.0
=========================

Release 1.0 is the design of commit f9bcaea. Later commits on main change only
documents and run records. The runs below were made on that design.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout (R8)
     - f9bcaea
     - SIGNOFF PASS, 30 checks passed, figures recorded; every own check
       passed; ``engine_counts`` failed as listed; 31 min 40 s
   * - ``signoff run --release`` on R8's build
     - f9bcaea
     - SIGNOFF PASS, 31 checks passed (the figures held to
       ``runs/signoff.csv``); 25 min 33 s
   * - ``make handoff`` within R8
     - f9bcaea
     - every view built and checked against the layout; the committed views
       equal those built (rebuilt, 6 of 6)
   * - the kit's extra DRC rules (R9, ``make extra_rules``)
     - f9bcaea
     - DRC passed with the extra rules, 0 markers; 7,139 s
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - 5be11dd
     - 15 passed, 0 failed, no listed miss; 17 min 24 s (equivalence 45 s,
       layout sign-off checks 626 s, hand-off 23 s)

The release run's verdicts are these.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  crossings    12 of 12 items passed, 270 s
    PASS  coverage     6 of 6 items passed, 301 s
    PASS  macros       11 of 11 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 460 s
    PASS  electrical   28 of 28 items passed, 461 s
    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  slack        63 of 63 items passed, 469 s
    PASS  corners      15 of 15 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  clocks       24 of 24 items passed, 697 s
    PASS  exceptions   3 of 3 items passed, 698 s
    PASS  constrained  26 of 26 items passed, 699 s
    PASS  sdc          30 of 30 items passed, 703 s
    PASS  power        4 of 4 items passed, 711 s
    PASS  routing      6 of 6 items passed, 949 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  lvs          11 of 11 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1349 s
    PASS  rtl          7 of 7 items passed, 1521 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe: 31 passed; not applicable: frozen, levels, faults

The release run left out the kit's extra DRC rules, as the command does for a
release of over 10,000 cells. They were run alone on the same layout (R9).
The release run judges only the sign-off command's own keys, so the
project's own row in ``signoff/pending`` (``engine_counts``, the
``users`` run at five engines) does not enter it. That miss stays open in
this release, with the weaknesses that the README lists.

The main figures of the release are those of R8: setup +0.467 ns at the slow
corner, hold +0.039 ns at the fast corner, 102,267 cells, a die of 3.631 mm2,
104.6 mW on the workload run at the typical corner, and 0.090% of static IR
drop.
