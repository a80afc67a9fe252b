.. ----------------------------------------------------------------------------
.. verification.rst : testbench runs and their results
.. ----------------------------------------------------------------------------

============================
Conger-MPE verification plan
============================

1. Testbench
============

The self-checking testbench ``conger_mpe_tb`` (``tb/conger_mpe_tb.sv``) drives
Conger-MPE at its ports only, with ``ENGINE_COUNT`` at its default of 2, and
compares every output with the expected-response cases that the reference
model writes into ``tests/cases``. It was written from the specification and
the interface document, not from the RTL. It writes no file. It overrides
no parameter unless the define ``CONGER_ENGINE_COUNT`` is set (section 6.1),
and it reaches into no instance unless the define ``CONGER_CLOCK_GATE_CHECK``
is set (section 3.3).

A run is selected by a plusarg and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. A failing run prints its first mismatch with the slot, beat
and lane, the expected and the seen value and the time, and stops 300 ``clk``
cycles later. A watchdog fails every run that outlasts its cycle budget. The
plusargs are listed below.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``basic``
     - the run of section 4
   * - ``+period_ns=P``
     - 7.692
     - ``clk`` period in ns
   * - ``+seed=N``
     - 1
     - seed of the random gaps and ready patterns
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the expected-response cases

1.1 Clocks and resets
---------------------

``hclk`` runs at 10 ns and starts 3.217 ns into the run, so its edges walk
across the ``clk`` period. Every run starts with both resets asserted.
``rst_n`` is asserted and released between clock edges, and ``ahb_hresetn``
0.5 ns after an ``hclk`` edge. Reset pulses have the minimum lengths of the
specification, section 11.3: 16 ``clk`` cycles and 120 ns for ``rst_n`` (123.1
ns at 130 MHz) and eight ``hclk`` cycles for ``ahb_hresetn``, which at 130 and
100 MHz also cover its minimum of 6 ``clk`` cycles.

2. Stimulus
===========

The bench drives the ports with the components below. The source and the
master are each one process, which works through the sends and register
accesses that a run posts, in order.

.. list-table::
   :header-rows: 1

   * - Component
     - Behaviour
   * - Sample source
     - Sends one slot of a case or the whole input stream of a case. After
       each transfer it leaves a gap of N cycles, fixed or random up to N
       (N = 0 offers a sample in every cycle, N = 4 is the workload rate of
       one sample in five cycles). ``smp_tvalid`` and the payload are held
       until ``smp_tready``.
   * - Residual sink
     - ``res_tready`` always high, high in a random 60 or 80% of cycles, or
       held low.
   * - Soft-symbol sink
     - ``sym_tready`` in one of the patterns of section 2.1, chosen for each
       slot.
   * - AHB-Lite master
     - Single and pipelined transfers, NONSEQ, SEQ, BUSY and IDLE, any
       ``ahb_hsize``. It drives at the falling edge of ``hclk``, which is the
       5.0 ns input budget, and samples at the rising edge. It holds the next
       address phase through wait states, cancels it in the second ERROR
       cycle and abandons a transfer when ``ahb_hresetn`` is asserted.
       Between transfers it drives IDLE with ``ahb_hsel`` high and a changing
       address, and outside write data phases ``ahb_hwdata`` carries junk.

2.1 Soft-symbol ready patterns
------------------------------

The FEC contract of the specification, section 9, bounds the deficit W/2
minus the ready cycles over any window of W cycles at 16. The patterns are
counted from the cycle before the first ``sym_tvalid`` of a slot, which is
no later than the cycle in which the first beat enters the FIFO, and
``sym_tready`` is low before it. They are listed below.

.. list-table::
   :header-rows: 1

   * - Pattern
     - ``sym_tready``
     - Largest deficit
   * - always
     - high
     - 0
   * - random
     - high in 70% of cycles, and forced high once the deficit over a window
       that ends in the current cycle reaches 12
     - 12
   * - blocks of 32
     - low for 32 cycles, then high for 32, repeated until ``sym_tlast``
     - 16, the contract's limit
   * - alternate
     - low for 32 cycles, then high in every second cycle
     - 16, the contract's limit
   * - blocks of 40
     - low for 40 cycles, then high for 40, repeated
     - 20, beyond the contract
   * - blocked
     - low for 1,400 cycles, longer than the final pass
     - about 700, far beyond the contract

3. Checks
=========

3.1 Scoreboards
---------------

The bench applies the framing rules of the specification, section 4, to the
samples that the block accepts. It therefore knows which slots the block must
process, in which order, and how many framing errors it must count. Asserting
``rst_n`` restarts framing and drops every expectation in flight. The
scoreboards are the following:

* Residual. Every beat is compared with the case in both lanes, and
  ``res_tlast`` must be set on beat 1023 only. A slot whose residual the run
  expects to be dropped is skipped.
* Soft symbols. Every beat is compared in ``sym_tuser``, every lane of
  ``sym_tdata`` and ``sym_tlast``. Under a pattern beyond the contract the
  delivered beats must be expected beats of the slot in their order, and the
  last must be beat 511 with ``sym_tlast``. Under the blocked pattern they
  must be beats 0 to 16 and 511, as the FIFO's write rule gives.
* Published parameters. The bench reads ``SLOT_COUNT`` every 32 ``hclk``
  cycles. After each increment it reads ``USERS`` and every ``USER``
  register and compares them with the case. ``SLOT_COUNT`` must step by one
  and must not move during the read-out.
* End of run. ``STATUS`` must read 0 once the last expected output is out,
  so a slot that should have been discarded shows up as ``BUSY``.
  ``SLOT_COUNT``, ``FRAME_ERROR_COUNT``, ``SYMBOL_DROP_COUNT``,
  ``RESIDUAL_DROP_COUNT`` and ``IRQ_STATUS`` must equal the bench's counts,
  and ``irq`` must follow ``IRQ_STATUS`` and ``IRQ_ENABLE``.

3.2 Protocol checks
-------------------

The checks below run in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Rule
   * - ``res``, ``sym``
     - TVALID stays high, and TDATA, TUSER and TLAST stay stable, until the
       transfer
   * - ``smp``, ``res``, ``sym``
     - ``smp_tready``, ``res_tvalid`` and ``sym_tvalid`` are low while
       ``rst_n`` is asserted
   * - all outputs
     - no unknown value on ``smp_tready``, ``res_tvalid``, ``sym_tvalid``,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` out of reset, nor in the
       payload of a valid beat (four-state simulation only)
   * - AHB-Lite
     - ERROR takes two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low
       and then both high, and ``ahb_hresp`` is never high otherwise
   * - AHB-Lite
     - IDLE and BUSY transfers get a zero-wait OKAY
   * - AHB-Lite
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``ahb_hresetn``
       is asserted
   * - AHB-Lite
     - no transfer waits 1,000 cycles

3.3 Engine clock gates
----------------------

The specification, section 6, has the clock of an inactive engine gated off
for the pass. No port shows this, so the check looks at the gated clock
itself. With the define ``CONGER_CLOCK_GATE_CHECK`` a monitor is bound into
every instance of the kit's clock gate cell ``sg13g2_slgcp_1`` and counts the
rising edges of ``GCLK`` in the cells of ``gen_engine[k].u_engine.u_clock_gate``.

The four passes of a slot take at least 4 x 1,024 ``clk`` cycles before the
slot is published. For every published slot whose ``USERS`` mask in the case
leaves engine k idle, the gated clock of engine k must therefore not rise
between these two points:

* 4,096 cycles before the end of the ``SLOT_COUNT`` read that saw the slot
  published;
* 128 cycles before the start of the last read that still saw the previous
  count, which leaves room for the seeds of the next slot.

A window shorter than 1,024 cycles, or one that begins before the last edge
of ``rst_n``, is counted and not checked. A run fails if the number of engine
gates found differs from ``ENGINE_COUNT``, or if it publishes slots with an
idle engine and checks none of them. Every run prints the number of slots
checked.

Without the define nothing is bound and the bench stays at the ports, as the
sign-off command requires: its design check reports a ``bind`` in the bench
as a place where the bench reaches inside the design. The sign-off runs
therefore leave the check out and print that it was not made. A flattened
netlist holds no clock gate cell, so with the define it fails, and the check
is meant for the RTL and for netlists that keep the cells.

4. Runs
=======

The bench has twelve runs, as many as the sign-off command takes. The design
review's findings DR-1 to DR-8 and the second reading's cases SR-1 to SR-6
are covered as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 12

   * - Run
     - Case and stimulus
     - Checks
     - Covers
   * - ``basic``
     - ``basic``, 3 slots, a sample in every cycle, random ready on both
       sinks
     - ``ID``, ``CONTROL`` and ``THRESHOLD`` read back, ``THRESHOLD`` written
       through its mask; capture waits for a free sample buffer; all outputs
       and the published sets
     - normal operation
   * - ``collision``
     - ``collision``, 3 slots of four users at different starts, delays,
       phases and frequencies; random gaps up to 4, random ready
     - every lane of every beat, the published sets
     - DR-1, SR-1
   * - ``users``
     - ``users``, slots of 4, 2, 1 and 0 users back to back at the workload
       rate, random ready
     - residual, soft symbols and ``sym_tuser`` of every slot, ``USERS``, no
       beats for the slot without users
     - DR-2
   * - ``acquisition``
     - ``acquisition``: one burst at a half-sample start, two bursts two
       samples apart, two bursts one sample apart, a strong burst ahead of a
       weak one, two bursts with distant UW halves, a full-scale UW, and a
       strong burst at start 78 whose UW side lobes outrank a weak burst at
       start 0, and two slots of close metrics for the peak list's ranking
     - one, two, one, two, two, one, two, two and two users seeded; the
       start addresses of the last three slots (39 and 0, the two bursts of
       the side-lobe slot); the full published sets and all outputs
     - DR-5, SR-2, DR-8
   * - ``workload``
     - ``workload``, 10 slots with 0 to 4 users, one sample in five cycles
       back to back, both sinks always ready
     - all outputs; ``smp_tready`` never low; ``FIGURE slot_cycles``, the
       largest number of cycles from a slot's last sample to its last
       soft-symbol beat, at most 5,120; the activity for power
     - throughput, SR-1
   * - ``fec_stall``
     - ``collision`` slot 0 four times under the patterns blocks of 32,
       alternate, blocks of 40 and blocked; from release 1.3, then two sets
       of three ``workload`` slots with ``sym_tready`` low through two final
       passes and released during the third, and low through all three
       (section 9.1)
     - no drop and ``SYMBOL_DROP_COUNT`` 0 after the first two slots; then
       drops counted in ``SYMBOL_DROP_COUNT``, flagged in ``IRQ_STATUS`` and
       ``sym_tlast`` still delivered; in the two sets, every beat out as the
       write rule and the held place keep it, and ``SYMBOL_DROP_COUNT``
       equal to the beats that never came out
     - DR-3, SR-4
   * - ``residual_stall``
     - ``workload`` slots 0 to 3 at the workload rate, ``res_tready`` low
       until the third slot is published
     - no residual beat while held; the third slot's residual dropped whole,
       ``RESIDUAL_DROP_COUNT`` 1, ``IRQ_STATUS.RESIDUAL_DROP``,
       ``STATUS.RESIDUAL_PENDING``; slots 0, 1 and 3 drain in order
     - SR-5
   * - ``framing``
     - ``framing``: ``smp_tlast`` at position 623, a slot without
       ``smp_tlast`` at 1023 followed by 100 samples, good slots between
     - outputs of the three good slots only, ``FRAME_ERROR_COUNT`` 2,
       ``IRQ_STATUS.FRAME_ERROR``, framing regained
     - SR-3
   * - ``core_reset``
     - ``basic``; ``rst_n`` at its minimum while slot 0 sends its outputs and
       slot 1 is half captured; an access in the first ``hclk`` cycle after
       the release; ``rst_n`` swept over a register write or read in steps of
       0.75 ``clk`` periods; a slot after each
     - outputs low in reset; the cut slot ends in a framing error; the first
       access gets ERROR and is not performed, or OKAY and is performed; an
       access that starts two ``clk`` and three ``hclk`` cycles after the
       release completes normally; after each sweep point every register
       holds its reset value, a read answered with OKAY returns the value
       from before the reset, and the next access completes
     - DR-6, SR-3
   * - ``bus_reset``
     - ``basic``, 3 slots at the workload rate; ``ahb_hresetn`` for eight
       ``hclk`` cycles in mid-traffic and from each ``hclk`` edge of a
       register write or read
     - all outputs still match; a write in the first ``hclk`` cycle after the
       release reads back; a caught write is performed whole or not at all; a
       read in the first cycle after the release returns ``ID``, not stale
       data; no other register changes
     - DR-6, DR-7, SR-6
   * - ``both_resets``
     - ``basic``; both resets from the power-up state at exactly their
       minimum, then together, ``rst_n`` first, ``ahb_hresetn`` first, and
       both over a write and over a read crossing the bridge, in mid-traffic
     - the whole register map at its reset values; after each overlap the
       configuration at its reset values and the next access completes; the
       cut slot ends in a framing error; a normal slot afterwards
     - resets together
   * - ``registers``
     - ``basic``, slot 0 and a short slot
     - reset values, field masks, read-only and unmapped writes ignored,
       unmapped reads 0, sub-word reads, sub-word writes get ERROR and are
       not performed, ERROR with a cancelled transfer behind it, IDLE, BUSY
       and unselected transfers zero-wait, a read right after a write, a
       disabled slot dropped without an error, ``IRQ_STATUS`` set and W1C,
       ``irq`` with ``IRQ_ENABLE``, ``STATUS.PASS`` 1 to 4 with ``BUSY``,
       ``RESIDUAL_PENDING`` and ``SYMBOLS_PENDING``, the counters
     - register map

The cases ``collision_4`` and ``collision_5``, the same collision at
``ENGINE_COUNT`` 4 and 5, which DR-1 also asks for, are loaded by the
``collision`` and ``fec_stall`` runs when the bench is built at those counts
(section 6.1).

4.1 Additions for coverage and mutants
--------------------------------------

The first coverage and mutant runs left four mutants alive, and the runs
were strengthened as the table lists. The rows above describe the runs
before these additions where they differ.

.. list-table::
   :header-rows: 1

   * - Run
     - Addition
     - Reason
   * - ``fec_stall``
     - beyond the contract, the sink models the FIFO write rule of the
       specification, section 9, and requires exactly the beats that the
       rule keeps
     - a stuck free-entry test in the formatter survived
   * - ``acquisition``
     - three more slots: a strong burst at start 44 with a weak one at 46
       (the ghost at 45 must not suppress 46), a burst at 600 units of
       frequency, and the unique word alone at full scale
     - a stuck ghost-neighbour term survived; saturation of the seed
   * - ``registers``
     - the ``gains`` case, with ``THRESHOLD``, ``LOOP_GAIN`` and
       ``AMPLITUDE_GAIN`` written before each slot from ``settings.hex``,
       reaching the delay, frequency and amplitude limits and zero shifts
     - a stuck bit of the frequency shift sum survived
   * - ``core_reset``
     - a write and a read at every offset of the sweep, starting two
       ``hclk`` cycles before the address phase (26 points, 27 OKAY and 25
       ERROR)
     - reset while a write waits for its data phase
   * - ``both_resets``
     - a test-mode phase: with ``test_mode`` high, ``smp_tready`` rises two
       ``clk`` edges sooner after ``rst_n``
     - the reset synchronizer bypass

With these, coverage in run R8 is 100% of lines (1,876) and branches (760),
with exclusions for saturation that no input reaches, each with its bound in
the sign-off configuration. The mutant check of R8 catches 29 of 30 and 20
of 20. The
survivor, the engine's clock-gate enable stuck at 1, changes no output: every
output of an engine is masked by its active bit on the ungated clock, so only
power shows it. The clock gate check of section 3.3 catches it in the runs
built with ``CONGER_CLOCK_GATE_CHECK`` (``make clock_gates``, section 6.4).
The sign-off command builds the bench without the define, so its mutant
check still counts the survivor.

5. Results
==========

The runs were measured on the RTL of this checkout in Verilator, as the
sign-off command builds and runs them, and in the team's four-state
simulator, both with the kit's cell and SRAM models, with four engines
before the engine count was set. At two engines every run passes again in
the sign-off command's bench check. The table gives the wall time of each
run at four engines.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator (s)
     - Four-state (s)
     - Result
   * - ``basic``
     - 0.08
     - 0.49
     - pass
   * - ``collision``
     - 0.11
     - 0.43
     - pass
   * - ``users``
     - 0.13
     - 0.41
     - pass
   * - ``acquisition``
     - 0.09
     - 0.27
     - pass
   * - ``workload``
     - 0.31
     - 0.68
     - pass
   * - ``fec_stall``
     - 0.15
     - 0.47
     - pass
   * - ``residual_stall``
     - 0.15
     - 0.44
     - pass
   * - ``framing``
     - 0.08
     - 0.36
     - pass
   * - ``core_reset``
     - 0.16
     - 0.62
     - pass
   * - ``bus_reset``
     - 0.11
     - 0.34
     - pass
   * - ``both_resets``
     - 0.10
     - 0.47
     - pass
   * - ``registers``
     - 0.06
     - 0.33
     - pass

The twelve runs take about 1.5 s together in Verilator, and the sign-off
command measured 2.1 s, against a limit of 40 s. Building the bench with the
RTL takes about 40 s on eight jobs. The runs report the figures below.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Value
   * - ``workload``
     - ``FIGURE slot_cycles``
     - 4,396 cycles at two engines (limit 5,120)
   * - ``fec_stall``
     - beats dropped under blocks of 32, alternate, blocks of 40, blocked
     - 0, 0, 39, 494
   * - ``fec_stall``
     - cycles with ``sym_tvalid`` high and ``sym_tready`` low, same order
     - 496, 542, 507, 1,399
   * - ``core_reset``
     - write in the first ``hclk`` cycle after ``rst_n``
     - ERROR, not performed
   * - ``core_reset``
     - ``rst_n`` sweep over a register access of 90 ns
     - 21 points, 12 OKAY, 9 ERROR
   * - ``bus_reset``
     - ``ahb_hresetn`` sweep over a 10-edge access
     - 13 points, 9 writes (7 performed, 2 dropped) and 4 reads

5.1 Failures and gaps
---------------------

No run fails on the RTL from the reset state of the simulators, at seeds 1
to 6 and at ``clk`` periods of 5.0, 7.692 and 12.5 ns (measured with four
engines, before the engine count was set to 2).

The runs were also made from a random start state of the design (Verilator
with every flop and memory at a random value, three seeds for each run). The
first attempt failed: the RTL's own assertions ``forward_alignment`` and
``residual_alignment`` of the engine and ``seeds_ready`` of the acquisition
fired at the first ``clk`` edge, because the resets had been low from time 0
and so never fell, and the flops kept their random state until that edge.
The assertions are now disabled while the core is in reset, and the bench
now lowers both resets 0.1 ns after time 0, as a power-on reset does. All 36
runs then passed at two engines, but at other seeds about one start in four
still fails the runs with two users (section 6.2).

The gate-level runs, code coverage and mutants are run by the sign-off
command from this bench and are not reported here.

6. Runs beside the sign-off bench
=================================

Four sets of runs use the simulators directly, outside the sign-off
command. Their logs are kept in ``build/simulation`` and
``build/random_start``. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 24 14 36 26

   * - Command
     - Simulator
     - Runs
     - Passes when
   * - ``make engine_counts``
     - four-state
     - ``collision``, ``fec_stall``, ``users`` and ``workload`` at
       ``ENGINE_COUNT`` 4 and 5
     - every run ends in ``BENCH PASS``
   * - ``scripts/random_start.sh``
     - Verilator
     - the twelve runs, each from three random start states
     - every run ends in ``BENCH PASS`` without a failed assertion
   * - ``make xcheck``
     - four-state
     - ``tests/xcheck_tb.sv`` from X, and with the design in two states from
       a random start
     - no control output is unknown and the run ends in ``BENCH PASS``
   * - ``make clock_gates``, the bench built with
       ``CONGER_CLOCK_GATE_CHECK``
     - four-state
     - ``users`` and ``workload``, the runs with a slot without users
     - every run ends in ``BENCH PASS``

The four-state runs use the kit's Verilog models of the clock gate cell and
of both SRAM masters. In Verilator the kit's model of ``sg13g2_slgcp_1`` gave
wrong soft symbols at four engines on the RTL before the engine's
regeneration output register was added (``collision_4``, slot 0 beat 2 lane
0, expected 0x3a27, seen 0x2229), while the same RTL passed with a latch
model of the cell's Liberty function and in the four-state simulator. The
current RTL passes with either model. The Verilator runs use the latch
model, ``tests/sg13g2_slgcp_1.sv``, to avoid that race between ``clk`` and
the gated clocks. The sign-off command builds its own cell models.

6.1 Other engine counts
-----------------------

Defining ``CONGER_ENGINE_COUNT`` sets the bench's ``ENGINE_COUNT``, passes it
to the design and makes the ``collision`` and ``fec_stall`` runs load
``collision_4`` or ``collision_5``. With the define unset the bench is
unchanged, and the sign-off command's ``lock``, ``design`` and ``bench``
checks pass (16 of 16 bench items). The
``users`` and ``workload`` cases for N engines are written into
``build/simulation/cases_N`` by ``scripts/engine_cases.py`` from the
stimulus of the committed cases. At two engines the script reproduces
``tests/cases/users`` and ``tests/cases/workload`` byte for byte.

The results are given below, in the four-state simulator, with the Verilator
result of the same bench beside them.

.. list-table::
   :header-rows: 1

   * - Engines
     - Run
     - Users seeded per slot
     - ``FIGURE slot_cycles``
     - Four-state
     - Verilator
   * - 4
     - ``collision``
     - 4, 4, 4
     -
     - pass
     - pass
   * - 4
     - ``users``
     - 4, 2, 1, 0
     -
     - pass
     - pass
   * - 4
     - ``workload``
     - 3, 4, 1, 4, 1, 3, 2, 2, 0, 3
     - 4,473
     - pass
     - pass
   * - 4
     - ``fec_stall``
     - 4 in each of four slots
     -
     - pass
     - pass
   * - 5
     - ``collision``
     - 5, 5, 5
     -
     - pass
     - pass
   * - 5
     - ``users``
     - 5, 2, 1, 0
     -
     - **fail**
     - **fail**
   * - 5
     - ``workload``
     - 3, 5, 1, 5, 1, 3, 2, 2, 0, 3
     - 4,510
     - pass
     - pass
   * - 5
     - ``fec_stall``
     - 5 in each of four slots
     -
     - pass
     - pass

The ``users`` run fails at five engines because the case is not what the run
intends. Its first slot carries four bursts, and the model seeds a fifth
user from a correlation peak at sample 56, eight samples after the burst at
48, with a metric of 19,926 against the ``THRESHOLD`` reset value of 16,384
and a frequency estimate of 447 units. The bench stops at its check of the
seeded users:

::

    ERROR 218.217 ns, start: case users does not seed 4, 2, 1 and 0 users, up to the engine count, in its first four slots
    BENCH FAIL

With that check left out, on a copy of the bench in ``build/``, every
residual, soft-symbol and parameter check of the run passes, so the RTL
follows the model here. The ``workload`` case seeds a fifth user in its two
slots of four bursts in the same way, and its run passes because it does not
check the seeded count.

The peak at 56 is not a side lobe of one burst. Without noise its
correlation is the sum of the contributions of all four bursts, of
magnitudes 5,430, 7,062, 3,493 and 3,427, each 0.15 to 0.32 of that burst's
own peak, and most of it comes from their payload symbols. Three rules were
tried against it, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Result
   * - Side-lobe level of each stronger start within one UW length, 5/16 of
       its P (specification, section 5.2, now in the design)
     - the peak stays: the strongest start within 64 samples (6, P 35,974)
       sets a level of 11,241 against 19,926
   * - One level for the slot, a fraction of the strongest P
     - removing the peak takes 0.554 of the strongest P, while real bursts
       that the cases must seed lie at 0.355 (``acquisition``, slot 3) and
       0.478 (``collision_4``, slot 2)
   * - A level from the sum of the stronger starts' P within 64 samples
     - the fraction would have to lie between 0.171 and 0.183, below the
       0.188 of a clean UW side lobe; on random crowded slots it dropped
       about as many real users as false ones

The run therefore stays failing, and is listed as a miss with this cause. A
rule that judges a user after the first pass, by its re-estimated amplitude,
would need a change of the iteration controller and was not tried. The ``fec_stall`` run drops 0, 0,
39 and 494 beats at both counts, as at two engines.

The other eight runs, the random-start runs and the gate-level runs were not
made at four and five engines.

6.2 Random start state
----------------------

``scripts/random_start.sh`` builds the bench in Verilator with
``--x-initial unique --x-assign unique`` on four jobs (about 40 s) and makes
every run of ``design.json`` from three seeds, with
``+verilator+rand+reset+2 +verilator+seed+N``. Every flop, memory and
uninitialized bench variable then starts at a value drawn from the seed. The
seeds are drawn at random unless ``SEEDS`` is set, and each log has a
``.cmd`` file that repeats its run. The results are given below.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Runs
     - Result
   * - 891587, 691688, 752265
     - all twelve
     - 30 pass, 6 fail (seed 891587: ``collision``, ``users``,
       ``acquisition``, ``workload``, ``fec_stall``, ``residual_stall``)
   * - 1 to 10
     - all twelve
     - 120 pass
   * - 1 to 40
     - ``collision``
     - 30 pass, 10 fail (12, 15, 20, 23, 27, 29, 33, 34, 35, 37)

Every failure is an alignment assertion of an engine in the first pass of
slot 0, for example:

::

    [23826000] %Error: engine.sv:511: Assertion failed in conger_mpe_tb.dut.gen_engine[1].u_engine.forward_alignment: engine 1: sample 0 on the forward bus where g[268] is

The failing starts have the second flop of the core reset synchronizer at 0.
``rst_n`` falls at 0.1 ns but ``core_rst_n`` does not fall, so the flops on
``core_rst_n`` are cleared only at a clock edge while it is low. An engine's
sequencer runs on the engine's gated clock, which is off while ``active`` is
0, so its ``pass_cycle`` keeps its start value through the reset (788 at
1 us in seed 12, where a reset gives 0). When the seeds of slot 0 switch the
engine on, the sequencer counts from that value until the token arrives, and
the assertions fire. The four-state simulator shows the same with the design
alone in two states from a random start (``collision`` at seeds 2, 8, 13, 14
and 16 of 1 to 16). There the outputs still match the model, and only the
assertions fail.

In silicon the reset acts on its level and would clear these flops, so the
failure comes from simulating an asynchronous reset by its edge. The
sign-off command's gate-level runs also start from random states and can
meet the same case. Opening the engine's clock gate while the core reset is
asserted (enable ``active | ~rst_n`` in ``engine``), tried on a copy of the
RTL, removes every failure: the twelve runs from seeds 1 to 40 and from the
three seeds above (516 runs) and from the reset state all pass. The RTL of
this checkout does not have that change, so the failure is open.

6.3 Control outputs after reset
-------------------------------

``tests/xcheck_tb.sv`` drives the block at its ports at ``ENGINE_COUNT`` 2
and checks, at every falling edge of ``clk`` and of ``hclk``, that none of
the control outputs below is unknown.

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs
   * - ``clk``
     - ``smp_tready``, ``res_tvalid``, ``res_tlast``, ``sym_tvalid``,
       ``sym_tlast``, ``sym_tuser``, ``scan_out``
   * - ``hclk``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``irq``

The checks start four cycles of each clock after the power-on reset is
released and run to the end. Both resets start high and fall 0.1 ns into the
run, as in the testbench, because a reset that is low from time 0 gives a
two-state start no falling edge. With resets that started unknown, the
engine's ``residual_alignment`` assertion fired at the first ``clk`` edge of
one such start. The run is the following:

1. Both resets at their minimum lengths from the unknown start, then a read
   of ``ID``.
2. Slot 0 of the ``basic`` case at full rate. While it is processed,
   ``ahb_hresetn`` alone for eight ``hclk`` cycles, then reads of ``ID`` and
   ``STATUS`` from the first ``hclk`` cycle after the release. All outputs of
   slot 0.
3. Half of slot 1 with the next sample still offered, then ``rst_n`` alone
   at its minimum and the same reads from the first ``hclk`` cycle after
   the release.
4. Slot 2 from its first sample, and all its outputs.

It also checks that ``smp_tready``, ``res_tvalid`` and ``sym_tvalid`` are
low while ``rst_n`` is asserted, that ``ahb_hreadyout`` is high and
``ahb_hresp`` low while ``ahb_hresetn`` is asserted, and that the run gives
2,048 residual and 1,024 soft-symbol beats with TLAST on the last beat of
each slot. ``res_tready`` is high in a random 70% of cycles and
``sym_tready`` is low in one cycle of four. The results are given below.

.. list-table::
   :header-rows: 1

   * - Design and start
     - Result
     - Checked
   * - RTL, four states from X
     - pass
     - 14,282 ``clk`` and 10,986 ``hclk`` cycles, five reads (one ERROR)
   * - RTL in two states, random starts 1 to 8, 984848, 502571 and 200659
     - pass
     - the same
   * - RTL copy with ``res_tlast`` moved to a register without reset, four
       states from X
     - **fail**
     - ``res_tlast`` unknown from 192.300 ns

The ERROR is the read in the first ``hclk`` cycle after ``rst_n``, which the
specification, section 11.3, allows. The broken copy was made in
``build/simulation/broken`` and run by ``make xcheck`` with its files as
``RTL_FILES``. The four-state run failed and the two-state run passed, since
a register without reset holds a known value in two states. The first line
and the last two lines of the failing run are these:

::

    ERROR: tests/xcheck_tb.sv:138: 192.300 ns, after power-on: res_tlast is unknown
    14282 clk and 10986 hclk cycles checked, 2048 residual and 1024 soft-symbol beats, 4 reads OKAY and 1 ERROR
    BENCH FAIL

The bench was not run at other engine counts, nor on a netlist.

6.4 Side lobes, ranking and clock gates
---------------------------------------

The seventh slot of the ``acquisition`` case holds a burst of amplitude
1,400 and phase 0.5 rad at start 78 and a burst of amplitude 200 at start 0.
Starts run from 0 to 79, so two bursts more than one UW length apart must
lie in 0 to 14 and in 65 to 79. With the later burst the strong one, its
side lobes ahead of it come from the UW's own aperiodic correlation. The
reference model before the side-lobe level of specification section 5.2
kept the starts below, with ``THRESHOLD`` at its reset value of 16,384.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Start
     - P[m]
     - P[m] / P[78]
     - Origin
   * - 78
     - 122,258
     - 1
     - strong burst
   * - 66
     - 20,366
     - 0.167
     - side lobe six UW symbols early, the UW's largest
   * - 46
     - 18,410
     - 0.151
     - side lobe sixteen UW symbols early
   * - 0
     - 18,328
     - 0.150
     - weak burst, 1.12 times ``THRESHOLD``
   * - 64
     - 17,544
     - 0.143
     - side lobe
   * - 76
     - 17,474
     - 0.143
     - side lobe

That model seeded engine 1 from the side lobe at 66. Run as a case of its
own against the RTL of that time, the bench failed at the case's own check,
and ``test_side_lobes_of_a_strong_burst_seed_no_user`` in
``tests/test_model.py`` failed with start addresses 33 and 39 against 0 and
39:

::

    ERROR 218.217 ns, start: case sidelobe seeds 2 users at start addresses 39 and 33, not the bursts' 39 and 0
    BENCH FAIL

With the case check left out, every output of that RTL matched the case, so
the RTL seeded the side lobe as the model did. With the side-lobe level the
side lobes at 66 and 46 are removed, the weak burst keeps the list's last
place, and both the run and the test pass. The sixth slot, a full-scale UW,
now seeds one user instead of the two of before, its side lobe at 52
(24,578) lying below the level of 40,952.

The eighth slot holds bursts at starts 10 and 50 whose metrics (36,976 and
35,282) differ by less than 4,096, with bit 12 of the later one clear. It
and the ninth slot were added for a mutant that the sign-off command's draw
found surviving, bit 12 of the new start's metric inverted in the rank
comparison of the peak list. The draw inverts it in the comparison with the
list's last place alone, which decides the rank only when a new start
outranks every entry and lies within 4,096 of the early start that holds
the last place. The ninth slot holds such a case: bursts at 4, 28, 48 and
70, whose metrics before the last arrives are 33,412 (the early burst in
the last place), 33,436 and 36,606, and 36,948 for the burst at 70. A copy
of the RTL with that bit inverted in the last place's comparison fails the
``acquisition`` run in the ninth slot (``sym_tuser`` 10 for 11 at its first
beat), and the RTL passes.

The clock gate check gave the results below in Verilator, with the latch
model of the cell. The ``users`` and ``workload`` runs gave the same results
in the four-state simulator with the kit's model.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Design
     - Define
     - Result
   * - RTL
     - set
     - the twelve runs pass, with 22 slots checked and no short window
   * - RTL copy with the gate enable of engine 0 tied to 1
     - set
     - ``users`` and ``workload`` fail, the only runs with a slot without
       users; the other ten pass
   * - the same copy
     - not set
     - the twelve runs pass, as in the sign-off command's mutant check
   * - RTL copy with every engine's gate enable tied to 1
     - set
     - ten runs fail; ``collision`` and ``fec_stall``, which have no idle
       engine, pass
   * - RTL copy with ``clock_gate`` written as a latch, without the cell
     - set
     - ``basic`` and ``users`` fail, no clock gate cell found

The first failure of the copy with engine 0's enable tied to 1 is this:

::

    ERROR 191558.217 ns, waiting for the expected outputs: engine 0 holds no user in slot 3, but its gated clock rose 3902 times in clk cycles 20676 to 24578

The check was not run on a netlist.

7. Checks of the routed netlist
===============================

The routed netlist that the layout flow leaves
(``build/flow/results/ihp-sg13g2/conger_mpe/base/6_final.v``) is checked
twice outside the sign-off command: for equivalence with the RTL in
functional mode, and by a shift simulation through every scan chain. Both
read the netlist as the flow leaves it, after scan replacement, stitching,
clock tree, repair and routing. The tool commands are kept in ``tools/``.

7.1 Equivalence with the RTL
----------------------------

``make equivalence`` proves the routed netlist equal to the RTL in two steps,
which together cover every register, output and SRAM pin. Synthesis is run
again with the settings of the ``synth`` target and its intermediate stages
kept, and it must give the netlist that layout started from, byte for byte.
Those stages guide the first step through the multipliers. The steps are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 10 10

   * - Step
     - Reference
     - Netlist
     - Registers
     - Result
     - Time (s)
   * - synthesis
     - RTL, elaborated without optimization
     - synthesized netlist
     - matched by behaviour
     - pass
     - 32
   * - layout
     - synthesized netlist
     - routed netlist
     - paired by name, one to one
     - pass
     - 2

The whole target, including the reference and the new synthesis, took 46 s
on four threads on the layout of run R6. Both steps hold ``scan_en`` and ``test_mode`` at 0, so the
scan multiplexers and the reset bypass of test mode are left to the scan
shift simulation (section 7.2). ``scan_out`` is removed from the reference
and from copies of both netlists, because the RTL ties it low and the layout
stitches the chains to it. ``clk`` and ``hclk`` are both listed as clocks.
They are asynchronous, so glitches on clocks and resets are not looked for,
and the crossings are left to the sign-off command. The six SRAMs are
compared at their pins. Only a proof passes. A check that ends without an
answer fails the target, as does any refused input. Neither step runs on SBY or
EQY, so no SMT solver is involved in the proof of the wide sums of the
combiner.

A single check of the routed netlist against the RTL ended without an
answer at its budget of 1,800 s in both tries. Without the synthesis stages
23 points of the multiplier into
``gen_engine[1].u_engine.u_error_accumulator.timing_product`` stayed open.
With them 94 points of the multiplier into
``gen_engine[0].u_engine.u_error_accumulator.frequency_product`` stayed open,
after the stages had left bits 11 to 2 of ``u_ahb_registers.bridge_address``
undecided. The same job passes on the synthesized netlist in under 30 s, and the
routed netlist equals the synthesized one register by register, so the
check was split in two at the synthesized netlist.

The routed netlist can't be paired with the RTL register by register,
because synthesis drops 160 registers of the RTL on which no output
depends, even with its registers kept. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 64 14 22

   * - Register
     - Bits
     - Dropped bits
   * - ``u_ahb_registers.bridge_address``, ``u_register_bridge.access_address``
     - 2 each
     - 1 to 0
   * - ``u_ahb_registers.bridge_write_data``,
       ``u_register_bridge.access_write_data``
     - 13 each
     - 31 to 19
   * - ``u_sample_buffer_0.read_data``, ``u_sample_buffer_1.read_data``
     - 16 each
     - 63 to 48
   * - ``u_iteration_controller.load_parameters``, ``parameters`` of each
       engine
     - 1 each
     - 68
   * - ``u_iteration_controller.u_parameter_update.product[0]``
     - 4
     - 3 to 0, below the rounding point of the sum
   * - ``coefficients`` of each engine
     - 14 each
     - between 79 and 7
   * - ``lane_address`` of each engine
     - 9 each
     - 8 to 0
   * - ``u_regeneration_filter.sum_i`` and ``sum_q`` of each engine
     - 4 each
     - 3 to 0
   * - ``u_combiner_stage.lane_register`` of engines 0 and 1
     - 9 and 18
     - between 50 and 16
   * - ``u_acquisition.u_peak_filter.older_weighted_re`` and ``_im``
     - 1 each
     - 23

To see that the target fails on a real difference, one ``sg13g2_nand2_1`` of
a copy of the routed netlist of run R6 (instance ``_091509_``) was changed
into ``sg13g2_nor2_1``. The synthesis step passed and the layout step failed
in 2 s with exit 1. It named 12 differing points, among them the data inputs
of ``u_acquisition.u_seed_calculator.u_cordic_angle.step_z[0]``, and the
changed gate as the suspect.

7.2 Scan shift simulation
-------------------------

``make scan_shift`` runs ``tests/scan_shift_tb.sv`` on the routed netlist in
the four-state simulator, with the kit's Verilog models of the cells and
SRAMs and their timing paths and checks turned off. ``test_mode`` and
``scan_en`` are high, and both resets stay released. The bench reads the
number of flops and the clock of every chain from the stitching report
(``scan_chains.rpt`` in the flow's reports), so the netlist is held to the
chains that stitching built. ``clk`` runs at 40 ns (25 MHz) and ``hclk`` at
56 ns, so a chain that shifts on the wrong clock sees a different number of
edges and fails.

All 16 chains shift at once. A chain of L flops is given 2L bits from a
16-bit maximal-length LFSR (x^16 + x^14 + x^13 + x^11 + 1, seeded by chain)
and then L bits of the pattern 0011, on the falling edge of its own clock.
Every bit must appear at its ``scan_out`` exactly L rising edges after it
was driven, and it is read on the falling edge before the next, so 3L bits
are compared on every chain. An unknown value counts as a mismatch. The
results on the routed netlist are given below. The run takes 2 s.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 22 26

   * - Chains
     - Clock
     - Flops each
     - Bits compared each
     - Result
   * - 0 to 13
     - ``clk``
     - 848
     - 2,544
     - pass
   * - 14
     - ``clk``
     - 849
     - 2,547
     - pass
   * - 15
     - ``hclk``
     - 72
     - 216
     - pass

The chain lengths of the report agree with a trace of the netlist from each
``scan_in`` through the scan data pins to its ``scan_out``, which found all
12,793 flops in exactly one chain and no inversion along any chain. The
bench was run on two bad inputs to see it fail, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Input
     - Result
   * - Netlist copy with the scan data pins of
       ``u_acquisition.u_peak_filter.deviation_metric[15]`` (flop 100 of
       chain 3) and ``gen_engine[0].u_engine.coefficients[11]`` (flop 500 of
       chain 9) swapped, which makes chains of 448 and 1,248 flops that end
       at each other's ``scan_out``
     - **fail**: chain 3, 1,241 of 2,544 bits wrong (unknown from the first
       bit), chain 9, 1,041 of 2,544 bits wrong, the others pass
   * - Routed netlist with a report that puts chain 15 on ``clk``
     - **fail**: chain 15, 108 of 216 bits wrong

The simulation checks shift alone. Capture, the reset bypass of test mode
with a reset asserted, and shift timing at 25 MHz are not simulated, and
no test patterns are generated.

8. ECO 1
========

ECO 1 (release 1.1) changes the ghost choice of the acquisition
(specification, section 15). Its RTL, model, bench and case changes are the
patches in ``eco/``, which ``make eco1_tree`` applies to a copy of the
release 1.0 sources in ``build/eco1/tree``. The committed ``rtl/``, ``tb/``,
``model/`` and ``tests/`` stay those of release 1.0.

8.1 Bench and cases
-------------------

The acquisition case gains two directed slots, written by the model of the
patched tree. Both fail on the release 1.0 RTL and pass on the patched RTL.
The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Slot
     - Bursts
     - Release 1.0 (model and RTL)
     - ECO 1 (model and RTL)
   * - 10 (DR-11)
     - one burst at 68 + 7/16, amplitude 900, phase -0.1 rad, noise 40 in
       I and Q (seed 229)
     - start 69 is a ghost, users at 68 and 70 (two users)
     - one user at 69, start address 34, delay 7
   * - 11 (DR-12)
     - equal bursts at 30 and 32, amplitude 400, phases -1.2 and -1.75 rad
       (seed 119)
     - start 30 is a ghost, users at 31 and 29 (both bursts lost)
     - users at 30 and 32, start addresses 15 and 16

The bench checks that slot 10 seeds one user at start address 34 and slot
11 start addresses 15 and 16, besides every output against the case files.
On the release 1.0 RTL the acquisition run fails at slot 10 (``sym_tuser``
of beat 0 expected 01, seen 11), and with the slots swapped at the DR-12
slot. With case files written by the release 1.0 model, every new check
fails at once. The new rule also changes the users of two earlier cases,
whose files the patch writes again: in ``collision`` slot 0 the burst at
41.5 is seeded at 41 instead of 42, and in slot 2 the burst at 25.5, which
release 1.0 removed as a ghost, takes the second engine. In ``workload``
slot 6 two bursts 1.54 samples apart give one user instead of two (DR-17
in the design review).

The model's unit tests gain one test for each finding, which fails on the
release 1.0 model and passes on the patched one
(``test_burst_between_two_samples_seeds_one_engine``,
``test_equal_bursts_two_samples_apart_keep_both_peaks``). The trials of
specification section 15.4 measure the rule over 2,320 slots.

8.2 Results on the patched tree
-------------------------------

The sign-off command's run of the ECO configuration in R12 passed the bench
(16 of 16 items), coverage (100% of lines and branches), mutants (29 of 30
and 20 of 20, the survivor the engine clock-gate enable stuck at 1 as in
release 1.0, which ``make clock_gates`` catches) and gate simulation of the
resynthesized and the routed netlist (24 of 24). The model's tests pass in
the patched tree (36). Beside the sign-off bench, on the patched tree, the
four-state run passes from X and from a random start, the 36 random-start
runs pass, and the clock-gate runs ``users`` and ``workload`` pass. The
workload slot takes 4,399 cycles, as in release 1.0.

8.3 Checks of the ECO's routed netlist
--------------------------------------

``make eco1_layout_checks`` runs the checks of section 7 on the ECO's
layout. Equivalence is proved in two steps against the patched RTL: the
RTL against the resynthesized netlist (31 s) and that netlist against the
routed ECO netlist, register by register (2 s). The sign-off command's own
equivalence check of the routed netlist against the resynthesized one
passed too. Of the endpoints that the ECO's cone script left in place, 297
rest on simulation there and are proved by these checks. The scan shift
simulation passes through all 16 chains, which hold 12,916 flops after the
29 new flops were stitched in and the 5 removed ones bypassed.

9. ECO 2
========

ECO 2 (release 1.2) changes no logic, so its bench, cases, coverage and
mutants are those of ECO 1, and its sign-off configuration names ECO 1's
design and resynthesized netlist. ``make eco2_layout_checks`` runs the
checks of section 7 on ECO 2's layout: equivalence in two steps against
ECO 1's patched RTL (the RTL against the resynthesized netlist, 29 s, and
that netlist against the routed ECO 2 netlist, 2 s), the scan shift of all
16 chains, whose 12,916 flops ECO 2 leaves in place, the floorplan and R1
checks and the TopMetal2 check. ``make eco2_checks`` adds the four-state
and random-start runs, the clock-gate runs, the timing by mode on
sign-off's extraction, the clock report, the attachment report of ECO 1's
flops and the comparison of the port arcs with release 1.0's.

``scripts/arc_compare.py`` takes every timing arc of two releases' models
at both corners and fails on a change over 20 ps at any point of a table,
interpolating where the two tables' indices differ. It fails on the views
of release 1.1 against 1.0 (102 tables over) and passes on 1.0 against
itself. On release 1.2 it fails on ``res_tdata[4]`` alone (+39.9 ps), a miss listed
for release 1.2 at the commit of release 3.0 (run record R28).

9.1 Release 1.3
---------------

Release 1.3 is ECO 1's patched tree with the patches of
``designs/conger_mpe_1_3/``, which ``make rel13_tree`` applies in
``build/conger_mpe_1_3/tree``. The first gives the formatter its held place
for beat 511 (specification, section 9), and the second extends the
``fec_stall`` run. The derivative's release 2.1 and both version 3 levels
take their RTL and bench from this tree, so the run is the same at every
level (in version 3's bench both ``fec_stall`` and ``stalls`` call it).

After the four slots of release 1.0's run, the bench feeds slots 1 to 3 and
then 4 to 6 of the ``workload`` case at the workload rate, the middle slot
of each set with another user mask than the other two. In the first set
``sym_tready`` is low from before slot 1's final pass and rises in the
cycle in which slot 3's beat 363 reaches the FIFO. In the second it stays
low until 256 cycles after slot 6's final pass. The bench records every
beat that comes out, computes the beats that the write rule and the held
place keep cycle by cycle, and compares slot, beat, ``sym_tlast``,
``sym_tuser`` and data of each. ``SYMBOL_DROP_COUNT`` must equal the beats
fed minus the beats out, and ``IRQ_STATUS.SYMBOL_DROP`` must be set.

.. list-table::
   :header-rows: 1

   * - Set
     - Beats out
     - Dropped
   * - ``sym_tready`` released during the third final pass
     - 167: slot 1's beats 0 to 16 and 511, slot 2's beat 511, slot 3's
       beats 364 to 511
     - 1,369
   * - ``sym_tready`` low through the three final passes
     - 19: slot 4's 18 and slot 5's beat 511
     - 1,517

With the formatter of release 1.2 the run fails on all four levels: slot
2's beat 511 never comes out (``expected slot 2 beat 511, seen slot 3 beat
364``), and ``SYMBOL_DROP_COUNT`` reads one less than the beats lost. The
second set alone fails the same way on slot 5's beat 511. Release 1.0's
bench passes with either formatter.

The run releases ``sym_tready`` in a cycle in which a beat reaches the
FIFO. The case in which the held beat enters the FIFO in the cycle in which
a beat of the next slot is ready, so that this beat is formed one cycle
later, is not checked by the bench.

10. Derivative conger_mpe3
==========================

The derivative runs the bench of release 1.2 (ECO 1's patched bench) with
``CONGER_ENGINE_COUNT`` = 3 and ``CONGER_TOP`` = ``conger_mpe3``, so the
bench instantiates the derivative's top with no parameter override. A patch
in ``designs/conger_mpe3/``, applied by ``make mpe3_tree`` to a copy of the
bench, makes the acquisition run count the users of the engine count in
use (run record R16) and names the slot that differs. At three engines it
expects the real bursts that the acquisition must seed, up to the engine
count, which the table gives. Every run reads the cases of
``tests/cases/conger_mpe3/``, written by ECO 1's model at three engines
(``make mpe3_cases``) and compared with a fresh generation by ``make
mpe3_cases_check`` and in the model tests. ``collision_3`` is the stream of
the two-engine ``collision`` case, which seeds three users in every slot
with each lane on both sample phases at different starts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Slots of ``acquisition``
     - Users expected at two engines
     - Users expected at three engines
   * - 0 to 3, 5 to 7, 9, 10
     - 1, 2, 1, 2, 1, 2, 2, 1, 2
     - the same
   * - 4, bursts at 20 and 55
     - 2
     - 2
   * - 8, four bursts
     - 2
     - 3

Slot 2 holds bursts at 50 and 51 and expects one user at every engine
count, because bursts whose strongest starts are adjacent are seeded as one
(specification, section 15.3). At three engines the case seeds a third user
in slot 4, at start 50, where no burst lies (P 18,614 against
``THRESHOLD`` 16,384, design review DR-26). The acquisition run therefore
fails on the count of that slot, and the miss is listed in
``signoff/pending``:

::

    ERROR 218.217 ns, start: case acquisition seeds 3 users in slot 4, not 2
    BENCH FAIL

The bench stops shortly after its first error, so the run compares no
output. On a copy of the bench that expects three users in
slot 4, the run compares all eleven residual and soft-symbol slots and
passes, so the RTL follows the model, the false user included.

10.1 Results
------------

The sign-off runs R17 and R18 gave the results below, on the RTL, the
synthesized netlist and the routed netlist. They were made with the
earlier patch, which expected three users in slot 4 of ``acquisition`` and
so accepted the false user of DR-26.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Bench
     - 16 of 16 runs pass; ``FIGURE slot_cycles`` 4,436 from the workload
       run, as the specification, section 16.2, derives
   * - Gate simulation
     - 24 of 24, every run on both netlists from three random starts and
       from all ones
   * - Coverage
     - 100% of lines and branches, nothing left uncovered
   * - Mutants
     - 26 of 30 over all modules and 16 of 20 in control logic. The
       survivors over all modules are two in the peak list (a stuck bit of
       a rank sum and of a payload bit in the rotation), and two lost resets
       of registers that are written before they are read (a product of the
       regeneration and the UW correlator's result)
   * - Own checks (``make mpe3_checks``)
     - floorplan, R1 (1,916 registers, 0.00 um), TopMetal2, equivalence in
       two steps (63 s and 3 s), scan shift of 16 chains (15 of 1,114 and
       one of 72 flops), four-state from X and from a random start, random
       start (36 of 36), the clock gates of three engines (3 and 5 slots
       with an idle engine), timing by mode on sign-off's extraction and
       the clock report

Correction of 2026-12-25: with the correction of the derivative's
acquisition counts, which expects two users in slot 4, ``signoff run
signoff/conger_mpe3.toml --only design,bench`` passes 15 of 16 bench items,
the acquisition run failing as above. With the miss listed the verdict is
SIGNOFF PARTIAL, and a whole run can give SIGNOFF OPEN at best. Gate
simulation fails in the same run on both netlists, and coverage and
mutants, which need every run to pass, cannot measure, so their items are
listed with the same cause. The figures of the table stay as R17 and R18
printed them. Only the design and bench checks were run again.

The registers run gained the ``unit_amplitude`` slot for the derivative: a
mutant in the parameter update (a stuck bit in the shift taken from an
amplitude of magnitude 1) survived at three engines, since no case reached
an amplitude of 1. The slot is the weak burst of the last ``gains`` slot
with ``AMPLITUDE_GAIN`` 22, and it runs in the bench of both blocks.

10.2 Colliding users
--------------------

``scripts/collision_study.py`` runs ECO 1's model on 500 seeded slots of
three bursts for each power spread, at two and three engines, and prints
the table of the specification, section 16.3, identically on every run.
It judges the model alone, which the bench holds bit-exact to the RTL. It
found that no burst of a three-burst slot converges, that a single burst
converges in 268 of 500 slots, and that the third engine takes false users
(design review DR-27 to DR-29). The bench does not judge convergence, since
it compares the block with the model, so these findings stay open beside
the false user of the acquisition case at three engines (DR-26).

11. Version 3 of the function
=============================

The testbench, cases and model tests of version 3 come with its change set
(``designs/v3/0003-bench-and-cases.patch``, with the gains slots of
``0006-bench-mutants.patch``), and the cases are written by
version 3's model into ``tests/cases/conger_mpe_v3`` (two engines) and
``tests/cases/conger_mpe3_v3`` (three engines). The bench serves every
engine count from 2 to 5 itself, so the three-engine level needs no patch
of its own. It has twelve runs: those of release 1.2, with the two stall
runs joined into ``stalls``, and ``convergence``.

11.1 Runs and checks
--------------------

The table lists what version 3 adds to the runs of section 2.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``registers``
     - reset values of ``LOOP_GAIN`` (0x00000004), ``AMPLITUDE_GAIN``
       (0x0000004D), ``QUALITY`` (0x003F0204) and ``SEED`` (0), their field
       masks, writes and read-back, after every reset sweep
   * - every run with settings
     - five settings words a slot (``THRESHOLD``, ``LOOP_GAIN``,
       ``AMPLITUDE_GAIN``, ``QUALITY``, ``SEED``), written and read back;
       ``gains`` adds a slot with ``FREQUENCY_LIMIT`` 12, one with
       ``DROP_LEVEL`` 64 (an SINR of 4) whose real burst 10 dB down passes
       the drop test at 15.3 dB, one whose levels of 255 drop both users,
       one with ``FREQUENCY_LIMIT`` 255, whose seeds take the frequencies
       that the seed CORDIC measures (-28 and -103 units), and one with
       ``CLEAN_LEVEL`` 255 whose weaker user meets a block pair of D_b at
       the boundary of its fold test (z.I + z.Q = 16,384)
   * - ``acquisition``, ``users``, ``collision``
     - the seeded users (non-zero metric) and the published users against
       the real bursts of each slot, up to the engine count; a mismatch is
       logged and the run fails at its end, after every output is compared
   * - after a dropped user
     - ``USERS`` and the engine's ``USER`` registers: inactive, seed metric
       kept, other fields 0
   * - ``convergence``
     - 36 slots drawn as ``scripts/convergence_study.py`` draws them (12
       single bursts, 12 slots of two at 6 dB and 12 at 10 dB); from the
       beats on ``sym_tdata`` the bench counts the bursts whose lane holds
       at most 4 payload errors of 440 against ``payload.hex``, checks the
       count of each slot against the model's (``bursts.hex``) and prints
       ``FIGURE converged_bursts``, ``burst_count`` and the single and pair
       counts, on which the configurations hold their goals

11.2 Results
------------

The bench matches the model on every beat, residual and published set in
every run at two and three engines (run R24). Since the drop test moved to
the last update (design review DR-34, specification section 17.5), every
run passes at two engines. At three engines the acquisition run fails on
the seed count of slot 4, where the acquisition seeds a false third user
at start 50 (DR-26); the drop test takes it off, so the slot publishes its
two real bursts. The table gives the runs of sign-off's bench of run R24.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passed
     - Failing runs and first error
   * - ``conger_mpe_v3``
     - 12 of 12
     - none
   * - ``conger_mpe3_v3``
     - 11 of 12
     - ``acquisition``: slot 4 seeds 3 users where two bursts lie (DR-26)

Before the fix (run R23) the acquisition run failed at two engines, where
the burst at 55 was dropped after pass 2, and the collision and users runs
failed at three engines on users dropped in the same way.

The workload run measures 4,681 cycles at two engines and 4,865 at three,
and 5,049 and 5,176 at four and five engines, so five engines exceed the
slot. The convergence run counts 31 of 60 bursts at both engine counts:
12 of 12 single bursts and 19 of 48 in two-burst slots (4 of 24 at 6 dB and
15 of 24 at 10 dB). Gate simulation passes every run on both netlists of
``conger_mpe_v3`` and repeats the acquisition failure on those of
``conger_mpe3_v3``.

Coverage and mutants of ``conger_mpe_v3`` are measured since every run
passes. Coverage passes. The mutants first caught 24 of the 30 drawn over
all modules (80%, against 26). Two survivors were answered by the gains
slots of ``0006-bench-mutants.patch``: the CORDIC of the seed calculator
with its subtracting carry stuck (slot 6, ``FREQUENCY_LIMIT`` 255) and bit
14 of the D_b fold sum of engine 1 stuck at 0 (slot 7). The bench then
catches 26 of 30, and 20 of 20 in control logic. Four survivors reach no
output, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why no output shows it
   * - bit 47 of engine 1's term read port inverted
     - the bit is a sign copy that the mux places at bit 21 of a high
       word, and the parameter update reads bits 15:0 of each high word
   * - ``real_held`` of engine 1's fourth-power square never reset, and
       ``cosine_negative`` of engine 1's derotation oscillator never reset
     - the engine's datapath clock runs during reset, so both registers
       load 0 from reset values before they are read; without that edge
       they would multiply or sign a value that is 0
   * - engine 0's clock-gate enable stuck at 1
     - every output of an engine is masked by its active flag on the free
       clock, so the stuck gate costs only power; the clock-gate runs
       (``make v3_clock_gates``) check the gated clock inside the block

A copy of the bench that hashed every output on every ``clk`` and
``hclk`` edge gave the unmutated hash for these four in all twelve runs,
which supports the table but is no proof. Coverage and mutants of
``conger_mpe3_v3`` need every run to pass and are not measured, since its
acquisition run fails.

The model tests of the tree (``tests/test_model.py`` of the change set)
pass except the check that every case seeds and publishes its real bursts,
which passes at two engines and fails at 3 to 5, where the acquisition
seeds false users (DR-26) and two slots of ``collision_4`` and
``collision_5`` publish fewer users than bursts (CI step
``model_v3_real_bursts``, listed). A model test checks that the parameter
word holds cancel and W (DR-38), and fails on a word that shifts W by one
bit.

12. Make targets and CI
=======================

The project needs the machine's tools: the ``signoff`` sign-off command,
the synthesis, layout, simulation and equivalence tools named in the tools
folder's README, OpenROAD-flow-scripts (``$FLOW_HOME``), the IHP SG13G2 kit
(``$PDK_ROOT``), OpenROAD, Verilator, KLayout and Python 3 with pytest.
``build/`` is not part of the repository; every result rebuilds from the
committed files.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - What it does
   * - ``make ci``
     - the checks of every landing (the test command; ``.ci/run`` calls it)
   * - ``make final``
     - synthesis, floorplan, slice placement, placement, clock tree,
       routing, GDS
   * - ``make signoff``
     - every level from a clean checkout: ``conger_mpe`` 1.3,
       ``conger_mpe3`` 2.1, ``conger_mpe_v3`` and ``conger_mpe3_v3``, each
       with the sign-off command and the project's own checks; a listed miss
       is reported as such. Releases 1.0 to 1.2 and 2.0, with ECO 1 and ECO
       2, are built and signed off by ``make signoff`` at the commit of
       release 3.0
   * - ``make rel13_TARGET``
     - any target for release 1.3 (for example ``rel13_final``,
       ``rel13_handoff``, ``rel13_views``, ``rel13_checks``,
       ``rel13_lef_pins``); ``make rel13_tree`` applies the patches of
       ``designs/conger_mpe_1_3/`` to ECO 1's tree
   * - ``make v3_TARGET``, ``make v3mpe3_TARGET``
     - any target for ``conger_mpe_v3`` or ``conger_mpe3_v3`` (for example
       ``v3_final``, ``v3_handoff``, ``v3_checks``, ``v3_lef_pins``);
       ``make v3_tree`` applies the change set of ``designs/v3/``
   * - ``make convergence_study``, ``make convergence_diagnosis``, ``make
       convergence_seeding``
     - burst convergence of release 1.2's and version 3's models (R21,
       R24); the stages of the diagnosis (R20); where the one acquisition
       leaves the weakest burst (R25)
   * - ``make mpe3_TARGET``
     - any target below for the derivative, in ``build/conger_mpe3`` (for
       example ``mpe3_final``, ``mpe3_handoff``, ``mpe3_views``,
       ``mpe3_check_floorplan``)
   * - ``make mpe3_checks``, ``make mpe3_cases``, ``make mpe3_region_area``
     - the derivative's own checks; its cases at three engines; the cell
       area by region behind its outline
   * - ``make eco1``, ``make eco1_checks``
     - ECO 1: patched tree, synthesis, cone plan, layout stage and figures;
       the own checks on its layout
   * - ``make eco1_handoff``, ``make eco1_views``
     - the views of release 1.1, copied into ``views/eco1/``
   * - ``make eco2``, ``make eco2_checks``
     - ECO 2: layout stage on ECO 1's database and figures; the own checks
       on its layout, with the arc comparison
   * - ``make eco2_handoff``, ``make eco2_views``
     - the views of release 1.2, copied into ``views/eco2/``
   * - ``make arc_compare``, ``make eco2_attachment``
     - every port arc of 1.2's models against 1.0's; the tree nets of ECO
       1's flops in 1.1 and 1.2
   * - ``make floorplan_picture``
     - the floorplan picture (``PICTURE_DEF`` selects the layout)
   * - ``make check_floorplan``, ``make check_slices``
     - the project's floorplan and R1 checks
   * - ``make handoff``, ``make views``
     - GDS, LEF, Liberty at both corners, netlist, SPEF and SDC by mode,
       checked against the layout; copies into ``views/``
   * - ``make equivalence``, ``make scan_shift``, ``make clock_gates``
     - equivalence of the routed netlist, the scan shift run, the engine
       clock-gate runs
   * - ``make mode_timing``, ``make clock_report``, ``make model_compare``
     - slack by mode and corner, clock latency and skew, timing models
       against sign-off
   * - ``make extra_rules``, ``make rel13_extra_rules``, ``make
       mpe3_extra_rules``, ``make v3_extra_rules``, ``make
       v3mpe3_extra_rules``
     - the kit's extra DRC rules on the final GDS of 1.0, 1.3, the
       derivative or a version 3 level (about two to three hours and 20 GB,
       outside CI)


CI runs the bench, mutants and coverage of every tree (release 1.0,
release 1.3, the derivative and both version 3 levels) and the model tests
of each. It builds five flows side by side through detailed routing:
release 1.0's, whose inputs are locked and whose placed and final DEFs
must equal the checksums recorded in ``runs/release_1_0_defs.sha256``,
with its floorplan and R1 checks and early sign-off, and those of release
1.3, the derivative and both version 3 levels, each with its floorplan, R1
and pin checks, early sign-off and equivalence. The layout checks of
sign-off, scan shift, clock gates, TopMetal2 check, hand-off and views run
in ``make signoff`` only, which keeps CI near 15 minutes. The flows keep
only what their next stage reads (``FLOW_LEAN=1``), and each chain removes
its results when its last step is done. CI prints the free space of
``build/`` at the start and its least value at the end.
