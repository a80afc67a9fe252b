.. ----------------------------------------------------------------------------
.. r13_eco2_attachment.rst : ECO 2, tree attachment of ECO 1's flops
.. ----------------------------------------------------------------------------

===============================================
R13: ECO 2, tree attachment of ECO 1's flops
===============================================

Release 1.1's views move pin arcs that ECO 1's logic never needed. These
runs found the cause, wrote the attachment rule of the floorplan document
(section 10.1) and built the ECO 2 stage (``make eco2``) on the ECO 1
database that make rebuilds, in the working tree at commits 5140ff9 to
3657677. Every figure below comes from those runs, with views written by
``make eco2_handoff`` and compared by ``make arc_compare``.

1. Cause
========

``make eco2_attachment`` lists the clock, reset and scan-enable net of each
of ECO 1's 29 flops in 1.1, its depth in buffers from the tree's root, the
depths of the eight nearest flops of the peak filter and the clock arrival
against theirs (func mode, slow corner). The table sums it up.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Pin
     - Release 1.1
     - Neighbours
   * - ``CLK``
     - 24 flops on the leaves ``clknet_leaf_84``, ``106`` to ``110`` and
       ``375`` of the residual output, whose buffers stand 500 to 800 um
       east of the flops; 5 on peak-filter leaves, in the places of the
       removed flops but outside those leaves' boxes. Arrival 1.58 to
       1.70 ns, 30 to 90 ps after the neighbours on the far leaves
     - depth 8 or 9, arrival 1.59 to 1.62 ns; every leaf of the unit drives
       eight flops
   * - ``RESET_B``
     - 6 on ``fanout_018305`` (depth 5, a buf_16 branch net), 11 on branch
       nets of depth 6 and 7, 6 at the end of a chain of 15 buffers that
       ECO 1's repair strung from the reset root (depth 14 and 15), 7 on
       leaves. The chain's first buffer, ``load_slew29231``, sits in series
       at the root, ahead of every reset pin of the block
     - depth 9 (8 without the chain's first buffer)
   * - ``SCE``
     - all 29 on leaves at depth 7
     - depth 7

Each of the two leaves named by the integration notes drives three or five
flops of the residual output's queue (``u_residual_output.queue``, and
``res_tdata[30]`` on ``clknet_leaf_375_clk``), one ``read_clock`` buffer of
the delayed read clock, and four or two of ECO 1's flops (``earlier_key[1]``,
``[17]``, ``[18]``, ``[19]`` and ``[12]``, ``[13]``). The ECO 1 stage took
for a clock pin the leaf whose buffer lay nearest with room under the
fanout limit, and for a reset or scan-enable pin the nearest net of the
whole tree. Every peak-filter leaf was full, so the clock pins went to the
residual output's leaves, and the reset pins to branch nets and to the root
itself, where the repair then buffered the long wire.

``scripts/arc_compare.py`` on the committed views of 1.1 against 1.0, at
both corners, fails with 102 tables over 20 ps. The timing models write
the recovery and removal of ``rst_n`` and ``test_mode`` as setup and hold
arcs. Some of its lines:

::

    corner slow_1p08V_125C: 424 arcs in views/conger_mpe_slow_1p08V_125C.lib, 424 in views/eco1/conger_mpe_slow_1p08V_125C.lib
      DIFFERS  clk                             clock insertion, max (late)  cell_rise           1.724 ..    2.223 ns, change   +105.1 ps
      DIFFERS  res_tdata[30]            clk    clock to output (late)       cell_rise           2.410 ..    4.220 ns, change   +177.5 ps
      DIFFERS  rst_n                    hclk   setup (late)                 rise_constraint     1.608 ..    2.531 ns, change   +303.0 ps
      DIFFERS  test_mode                clk    hold (late)                  rise_constraint    -0.683 ..    0.295 ns, change   +619.1 ps
    1692 tables compared, largest change 619.1 ps, 102 over 20 ps or unmatched
    arc_compare: FAIL

The largest are ``test_mode`` hold to ``clk`` +619 ps, ``rst_n`` recovery to ``hclk`` +303 ps, ``res_tdata[30]``
clock to output +177 ps, ``clk`` insertion +105 ps, pulse width +118 ps and
``scan_en`` hold +116 ps, all at the slow corner. The reset and test-mode
arcs follow from the chain at the root and from the new pins on branch
nets, whose reset arrives early. The scan-enable hold and the insertion
follow from the late clocks of the far leaves. The same script on 1.0
against itself passes.

2. Attempts
===========

The stage applies the rule of the floorplan document. Its first result
brought every reset, test-mode, scan-enable and clock arc within 20 ps,
and left four ``res_tdata`` bits over. Their output nets, 160 to 800 um long
from the residual output to the west edge, cross the peak filter, and their
routes are those of 1.0; the nets that ECO 1 routed beside them raised
their coupling capacitance (``net17291``, the output net of
``res_tdata[4]``, by 6.2 fF, from ECO 1's nets ``net28887``, ``net28947``,
``net28945``, ``net28918``, ``eco1__012744_`` and ``eco1__012822_``). The
attempts that followed respaced those neighbours.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Attempt
     - Result at the slow corner (fast corner within 20 ps unless named)
   * - 1. Attachment rule alone
     - ``res_tdata[4]`` +40.5, ``[30]`` +28.6, ``[7]`` +27.9, ``[28]``
       +26.0 ps
   * - 2. Every net that couples 0.2 fF more to a port path than in 1.0
       spaced at twice the rule and routed again (46 nets)
     - ``res_tdata[12]`` +23.6, ``[7]`` +21.0 ps; ``clk`` minimum period
       +69 ps, since spaced clock nets and comparator nets lengthened the
       worst path
   * - 3. As 2, in two passes, with nets under 1 ns of setup slack kept
     - ``[12]`` +31.7, ``[22]`` +23.5, ``[7]`` +21.8 ps, minimum period
       +106 ps. The slack read in the stage was wrong (the extraction was
       not yet read by timing), so no net was kept
   * - 4. As 2, with clock nets and the nets of ECO 1's logic and repair
       kept (20 nets spaced)
     - ``res_tdata[4]`` +39.9 ps alone; kept
   * - 5. As 4, with ECO 1's nets of over 1 ns of slack spaced too
       (33 nets)
     - ``res_tdata[4]`` +51.2 ps, +22.3 ps at the fast corner
   * - 6. As 4, and the four port nets whose coupling grew by over 3 fF
       routed again
     - 22 tables over, up to +83.5 ps
   * - 6a. As 4, and ``net17291`` alone routed again (a probe, no rule)
     - ``res_tdata[4]`` within 20 ps, ``res_tdata[9]`` -21.8 ps, since the
       two nets ran side by side in 1.0

Attempt 4 is the stage as committed. ``res_tdata[4]`` stands in
signoff/pending with its figure and cause.

3. The stage
============

The stage's log of attempt 4 gives its moves. Every clock pin moves, 24 from
the far leaves and the 5 that lay outside their leaves' boxes: 3 join
peak-filter leaves with room whose box holds them, 26 join five new leaf
buffers (sg13g2_buf_4, as the neighbours' leaves) on the parents of the
neighbours' leaves, 23 to 118 um from the parent's buffer. 22 reset pins
move to seven new leaves at depth 8, which hang from one new buffer at
depth 7 on ``fanout_018567``, since no parent of the unit's reset leaves had
room. The 15 buffers of ECO 1's reset chain are removed, so the reset tree
is 1.0's again. The scan-enable pins meet the rule and stay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 1 (1.0 to 1.1)
     - ECO 2 (1.1 to 1.2)
     - Goal of ECO 2
   * - Cells added
     - 778
     - 13
     - 13
   * - Cells removed
     - 39
     - 15
     - 15
   * - Cells resized, moved
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     - 1,241
     - 165
     - -
   * - Router violations
     - 0
     - 0
     - -
   * - Stage time (8 threads)
     - about 190 s (cones 140 s)
     - 40 s
     - -

The goals take these counts: 5 clock leaves and 8 reset buffers from the
rule's groups, and the 15 buffers of ECO 1's chain. With none removed, the
chain's first buffer would stay in series at the reset root, ahead of every
reset pin, and with it much of the ``rst_n`` and ``test_mode`` change. After the moves the attachment
report shows every pin at its neighbours' depth and every clock arrival
within 20 ps of its neighbours' (1.58 to 1.61 ns against 1.59 to 1.61 ns).

The stage runs no timing repair and adds no repair cell. Its last timing
report and sign-off show no negative slack in any mode or corner, the worst
setup and hold paths are those of 1.1 or better, and the fast-corner hold of
the shift mode rose from +0.046 to +0.078 ns, so a repair would have nothing
to mend. ECO 1's repair added 200 cells: 93 rebuffers and 35 fanout
buffers inside the logic of the new cones, 2 rebuffers and 3 fanout buffers
ahead of data pins of flops, 36 hold buffers and 14 fanout buffers on the
scan paths of the stitched chains (ahead of an ``SCD`` pin), 2 hold buffers
ahead of data pins, and the 15 slew buffers of the reset chain, which ECO 2
removes. ECO 2 moves no data or scan connection, so none of the others
loses its purpose.

4. Timing correlation
=====================

ECO 1's stage read its worst path 116 ps optimistic against sign-off (R12):
its own final report times the flow's extraction at the nominal
capacitance, while sign-off scales the capacitance by 1.12 at the slow
corner, and the path that sign-off found worst, the comparator chain of the
new rule (``deviation_metric[2]`` to ``test``), carries much wire. On ECO 1's
database that path reads +0.789 ns on the flow's extraction and +0.372 ns on
the hand-off parasitics. The hand-off parasitics in turn are 4% more
capacitive than sign-off's: the layout tool's extractor reads 701.2 pF in
all from the routed DEF where OpenROAD's reads 672.5 pF with the same rules
and cut resistances. ``make eco2_timing`` now extracts the routed DEF with
OpenROAD, as sign-off does, and scales it by corner; its figures against a
sign-off run of the same layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, stage (ns)
     - Setup, sign-off (ns)
     - Hold, stage (ns)
     - Hold, sign-off (ns)
   * - func, slow
     - +0.388
     - +0.390
     - +0.209
     - +0.208
   * - func, fast
     - +2.628
     - +2.628
     - +0.039
     - +0.039
   * - shift, slow
     - +28.489
     - +28.503
     - +0.289
     - +0.289
   * - shift, fast
     - +29.263
     - +29.263
     - +0.079
     - +0.078
   * - capture, slow
     - +28.489
     - +28.503
     - +0.209
     - +0.208
   * - capture, fast
     - +29.263
     - +29.263
     - +0.039
     - +0.039

Every figure agrees within 14 ps. In shift and capture the stage's worst
setup is an output path to ``scan_out[6]``, which sign-off times against its
own port budget and counts apart.

5. Sign-off
===========

A sign-off run of the attempt 4 layout in the working tree passed 31 checks
and failed ``record`` alone, since ``runs/signoff.csv`` had no row for
``conger_mpe_eco2`` yet (R14 writes it). Setup +0.390 ns, hold +0.039 ns,
power 101.6 mW. What was not run here: the kit's extra DRC rules (R15) and
the project's own checks, which R14 runs.

6. ECO 1's flops in release 1.1
===============================

The table lists each of ECO 1's flops in the peak filter
(``u_acquisition.u_peak_filter``) as ``make eco2_attachment`` reports it on
the 1.1 database: its nets, their depth in buffers from the tree's root,
the range of depths of the eight nearest flops of the unit, and the clock
arrival at the flop against the mean of those flops' (func mode, slow
corner). The reset depths count ECO 1's buffer in series at the root. The
neighbours' scan-enable nets all lie at depth 7.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 8 10 10 18 8 8 14 8

   * - Flop
     - Clock net
     - Depth
     - Neighbours
     - Arrival (ns)
     - Neighbours (ns)
     - Reset net
     - Depth
     - Neighbours
     - Scan-enable net
     - Depth
   * - ``deviation_balanced``
     - leaf_158
     - 9
     - 9-9
     - 1.607
     - 1.599
     - fanout_018567
     - 7
     - 9-9
     - fanout_122264
     - 7
   * - ``deviation_flanked``
     - leaf_167
     - 9
     - 9-9
     - 1.596
     - 1.590
     - fanout_018679
     - 9
     - 9-9
     - fanout_122288
     - 7
   * - ``earlier_key[0]``
     - leaf_181
     - 9
     - 9-9
     - 1.582
     - 1.602
     - fanout_018645
     - 9
     - 9-9
     - fanout_122316
     - 7
   * - ``earlier_key[1]``
     - leaf_107
     - 8
     - 9-9
     - 1.655
     - 1.591
     - fanout_018305
     - 5
     - 9-9
     - fanout_122290
     - 7
   * - ``earlier_key[2]``
     - leaf_108
     - 8
     - 9-9
     - 1.649
     - 1.593
     - fanout_018305
     - 5
     - 9-9
     - fanout_122286
     - 7
   * - ``earlier_key[3]``
     - leaf_108
     - 8
     - 9-9
     - 1.648
     - 1.587
     - fanout_018305
     - 5
     - 9-9
     - fanout_122304
     - 7
   * - ``earlier_key[4]``
     - leaf_108
     - 8
     - 9-9
     - 1.648
     - 1.589
     - fanout_018305
     - 5
     - 9-9
     - fanout_122306
     - 7
   * - ``earlier_key[5]``
     - leaf_108
     - 8
     - 9-9
     - 1.649
     - 1.594
     - fanout_018305
     - 5
     - 9-9
     - fanout_122316
     - 7
   * - ``earlier_key[6]``
     - leaf_108
     - 8
     - 9-9
     - 1.648
     - 1.589
     - fanout_018949
     - 9
     - 9-9
     - fanout_122308
     - 7
   * - ``earlier_key[7]``
     - leaf_109
     - 8
     - 9-9
     - 1.668
     - 1.594
     - fanout_019593
     - 7
     - 9-9
     - fanout_122278
     - 7
   * - ``earlier_key[8]``
     - leaf_110
     - 8
     - 9-9
     - 1.665
     - 1.595
     - fanout_019337
     - 7
     - 9-9
     - fanout_122172
     - 7
   * - ``earlier_key[9]``
     - leaf_110
     - 8
     - 9-9
     - 1.665
     - 1.584
     - fanout_018695
     - 7
     - 9-9
     - fanout_122170
     - 7
   * - ``earlier_key[10]``
     - leaf_153
     - 9
     - 9-9
     - 1.623
     - 1.586
     - fanout_018439
     - 7
     - 9-9
     - fanout_122280
     - 7
   * - ``earlier_key[11]``
     - leaf_141
     - 9
     - 9-9
     - 1.634
     - 1.601
     - fanout_018881
     - 9
     - 9-9
     - fanout_122180
     - 7
   * - ``earlier_key[12]``
     - leaf_375
     - 9
     - 9-9
     - 1.702
     - 1.605
     - fanout_018881
     - 9
     - 9-9
     - fanout_122178
     - 7
   * - ``earlier_key[13]``
     - leaf_375
     - 9
     - 9-9
     - 1.702
     - 1.598
     - fanout_018693
     - 9
     - 9-9
     - fanout_122190
     - 7
   * - ``earlier_key[14]``
     - leaf_106
     - 8
     - 9-9
     - 1.645
     - 1.593
     - fanout_018837
     - 9
     - 9-9
     - fanout_122282
     - 7
   * - ``earlier_key[15]``
     - leaf_106
     - 8
     - 9-9
     - 1.645
     - 1.598
     - fanout_019209
     - 7
     - 9-9
     - fanout_122188
     - 7
   * - ``earlier_key[16]``
     - leaf_106
     - 8
     - 9-9
     - 1.645
     - 1.593
     - fanout_018823
     - 7
     - 9-9
     - fanout_122296
     - 7
   * - ``earlier_key[17]``
     - leaf_107
     - 8
     - 9-9
     - 1.655
     - 1.599
     - fanout_018307
     - 7
     - 9-9
     - fanout_122176
     - 7
   * - ``earlier_key[18]``
     - leaf_107
     - 8
     - 9-9
     - 1.655
     - 1.591
     - fanout_018306
     - 6
     - 9-9
     - fanout_122302
     - 7
   * - ``earlier_key[19]``
     - leaf_107
     - 8
     - 9-9
     - 1.655
     - 1.593
     - fanout_018305
     - 5
     - 9-9
     - fanout_122296
     - 7
   * - ``estimate_balanced``
     - leaf_109
     - 8
     - 9-9
     - 1.670
     - 1.588
     - fanout_019079
     - 7
     - 9-9
     - fanout_122270
     - 7
   * - ``estimate_flanked``
     - leaf_109
     - 8
     - 9-9
     - 1.670
     - 1.592
     - net28865
     - 14
     - 9-9
     - fanout_122262
     - 7
   * - ``middle_key_falling``
     - leaf_110
     - 8
     - 9-9
     - 1.665
     - 1.599
     - net28860
     - 15
     - 9-9
     - fanout_122186
     - 7
   * - ``previous_balanced``
     - leaf_84
     - 8
     - 9-9
     - 1.615
     - 1.586
     - net28865
     - 14
     - 9-9
     - fanout_122268
     - 7
   * - ``previous_flanked``
     - leaf_84
     - 8
     - 9-9
     - 1.615
     - 1.621
     - net28865
     - 14
     - 9-9
     - fanout_122322
     - 7
   * - ``test_key_falling``
     - leaf_110
     - 8
     - 9-9
     - 1.664
     - 1.607
     - net28860
     - 15
     - 9-9
     - fanout_122196
     - 7
   * - ``test_key_rising``
     - leaf_110
     - 8
     - 9-9
     - 1.665
     - 1.594
     - net28860
     - 15
     - 9-9
     - fanout_122298
     - 7

The sinks of the two leaves, with their clock arrival in ns:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
   * - ``clknet_leaf_107_clk`` (sg13g2_buf_8, depth 8)
     - ``u_residual_output.queue[2][28]``, ``queue[1][15]``,
       ``queue[0][63]`` (1.634 to 1.637); ``read_clock26794``
       (sg13g2_buf_4, the delayed read clock); ECO 1's ``earlier_key[17]``,
       ``[18]``, ``[19]``, ``[1]`` (1.655)
   * - ``clknet_leaf_375_clk`` (sg13g2_buf_4, depth 9)
     - ``u_residual_output.res_tdata[30]``, ``queue[1][43]``,
       ``queue[1][62]``, ``queue[2][0]``, ``queue[0][30]`` (1.687 to
       1.691); ``read_clock26812`` (sg13g2_buf_4); ECO 1's
       ``earlier_key[12]``, ``[13]`` (1.702)
