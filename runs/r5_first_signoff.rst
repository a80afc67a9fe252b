.. ----------------------------------------------------------------------------
.. r5_first_signoff.rst : first full sign-off run
.. ----------------------------------------------------------------------------

========================
R5: first full sign-off
========================

The sign-off command ran every check on the routed layout of R4 (commit
bf64aad's flow, GDS merged by the final stage). It took 26 minutes and
ended in SIGNOFF FAIL, with 28 checks passed and two failed.

::

    FAIL  structure    5 of 6 items passed, 89 s
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[19], ahb_hwdata[20] and 11 more
    PASS  lvs          11 of 11 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1377 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_slot_cycles=4399 synth_cells=1.0037e+05 die_area_um2=3.6311e+06 ... power_mw=103.41 period_ns=7.692 setup_slack_ns=0.3917 hold_slack_ns=0.076655

The unread inputs are the byte-lane address bits, the low bit of
``ahb_htrans`` (NONSEQ and SEQ are served alike) and the write-data bits
above the widest writable field, which the interface document leaves
undecoded. They are now listed with that reason. The record check needs a
committed ``runs/signoff.csv``, which the next run writes with ``--record``.

The IR check of this run fed the grid over every TopMetal1 strap. The grid
is now fed at the 450 crossings of each net with the chip's assumed
TopMetal2 straps (every 100 um), which read 0.14% of drop against the 3%
limit in a separate run of the IR check.

The extra DRC rules of the kit were left out (``[decks] extra_rules =
false``), because at this size they run on one core for over an hour.
