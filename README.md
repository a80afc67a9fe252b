# Conger-MPE

Conger-MPE is the iterative multi-packet estimator of a satellite random-access
gateway demodulator. It takes slots of 1,024 complex samples (QPSK at two
samples per symbol, 12-bit I/Q, 26 MS/s) from the channelizer, finds colliding
bursts by their unique word on both sample phases, and refines each user's
delay, frequency, complex amplitude and soft symbols over four passes of
parallel interference cancellation. Soft symbols go to the FEC decoder and the
final residual goes back to the channelizer. The block is a flat hard macro in
IHP SG13G2 at 130 MHz with two estimator engines (`ENGINE_COUNT` = 2, set from
the trial synthesis), about 100,000 cells and six SRAMs.

![Routed layout: west logic, memory column, two engine slices, formatter](doc/layout.png)

## Targets and measured results

The figures below come from the full sign-off run R6 on commit `264420c`
unless another run is named (records in `runs/`).

| Item | Target | Measured | Run | Status |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), every mode | >= 0 ns | +0.392 ns (func) | R6 | closed |
| Hold, fast corner, every mode | >= 0 ns | +0.077 ns | R6 | closed |
| Core clock `clk` | 130 MHz, 230 / 50 ps | 7.692 ns, as specified | R6 (sdc) | closed |
| Fabric clock `hclk` | 100 MHz asynchronous, 300 / 50 ps | as specified, crossings bounded | R6 (sdc, crossings) | closed |
| Modes | func, shift (25 MHz), capture | all three timed at both corners | R6 (slack) | closed |
| West I/O, east output, AHB-Lite | 3.1, 3.5, 5.0 ns | as specified from the mean clock arrival | R6 (sdc) | closed |
| Throughput | one slot per 5,120 cycles | 4,399 cycles, last sample to last beat | R6 (bench) | closed |
| Latency, sample read to soft-symbol write | 96 cycles | 27 cycles at two engines | R4 | closed |
| Utilization outside the memory column | 62% starting figure | 62.5% west, 63.5 / 64.4% slices, 61.9% formatter | R4 (floorplan check) | closed |
| Outline | 4:1, fixed at RTL freeze | 3,781.92 x 960.12 um (3.94:1), 3.631 mm2 | R4 | frozen |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | routed on Metal2 to Metal5, no TopMetal2 shape | R6 (routing), TopMetal2 check | closed |
| Static IR drop | 3% per rail | 0.14%, fed at the chip's TopMetal2 crossings | R6 (ir) | closed |
| R1 slice placement | every scripted register within 10 um | 1,260 registers, 0.00 um | R4 (slice check) | closed |
| DRC and LVS | clean, no waiver | clean (the kit's extra rules not run) | R6 | open: extra rules |
| Size | about 112,000 cells, eight SRAMs | 100,370 cells, six SRAMs | R1, R6 | deviation, see below |
| Coverage | 90% lines and branches | passed | R6 | closed |
| Mutants | 26 of 30 and 14 of 20 | passed, one survivor (clock-gate enable, seen only in power) | R6 | closed |

Run R6 gave SIGNOFF PASS. The project's own checks (floorplan, slices,
TopMetal2, equivalence, scan shift, four-state, random start) are run by
`make signoff` after the sign-off command; see "Status" for what is open.

## Status

RTL freeze: the RTL of commit `2da684f` is frozen, with the outline above
(die 3,781.92 x 960.12 um, core from 10.08, 11.34 um). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Open items and known weaknesses:

- The engine came out at about 38,800 cells against the plan's 24,000, so the
  engine count nearest 112,000 cells is 2, and the block holds six SRAMs (four
  512x64 and two 512x16) instead of the eight of the plan.
- The kit's extra DRC rules were left out of the sign-off runs (`[decks]
  extra_rules = false`), because at this size they run on one core for over an
  hour. A release run must add them.
- Collisions of three or more users of equal power diverge over the passes in
  the reference model (and so in the RTL): the frequency seed from the unique
  word's two halves is off by about 75 units in collisions, beyond the
  decision-directed loop's pull-in of about 17 units. Two-user collisions
  converge in about two of three cases.
- At five engines the `users` run fails: the model seeds a false fifth user from
  a unique-word side peak above the fixed threshold. The RTL matches the model.
- About half of the soft symbols of a clean user saturate at +-127.
- `make handoff` (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), `make clock_report` and doc/integration.rst were added after the last CI dry run and are not yet exercised by CI. The flow's own SPEF uses 2 ohm per via cut against the LEF's 20 ohm, so its post-route timing is slightly optimistic; sign-off extracts its own. The equivalence proof of the routed netlist against the RTL is undecided within its budget (listed in `signoff/pending`).
- One mutant survives: the engine's clock-gate enable stuck at 1, which changes power and no output.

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

`build/` is not part of the repository; every result rebuilds from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the block, its arithmetic, schedule, clocks, resets and modes
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, power grid, scan
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/verification.rst](doc/verification.rst): test plan and results
- [runs/runs.rst](runs/runs.rst): the runs and their records
