.. ----------------------------------------------------------------------------
.. r24_drop_test.rst : drop test at the last update, layouts and sign-off
.. ----------------------------------------------------------------------------

======================================================
R24: drop test at the last update, both levels again
======================================================

Version 3 took a user off its engine from the second pass on when its SINR
over the unique word lay below ``DROP_LEVEL`` / 4 (design review DR-34).
That judged real bursts under a stronger user that was not yet cancelled.
In slot 4 of the acquisition case the burst at 20 lies 600 units off in
frequency, beyond the reach of the first update, so neither user is ever
cancelled, and the burst at 55 stays at -7.2 dB in every pass. It was
dropped after pass 2 at two engines. In ``collision_3`` slot 2 the burst
at 70 fell from -2.6 dB to -14.8 dB in pass 2, when the other two users
were cancelled with wrong frequencies, and was dropped as well.

The fix, ``designs/v3/0005-drop-test.patch``, makes the drop test once,
after pass 3, at a level in units of 1/16 with reset 2 (-9.0 dB). The
false user at start 50 of the same slot, a correlation of the burst at
20's unique word with its own payload, reads -13.6 dB and is still taken
off. The parameter update forms 16 P - d N for the drop level on its
shared multiplier, so the update keeps its 58 cycles. ``QUALITY`` resets
to 0x003F0204. Two variants were judged on the model first, on the cases
at 2 to 5 engines and 200 slots of the study:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Drop test
     - Case misses at 2, 3, 4, 5 engines
     - Two at 10 dB, converged (2 engines)
     - False users per slot, two at 10 dB (2, 3 engines)
     - Verdict
   * - after passes 2 and 3, level 1/4 (version 3 before)
     - 1, 4, 7, 14
     - 57.0%
     - 0.035, 0.050
     - DR-34
   * - after passes 2 and 3, level 2/16
     - 0, 2, 2, 10
     - 57.0%
     - 0.050, 0.070
     - collision_3 slot 2 still dropped
   * - after pass 3 only, level 1/4
     - 1, 3, 7, 14
     - not run
     - not run
     - the acquisition slot still dropped
   * - after pass 3 only, level 2/16
     - 0, 1, 2, 10
     - 57.0%
     - 0.055, 0.090
     - kept
   * - after passes 2 and 3, level 1/16
     - 0, 2, 2, 13
     - not run
     - not run
     - false users published at 4 and 5 engines

The variants were run on a scratch copy of the model, so only the kept
one rebuilds from the repository. The miss left at three engines is the
false seed at start 50 (DR-26), which the acquisition seeds before any
pass and the count check of the seeds counts. At four and five engines the acquisition also seeds false
users where engines outnumber bursts, and two collision slots publish
fewer users than bursts.

1. Model
========

``scripts/convergence_study.py --model-root build/v3/tree`` on 500 slots
a row, at reset values (``build/study/v3_r24.txt``), against R21:

::

      row           engines       all strongest    middle   weakest  not seeded  false/slot  redrawn
      one burst           2    100.0%    100.0%         -         -        0.0%       0.000        0
      one at edge         2    100.0%    100.0%         -         -        0.0%       0.000        0
      two 6 dB            2     10.2%     18.8%         -      1.6%        6.4%       0.032        0
      two 10 dB           2     53.3%     87.2%         -     19.4%       22.0%       0.052      303
      two 10 dB           3     54.2%     86.2%         -     22.2%       16.3%       0.094      303
      three 6 dB          3      0.0%      0.0%      0.0%      0.0%       13.1%       0.074      112

.. list-table::
   :header-rows: 1

   * - Row (2 engines, or 3 where given)
     - R21, converged
     - R24, converged
     - R21, not seeded or dropped
     - R24, not seeded or dropped
     - R21, false users per slot
     - R24, false users per slot
   * - one burst
     - 100%
     - 100%
     - 0
     - 0
     - 0
     - 0
   * - two at 6 dB
     - 10.4%
     - 10.2%
     - 6.8%
     - 6.4%
     - 0.026
     - 0.032
   * - two at 10 dB
     - 53.3%
     - 53.3%
     - 22.1%
     - 22.0%
     - 0.036
     - 0.052
   * - two at 10 dB, 3 engines
     - 54.2%
     - 54.2%
     - 16.6%
     - 16.3%
     - 0.048
     - 0.094
   * - three at 6 dB, 3 engines
     - 0
     - 0
     - 26.1%
     - 13.1%
     - 0.028
     - 0.074

Convergence is unchanged within 0.2 points, half as many bursts of three
lose their user at three engines, and false users rise by up to 0.046 a
slot. The two-burst goals stay missed (``signoff/pending``).

2. Bench, coverage and mutants
==============================

With the cases written again by the fixed model, sign-off's bench passes
every run of ``conger_mpe_v3`` (16 of 16 items) and every run of
``conger_mpe3_v3`` but the acquisition run, which fails on the false seed
at 50. Coverage of ``conger_mpe_v3`` then measured and passed. Its mutants
caught 24 of 30 over all modules (80%, against 85%):

::

    FAIL  mutants      1 of 3 items passed, 178 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Two gains slots (``designs/v3/0006-bench-mutants.patch``) answered two of
the six survivors: the seed CORDIC's subtracting carry stuck, seen once
``FREQUENCY_LIMIT`` 255 lets the measured seed frequency through, and
bit 14 of engine 1's D_b fold sum stuck at 0, seen in a slot whose block
pair sums to exactly 16,384. The bench then catches 26 of 30 and 20 of 20
in control logic. The four left reach no output (verification document,
section 11.2).

3. Layouts and sign-off
=======================

Both levels were laid out again by ``make v3_final`` and ``make
v3mpe3_final`` with their settings unchanged, at eight threads, and their
views rebuilt and committed (commit d24c100). The detailed router ended
with 0 violations on both. ``signoff run --record`` then judged each
level on the sources of commit d24c100 with the cases of 0006. The run of
``conger_mpe_v3`` took about 20 minutes and ended

::

    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     4 of 4 items passed, 245 s
    PASS  slack        63 of 63 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed, 1198 s
    OPEN  goals        4 of 5 items passed, 0 s
        fail pair_burst_convergence: 0.39583 (at least 0.9) [open: ...]
    SIGNOFF OPEN conger_mpe_v3 (not signed off): 29 passed; open: goals

and that of ``conger_mpe3_v3`` took 25 min 17 s and ended

::

    OPEN  bench        15 of 16 items passed, 54 s
        fail run/test=acquisition,cases=conger_mpe3_v3: ... seeds 3 users in slot 4, not 2
    OPEN  gatesim      22 of 24 items passed, 465 s
    PASS  rtl          7 of 7 items passed, 1501 s
        note: not a full proof: 3132 of 57080 compare points rest on 20000 random cycles
    SIGNOFF OPEN conger_mpe3_v3 (not signed off): 25 passed; open: bench, coverage,
        mutants, gatesim, goals

Its register correspondence, which failed on R23's layout, passed. In R23
the check had read the RTL by its optimised path (``read_slang-optimised``
in its folder), which names each bit of a two-dimensional register by a
flat index (``tag_word[8]``) while the netlist keeps both indices
(``tag_word[0][0]``): all 8,822 unpaired registers of the RTL had flat
names and all 8,822 of the netlist two indices. This time it read the RTL
by its plain path, as for ``conger_mpe_v3``. That path reads the same RTL
in 20 s and 1.2 GB when run alone. What made the check choose the
optimised path in R23 was not found, and its pending row was removed
because nothing fails under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conger_mpe_v3``, R23
     - ``conger_mpe_v3``, R24
     - ``conger_mpe3_v3``, R23
     - ``conger_mpe3_v3``, R24
   * - Setup slack, slow corner, functional mode
     - +0.397 ns
     - +0.398 ns
     - +0.298 ns
     - +0.371 ns
   * - Hold slack, fast corner, functional mode
     - +0.055 ns
     - +0.059 ns
     - +0.062 ns
     - +0.041 ns
   * - Synthesized cells
     - 111,425
     - 111,168
     - 155,093
     - 154,178
   * - Utilization (sign-off)
     - 73.9%
     - 73.9%
     - 72.0%
     - 72.0%
   * - Power at the workload
     - 102.1 mW
     - 104.8 mW
     - 128.0 mW
     - 130.8 mW
   * - Static IR drop
     - 0.09%
     - 0.08%
     - 0.09%
     - 0.09%
   * - Bench runs passed
     - 11 of 12
     - 12 of 12
     - 9 of 12
     - 11 of 12
   * - Coverage, lines and branches
     - not measured
     - 99.8%, 99.6%
     - not measured
     - not measured
   * - Mutants, all and control
     - not measured
     - 26 of 30, 20 of 20
     - not measured
     - not measured

The own checks passed on both layouts (``make v3_checks v3_lef_pins``
and ``make v3mpe3_checks v3mpe3_lef_pins``): floorplan (core 72.8% and
70.7%, engine slices 70.2% to 70.4% and 69.5% to 69.8%), R1 (1,355 and
1,916 registers at 0.00 um), TopMetal2, equivalence of the routed netlist
with the RTL (32 s and 48 s), 16 scan chains each, four-state and
two-state starts, clock gates (2 of 2 and 4 of 4 slots; 3 of 3 and 5 of 5),
timing by mode (functional setup +0.398 and +0.362 ns, hold +0.059 and
+0.040 ns), the clock report and LEF pins equal to releases 1.2 and 2.0.
The random-start runs passed 36 of 36 at two engines and 33 of 36 at
three, where the acquisition run fails on its seed count at every seed
(listed). The kit's extra DRC rules on the new GDS of both levels were run
after this record (section 4).

4. Kit's extra DRC rules
========================

The kit's extra rules ran on the new GDS of both levels after the
sign-off runs and the CI dry run, with no other run beside them but each
other (``make v3_extra_rules`` and ``make v3mpe3_extra_rules``, four
decks at a time on one thread each, with 5 GB of 47 GB free at the peak,
with a guard that would have stopped the larger run below 3 GB free).
A run started earlier on R23's GDS of ``conger_mpe_v3`` was stopped when
the layout changed, and its result is not used.

::

    conger_mpe_v3:
    PASS  drc          3 of 3 items passed, 4881 s
        deck: ran 862 KLayout rules; 0 markers in every report
    conger_mpe3_v3:
    PASS  drc          3 of 3 items passed, 9216 s
        deck: ran 862 KLayout rules; 0 markers in every report

Both GDS are clean under the extra rules: ``conger_mpe_v3`` in 81 min
21 s and ``conger_mpe3_v3`` in 2 h 33 min 36 s, with 0 markers in every
report (the six extra decks, front end, back end and wells). Density was
not checked, and the SRAMs are black boxes, as in every sign-off run.
