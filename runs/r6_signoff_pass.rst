.. ----------------------------------------------------------------------------
.. r6_signoff_pass.rst : recorded full sign-off run
.. ----------------------------------------------------------------------------

============================
R6: recorded full sign-off
============================

The sign-off command ran every check on commit 264420c's layout, unchanged
from R4, with the unread AHB-Lite bits listed and the grid fed at the chip's
TopMetal2 crossings, and wrote its figures to ``runs/signoff.csv``
(``--record``). It took 25 minutes and ended in SIGNOFF PASS.

::

    PASS  structure    7 of 7 items passed, 120 s
    PASS  slack        63 of 63 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  rtl          7 of 7 items passed, 1517 s
    SIGNOFF PASS conger_mpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the run are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, worst mode
     - +0.392 ns
   * - Hold slack, fast corner, worst mode
     - +0.077 ns
   * - Synthesized cells
     - 100,372
   * - Die area
     - 3.631 mm2
   * - Cell area
     - 1.746 mm2
   * - Power, workload run, typical corner
     - 103.4 mW
   * - Static IR drop
     - 0.14% (from the separate IR run of R5)
   * - Slot cycles, workload run
     - 4,399

What the run leaves out or only estimates, from its notes:

- The kit's extra DRC rules were not run (``[decks] extra_rules = false``),
  nor the density rules.
- The SRAMs are black boxes in DRC and LVS (the kit's macros).
- The RTL check rests on 20,000 random cycles for 2,188 of its 39,891
  compare points (products of the derotation and other multipliers), and on
  proof for the rest. Equivalence of the final and the synthesized netlist
  is a full proof.
- The reset bypass in the test modes is listed with a reason and not
  verified by the crossings check.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- One mutant survived the draw (the engine's clock-gate enable stuck at 1,
  which only power shows).
