.. ----------------------------------------------------------------------------
.. r14_eco2_clean_signoff.rst : clean make signoff of releases 1.0 to 1.2
.. ----------------------------------------------------------------------------

=========================================================
R14: make signoff of releases 1.0, 1.1 and 1.2, clean
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3657677 with an empty ``build/`` in 78 min 45 s. It rebuilt release 1.0 to
GDS, signed it off and ran the own checks on its layout, then built ECO 1
on the routed 1.0 database and ECO 2 on ECO 1's, and signed off and checked
each in turn. The lines of the three verdicts are below.

::

    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS conger_mpe_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS conger_mpe_eco2: 31 passed; not applicable: levels, faults, record

Every own script passed on the three layouts: R1's check (1,260 registers,
0.00 um), floorplan (the ECOs judged on the placed 1.0 plus their change:
west logic 64.4% against 66%), TopMetal2 (no shape), equivalence in two
steps against each RTL (1.0: 26 s and 2 s; ECO 1 and ECO 2 against the
patched RTL: 29 s and 2 s, 26 s and 2 s), scan shift through all 16 chains,
four-state from X and from a random start, random start (36 of 36 for each
release), the clock-gate runs, timing by mode and the clock report.
``make engine_counts`` failed at five engines as listed. ``make
arc_compare`` failed on ``res_tdata[4]`` alone, as listed:

::

      DIFFERS  res_tdata[4]             clk    clock to output (late)       cell_rise           3.093 ..    4.898 ns, change    +39.9 ps
    1692 tables compared, largest change 39.9 ps, 4 over 20 ps or unmatched
    arc_compare: FAIL
    arc_compare: a miss that signoff/pending lists

The routed DEFs of the three releases equal those of the working tree byte
for byte, and ECO 2's list of exceptions equalled the committed one. The
figures of ECO 2 against ECO 1, as the sign-off command counts them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO 1)
     - Release 1.2 (ECO 2)
   * - Cells added, removed
     - 778, 39
     - 13, 15
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 1,241
     - 165
   * - Setup, func, slow (ns)
     - +0.365
     - +0.390
   * - Hold, func, fast (ns)
     - +0.039
     - +0.039
   * - Hold, shift, fast (ns)
     - +0.046
     - +0.078
   * - ``clk`` latency of the flops, slow (ns)
     - 1.529 to 1.899, skew 0.370
     - 1.527 to 1.800, skew 0.272
   * - Largest slew on the ``clk`` tree, slow (ns)
     - 0.179, at a new flop
     - 0.169, at ``clkbuf_1_0__f_clk``
   * - Power at the workload (mW)
     - 101.7
     - 101.6
   * - IR drop, VDD and VSS
     - 0.066% and 0.090%
     - 0.066% and 0.090%

Release 1.0's clock report in the same run gives 1.523 to 1.795 ns and a
skew of 0.272 ns, so the tree of 1.2 spans that of 1.0 within 6 ps. The
worst setup path of 1.2 is still the comparator chain of ECO 1
(``deviation_metric[2]`` to ``test``), 25 ps better than in 1.1, since the
nets that ECO 2 routed again near it (the old leaves of the moved pins and
the spaced nets) left it with a little less coupling; its clock paths are
unchanged.

ECO 2's last timing report (``make eco2_timing``) against this sign-off run,
worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - func
     - +0.388 / +0.390
     - +0.209 / +0.208
     - +2.628 / +2.628
     - +0.039 / +0.039
   * - shift
     - +28.489 / +28.503
     - +0.289 / +0.289
     - +29.263 / +29.263
     - +0.079 / +0.078
   * - capture
     - +28.489 / +28.503
     - +0.209 / +0.208
     - +29.263 / +29.263
     - +0.039 / +0.039

Each pair lies within 14 ps; ECO 1's stage in the same run still reads
+0.481 against +0.365 ns (116 ps), as its scripts stay as they were.

Not run in R14: the kit's extra DRC rules (R15, on the same layout) and
density.
