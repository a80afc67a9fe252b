.. ----------------------------------------------------------------------------
.. r17_mpe3_bench.rst : sign-off of conger_mpe3 with its three-engine bench
.. ----------------------------------------------------------------------------

=====================================================
R17: sign-off of conger_mpe3 with its three-engine bench
=====================================================

After R16, the derivative's bench took the acquisition counts of the engine
count in use (``designs/conger_mpe3/0001-acquisition-counts.patch``), and
the registers run gained the ``unit_amplitude`` slot. ``signoff run
signoff/conger_mpe3.toml --only lock,design,bench`` passed 16 of 16 runs
in 37 s. A whole run on the layout of R16 (the same final DEF) then passed
every check that it reached:

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     6 of 6 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 551 s
    PASS  slack        63 of 63 items passed, 563 s
    PASS  power        4 of 4 items passed, 754 s

Coverage reached 100% of lines and branches, and the mutants 26 of 30 over
all modules and 16 of 20 in control logic. Before the slot was added, a
configuration that fed the acquisition stream through the workload run
caught 25 of 30, one short of the bar. The survivor, a stuck bit in the
shift that the parameter update takes from an amplitude of magnitude 1,
needs an amplitude that falls to (1, 0), which no case reached.

The run did not finish: the kernel's out-of-memory killer stopped it at
13 min 56 s, in the routing check, while the kit's extra DRC rules ran on
the same GDS beside it (about 20 GB). The checks that it did not reach
(routing, ir, lvs, drc, rtl, goals) had passed in R16 on the same DEF, and
run R18 judged them all again. Since then the extra rules and a whole
sign-off run are not started side by side.

The project's own checks passed on the derivative (``make mpe3_checks``,
3 min 32 s): floorplan, R1 (1,916 registers, 0.00 um), TopMetal2 (no
shape), equivalence in two steps (63 s and 3 s), scan shift of all 16
chains, four-state from X and from a random start, random start (36 of
36), the clock gates of three engines and timing by mode on the hand-off
parasitics, which equal sign-off's figures:

::

    func     slow  setup    0.355 ns  hold    0.184 ns
    shift    slow  setup   28.316 ns  hold    0.289 ns
    capture  slow  setup   28.316 ns  hold    0.184 ns
    func     fast  setup    2.626 ns  hold    0.055 ns
    shift    fast  setup   29.161 ns  hold    0.091 ns
    capture  fast  setup   29.161 ns  hold    0.055 ns
