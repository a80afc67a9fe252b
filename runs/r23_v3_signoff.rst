.. ----------------------------------------------------------------------------
.. r23_v3_signoff.rst : first sign-off runs of the version 3 levels
.. ----------------------------------------------------------------------------

=====================================================
R23: first sign-off runs of conger_mpe_v3 and conger_mpe3_v3
=====================================================

``signoff run`` judged the two version 3 levels on the layouts of R22,
with the hand-off views of ``make v3_handoff`` and ``make v3mpe3_handoff``
built ahead of it and committed (``views/conger_mpe_v3/``,
``views/conger_mpe3_v3/``). The sources were those of commit 4b9fabc.

1. conger_mpe_v3
================

The first run took 20 min 8 s and ended:

::

    OPEN  bench        15 of 16 items passed, 48 s
    OPEN  coverage     1 of 2 items passed, 53 s
    OPEN  mutants      0 of 1 items passed, 55 s
    PASS  slack        63 of 63 items passed, 274 s
    OPEN  gatesim      22 of 24 items passed, 321 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  lvs          11 of 11 items passed, 856 s
    PASS  drc          3 of 3 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 1198 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL conger_mpe_v3 (not signed off): 25 passed; failed: record; open: bench,
        coverage, mutants, gatesim, goals

Every check of the layout passed. The open items are the listed misses of
the function: the acquisition run publishes one user in slot 4, where two
bursts lie (DR-34), on RTL and both netlists, so coverage and mutants
cannot measure, and the two-burst convergence goal reads 0.396. The record
check failed because ``runs/signoff.csv`` held no figures of the level, so
a second run with ``--record`` wrote them (21 min). It ended

::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN conger_mpe_v3 (not signed off): 25 passed; open: bench, coverage,
        mutants, gatesim, goals

with the same figures.

2. conger_mpe3_v3
=================

The run with ``--record`` took 36 min 45 s (155,093 cells) and wrote 22
figures to ``runs/signoff.csv``. Every layout check passed, with the same
kind of open items (acquisition, collision and users runs, DR-26 and
DR-34), and the register correspondence failed:

::

    FAIL  rtl          5 of 6 items passed, 2190 s
        fail registers: 1597 of 9642 registers' next states differ from the RTL
        note: 8822 registers of the RTL have no partner

The disk of the machine filled during that check (a CI dry run beside it
stopped with ``No space left on device``), and the equivalence check of
the same run, and of the project's own script, passed on the same
netlist. The check was run again alone, with no other run beside it, and
failed the same way (36 min):

::

    FAIL  rtl          ...
        fail registers: 1597 of 9642 registers' next states differ from the RTL
        note: 8822 registers of the RTL have no partner: u_core.u_iteration_controller.tag_word[8], ...
        note: 8822 registers of the final netlist have no partner:
              u_core.gen_engine[0].u_engine.regenerated_delay_register[0][0], ...

Both sides hold the names that it leaves unpaired, and both equivalence
checks pass on the same netlist, while the check passes on
``conger_mpe_v3`` and passed on release 2.0's ``conger_mpe3``. The level
holds 155,093 cells, above the 150,000 to which sign-off fits one level at
130 nm. The cause was not found in this session; the item stays open in
``signoff/pending``.

3. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
   * - Setup slack, slow corner, functional mode
     - +0.397 ns
     - +0.298 ns
   * - Hold slack, fast corner, functional mode
     - +0.055 ns
     - +0.062 ns
   * - Synthesized cells
     - 111,425
     - 155,093
   * - Utilization (sign-off)
     - 73.9%
     - 72.0%
   * - Power at the workload
     - 102.1 mW
     - 128.0 mW
   * - Static IR drop
     - 0.09%
     - 0.09%
   * - Slot cycles of the workload run
     - 4,681
     - 4,865
   * - Converged bursts, convergence run
     - 31 of 60 (12 of 12 single, 19 of 48 pair)
     - 31 of 60 (12 of 12, 19 of 48)

The own checks of ``conger_mpe_v3`` passed on its layout (floorplan, R1
with 1,355 registers at 0.00 um, TopMetal2, equivalence in 31 s, 16 scan
chains, four-state, clock gates, timing by mode, clock report); its
random-start runs failed in the acquisition run only, as the bench does.

The own checks of ``conger_mpe3_v3`` passed on its layout as well
(floorplan, R1 with 1,916 registers at 0.00 um, TopMetal2, equivalence in
50 s, 16 scan chains, four-state, timing by mode: +0.298 ns setup and
+0.059 ns hold in the functional mode, clock report). Its clock-gate runs
found every idle engine's clock gated (3 of 3 and 5 of 5 slots), but the
users run among them fails on the bench's own count, and its random-start
runs fail in the acquisition, collision and users runs; both are listed.
