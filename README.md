# Conger-MPE

Conger-MPE is the iterative multi-packet estimator of a satellite random-access
gateway demodulator. It takes slots of 1,024 complex samples (QPSK at two
samples per symbol, 12-bit I/Q, 26 MS/s) from the channelizer, finds colliding
bursts by their unique word on both sample phases, and refines each user's
delay, frequency, complex amplitude and soft symbols over four passes of
parallel interference cancellation. Soft symbols go to the FEC decoder and the
final residual goes back to the channelizer. The block is a flat hard macro in
IHP SG13G2 at 130 MHz with two estimator engines (`ENGINE_COUNT` = 2, set from
the trial synthesis), about 102,000 cells and six SRAMs.

This is release 1.0. Its design is commit `f9bcaea`, which run R8 signed off
from a clean checkout; later commits change only documents and run records.

![Routed layout: west logic, memory column, two engine slices, formatter](doc/layout.png)

## Targets and measured results

Unless another run is named, the figures come from run R8, `make signoff` from
a clean checkout of commit `f9bcaea`, which ended in SIGNOFF PASS with every
own check passing (record in `runs/r8_clean_signoff.rst`).

| Item | Target | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), every mode | >= 0 ns | +0.467 ns (func), +28.505 ns (shift, capture) | R8, f9bcaea | closed |
| Hold, fast corner, every mode | >= 0 ns | +0.039 ns (func, capture), +0.081 ns (shift) | R8, f9bcaea | closed |
| Core clock `clk` | 130 MHz, 230 / 50 ps | 7.692 ns, as specified | R8 (sdc), f9bcaea | closed |
| Fabric clock `hclk` | 100 MHz asynchronous, 300 / 50 ps | as specified, crossings bounded | R8 (sdc, crossings), f9bcaea | closed |
| Modes | func, shift (25 MHz), capture | all three timed at three corners | R8 (slack), f9bcaea | closed |
| West I/O, east output, AHB-Lite | 3.1, 3.5, 5.0 ns | as specified; port registers within 71 ps of the mean clock arrival | R8 (sdc, clocks), f9bcaea | closed |
| Throughput | one slot per 5,120 cycles | 4,399 cycles, last sample to last beat | R8 (bench), f9bcaea | closed |
| Latency, sample read to soft-symbol write | 96 cycles | 27 cycles at two engines | R4, 209b80b (engine unchanged since) | closed |
| Utilization outside the memory column | 62% starting figure | 64.3% placed: 63.5% west, 64.6 / 65.0% slices, 63.3% formatter (limit 66%) | R8 (floorplan check), f9bcaea | closed |
| Outline | 4:1, fixed at RTL freeze | 3,781.92 x 960.12 um (3.94:1), 3.631 mm2, at the goal of 3,631,100 um2 | R8 (goals), f9bcaea | closed |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, no TopMetal2 shape | R8 (routing, TopMetal2 check), f9bcaea | closed |
| Static IR drop | 3% per rail | 0.090% (VSS), 0.066% (VDD), fed at the chip's TopMetal2 crossings | R8 (ir), f9bcaea | closed |
| R1 slice placement | every scripted register within 10 um | 1,260 registers, largest distance 0.00 um | R8 (slice check), f9bcaea | closed |
| DRC and LVS | clean, no waiver | clean, and the kit's extra rules clean (no marker) | R8, R9 (`make extra_rules`), f9bcaea | closed; density not checked |
| Size | about 112,000 cells, eight SRAMs | 102,267 cells, six SRAMs | R1, R8 | deviation, see below |
| Coverage | 90% lines and branches | 100% and 100% | R8 (coverage), f9bcaea | closed |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor is caught by `make clock_gates` | R8 (mutants), f9bcaea | closed |
| Equivalence, routed netlist against the RTL | proof | two steps, both proved, 45 s | R8 (`make equivalence`), f9bcaea | closed |
| Scan | every chain shifts | 16 chains, 12,892 flops, every bit through | R8 (`make scan_shift`), f9bcaea | closed |
| Engine counts 2 to 5 | every run passes | `users` fails at five engines | R8 (`make engine_counts`), f9bcaea | open, listed |
| Release | `signoff run --release` passes | SIGNOFF PASS, 31 checks, on R8's build | release record, f9bcaea | closed |
| CI | passes, about 30 minutes | 15 passed, 0 failed, 17 min 24 s | CI dry run, 5be11dd | closed |

## Status

Closed: every sign-off check of the command, R1's check and every own script
on the R8 layout, from a clean checkout, and `signoff run --release` on that
build (`runs/release_1_0.rst`). The committed hand-off views in `views/` equal
those that R8 built.

Open items and known weaknesses:

- The engine came out at about 38,800 cells against the plan's 24,000, so the
  engine count nearest 112,000 cells is 2, and the block holds six SRAMs (four
  512x64 and two 512x16) instead of the eight of the plan.
- At five engines the `users` run fails (listed in `signoff/pending`): in its
  slot of four bursts the acquisition seeds a fifth user from a peak that the
  four bursts' payload correlations sum to. Three rules were tried against it
  (verification document, section 6.1).
- False users from payload correlation: a strong burst's payload can still
  reach 5/16 of its metric at a later start, and such a start is seeded when
  it reaches `THRESHOLD` (specification, section 5.2; design review DR-8).
- Design review DR-11 and DR-12 are not fixed: a burst between two samples can
  be counted twice under noise, and two equal bursts two samples apart can
  lose the ghost test.
- Collisions of three or more users of equal power diverge over the passes in
  the reference model (and so in the RTL), because the frequency seed is off
  beyond the loop's pull-in.
- About half of the soft symbols of a clean user saturate at +-127.
- Hold at the fast corner leaves 39 ps, on the write data into a residual
  SRAM.
- The sign-off command does not check density; the block has no metal fill.
- The timing models' clock-to-output delays carry no derate; the integration
  notes give the chip's derates and the remaining differences.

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
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks |
| `make check_floorplan`, `make check_slices` | the project's floorplan and R1 checks |
| `make handoff`, `make views` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC by mode, checked against the layout; copies into `views/` |
| `make equivalence`, `make scan_shift`, `make clock_gates` | equivalence of the routed netlist, the scan shift run, the engine clock-gate runs |
| `make mode_timing`, `make clock_report`, `make model_compare` | slack by mode and corner, clock latency and skew, timing models against sign-off |
| `make extra_rules` | the kit's extra DRC rules on the final GDS (over an hour, outside CI) |

`build/` is not part of the repository; every result rebuilds from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the block, its arithmetic, schedule, clocks, resets and modes
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, power grid, scan
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/integration.rst](doc/integration.rst): what the chip top needs to place two instances
- [doc/verification.rst](doc/verification.rst): test plan and results
- [runs/runs.rst](runs/runs.rst): the runs and their records
