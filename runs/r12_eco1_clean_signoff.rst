.. ----------------------------------------------------------------------------
.. r12_eco1_clean_signoff.rst : clean make signoff of releases 1.0 and 1.1
.. ----------------------------------------------------------------------------

==================================================
R12: make signoff of release 1.0 and ECO 1, clean
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
0d9f2ff with an empty ``build/`` in 65 min 14 s. It rebuilt release 1.0 to
GDS, signed it off, ran the own checks on its layout, then built ECO 1 on
the routed 1.0 database, signed it off and ran the own checks on the ECO's
layout. The lines of the two verdicts are below.

::

    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS conger_mpe_eco1: 31 passed; not applicable: levels, faults, record

Every own script passed on both layouts: R1's check (1,260 registers, 0.00
um), floorplan (ECO judged on the placed start plus its change: west logic
64.4% against 66%), TopMetal2 (no shape), equivalence in two steps against
each RTL (ECO: 31 s and 2 s), scan shift through all 16 chains (ECO: 12,916
flops), four-state, random start (36 of 36), clock gates, timing by mode and
the clock report. ``make engine_counts`` failed at five engines as listed.
The ECO stage itself rebuilt the layout of R11's fixes with the same
figures as in the working tree, and its list of removed start cells equalled
the committed one.

The ECO's figures, as the sign-off command counts them against the 1.0
routed DEF, are given below. The cone script's 578 cells are the 29 new
flops and 549 gates of the new ghost choice (the key subtraction, the two
20-bit key comparisons, the tighter pass test and the five-times
neighbour tests); the repair added 200 buffers, most of them for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - Cells added
     - 778 (578 from the cones, 200 by the repair)
     - at most 778
   * - Cells removed
     - 39 (34 gates, 5 flops)
     - at most 39
   * - Cells resized
     - 0
     - 0
   * - Start cells moved
     - 0
     - 0
   * - Nets rerouted
     - 1,241
     - -
   * - DRC violations, LVS
     - 0, clean
     - 0
   * - Router violations after the ECO's two rounds
     - 0
     - -

The table gives the sign-off slack of each mode before (release 1.0) and
after (ECO 1).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - func, slow
     - +0.467
     - +0.365
     - +0.208
     - +0.172
   * - func, fast
     - +2.629
     - +2.628
     - +0.039
     - +0.039
   * - shift, slow
     - +28.505
     - +28.503
     - +0.290
     - +0.172
   * - shift, fast
     - +29.264
     - +29.263
     - +0.081
     - +0.046
   * - capture, slow
     - +28.505
     - +28.503
     - +0.208
     - +0.172
   * - capture, fast
     - +29.264
     - +29.263
     - +0.039
     - +0.039

The worst setup path of release 1.1 is new: from
``u_acquisition.u_peak_filter.deviation_metric[2]`` to ``test`` through the
comparison 8 E < P, at +0.365 ns. The flow's own extraction gave that path
+0.481 ns or more, so for the ECO the flow read 116 ps optimistic against
14 ps for release 1.0. The shift-mode hold at the fast corner fell from
+0.081 to +0.046 ns on the scan paths through the new flops. Power at the
workload fell from 104.6 to 101.7 mW, and the IR drop stayed at 0.09%.

Two effects on the chip top were found after this run, on the hand-off
views, and are not fixed (integration notes, section 14): the reset pins of
some new flops were joined to a reset-tree net nearer the root than their
neighbours, which moves the recovery and removal arcs of ``rst_n`` and
``test_mode``, and four new flops share clock leaves with the delayed read
clock of the residual buffers' data registers, which delays that branch by
up to 167 ps. A leaf rule for both trees was tried in a scratch run and
could not place every new flop without a new clock buffer, which was not
built in this session.
