# Conger-MPE

Conger-MPE is the iterative multi-packet estimator of a satellite random-access
gateway demodulator. It takes slots of 1,024 complex samples (QPSK, two
samples per symbol, 12-bit I/Q) from the channelizer, finds colliding bursts
by their unique word, refines each user's delay, frequency, amplitude and
soft symbols over four passes of parallel interference cancellation, and
sends soft symbols to the FEC decoder. It is a flat hard macro in IHP
SG13G2 at 130 MHz (`clk`), with a 100 MHz AHB-Lite register port (`hclk`)
and the modes `func`, `shift` and `capture`. Two blocks share the RTL:

- `conger_mpe`, two estimator engines, six SRAMs;
- `conger_mpe3`, three engines, seven SRAMs, on an outline of its own.

Each comes in two versions of the function: that of releases 1.0 to 2.1,
and version 3, whose estimator converges (levels `conger_mpe_v3` and
`conger_mpe3_v3`, built from the change set in `designs/v3/`). The current
levels are `conger_mpe` 1.3, `conger_mpe3` 2.1 and both version 3 levels.
All four carry the formatter's held place for beat 511 (specification,
section 9; patches in `designs/conger_mpe_1_3/`), each on a new layout of
its released outline with its released pins. Which are signed off is given
below.

![conger_mpe_v3: SRAMs, regions and cells by unit](doc/conger_mpe_v3_floorplan.png)

## Targets and measured results

Figures of the sign-off command on the layouts of R29 (inputs of commit
`98e4340`), timing on extracted parasitics; R30 rebuilt the same layouts
and figures from a clean checkout of `515a954`, whose inputs are the same.

| Item | Target | 1.3 | 2.1 | `conger_mpe_v3` | `conger_mpe3_v3` |
|---|---|---|---|---|---|
| Verdict (R30, `515a954`) | SIGNOFF PASS | PASS, 29 passed | OPEN, 25 passed; open: bench, coverage, mutants, gatesim | OPEN, 28 passed; open: goals | OPEN, 24 passed; open: bench, coverage, mutants, gatesim, goals |
| Setup, slow corner, `func` | >= 0 ns | +0.388 ns | +0.309 ns | +0.383 ns | +0.315 ns |
| Hold, fast corner | >= 0 ns | +0.026 ns | +0.052 ns | +0.031 ns | +0.047 ns |
| Clocks and modes | `clk` 130 MHz, `hclk` 100 MHz; three modes at three corners | met | met | met | met |
| Slot | 5,120 cycles | 4,399 | 4,436 | 4,681 | 4,865 |
| Size | about 112,000 cells, eight SRAMs | 102,702 cells, six SRAMs (two engines, the count nearest the size) | 142,072, seven | 110,805, six | 154,180, seven |
| Utilization, placed core (limit) | the floorplan's limits | 68.9% (71%) | 66.2% (69%) | 72.8% (75%) | 70.7% (73%) |
| Outline (um) | fixed | 3,781.92 x 960.12 | 4,367.52 x 1,092.42 | as 1.3 | as 2.1 |
| Static IR drop | 3% | 0.08% | 0.11% | 0.08% | 0.10% |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean |
| Kit's extra DRC rules | clean | stopped unfinished (R30) | not run | stopped unfinished (R30) | not run |
| Equivalence, scan shift | pass | pass | pass | pass | pass |
| Bench | every run | 16 of 16 | 15 of 16 (DR-26) | 16 of 16 | 15 of 16 (DR-26) |
| Coverage, lines and branches | 90% | 100%, 100% | cannot run while a run fails | 99.8%, 99.6% | cannot run |
| Mutants killed, all and control | 26/30, 14/20 | 29/30, 20/20 | cannot run | 26/30, 20/20 | cannot run |
| Two-burst convergence | 90% (v3 only) | - | - | 19 of 48 in the bench | 19 of 48 |
| Power at the workload | none | 101.2 mW | 127.5 mW | 105.6 mW | 131.3 mW |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `views/conger_mpe_1_3/` | `views/conger_mpe3_2_1/` | `views/conger_mpe_v3/` | `views/conger_mpe3_v3/` |
| `signoff run --release` | PASS | PASS, 31 checks (R30) | cannot pass while items are open | same | same |

`make signoff` from a clean checkout of `515a954` gave the verdicts above
in 170 min 51 s, with every own script passing or reporting its listed
miss, the same recorded figures and views equal to the committed ones
(R30, `runs/r30_clean_signoff.rst`; releases 1.3 and 2.1 in
`runs/release_1_3.rst`). The command's `lock` check does not apply in a
clone without the locked files beside it, so each verdict there counts
one check fewer than at release 3.0; `signoff lock` gives LOCK PASS in the
project's checkout. `signoff run --release` of 1.3 on that build in the project's checkout:
SIGNOFF PASS, 31 passed, `lock` and `record` among them. CI: 39 passed,
0 failed, 4 listed misses (dry run of `3716b2e`, fresh clone, empty
HOME).

## Signed off and open

Signed off: `conger_mpe` 1.3, SIGNOFF PASS with every own check on its
layout. Not signed off: the three levels below, each SIGNOFF OPEN on its
items of `signoff/pending` alone, with every layout check and own script
passing or reporting its listed miss; their hand-off goes on from the
layouts of R29.

- 2.1: the acquisition run seeds a false third user in slot 4 (DR-26);
  rows `conger_mpe3:*`, `mpe3_cases`, `mpe3_random_start`;
  `runs/release_2_0.rst`.
- `conger_mpe_v3`: the two-burst goals; rows `convergence_two_6db`,
  `convergence_two_10db`, `conger_mpe_v3:goals:*`; R21, R24, R25, R27.
  On the model, 10 dB needs a second acquisition on the residual (a second
  correlator), twice the passes (a longer slot) and frequency terms over
  four blocks together, the first two outside version 3's bounds; 6 dB
  needs another cancellation scheme. Frequency terms over four
  blocks (+7.2 points at 10 dB, +4.4 at 6 dB) are not built.
- `conger_mpe3_v3`: the goals, and DR-26 at three engines with the checks
  that need that run; rows `conger_mpe3_v3:*`, `v3mpe3_random_start`,
  `model_v3_real_bursts`.
- All four: the kit's extra DRC rules have no result on the new GDS (two
  to three hours and about 20 GB each, outside `make signoff`; `make
  rel13_extra_rules` and the like run them). The runs on 1.3 and
  `conger_mpe_v3` were stopped unfinished after two hours (R30), and
  those on 2.1 and `conger_mpe3_v3` were not run. They passed with no
  marker on the GDS of 1.2, 2.0 and the earlier version 3 layouts.
- The bench does not check a held beat 511 that enters the FIFO in the
  cycle in which a beat of the next slot is ready (verification document,
  section 9.1).
- Own check beside the layouts, listed: the `users` run at five engines
  (`engine_counts`).

Releases 1.0, 1.1 and 1.2 of `conger_mpe` and 2.0 of `conger_mpe3` stay as
released, with the verdicts of release 3.0 at commit `d1398df` (R28:
SIGNOFF PASS for 1.0 to 1.2, 2.0 OPEN on DR-26) and their views in
`views/`, `views/eco1/`, `views/eco2/` and `views/conger_mpe3/`. ECO 1,
ECO 2 and the arc comparison of 1.2 against 1.0 run in `make signoff` of
that commit; their scripts and patches stay in the tree (`eco/`,
`scripts/`, the Makefile), outside today's `make signoff` and CI. CI
still builds ECO 1's patched tree, the base of release 1.3, and checks
release 1.0's function and its layout against the recorded DEFs. Further weaknesses are in the release
records and the design review.

## Convergence, version 3 against 1.2

Model, 500 slots a row, two engines (R24; R21 for 1.2):

| Bursts in the slot | 1.2 | Version 3 | Goal |
|---|---|---|---|
| one | 56.8% | 100% | 99%, met |
| two at 6 dB | 0% | 10.2% | 90%, missed |
| two at 10 dB | 4.0% | 53.3% | 90%, missed |
| two at 0 and 3 dB, three | 0% | 0% | stated |
| false users per slot, worst row, two or three engines | 0.892 | 0.094 | stated |

## Building and testing

The project needs the machine's `signoff` command (its sign-off), the
tools of [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, Verilator,
KLayout and Python 3 with pytest.

- `make ci` is the test command (`.ci/run` calls it): bench, coverage and
  mutants of every tree, each current level's flow through detailed
  routing with its checks, early sign-off and equivalence, and release
  1.0's function checks and recorded DEFs; 26 minutes in R30, beside a sign-off run.
- `make signoff` rebuilds the four current levels from a clean checkout
  to GDS and runs the command and the own checks: 171 minutes at eight
  threads (R30).
- `make rel13_final`, `make mpe3_final`, `make v3_final` and `make
  v3mpe3_final` lay out one level; the verification document, section 12,
  lists every target.

`build/` is not part of the repository.

## Documents

- `doc/specification.rst`: the block, arithmetic, schedule, clocks, modes
  and version 3 (section 17)
- `doc/interface.rst`: ports and registers
- `doc/floorplan.rst`: outline, regions, grid, scan and clock trees
- `doc/integration.rst`: placing the blocks on a chip
- `doc/verification.rst`: test plan, results, make targets
- `doc/design_review.rst`: review findings
- `runs/runs.rst`: the runs, with the release records
- `views/`: hand-off views of each level

[tools/README.rst](tools/README.rst) names the tools, their versions and
the step each runs.
