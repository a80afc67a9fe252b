.. ----------------------------------------------------------------------------
.. r16_mpe3_first_pass.rst : first layout and sign-off of conger_mpe3
.. ----------------------------------------------------------------------------

==========================================================
R16: first layout and sign-off of the derivative conger_mpe3
==========================================================

The derivative's trial synthesis gave 142,481 cells, 16,782 of them
registers (ECO 1's RTL at three engines, ``make mpe3_synth``). The outline
and regions were derived from it (floorplan document, section 12) and the
layout was built with the flow scripts of commit 05e6eb1 at eight threads
(``make mpe3_final``), each stage judged before the next.

::

    floorplan: done in 9 s
    slices: done in 7 s        1,916 registers planned, 112 of them port registers
    place: done in 25 s        worst slack +0.28 ns (slow, ideal clocks, scan flops, OCV, uncertainty)
    cts: done in 56 s          worst slack +0.33 ns
    grt: done in 11 s          overflow 3,419 tracks at the first routes, 0 after 5 iterations
    route: done in 10 s        0 violations
    final: done in 27 s        worst slack +0.43 ns in the flow's own report

The placed design passed the floorplan check (west logic 62.0%, slices
64.0 to 64.2%, formatter 62.5%, memory column 30.5%, core 66.2%) and R1's
check (1,916 registers, 0.00 um). The tightest global-route cell was at
95% of what detailed routing can fill, in slice 1.

The sign-off command then ran on the routed layout (``signoff run
signoff/conger_mpe3.toml``, 27 min 26 s). Every layout, timing and deck
check passed: setup +0.355 ns (func, slow), hold +0.057 ns (func and
capture, fast), IR drop 0.12%, DRC and LVS clean, equivalence proved. The
bench failed in one run, and with it gate simulation, coverage and
mutants, which need every run to pass:

::

    FAIL  bench        15 of 16 items passed, 40 s
            fail run/test=acquisition,cases=conger_mpe3: BENCH FAIL, after: ERROR 218.217 ns,
            start: case acquisition does not seed one, two, one, two, two, one, two, two, two,
            one and two users in its eleven slots
    SIGNOFF FAIL conger_mpe3 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

The acquisition run of release 1.2's bench checks the users of each slot as
counted for two engines. At three engines slot 8 seeds the third of its
four bursts, as it should, and slot 4 a false user at start 50 (design
review DR-26). The RTL gave the model's outputs in all eleven slots. The
fix was a patch of the derivative's copy of the bench
(``designs/conger_mpe3/``) that counts the users of the engine count in
use; the false user stays open as DR-26. A mutant of the parameter update
survived at three engines, and a directed slot (``unit_amplitude``) was
added to the registers run, which then caught it (R17).

The scripts that both blocks share were changed for the derivative (the
slice script, the floorplan check and picture, the Makefile). Release
1.0's layout was rebuilt from the same inputs with them in a separate
folder (``make final FLOW_WORK=build/flow_check``, 3 min 11 s): its placed
and final DEFs equal the landed flow's byte for byte (final DEF sha256
edff9692...). Only the GDS header's date differs. A second build of the
derivative after its settings changed the formatter's limit gave the same
final DEF (sha256 59f85c7c...).

.. list-table::
   :header-rows: 1

   * - Figure
     - conger_mpe (R14)
     - conger_mpe3 (R16)
   * - Synthesized cells
     - 103,012
     - 142,474
   * - Die
     - 3,781.92 x 960.12 um
     - 4,367.52 x 1,092.42 um
   * - Setup, func, slow
     - +0.390 ns
     - +0.355 ns
   * - Hold, fast
     - +0.039 ns
     - +0.057 ns
   * - Power at the workload (typical)
     - 101.6 mW
     - 127.3 mW
   * - Sign-off run time
     - about 26 min
     - 27 min 26 s
