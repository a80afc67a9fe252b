.. ----------------------------------------------------------------------------
.. runs.rst : table of the runs of Conger-MPE
.. ----------------------------------------------------------------------------

=================
Conger-MPE runs
=================

1. Table
========

Each row is one run that decided something. Setup slack is at the slow
corner and hold slack at the fast corner, both in the functional mode. The
area is the die area. A dash means that the stage was not reached or the
figure does not apply. Each run has a short record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 9 9 9 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - R1
     - 986e25c
     - synthesis, 2 to 5 engines
     - -1.46
     - -
     - -
     - -
     - -
     - -
   * - R2
     - 986e25c
     - placement, 4 engines
     - -0.81
     - -
     - -
     - 0
     - -
     - 4.41
   * - R3
     - 2da684f
     - synthesis, 2 engines
     - -1.32
     - -487
     - -
     - -
     - -
     - -
   * - R4
     - 209b80b
     - detailed routing, 2 engines
     - +0.392
     - 0
     - +0.077
     - 0
     - 0
     - 3.63
   * - R5
     - bf64aad
     - full sign-off
     - +0.392
     - 0
     - +0.077
     - 0
     - 0
     - 3.63
   * - R6
     - 264420c
     - full sign-off, SIGNOFF PASS
     - +0.392
     - 0
     - +0.077
     - 0
     - 0
     - 3.63
   * - R7
     - 5020d56
     - detailed routing (flow only), LEF via resistance
     - +0.460
     - 0
     - +0.025
     - 0
     - 0
     - 3.63
   * - R8
     - f9bcaea
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.467
     - 0
     - +0.039
     - 0
     - 0
     - 3.63
   * - R9
     - f9bcaea
     - the kit's extra DRC rules on the R8 layout, 0 markers
     - -
     - -
     - -
     - -
     - 0
     - 3.63
   * - R10
     - before d7f4b48
     - ECO 1, whole cones of the peak list, detailed routing
     - -3.039
     - -
     - +0.035
     - 0
     - 2,792
     - 3.63
   * - R11
     - before d7f4b48
     - ECO 1, ghost gate rewired, sign-off (stopped)
     - +0.364
     - 0
     - +0.048
     - 0
     - 0
     - 3.63
   * - R12
     - 0d9f2ff
     - make signoff of 1.0 and ECO 1 from a clean checkout, SIGNOFF PASS for both
     - +0.365
     - 0
     - +0.039
     - 0
     - 0
     - 3.63

   * - R13
     - 5140ff9 to 3657677
     - ECO 2, attachment rule and five attempts on the port arcs, sign-off
       of attempt 4 (record failed alone)
     - +0.390
     - 0
     - +0.039
     - 0
     - 0
     - 3.63
   * - R14
     - 3657677
     - make signoff of 1.0, ECO 1 and ECO 2 from a clean checkout, SIGNOFF
       PASS for all three
     - +0.390
     - 0
     - +0.039
     - 0
     - 0
     - 3.63
   * - R15
     - 5140ff9
     - the kit's extra DRC rules on the ECO 2 layout, 0 markers
     - -
     - -
     - -
     - -
     - 0
     - 3.63
   * - R16
     - 05e6eb1
     - conger_mpe3: first layout and full sign-off, bench failed on the
       acquisition counts of two engines
     - +0.355
     - 0
     - +0.057
     - 0
     - 0
     - 4.77
   * - R17
     - 70c513d
     - conger_mpe3: sign-off with the three-engine bench, stopped out of
       memory after the power check
     - +0.355
     - 0
     - +0.057
     - 0
     - -
     - 4.77
   * - R18
     - 06c9642
     - make signoff of conger_mpe 1.0, 1.1, 1.2 and conger_mpe3 from a
       clean checkout, SIGNOFF PASS for all four (conger_mpe3 figures)
     - +0.355
     - 0
     - +0.057
     - 0
     - 0
     - 4.77
   * - R19
     - 06c9642
     - conger_mpe3: the kit's extra DRC rules, not completed at first
       (deck 1: 0 markers); completed alone later, 0 markers in every
       deck, 2 h 53 min
     - -
     - -
     - -
     - -
     - -
     - 4.77
   * - R20
     - bf187db
     - model of release 1.2: causes of the estimator's divergence, in
       stages from true parameters to acquired seeds (no layout)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R21
     - bf187db
     - model of version 3 against release 1.2: one burst 100%, two bursts
       at 6 and 10 dB 10.4% and 53.3% against goals of 90% (no layout)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R22
     - 02eccef
     - conger_mpe_v3 and conger_mpe3_v3: first layouts; floorplan repair
       off, utilization limits from the placed figures, released pins,
       routed with 0 violations (conger_mpe_v3, flow's own figures)
     - +0.44
     - 0
     - -
     - 0
     - 0
     - 3.63
   * - R23
     - 4b9fabc
     - conger_mpe_v3 and conger_mpe3_v3: first sign-off runs, every layout
       check passed, function misses listed (conger_mpe_v3 figures)
     - +0.397
     - 0
     - +0.055
     - 0
     - 0
     - 3.63
   * - R24
     - d24c100
     - version 3 with the drop test after pass 3: cases, bench, coverage
       and mutants of conger_mpe_v3 pass; both levels laid out and signed
       off again (conger_mpe_v3 figures; SIGNOFF OPEN on the pair goal)
     - +0.398
     - 0
     - +0.059
     - 0
     - 0
     - 3.63
   * - R25
     - d36c2e7
     - model only: the one acquisition seeds the weaker burst at 10 dB in
       64.4% of slots, and a peak list of 6 places in 83.6%, which bounds
       the 10 dB goal out of reach of any reseeding from that list (no layout)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R26
     - 2d0e993
     - make signoff of all six levels from a clean checkout: 1.0, 1.1 and
       1.2 pass, 2.0 and both version 3 levels open on their listed
       misses; figures, DEFs and GDS equal to R24's (conger_mpe_v3
       figures)
     - +0.398
     - 0
     - +0.059
     - 0
     - 0
     - 3.63
   * - R27
     - 7a13442
     - model only: a second acquisition and 8 passes lift the 10 dB row to
       68.4% and the 6 dB row to 12.3%; with a frequency lag of four blocks
       as well, 89.9% and 18.1% (no layout)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R28
     - d1398df
     - release 3.0: make signoff of all six levels from a clean checkout
       of the release commit, 184 min 46 s: 1.0, 1.1 and 1.2 pass, 2.0
       and both version 3 levels open on their listed misses; recorded
       figures, 22 DEFs and six GDS equal to the earlier builds
       (conger_mpe_v3 figures)
     - +0.398
     - 0
     - +0.059
     - 0
     - 0
     - 3.63
   * - R29
     - 98e4340
     - held beat 511 in the formatter: new layouts of 1.3, 2.1 and both
       version 3 levels, ``conger_mpe_v3`` at a channel density of 35%
       and ``conger_mpe3_v3`` with repairs aimed at +0.25 ns; sign-off of
       each in the working build (conger_mpe_v3 figures)
     - +0.383
     - 0
     - +0.031
     - 0
     - 0
     - 3.63
   * - R30
     - 515a954
     - make signoff of the four current levels from a clean checkout,
       170 min 51 s: 1.3 passes, 2.1 and both version 3 levels open on
       their listed misses; recorded figures and views equal to R29's;
       CI dry run 39 passed, 0 failed, 4 listed misses (1.3 figures)
     - +0.388
     - 0
     - +0.026
     - 0
     - 0
     - 3.63

Slacks of R1 and R3 are synthesis figures with ideal clocks and wire loads
by fanout, before any repair, and R2's is the placed design with ideal
clocks. R4 to R6, R8 and R12 to R14 are sign-off figures on the extracted
layout, and R7's, R10's and R11's are the flow's own after detailed routing.
R12's figures are those of ECO 1 and R14's those of ECO 2; the release 1.0
figures of both equal R8's, and R14's ECO 1 figures equal R12's. R29 and
R30 are sign-off figures of the new layouts. R16 and
later rows marked conger_mpe3 are figures of the derivative.

2. Release records
==================

Each release has a record of its own in this folder: ``release_1_0.rst``,
``release_1_1.rst``, ``release_1_2.rst``, ``release_2_0.rst``,
``release_3_0.rst`` and ``release_1_3.rst`` (releases 1.3 and 2.1, with
both version 3 levels on their new layouts). They name the release commit, the clean run of
``make signoff``, the release runs that were made, the CI run and the open
items.
