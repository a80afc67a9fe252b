.. ----------------------------------------------------------------------------
.. release_2_0.rst : release record of Conger-MPE 2.0
.. ----------------------------------------------------------------------------

=========================
Conger-MPE release 2.0
=========================

Release 2.0 holds two hard macros. ``conger_mpe`` stays at release 1.2
(design commit 3657677), unchanged: its RTL, design file, ECO patches, ECO
stages and layouts rebuild byte for byte. ``conger_mpe3`` is the derivative
with three engines, release 1.2's function under a top of its own
(``rtl/conger_mpe3.sv``), with its own outline, floorplan, sign-off
configuration (``signoff/conger_mpe3.toml``) and views
(``views/conger_mpe3/``). The design of release 2.0 is commit 06c9642.
Later commits on main add run records, documents, the recorded figures in
``runs/signoff.csv`` and the CI script's comment, and change no input of
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout (R18)
     - 06c9642
     - SIGNOFF PASS for ``conger_mpe`` 1.0 (30 checks), 1.1 (31), 1.2 (31)
       and ``conger_mpe3`` (30), figures recorded; every own check passed
       on the four layouts; ``engine_counts`` and ``arc_compare`` failed as
       listed; 128 min 54 s
   * - ``signoff run --release`` on ``conger_mpe3``, on R18's build
     - 06c9642 with R18's ``runs/signoff.csv``
     - SIGNOFF PASS, 31 checks passed, the figures held to
       ``runs/signoff.csv`` (record, 16 of 16); 27 min 26 s
   * - ``signoff run --release`` on ``conger_mpe_eco2``, on R18's build
     - 06c9642 with R18's ``runs/signoff.csv``
     - SIGNOFF PASS, 32 checks passed (record, 16 of 16): release 1.2
       still passes; 22 min 8 s
   * - ``make mpe3_handoff`` within R18
     - 06c9642
     - GDS, LEF, Liberty at both corners, netlist, SPEF from sign-off's
       extraction and SDC by mode, checked against the layout; the
       committed views equal those built (rebuilt, 6 of 6)
   * - The kit's extra DRC rules on the ``conger_mpe3`` layout (R19)
     - 06c9642
     - not completed in the release session (latch-up deck 0 markers);
       completed alone in a later session: PASS, 0 markers in all six
       decks, 2 h 53 min
   * - CI, ``.ci/run`` in a fresh clone with an empty HOME
     - b0deb1c, and a3227e3 with the records
     - 25 passed, 0 failed, 1 listed miss (``arc_compare``) both times;
       22 min 33 s beside the extra DRC rules, and 18 min 9 s alone

The release run of ``conger_mpe3`` gave these verdicts.

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  crossings    12 of 12 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  coverage     6 of 6 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 571 s
    PASS  electrical   28 of 28 items passed, 572 s
    PASS  slack        63 of 63 items passed, 582 s
    PASS  macros       11 of 11 items passed, 582 s
    PASS  corners      15 of 15 items passed, 582 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  constrained  26 of 26 items passed, 872 s
    PASS  clocks       24 of 24 items passed, 872 s
    PASS  sdc          30 of 30 items passed, 873 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  lvs          11 of 11 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  rtl          7 of 7 items passed, 1631 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS conger_mpe3: 31 passed; not applicable: frozen, levels, faults

A release run leaves out the kit's extra DRC rules above 10,000 cells; on
the derivative they stay open (R19). The derivative's hand-off is in
``views/conger_mpe3/`` (abstract, timing models at both corners,
constraints by mode), and ``make mpe3_handoff`` builds its GDS, netlist and
parasitics beside them. The integration notes, section 16, give what the
chip top changes to place it.

What is closed and open in release 2.0 stands in the README. In short:
every sign-off check passes on ``conger_mpe`` 1.0, 1.1 and 1.2 and on
``conger_mpe3``, with every own check on all four layouts, except the
derivative's acquisition run (correction below). The derivative's extra
DRC rules were completed clean later (R19). Open are the port arc
``res_tdata[4]`` of release 1.2
(+39.9 ps, listed), the users run at five engines (listed), and the
function's known weaknesses, which the derivative shares and the review
records as DR-15, DR-16 and DR-26 to DR-29.

Correction of 2026-12-25
========================

The derivative's SIGNOFF PASS above, in R18 and in the release run, stood
only because its bench accepted a false user. The patch of the derivative's
bench expected three users in slot 4 of the acquisition case, which holds
two bursts (starts 20 and 55). The third user is start 50, where the unique
word of the burst at 20 meets its own payload (P 18,614 against
``THRESHOLD`` 16,384, design review DR-26). The figures above stay as those
runs printed them at 06c9642.

The correction of the derivative's acquisition counts
(``designs/conger_mpe3/0001-acquisition-counts.patch``) expects the real
bursts at three engines: two users in slot 4 and three in slot 8, the
other slots as at two engines. ``signoff run signoff/conger_mpe3.toml
--only design,bench`` on the tree rebuilt by ``make mpe3_tree`` then gave:

::

    FAIL  bench        15 of 16 items passed, 35 s
            fail run/test=acquisition,cases=conger_mpe3: BENCH FAIL, after: ERROR 218.217 ns,
            start: case acquisition seeds 3 users in slot 4, not 2
    SIGNOFF FAIL conger_mpe3 (not signed off): 1 passed; failed: bench; not run: lock, ...

The bench stops shortly after its first error. On a copy of the bench that
expects three users in slot 4, the run compares all eleven slots and
passes, so the count check is the run's only fault and the RTL follows the
model. The miss is listed in ``signoff/pending``, and the same command then
gives:

::

    OPEN  bench        15 of 16 items passed, 36 s
    SIGNOFF PARTIAL conger_mpe3 (not signed off): 1 passed; open: bench; not run: lock, ...

The table gives the derivative's verdicts before and after.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Slot 4 expecting 3 users (06c9642)
     - Slot 4 expecting 2 users
   * - Bench on the RTL
     - 16 of 16
     - 15 of 16, the acquisition run fails, listed
   * - Whole sign-off run
     - SIGNOFF PASS, 30 checks (R18)
     - SIGNOFF OPEN at best: gate simulation repeats the failing run on
       both netlists, and coverage and mutants need every run to pass, so
       these items are listed too
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - cannot pass, since nothing may be open there

After the correction the design and bench checks were run, and then
coverage, mutants and gate simulation on the dev build's netlists, which
gave ``OPEN`` for all three with the acquisition run as the only failing
item (gate simulation 22 of 24 items, the acquisition run on both
netlists). The layout checks were not run again. ``make signoff`` takes
SIGNOFF OPEN for the derivative, reports its listed misses and goes on to
its own checks. Release 2.0 therefore holds
``conger_mpe`` 1.2 signed off and ``conger_mpe3`` not signed off, with its
acquisition miss listed.

Release 2.0 in the README
=========================

Until release 3.0 the README stood at release 2.0, with version 3 of the
function under way. Its account of release 2.0 and its two tables of
targets against measured results moved here; the version 3 part moved to
the record of release 3.0. Its opening read:

    This is release 2.0, with version 3 of the function under way (next
    section). Release 2.0 holds ``conger_mpe`` at release 1.2, unchanged, and
    ``conger_mpe3``. ``make signoff`` rebuilds and signs off releases 1.0, 1.1 and
    1.2 of ``conger_mpe`` from a clean checkout (run R18;
    ``runs/release_2_0.rst``). The derivative is not signed off: its bench fails
    the acquisition run on a false user (design review DR-26), so its verdict
    is SIGNOFF OPEN with that miss listed, as the next section explains. The
    derivative has release 1.2's function: its top (``rtl/conger_mpe3.sv``)
    sets ``ENGINE_COUNT`` to 3 on the frozen RTL with ECO 1's patch, and no unit
    is copied or edited (specification, section 16; floorplan document, section
    12; integration notes, section 16).

    Release 1.2 is release 1.1 with ECO 2, which moves the clock and reset pins
    of ECO 1's flops onto the trees as the trees were built, so that the
    block's pin timing returns to release 1.0's (floorplan document, section
    10.1; integration notes, section 15). Its design commit is ``3657677`` (run
    R14). Release 1.1 is release 1.0 (design commit ``f9bcaea``) with ECO 1,
    which changes the acquisition's ghost choice to fix design review findings
    DR-11 and DR-12 (design commit ``0d9f2ff``, run R12). Both ECOs are scripted
    stages on the routed database of the release before (``make eco1``, ``make
    eco2``).

Its picture was ``doc/conger_mpe3_floorplan.png``, with this caption:

    ![Floorplan of conger_mpe3: regions, SRAMs and standard cells by unit](doc/conger_mpe3_floorplan.png)

    The routed ``conger_mpe3`` layout without wiring and supply rails (``make
    mpe3_floorplan_picture``), with its seven SRAMs and planned regions marked
    and the standard cells coloured by unit. The darker cells are the
    registers that the slice script places, among them the port registers at
    the west and east edges. The same picture of release 1.2 is
    [doc/floorplan.png](doc/floorplan.png), and the routed 1.0 layout with its
    wiring is [doc/layout.png](doc/layout.png).

Targets and measured results of conger_mpe3
-------------------------------------------

The derivative's figures come from run R18, ``make signoff`` from a clean
checkout of commit ``06c9642``, which printed SIGNOFF PASS for ``conger_mpe3``
beside releases 1.0, 1.1 and 1.2, with every own check passing on all four
layouts (``runs/r18_clean_signoff.rst``). The limits are the specification's
for the derivative; the outline is a goal of its own configuration until
the limits take it.

The README's paragraph on the correction of 2026-12-25 read:

    Correction of 2026-12-25: the derivative's SIGNOFF PASS in R18 and in its
    release run stood only because its bench expected three users in slot 4 of
    the acquisition case, where two bursts lie, and so accepted the false user
    at start 50 (P 18,614 against ``THRESHOLD`` 16,384, design review DR-26).
    The correction of the derivative's acquisition counts
    (``designs/conger_mpe3/0001-acquisition-counts.patch``) expects the real
    bursts: two users in slot 4 and three in slot 8. With it the acquisition
    run fails at slot 4, and ``signoff run signoff/conger_mpe3.toml --only
    design,bench`` gives SIGNOFF PARTIAL with that run open (15 of 16 bench
    items pass). The miss is listed in ``signoff/pending``, with the same run on
    both netlists in gate simulation and the coverage and mutant checks, which
    need every run to pass and cannot measure. The derivative's verdict is
    therefore SIGNOFF OPEN, and ``signoff run --release`` cannot pass on it,
    since nothing may be open there. ``make signoff`` takes SIGNOFF OPEN for the
    derivative, reports its listed misses and goes on to its own checks. The
    count check of the derivative's case generator (``scripts/engine_cases.py``)
    expects the real bursts too, and fails at the same slot (CI step
    ``mpe3_cases``, listed). The table keeps R18's figures as printed; the rows that the correction
    changes say so.

.. list-table::
   :header-rows: 1
   :widths: 18 14 28 26 14

   * - Item
     - Target
     - ``conger_mpe3`` (R18, 06c9642)
     - ``conger_mpe`` 1.2 (R14, 3657677)
     - Status
   * - Setup, slow corner (1.08 V, 125 C), every mode
     - >= 0 ns
     - +0.355 ns (func), +28.316 ns (shift, capture)
     - +0.390 ns, +28.503 ns
     - closed
   * - Hold, fast corner, every mode
     - >= 0 ns
     - +0.057 ns (func, capture), +0.091 ns (shift)
     - +0.039 ns, +0.078 ns
     - closed
   * - Core clock, fabric clock, modes
     - 130 MHz, 100 MHz asynchronous; func, shift, capture
     - as specified, three modes at three corners
     - same
     - closed
   * - Throughput
     - one slot per 5,120 cycles
     - 4,436 cycles
     - 4,399 cycles
     - closed
   * - Latency, sample read to soft-symbol write
     - 96 cycles
     - 29 cycles (derived, specification 16.2)
     - 27 cycles
     - closed
   * - Utilization outside the memory column
     - 62% starting figure
     - 62.2% planned; placed west logic 62.0%, slices 64.0 to 64.2%,
       formatter 62.5% (limits 66, 66, 64)
     - 64.4%
     - closed
   * - Outline
     - 4:1, fixed at the first full pass
     - 4,367.52 x 1,092.42 um, 4.771 mm2 (goal ``die_area_um2`` <=
       4,771,200)
     - 3,781.92 x 960.12 um
     - closed
   * - Pins
     - west samples and residual, east soft symbols, north AHB-Lite and
       scan
     - as specified; port registers of the three AXI4-Stream interfaces at
       their pins
     - same sides
     - closed
   * - Layers
     - Metal1 to TopMetal1
     - signals on Metal2 to Metal5, no TopMetal2 shape
     - same
     - closed
   * - Static IR drop
     - 3% per rail
     - 0.12%
     - 0.09%
     - closed
   * - R1 slice placement
     - every scripted register within 10 um, a slice group per engine
     - 1,916 registers in three engine groups, memories and ports, 0.00 um
     - 1,260, 0.00 um
     - closed
   * - DRC and LVS
     - clean, no waiver
     - clean (R18); the kit's extra rules clean, 0 markers in all six decks
       (R19, 2 h 53 min alone)
     - clean, extra rules clean (R15)
     - closed
   * - Size
     - about 142,000 cells, ceiling 284,000
     - 142,474 synthesized cells, seven SRAMs
     - 103,012, six SRAMs
     - closed
   * - Bench
     - every run passes
     - 16 of 16 in R18 with the false user accepted; 15 of 16 with the real
       counts, the acquisition run fails at slot 4 (3 users seeded where 2
       bursts lie, DR-26)
     - 16 of 16
     - open, listed
   * - Coverage
     - 90% lines and branches
     - 100% and 100% in R18; cannot run while the acquisition run fails
     - 100% and 100%
     - open, listed
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30 and 16 of 20 in R18; cannot run while the acquisition run
       fails
     - 29 of 30 and 20 of 20
     - open, listed
   * - Random start
     - every run passes
     - 36 of 36 in R18 with the false user accepted; 33 of 36 with the real
       counts, the three acquisition runs fail (R26, ``make signoff`` of
       ``2d0e993``)
     - 36 of 36
     - open, listed
   * - Equivalence, routed netlist against the RTL
     - proof
     - two steps, 43 s and 2 s
     - 29 s and 2 s
     - closed
   * - Scan
     - every chain shifts
     - 16 chains, 16,782 flops
     - 12,916 flops
     - closed
   * - Hand-off views
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode
     - ``make mpe3_handoff``, parasitics from sign-off's extraction;
       committed in ``views/conger_mpe3/``
     - ``views/eco2/``
     - closed
   * - Power at the workload
     - no target
     - 127.3 mW
     - 101.6 mW
     - recorded
   * - Three colliding users
     - no target; model figures in the specification
     - all three seeded in 84% to 87% of slots up to 3 dB; no burst of a
       three-burst slot converges (DR-27)
     - two of three seeded
     - open, see below
   * - Release
     - ``signoff run --release`` passes
     - SIGNOFF PASS, 31 checks, on R18's build (``runs/release_2_0.rst``),
       with the false user accepted; cannot pass with the real counts,
       since the acquisition miss is open
     - SIGNOFF PASS, 32 checks, again on R18's build
     - open
   * - CI
     - passes, about 30 minutes
     - 25 passed, 0 failed, 1 listed miss (``arc_compare``), 18 min 9 s (CI
       dry run of a3227e3, alone; 22 min 33 s for b0deb1c beside the extra
       DRC rules)
     - 21 passed, 22 min 28 s (b70b15d)
     - closed


Targets and measured results of conger_mpe at release 1.2
---------------------------------------------------------

The figures of release 1.2 come from run R14, ``make signoff`` from a clean
checkout of commit ``3657677``, which gave SIGNOFF PASS for releases 1.0, 1.1
and 1.2 with every own check passing on all three layouts
(``runs/r14_eco2_clean_signoff.rst``). Release 1.1's figures come from R12 on
``0d9f2ff`` (``runs/release_1_1.rst``) and release 1.0's from R8 on ``f9bcaea``
(``runs/release_1_0.rst``); R14 reproduced both.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 16 16 10

   * - Item
     - Target
     - Release 1.2 (R14, 3657677)
     - Release 1.1 (R12, 0d9f2ff)
     - Release 1.0 (R8, f9bcaea)
     - Status
   * - Setup, slow corner (1.08 V, 125 C), every mode
     - >= 0 ns
     - +0.390 ns (func), +28.503 ns (shift, capture)
     - +0.365 ns, +28.503 ns
     - +0.467 ns, +28.505 ns
     - closed
   * - Hold, fast corner, every mode
     - >= 0 ns
     - +0.039 ns (func, capture), +0.078 ns (shift)
     - +0.039 ns, +0.046 ns
     - +0.039 ns, +0.081 ns
     - closed
   * - Port arcs of the timing models against 1.0
     - within 20 ps (ECO 2)
     - every arc but ``res_tdata[4]`` clock to output, +39.9 ps (slow)
     - up to +619 ps
     - \-
     - open, listed
   * - Core clock ``clk``, fabric clock ``hclk``
     - 130 MHz, 100 MHz asynchronous
     - as specified, crossings bounded
     - same
     - same
     - closed
   * - Modes
     - func, shift (25 MHz), capture
     - all three timed at three corners
     - same
     - same
     - closed
   * - Throughput
     - one slot per 5,120 cycles
     - 4,399 cycles
     - 4,399 cycles
     - 4,399 cycles
     - closed
   * - Latency, sample read to soft-symbol write
     - 96 cycles
     - 27 cycles
     - 27 cycles
     - 27 cycles (R4)
     - closed
   * - Utilization outside the memory column
     - 62% starting figure
     - west logic 64.4% judged, limit 66%
     - 64.4%
     - 64.3% placed
     - closed
   * - Outline, pins
     - 4:1, fixed at RTL freeze
     - 3,781.92 x 960.12 um, 3.631 mm2, pins unchanged
     - same
     - same
     - closed
   * - Layers
     - Metal1 to TopMetal1
     - signals on Metal2 to Metal5, no TopMetal2 shape
     - same
     - same
     - closed
   * - Static IR drop
     - 3% per rail
     - 0.09%
     - 0.09%
     - 0.09%
     - closed
   * - R1 slice placement
     - every scripted register within 10 um
     - 1,260 registers, 0.00 um
     - same
     - same
     - closed
   * - DRC and LVS
     - clean, no waiver
     - clean, extra rules clean (R15)
     - clean
     - clean, extra rules clean (R9)
     - closed; density not checked
   * - Size
     - about 112,000 cells, eight SRAMs
     - 103,012 synthesized cells (ECO 1's netlist), six SRAMs
     - 103,012
     - 102,267
     - deviation, see below
   * - Coverage
     - 90% lines and branches
     - 100% and 100%
     - same
     - same
     - closed
   * - Mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 20 of 20
     - same
     - same
     - closed
   * - Equivalence, routed netlist against the RTL
     - proof
     - two steps against ECO 1's patched RTL, 29 s and 2 s
     - 31 s and 2 s
     - 45 s
     - closed
   * - Scan
     - every chain shifts
     - 16 chains, 12,916 flops
     - same
     - 12,892 flops
     - closed
   * - ECO: start cells
     - kept, except what the change needs
     - 13 added, 15 removed, 0 resized, 0 moved, 165 nets rerouted
     - 778, 39, 0, 0, 1,241
     - \-
     - closed
   * - ECO stage's timing against sign-off
     - within 25 ps, worst setup and hold of each mode
     - within 14 ps
     - 116 ps optimistic
     - 14 ps
     - closed
   * - DR-11, DR-12
     - fixed
     - as 1.1
     - fixed
     - open
     - closed
   * - Power at the workload
     - no target
     - 101.6 mW
     - 101.7 mW
     - 104.6 mW
     - recorded
   * - Engine counts 2 to 5
     - every run passes
     - ``users`` fails at five engines
     - same
     - same
     - open, listed
   * - Release
     - ``signoff run --release`` passes
     - SIGNOFF PASS, 32 checks, on R14's build (``runs/release_1_2.rst``)
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks
     - closed
   * - CI
     - passes, about 30 minutes
     - 21 passed, 0 failed, 1 listed miss, 22 min 28 s (CI dry run,
       b70b15d)
     - 21 passed, 27 min 31 s
     - 15 passed, 17 min 24 s
     - closed

