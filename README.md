# Conger-MPE

Conger-MPE is the iterative multi-packet estimator of a satellite random-access
gateway demodulator. It takes slots of 1,024 complex samples (QPSK at two
samples per symbol, 12-bit I/Q, 26 MS/s) from the channelizer, finds colliding
bursts by their unique word on both sample phases, and refines each user's
delay, frequency, complex amplitude and soft symbols over four passes of
parallel interference cancellation. Soft symbols go to the FEC decoder and the
final residual goes back to the channelizer. It comes as two flat hard macros
in IHP SG13G2 at 130 MHz, built by the same scripts:

- `conger_mpe`, with two estimator engines (`ENGINE_COUNT` = 2, set from the
  trial synthesis), about 103,000 cells and six SRAMs, at release 1.2;
- `conger_mpe3`, the derivative with three engines for a chip that serves
  three colliding users in a slot, about 142,000 cells and seven SRAMs (four
  512x64, three 512x16), with its own outline, floorplan, sign-off and views.

This is release 2.0, with version 3 of the function under way (next
section). Release 2.0 holds `conger_mpe` at release 1.2, unchanged, and
`conger_mpe3`. `make signoff` rebuilds and signs off releases 1.0, 1.1 and
1.2 of `conger_mpe` from a clean checkout (run R18;
`runs/release_2_0.rst`). The derivative is not signed off: its bench fails
the acquisition run on a false user (design review DR-26), so its verdict
is SIGNOFF OPEN with that miss listed, as the next section explains. The
derivative has release 1.2's function: its top (`rtl/conger_mpe3.sv`)
sets `ENGINE_COUNT` to 3 on the frozen RTL with ECO 1's patch, and no unit
is copied or edited (specification, section 16; floorplan document, section
12; integration notes, section 16).

Release 1.2 is release 1.1 with ECO 2, which moves the clock and reset pins
of ECO 1's flops onto the trees as the trees were built, so that the
block's pin timing returns to release 1.0's (floorplan document, section
10.1; integration notes, section 15). Its design commit is `3657677` (run
R14). Release 1.1 is release 1.0 (design commit `f9bcaea`) with ECO 1,
which changes the acquisition's ghost choice to fix design review findings
DR-11 and DR-12 (design commit `0d9f2ff`, run R12). Both ECOs are scripted
stages on the routed database of the release before (`make eco1`, `make
eco2`).

![Floorplan of conger_mpe3: regions, SRAMs and standard cells by unit](doc/conger_mpe3_floorplan.png)

The routed `conger_mpe3` layout without wiring and supply rails (`make
mpe3_floorplan_picture`), with its seven SRAMs and planned regions marked
and the standard cells coloured by unit. The darker cells are the
registers that the slice script places, among them the port registers at
the west and east edges. The same picture of release 1.2 is
[doc/floorplan.png](doc/floorplan.png), and the routed 1.0 layout with its
wiring is [doc/layout.png](doc/layout.png).

## Version 3 of the function (work in progress, not released)

Version 3 changes the estimator so that the parameter loop converges
(specification, section 17; run records R20 to R24). Its change set in
`designs/v3/` (model, RTL, testbench and cases) is applied by `make v3_tree`
to a copy of ECO 1's patched tree, and two levels are built from it by the
released scripts on the released outlines, with the pins of the released
blocks: `conger_mpe_v3` (top `conger_mpe`, two engines, release 1.0's
outline, release 1.2's pins) and `conger_mpe3_v3` (top `conger_mpe3`, three
engines, release 2.0's outline and pins). Release 3.0 is not made: the
two-burst convergence goal is missed, so `conger_mpe_v3` is SIGNOFF OPEN
with that goal as its only open item, and `conger_mpe3_v3` is SIGNOFF OPEN
with the goal and the false seed of its acquisition run (DR-26) listed. `signoff run --release` cannot pass on either,
and `make signoff` of all six levels from a clean checkout of commit
`2d0e993` gives these verdicts with every own script passing or reporting
its listed miss (run R26, 176 min at eight threads, figures equal to R24's).

Since R23 the drop test is made once, after the third pass, at a level in
units of 1/16 (`designs/v3/0005-drop-test.patch`, DR-34 closed). Before,
it took real bursts off their engines while a stronger user was not yet
cancelled, so the acquisition run failed at two engines and the collision
and users runs at three. Two more gains slots (`0006-bench-mutants.patch`)
answer two mutants that survived once the runs passed (R24).

The model study (500 slots a row, stimulus kept below full scale and above
`THRESHOLD`, registers at reset; R24, with R21 before the drop change) gave
these convergence figures at two engines, against release 1.2's.

| Bursts in the slot | Release 1.2 | Version 3 | Goal |
|---|---|---|---|
| one | 56.8% | 100% | 99%, met |
| one, at the edge of the frequency range | 55.2% | 100% | stated |
| two at 6 dB | 0% | 10.2% | 90%, missed |
| two at 10 dB | 4.0% | 53.3% | 90%, missed |
| two at 0 and 3 dB, three at 0, 3 and 6 dB | 0% | 0% | stated |
| false users per slot, worst row (either engine count) | 0.892 | 0.094 | stated |

The two-burst goals are missed after the attempts of R21: the acquisition
sees a slot once before any cancellation, which seeds the weaker burst at
10 dB in only 64% of slots, and four passes of parallel cancellation leave
pairs of wrong decisions (47.6% and 78.1% from true parameters). Run R25
(`make convergence_seeding`) measured what a longer peak list would give:
spares reseeded into freed engines would hold the weaker burst at 10 dB in
76% to 84% of slots, which bounds the row at 88% to 92% only if every
seeded burst converged. Run R27 (`make convergence_schedules`) ran the
model beyond version 3's bounds: a second acquisition on the residual
after pass 2 and 8 passes lift the 10 dB row only to 68.4% and the 6 dB
row to 12.3%. A stronger user's first update, made beside the uncancelled
weaker burst, leaves its frequency 2 to 5 units off, since the frequency
terms span one pair of blocks; a study copy of the model whose terms span
four blocks (`designs/v3/study/`, built by no level) gives 60.5% and
14.6% in version 3's schedule, and 89.9% and 18.1% with the second
acquisition and 8 passes. The 10 dB goal therefore needs a second
correlator, twice the passes of the slot schedule and the longer frequency
terms together, and the 6 dB goal another cancellation scheme (70.3% at
most from true seeds); the architecture's bounds for version 3 (section
11) rule out the first two, so both goals stay listed.

The two levels' targets against their measured results, from their sign-off
runs of R24 (design inputs of commit `d24c100`, both with `--record`),
repeated with equal figures, DEFs and GDS by `make signoff` from a clean
checkout of commit `2d0e993` (R26):

| Item | Target | `conger_mpe_v3` | `conger_mpe3_v3` | Status |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, open: goals | SIGNOFF OPEN, 25 checks passed, open: bench, coverage, mutants, gatesim, goals | open |
| Setup, slow corner, functional mode | >= 0 ns | +0.398 ns | +0.371 ns | closed |
| Hold, fast corner, functional mode | >= 0 ns | +0.059 ns | +0.041 ns | closed |
| Outline | release 1.0's and 2.0's | 3,781.92 x 960.12 um | 4,367.52 x 1,092.42 um | closed |
| Pins | those of releases 1.2 and 2.0 | LEF pins equal (`make v3_lef_pins`) | LEF pins equal | closed |
| Size | ceiling 224,000 and 284,000 cells | 111,168 synthesized cells | 154,178 | closed |
| Utilization (sign-off) | at most the flow's limit | 73.9% (limit 75%) | 72.0% (limit 73%) | closed |
| Static IR drop | 3% | 0.08% | 0.09% | closed |
| Power at the workload | no target | 104.8 mW | 130.8 mW | recorded |
| Slot cycles (workload run) | 5,120 | 4,681 | 4,865 | closed |
| DRC, LVS, antennas, routing | clean | clean | clean | closed |
| Equivalence, routed netlist | proof | passes | passes | closed |
| Register correspondence (sign-off `rtl`) | passes | passes | passes (1,501 s; 3,132 of 57,080 points rest on 20,000 random cycles); in R23 it failed | closed |
| Bench | every run passes | 12 of 12 runs | 11 of 12: acquisition seeds a false third user in slot 4 (DR-26) | open, listed |
| Coverage | 90% lines and branches | 99.8% and 99.6% | cannot run while a bench run fails | open, listed |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | cannot run while a bench run fails | open, listed |
| Gate simulation | every run on both netlists | passes | the acquisition run fails on both netlists | open, listed |
| Convergence in the bench | one burst 0.99, two bursts 0.90 | 12 of 12; 19 of 48 (0.396) | 12 of 12; 19 of 48 | two-burst open, listed |
| Own checks on the layout | pass | floorplan, R1 (1,355 registers at 0.00 um), TopMetal2, equivalence (32 s), 16 scan chains, four-state, random start (36 of 36), clock gates, timing by mode, clock report pass | the same pass (R1 1,916 registers at 0.00 um, equivalence 48 s, clock gates 3 of 3 and 5 of 5 slots); random start fails 3 of 36 runs on the acquisition seed count | open, listed |
| CI | passes, about 30 minutes | 34 passed, 0 failed, 5 listed misses, 11 min 30 s, build/ at most 3.4 GB (CI dry run of `34adc67`, fresh clone, empty HOME) | same run | closed |
| Kit's extra DRC rules | clean | clean, 862 rules, 0 markers, 81 min (R24 GDS) | clean, 862 rules, 0 markers, 2 h 34 min (R24 GDS) | closed |
| Release | `signoff run --release` passes | cannot pass while items are open | same | open |

![Floorplan of conger_mpe_v3](doc/conger_mpe_v3_floorplan.png)

The routed `conger_mpe_v3` of R24 (`make v3_floorplan_picture`), on release 1.0's
outline, with the port-register columns at release 1.2's pins.

## Targets and measured results of conger_mpe3

The derivative's figures come from run R18, `make signoff` from a clean
checkout of commit `06c9642`, which printed SIGNOFF PASS for `conger_mpe3`
beside releases 1.0, 1.1 and 1.2, with every own check passing on all four
layouts (`runs/r18_clean_signoff.rst`). The limits are the specification's
for the derivative; the outline is a goal of its own configuration until
the limits take it.

Correction of 2026-12-25: the derivative's SIGNOFF PASS in R18 and in its
release run stood only because its bench expected three users in slot 4 of
the acquisition case, where two bursts lie, and so accepted the false user
at start 50 (P 18,614 against `THRESHOLD` 16,384, design review DR-26).
The correction of the derivative's acquisition counts
(`designs/conger_mpe3/0001-acquisition-counts.patch`) expects the real
bursts: two users in slot 4 and three in slot 8. With it the acquisition
run fails at slot 4, and `signoff run signoff/conger_mpe3.toml --only
design,bench` gives SIGNOFF PARTIAL with that run open (15 of 16 bench
items pass). The miss is listed in `signoff/pending`, with the same run on
both netlists in gate simulation and the coverage and mutant checks, which
need every run to pass and cannot measure. The derivative's verdict is
therefore SIGNOFF OPEN, and `signoff run --release` cannot pass on it,
since nothing may be open there. `make signoff` takes SIGNOFF OPEN for the
derivative, reports its listed misses and goes on to its own checks. The
count check of the derivative's case generator (`scripts/engine_cases.py`)
expects the real bursts too, and fails at the same slot (CI step
`mpe3_cases`, listed). The table keeps R18's figures as printed; the rows that the correction
changes say so.

| Item | Target | `conger_mpe3` (R18, 06c9642) | `conger_mpe` 1.2 (R14, 3657677) | Status |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), every mode | >= 0 ns | +0.355 ns (func), +28.316 ns (shift, capture) | +0.390 ns, +28.503 ns | closed |
| Hold, fast corner, every mode | >= 0 ns | +0.057 ns (func, capture), +0.091 ns (shift) | +0.039 ns, +0.078 ns | closed |
| Core clock, fabric clock, modes | 130 MHz, 100 MHz asynchronous; func, shift, capture | as specified, three modes at three corners | same | closed |
| Throughput | one slot per 5,120 cycles | 4,436 cycles | 4,399 cycles | closed |
| Latency, sample read to soft-symbol write | 96 cycles | 29 cycles (derived, specification 16.2) | 27 cycles | closed |
| Utilization outside the memory column | 62% starting figure | 62.2% planned; placed west logic 62.0%, slices 64.0 to 64.2%, formatter 62.5% (limits 66, 66, 64) | 64.4% | closed |
| Outline | 4:1, fixed at the first full pass | 4,367.52 x 1,092.42 um, 4.771 mm2 (goal `die_area_um2` <= 4,771,200) | 3,781.92 x 960.12 um | closed |
| Pins | west samples and residual, east soft symbols, north AHB-Lite and scan | as specified; port registers of the three AXI4-Stream interfaces at their pins | same sides | closed |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, no TopMetal2 shape | same | closed |
| Static IR drop | 3% per rail | 0.12% | 0.09% | closed |
| R1 slice placement | every scripted register within 10 um, a slice group per engine | 1,916 registers in three engine groups, memories and ports, 0.00 um | 1,260, 0.00 um | closed |
| DRC and LVS | clean, no waiver | clean (R18); the kit's extra rules clean, 0 markers in all six decks (R19, 2 h 53 min alone) | clean, extra rules clean (R15) | closed |
| Size | about 142,000 cells, ceiling 284,000 | 142,474 synthesized cells, seven SRAMs | 103,012, six SRAMs | closed |
| Bench | every run passes | 16 of 16 in R18 with the false user accepted; 15 of 16 with the real counts, the acquisition run fails at slot 4 (3 users seeded where 2 bursts lie, DR-26) | 16 of 16 | open, listed |
| Coverage | 90% lines and branches | 100% and 100% in R18; cannot run while the acquisition run fails | 100% and 100% | open, listed |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 in R18; cannot run while the acquisition run fails | 29 of 30 and 20 of 20 | open, listed |
| Random start | every run passes | 36 of 36 in R18 with the false user accepted; 33 of 36 with the real counts, the three acquisition runs fail (R26, `make signoff` of `2d0e993`) | 36 of 36 | open, listed |
| Equivalence, routed netlist against the RTL | proof | two steps, 43 s and 2 s | 29 s and 2 s | closed |
| Scan | every chain shifts | 16 chains, 16,782 flops | 12,916 flops | closed |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode | `make mpe3_handoff`, parasitics from sign-off's extraction; committed in `views/conger_mpe3/` | `views/eco2/` | closed |
| Power at the workload | no target | 127.3 mW | 101.6 mW | recorded |
| Three colliding users | no target; model figures in the specification | all three seeded in 84% to 87% of slots up to 3 dB; no burst of a three-burst slot converges (DR-27) | two of three seeded | open, see below |
| Release | `signoff run --release` passes | SIGNOFF PASS, 31 checks, on R18's build (`runs/release_2_0.rst`), with the false user accepted; cannot pass with the real counts, since the acquisition miss is open | SIGNOFF PASS, 32 checks, again on R18's build | open |
| CI | passes, about 30 minutes | 25 passed, 0 failed, 1 listed miss (`arc_compare`), 18 min 9 s (CI dry run of a3227e3, alone; 22 min 33 s for b0deb1c beside the extra DRC rules) | 21 passed, 22 min 28 s (b70b15d) | closed |

## Targets and measured results of conger_mpe at release 1.2

The figures of release 1.2 come from run R14, `make signoff` from a clean
checkout of commit `3657677`, which gave SIGNOFF PASS for releases 1.0, 1.1
and 1.2 with every own check passing on all three layouts
(`runs/r14_eco2_clean_signoff.rst`). Release 1.1's figures come from R12 on
`0d9f2ff` (`runs/release_1_1.rst`) and release 1.0's from R8 on `f9bcaea`
(`runs/release_1_0.rst`); R14 reproduced both.

| Item | Target | Release 1.2 (R14, 3657677) | Release 1.1 (R12, 0d9f2ff) | Release 1.0 (R8, f9bcaea) | Status |
|---|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), every mode | >= 0 ns | +0.390 ns (func), +28.503 ns (shift, capture) | +0.365 ns, +28.503 ns | +0.467 ns, +28.505 ns | closed |
| Hold, fast corner, every mode | >= 0 ns | +0.039 ns (func, capture), +0.078 ns (shift) | +0.039 ns, +0.046 ns | +0.039 ns, +0.081 ns | closed |
| Port arcs of the timing models against 1.0 | within 20 ps (ECO 2) | every arc but `res_tdata[4]` clock to output, +39.9 ps (slow) | up to +619 ps | - | open, listed |
| Core clock `clk`, fabric clock `hclk` | 130 MHz, 100 MHz asynchronous | as specified, crossings bounded | same | same | closed |
| Modes | func, shift (25 MHz), capture | all three timed at three corners | same | same | closed |
| Throughput | one slot per 5,120 cycles | 4,399 cycles | 4,399 cycles | 4,399 cycles | closed |
| Latency, sample read to soft-symbol write | 96 cycles | 27 cycles | 27 cycles | 27 cycles (R4) | closed |
| Utilization outside the memory column | 62% starting figure | west logic 64.4% judged, limit 66% | 64.4% | 64.3% placed | closed |
| Outline, pins | 4:1, fixed at RTL freeze | 3,781.92 x 960.12 um, 3.631 mm2, pins unchanged | same | same | closed |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, no TopMetal2 shape | same | same | closed |
| Static IR drop | 3% per rail | 0.09% | 0.09% | 0.09% | closed |
| R1 slice placement | every scripted register within 10 um | 1,260 registers, 0.00 um | same | same | closed |
| DRC and LVS | clean, no waiver | clean, extra rules clean (R15) | clean | clean, extra rules clean (R9) | closed; density not checked |
| Size | about 112,000 cells, eight SRAMs | 103,012 synthesized cells (ECO 1's netlist), six SRAMs | 103,012 | 102,267 | deviation, see below |
| Coverage | 90% lines and branches | 100% and 100% | same | same | closed |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | same | same | closed |
| Equivalence, routed netlist against the RTL | proof | two steps against ECO 1's patched RTL, 29 s and 2 s | 31 s and 2 s | 45 s | closed |
| Scan | every chain shifts | 16 chains, 12,916 flops | same | 12,892 flops | closed |
| ECO: start cells | kept, except what the change needs | 13 added, 15 removed, 0 resized, 0 moved, 165 nets rerouted | 778, 39, 0, 0, 1,241 | - | closed |
| ECO stage's timing against sign-off | within 25 ps, worst setup and hold of each mode | within 14 ps | 116 ps optimistic | 14 ps | closed |
| DR-11, DR-12 | fixed | as 1.1 | fixed | open | closed |
| Power at the workload | no target | 101.6 mW | 101.7 mW | 104.6 mW | recorded |
| Engine counts 2 to 5 | every run passes | `users` fails at five engines | same | same | open, listed |
| Release | `signoff run --release` passes | SIGNOFF PASS, 32 checks, on R14's build (`runs/release_1_2.rst`) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | closed |
| CI | passes, about 30 minutes | 21 passed, 0 failed, 1 listed miss, 22 min 28 s (CI dry run, b70b15d) | 21 passed, 27 min 31 s | 15 passed, 17 min 24 s | closed |

## Status

Closed: every sign-off check of the command on `conger_mpe` 1.0, 1.1 and
1.2, R1's check and every own script on the four layouts, from one clean
checkout (R18). The derivative `conger_mpe3` is not signed off. Its
verdict is SIGNOFF OPEN, because its acquisition run fails on the false
user of DR-26 (correction of 2026-12-25 above), and it has no release
pass. The committed views of release 1.0 (`views/`), 1.1 (`views/eco1/`),
1.2 (`views/eco2/`) and the derivative (`views/conger_mpe3/`) equal those
that R18 built. The version 3 levels pass every sign-off check of their
layouts and every own script (R24); `conger_mpe_v3` is open only on the
two-burst convergence goal, and `conger_mpe3_v3` also on its acquisition
run's false seed (DR-26), with the coverage, mutant and gate-simulation
checks that need that run. Their views (`views/conger_mpe_v3/`,
`views/conger_mpe3_v3/`) equal those that R24 built.

CI runs the bench, mutants and coverage of every tree (release 1.0, ECO
1's patched tree, the derivative and both version 3 levels) and the model
tests of each; release 1.0's flow through detailed routing, whose placed
and final DEFs must equal the checksums recorded in
`runs/release_1_0_defs.sha256`, with its floorplan and R1 checks and early
sign-off; the derivative's flow with its floorplan and R1 checks, early
sign-off and equivalence; each version 3 level's flow with its floorplan,
R1 and pin checks, early sign-off and equivalence; and the comparison of
release 1.2's committed port arcs with 1.0's. To keep CI near 30 minutes
with the two version 3 levels, these parts run in `make signoff` only:
release 1.0's layout checks of sign-off (685 s in the CI dry run of
release 1.2), equivalence, scan shift, clock gates, TopMetal2 check,
hand-off and views, whose inputs are locked and whose DEFs CI still
rebuilds and holds to their checksums; ECO 1's layout stage, its checks
and frozen check (223 s, 84 s and 161 s in the same run); ECO 2's layout;
and the layout checks of sign-off of every other level. The four flows
run side by side and keep only what their next stage reads (`FLOW_LEAN=1`),
and each chain removes its results when its last step is done, so that
build/ held at most 3.4 GB in the CI dry runs of `c91363a` and `34adc67`
(sampled every 15 s), against 17 GB at the end of a run without them; a CI run of
`a8d9255` had stopped with a full disk at release 1.0's GDS. CI prints the
free space of build/ at the start and its least value at the end. The CI
row of the records gives its time.

Open items and known weaknesses:

- Version 3 is not released. Its two-burst convergence goals are missed
  (10.2% and 53.3% of the bursts at 6 and 10 dB against 90%, R24), and at
  three engines its acquisition run fails where the acquisition seeds a
  false user (DR-26), so coverage, mutants and gate simulation of
  `conger_mpe3_v3` stay open and its random-start runs fail the same way.
  At four and five engines the model still seeds false users and two
  collision slots publish fewer users than bursts (CI step
  `model_v3_real_bursts`). All are listed in `signoff/pending`.
- The 10 dB goal lies beyond the one acquisition that version 3 keeps: even
  spares of a longer peak list would hold the weaker burst in at most 84%
  of slots (R25). On the model it is reached, at 89.9%, only with a second
  acquisition on the residual after pass 2, 8 passes and frequency terms
  over four blocks together (R27); the architecture's bounds for version 3
  allow none of the first two. The 6 dB goal stays at 18.1% or less under
  every schedule tried (R27).
- The derivative of release 2.0 fails its random-start runs on the same
  acquisition run (3 of 36, R26); the first clean `make signoff` stopped
  there because the miss was not listed.
- Sign-off's register correspondence of `conger_mpe3_v3` passes on the
  layout of R24 but failed on that of R23, where the check read the RTL by
  an optimised path that names the bits of two-dimensional registers by a
  flat index while the netlist keeps both indices (8,822 registers
  unpaired on each side). On R24's layout it read the RTL by its plain
  path. What makes the check choose the optimised path was not found.
- The version 3 layouts move port arcs against releases 1.2 and 2.0: the
  residual outputs' clock to output of `conger_mpe_v3` rises by up to
  1.82 ns (`res_tdata[17]`, 3.95 ns at the slow corner), integration
  notes, section 17.2. Every port still meets its budget in sign-off.
- `conger_mpe3_v3` synthesizes to about 155,000 cells; its sign-off run
  takes about 40 minutes, most of it in the register correspondence.
- Design review DR-30, DR-31, DR-33, DR-35 and DR-36 (version 3) stay open: no
  burst of two at 0 or 3 dB converges, the weaker burst's engine goes to a
  false user at 10 dB, a weak user takes its delay step from an
  uncancelled interferer, users held below the update level never recover.
  With the drop test at the last update, false users per slot rise to at
  most 0.094 (R24).

- The derivative's acquisition run fails (listed in `signoff/pending`):
  slot 4 of its case holds two bursts, at starts 20 and 55, and the
  acquisition seeds a third, false user at start 50 (P 18,614 against
  `THRESHOLD` 16,384), where the unique word of the burst at 20 meets its
  own payload (DR-26). Gate simulation fails in the same run on both
  netlists, and coverage and mutants cannot run, so they are listed with
  it. At two engines the start ranks third and is not seeded.
- Colliding users (design review DR-26 to DR-29, specification, section
  16.3): in the model of release 1.2, which both blocks share, no burst of
  a slot of three bursts converges at any power spread from 0 to 10 dB,
  at two or at three engines, and a single clean burst converges in 268 of
  500 slots, limited by the frequency seed. The third engine of
  `conger_mpe3` takes a false user in 0.8% of three-burst slots at 0 dB
  and 35% at 10 dB, and in slot 4 of the acquisition case, where its bench
  fails (first item above). The bench holds the RTL bit-exact to the model
  and does not judge convergence. This release changes no algorithm.
- One port arc of release 1.2 differs from 1.0's by more than 20 ps:
  `res_tdata[4]` clock to output, +39.9 ps at the slow corner (listed in
  `signoff/pending`). Its long output net crosses the peak filter beside
  nets of ECO 1's new logic, whose coupling ECO 2 leaves in place; five
  further attempts did worse (R13). Every `clk` arc of 1.2 carries about
  +6 ps from the `clk` port net, which ECO 1 rerouted. The derivative
  places its port registers at the pins instead.
- The engine came out at about 38,800 cells against the plan's 24,000, so the
  engine count nearest 112,000 cells is 2, and `conger_mpe` holds six SRAMs
  (four 512x64 and two 512x16) instead of the eight of the plan.
- At five engines the `users` run fails (listed in `signoff/pending`): in its
  slot of four bursts the acquisition seeds a fifth user from a peak that the
  four bursts' payload correlations sum to. Three rules were tried against it
  (verification document, section 6.1).
- Design review DR-15 (open): with ECO 1, pairs of bursts 1 to 2 samples
  apart off the sample grid lose 25 bursts of 824 that release 1.0 seeded,
  and gain 6. Three stricter rules lost 68 to 99. DR-16 (open, not a
  regression): a real peak 2 to 3 samples from another can be taken for a
  ghost (specification, section 15.3).
- Soft symbols of a clean user saturate at +-127, as in 1.0. Both macros
  return the same `ID`, so software tells them apart by address.
- Hold at the fast corner leaves 39 ps in release 1.2, on the write data
  into a residual SRAM, and 57 ps in the derivative.
- The sign-off command does not check density; neither block has metal
  fill. The layout tool's extractor reads 4% more capacitance than
  sign-off's (R13), which the hand-off SPEF and timing models of
  `conger_mpe` carry in all three releases; the derivative's views take
  sign-off's extraction.

## Building

The project needs the machine's tools: the `signoff` sign-off command, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, Verilator, KLayout and Python 3 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make final` | synthesis, floorplan, slice placement, placement, clock tree, routing, GDS |
| `make signoff` | every level from a clean checkout: `conger_mpe` 1.0, ECO 1 on its routed database, ECO 2 on ECO 1's, `conger_mpe3`, `conger_mpe_v3` and `conger_mpe3_v3`, each with the sign-off command and the project's own checks; a listed miss is reported as such |
| `make v3_TARGET`, `make v3mpe3_TARGET` | any target for `conger_mpe_v3` or `conger_mpe3_v3` (for example `v3_final`, `v3_handoff`, `v3_checks`, `v3_lef_pins`); `make v3_tree` applies the change set of `designs/v3/` |
| `make convergence_study`, `make convergence_diagnosis`, `make convergence_seeding`, `make convergence_schedules` | burst convergence of release 1.2's and version 3's models (R21, R24); the stages of the diagnosis (R20); where the one acquisition leaves the weakest burst (R25); schedules beyond version 3's bounds and the study's longer frequency terms (R27) |
| `make mpe3_TARGET` | any target below for the derivative, in `build/conger_mpe3` (for example `mpe3_final`, `mpe3_handoff`, `mpe3_views`, `mpe3_check_floorplan`) |
| `make mpe3_checks`, `make mpe3_cases`, `make mpe3_region_area` | the derivative's own checks; its cases at three engines; the cell area by region behind its outline |
| `make eco1`, `make eco1_checks` | ECO 1: patched tree, synthesis, cone plan, layout stage and figures; the own checks on its layout |
| `make eco1_handoff`, `make eco1_views` | the views of release 1.1, copied into `views/eco1/` |
| `make eco2`, `make eco2_checks` | ECO 2: layout stage on ECO 1's database and figures; the own checks on its layout, with the arc comparison |
| `make eco2_handoff`, `make eco2_views` | the views of release 1.2, copied into `views/eco2/` |
| `make arc_compare`, `make eco2_attachment` | every port arc of 1.2's models against 1.0's; the tree nets of ECO 1's flops in 1.1 and 1.2 |
| `make floorplan_picture` | the floorplan picture (`PICTURE_DEF` selects the layout) |
| `make check_floorplan`, `make check_slices` | the project's floorplan and R1 checks |
| `make handoff`, `make views` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC by mode, checked against the layout; copies into `views/` |
| `make equivalence`, `make scan_shift`, `make clock_gates` | equivalence of the routed netlist, the scan shift run, the engine clock-gate runs |
| `make mode_timing`, `make clock_report`, `make model_compare` | slack by mode and corner, clock latency and skew, timing models against sign-off |
| `make extra_rules`, `make extra_rules_eco2`, `make mpe3_extra_rules`, `make v3_extra_rules`, `make v3mpe3_extra_rules` | the kit's extra DRC rules on the final GDS of 1.0, 1.2, the derivative or a version 3 level (about two to three hours and 20 GB, outside CI) |

`build/` is not part of the repository; every result rebuilds from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the block, its arithmetic, schedule, clocks, resets and modes
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, power grid, scan, clock trees and the attachment of flops that an ECO adds
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/integration.rst](doc/integration.rst): what the chip top needs to place two instances, and the derivative
- [doc/verification.rst](doc/verification.rst): test plan and results
- [runs/runs.rst](runs/runs.rst): the runs and their records, with the release records of 1.0, 1.1, 1.2 and 2.0
