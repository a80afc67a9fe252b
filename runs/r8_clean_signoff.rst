.. ----------------------------------------------------------------------------
.. r8_clean_signoff.rst : make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=====================================
R8: make signoff from a clean checkout
=====================================

A fresh clone of commit f9bcaea, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads. It synthesized the RTL with the
side-lobe level of the peak list, built the layout on the frozen outline
(about 3 minutes), built and checked the hand-off views, ran the sign-off
command with ``--record`` and then every own check. The whole run took
31 minutes 40 seconds. The sign-off command ended in SIGNOFF PASS, its
figures are in ``runs/signoff.csv``, and the committed views equal those
just built.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  crossings    12 of 12 items passed, 281 s
    PASS  coverage     6 of 6 items passed, 329 s
    PASS  macros       11 of 11 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 455 s
    PASS  electrical   28 of 28 items passed, 456 s
    PASS  slack        63 of 63 items passed, 470 s
    PASS  corners      15 of 15 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  clocks       24 of 24 items passed, 715 s
    PASS  constrained  26 of 26 items passed, 718 s
    PASS  sdc          30 of 30 items passed, 724 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  routing      6 of 6 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  lvs          11 of 11 items passed, 1335 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1559 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conger_mpe: 30 passed; not applicable: frozen, levels, faults, record

The own checks that follow the sign-off command gave these results.

::

    FLOORPLAN CHECK PASSED
    slice_check: PASS, 1260 registers, 0 beyond 10.0 um, largest distance 0.00 um
    topmetal2_check: PASS, 0 shapes on TopMetal2 (layer 134)
    equivalence: synthesis step equivalent in 32 s
    equivalence: layout step equivalent in 2 s
    scan_shift .../6_final.v: pass in 2 s
    xcheck four-state from X: pass
    xcheck two-state random start 656242: pass
    clock gates  users      pass
    clock gates  workload   pass
    5 engines  users      FAIL (exit 0, BENCH FAIL)
    engine_counts: a miss that signoff/pending lists

The random-start runs and the other seven engine-count runs passed. The
``users`` run at five engines is the one listed miss (verification
document, section 6.1).

The figures of the run are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, worst mode
     - +0.467 ns (func and capture at +28.505 ns)
   * - Hold slack, fast corner, worst mode
     - +0.039 ns (func and capture; shift +0.081 ns)
   * - Synthesized cells
     - 102,267 (98,874 without buffers and ties), 12,892 registers
   * - Die area
     - 3.631 mm2 (3,781.92 x 960.12 um)
   * - Cell area
     - 1.768 mm2
   * - Power, workload run, typical corner
     - 104.6 mW
   * - Static IR drop
     - 0.090% on VSS (1.08 mV), 0.066% on VDD
   * - Slot cycles, workload run
     - 4,399
   * - Mutants
     - 29 of 30 caught over all modules (3 more proved equivalent), 20 of
       20 in control logic
   * - Coverage
     - 100% of lines and branches, 5 points excluded with their bounds

The table gives the worst slack of the final database in each mode, from the
flow's own extraction (``make mode_timing``, with via cuts at the LEF's
resistance since R7) against the sign-off command's, by
``scripts/timing_correlation.py``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flow (ns)
     - Sign-off (ns)
     - Flow - sign-off (ns)
   * - func
     - slow
     - setup
     - +0.481
     - +0.467
     - +0.014
   * - func
     - slow
     - hold
     - +0.159
     - +0.208
     - -0.049
   * - func
     - fast
     - setup
     - +2.575
     - +2.629
     - -0.054
   * - func
     - fast
     - hold
     - +0.048
     - +0.039
     - +0.009
   * - shift
     - slow
     - setup
     - +28.512
     - +28.505
     - +0.007
   * - shift
     - slow
     - hold
     - +0.286
     - +0.290
     - -0.004
   * - shift
     - fast
     - setup
     - +29.256
     - +29.264
     - -0.008
   * - shift
     - fast
     - hold
     - +0.086
     - +0.081
     - +0.005
   * - capture
     - slow
     - setup
     - +28.512
     - +28.505
     - +0.007
   * - capture
     - slow
     - hold
     - +0.159
     - +0.208
     - -0.049
   * - capture
     - fast
     - setup
     - +29.256
     - +29.264
     - -0.008
   * - capture
     - fast
     - hold
     - +0.048
     - +0.039
     - +0.009

Setup agrees within 14 ps at the slow corner and hold within 9 ps at the
fast corner. The larger differences, hold at the slow corner (49 ps) and
setup at the fast corner (54 ps), lie on paths with margin of 0.16 ns and
2.6 ns. Sign-off takes the capacitance 12% high at the slow corner and 12%
low at the fast one, while the flow extracts at the nominal rules at both.

What the run leaves out or only estimates, from its notes:

- The kit's extra DRC rules were not run here, nor the density rules. R9
  runs the extra rules on the same layout.
- The SRAMs are black boxes in DRC and LVS (the kit's macros).
- The RTL check rests on 20,000 random cycles for 2,273 of its 40,185
  compare points, and on proof for the rest. The two-step equivalence of
  the routed netlist with the RTL is a full proof in the functional mode.
- The reset bypass of the test modes is listed with a reason and not
  verified by the crossings check.
- Power leaves out glitches.
- One mutant survived the draw, the engine's clock-gate enable stuck at 1,
  which only power shows. ``make clock_gates`` catches it (verification
  document, section 6.4).
