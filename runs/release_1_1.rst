.. ----------------------------------------------------------------------------
.. release_1_1.rst : release record of Conger-MPE 1.1
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 1.1
=========================

Release 1.1 is release 1.0 (design commit f9bcaea) with ECO 1, the new
ghost choice of the acquisition (specification, section 15). Its sources
are the frozen 1.0 tree with the patches of ``eco/``, and its layout is the
ECO stage on the routed 1.0 database. The design of release 1.1 is commit
0d9f2ff. Later commits on main change only documents and run records.
Release 1.0 stays buildable from the same checkout and is signed off by
``signoff/conger_mpe.toml``; release 1.1 is signed off by
``signoff/conger_mpe_eco1.toml``. The runs below were made on that commit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout (R12)
     - 0d9f2ff
     - SIGNOFF PASS for release 1.0 (30 checks) and for ECO 1 (31 checks),
       figures recorded; every own check passed on both layouts;
       ``engine_counts`` failed as listed; 65 min 14 s
   * - ``signoff run --release`` on the ECO configuration, on R12's build
     - 0d9f2ff
     - SIGNOFF PASS, 32 checks passed (the figures held to
       ``runs/signoff.csv``); 29 min 58 s
   * - ``make handoff`` and ``make eco1_handoff`` within R12
     - 0d9f2ff
     - every view of both releases built and checked against its layout;
       the committed views of both equal those built (rebuilt, 6 of 6 in
       each run)
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - 703e2d8
     - 20 passed, 1 failed (the ECO frozen step asked for the goals, whose
       locked figures that step does not measure); 31 min 40 s beside the
       release run
   * - CI again after the fix of that step
     - e99ca60
     - 21 passed, 0 failed, no listed miss; 27 min 31 s (ECO layout 223 s,
       its layout checks 84 s, frozen check 161 s)

The release run's verdicts are these.

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  grid         7 of 7 items passed, 337 s
    PASS  antenna      1 of 1 items passed, 337 s
    PASS  crossings    12 of 12 items passed, 467 s
    PASS  equiv        6 of 6 items passed, 487 s
    PASS  coverage     6 of 6 items passed, 543 s
    PASS  macros       11 of 11 items passed, 571 s
    PASS  parasitics   3 of 3 items passed, 631 s
    PASS  electrical   28 of 28 items passed, 634 s
    PASS  slack        63 of 63 items passed, 665 s
    PASS  corners      15 of 15 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  frozen       7 of 7 items passed, 745 s
    PASS  exceptions   3 of 3 items passed, 873 s
    PASS  clocks       24 of 24 items passed, 882 s
    PASS  constrained  26 of 26 items passed, 882 s
    PASS  sdc          30 of 30 items passed, 884 s
    PASS  power        4 of 4 items passed, 891 s
    PASS  routing      6 of 6 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  lvs          11 of 11 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  rtl          7 of 7 items passed, 1784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe_eco1: 32 passed; not applicable: levels, faults

The kit's extra DRC rules were run on the 1.0 layout (R9) and not on the
ECO's, whose changes lie in the west logic. Density was not checked in
either release.
