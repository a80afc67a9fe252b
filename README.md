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

Each comes in two versions of the function: that of releases 1.0 to 2.0,
and version 3, whose estimator converges (levels `conger_mpe_v3` and
`conger_mpe3_v3`, built from the change set in `designs/v3/`). This is
release 3.0: `conger_mpe` 1.2 and `conger_mpe3` 2.0 as released, and both
version 3 levels. Only 1.0 to 1.2 are signed off (next sections).

![conger_mpe_v3: SRAMs, regions and cells by unit](doc/conger_mpe_v3_floorplan.png)

## Targets and measured results

Figures of the sign-off command's runs, timing on extracted parasitics.
Each column names its run and commit, and a row or cell from another run
names it.

| Item | Target | 1.2 (R14, `3657677`) | 2.0 (R18, `06c9642`) | `conger_mpe_v3` (R24, `d24c100`) | `conger_mpe3_v3` (R24, `d24c100`) |
|---|---|---|---|---|---|
| Verdict (R28, `d1398df`) | SIGNOFF PASS | PASS, 31 passed (1.0: 30, 1.1: 31) | OPEN, 26 passed; open: bench, coverage, mutants, gatesim | OPEN, 29 passed; open: goals | OPEN, 25 passed; open: bench, coverage, mutants, gatesim, goals |
| Setup, slow corner, `func` | >= 0 ns | +0.390 ns | +0.355 ns | +0.398 ns | +0.371 ns |
| Hold, fast corner | >= 0 ns | +0.039 ns | +0.057 ns | +0.059 ns | +0.041 ns |
| Clocks and modes | `clk` 130 MHz, `hclk` 100 MHz; three modes at three corners | met | met | met | met |
| Slot | 5,120 cycles | 4,399 | 4,436 | 4,681 | 4,865 |
| Size | about 112,000 cells, eight SRAMs | 103,012 cells, six SRAMs (two engines, the count nearest the size) | 142,474, seven | 111,168, six | 154,178, seven |
| Utilization (limit) | the floorplan's limits | west logic 64.4% (66%) | engine slices 64.2% (66%) | core 73.9% (75%) | core 72.0% (73%) |
| Outline (um) | fixed | 3,781.92 x 960.12 | 4,367.52 x 1,092.42 | as 1.2 | as 2.0 |
| Static IR drop | 3% | 0.09% | 0.12% | 0.08% | 0.09% |
| DRC, LVS, kit's extra DRC rules | clean, no waiver | clean; extra rules R15 | clean; extra rules R19 | clean | clean |
| Equivalence, scan shift | pass | pass | pass | pass | pass |
| Bench | every run | 16 of 16 | 15 of 16, DR-26 (R26) | 12 of 12 | 11 of 12 (DR-26) |
| Coverage, lines and branches | 90% | 100%, 100% | cannot run while a run fails (R26) | 99.8%, 99.6% | cannot run |
| Mutants killed, all and control | 26/30, 14/20 | 29/30, 20/20 | cannot run | 26/30, 20/20 | cannot run |
| Two-burst convergence | 90% (v3 only) | - | - | 19 of 48 in the bench | 19 of 48 |
| Power at the workload | none | 101.6 mW | 127.3 mW | 104.8 mW | 130.8 mW |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `views/eco2/` | `views/conger_mpe3/` | `views/conger_mpe_v3/` | `views/conger_mpe3_v3/` |
| `signoff run --release` | PASS | PASS, 32 checks (R14) | cannot pass while items are open | same | same |

Release 3.0 is commit `d1398df`: `make signoff` from a clean checkout of
it gave the verdicts above in 184 min 46 s, with every own script passing
or reporting its listed miss, and layouts, views and recorded figures
equal to R24's and R26's (R28, `runs/release_3_0.rst`). CI: 34 passed, 0
failed, 5 listed misses, 11 min 14 s (dry run of `d1398df`, fresh clone,
empty HOME).

## Signed off and open

Signed off: `conger_mpe` 1.0, 1.1 and 1.2, SIGNOFF PASS with every own
check on their layouts. Not signed off: the three levels below, each SIGNOFF OPEN on its
items of `signoff/pending` alone, with every layout check and own script
passing or reporting its listed miss. Their hand-off goes on from their
best routed databases (R18 for 2.0, R24 for version 3).

- 2.0: the acquisition run seeds a false third user in slot 4 (DR-26);
  rows `conger_mpe3:*`, `mpe3_cases`, `mpe3_random_start`;
  `runs/release_2_0.rst`.
- `conger_mpe_v3`: the two-burst goals; rows `convergence_two_6db`,
  `convergence_two_10db`, `conger_mpe_v3:goals:*`; R21, R24, R25, R27.
  On the model, 10 dB needs a second acquisition on the residual (a second
  correlator), twice the passes (a longer slot) and frequency terms over
  four blocks together, the first two outside version 3's bounds; 6 dB
  needs another cancellation scheme. Frequency terms over four
  blocks (+7.2 points at 10 dB, +4.4 at 6 dB) are not built in 3.0:
  another layout, sign-off and extra-rule cycle of both levels, for goals
  still missed.
- `conger_mpe3_v3`: the goals, and DR-26 at three engines with the checks
  that need that run; rows `conger_mpe3_v3:*`, `v3mpe3_random_start`,
  `model_v3_real_bursts`.
- Own checks beside the layouts, listed: the `users` run at five engines
  (`engine_counts`); 1.2's arc `res_tdata[4]`, +39.9 ps against 1.0
  (`arc_compare`).

Further weaknesses are in `runs/release_3_0.rst` and the design review.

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
  mutants of every tree, each level's flow through detailed routing with
  its checks, early sign-off and equivalence; about 12 minutes.
- `make signoff` rebuilds all six levels from a clean checkout to GDS,
  ECOs included, and runs the command and the own checks: 185 minutes at
  eight threads (R28).
- `make final`, `make v3_final`, `make v3mpe3_final`, `make mpe3_final`
  lay out one level; the verification document, section 12, lists every
  target.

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
