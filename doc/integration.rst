.. ----------------------------------------------------------------------------
.. integration.rst : Conger-MPE integration at the chip top
.. ----------------------------------------------------------------------------

==============================
Conger-MPE integration notes
==============================

1. Design
=========

Conger-MPE is delivered as one flat hard macro in IHP SG13G2, named
``conger_mpe`` in every view. The demodulator chip carries two instances, one
for each 13 Msym/s carrier. Each instance takes samples from the channelizer
on its west edge, returns the residual on the same edge and sends soft symbols
to the FEC decoder on its east edge. Its register slave, clocks, core reset
and scan ports sit on the north edge. The block uses Metal1 to TopMetal1 and
leaves TopMetal2 to the chip.

The figures below come from run R8, a clean checkout of commit f9bcaea taken
through ``make signoff`` to SIGNOFF PASS. They were read from its routed
layout of the final flow stage, its views of section 9 and its sign-off
reports.

2. Outline and pins
===================

The outline is 3,781.92 um by 960.12 um (3.631 mm2). Every signal pin is a
rectangle of 0.20 um by 0.72 um that touches the outline. The groups below
give the edge of each pin and its span along that edge, measured from the
south-west corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 42

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``smp_*`` (samples in)
     - 27
     - west
     - Metal3
     - y = 710.22 to 769.86
   * - ``res_*`` (residual out)
     - 35
     - west
     - Metal3
     - y = 107.10 to 346.50
   * - ``sym_*`` (soft symbols out)
     - 37
     - east
     - Metal3
     - y = 607.74 to 908.46
   * - ``ahb_*`` (AHB-Lite slave)
     - 87
     - north
     - Metal2
     - x = 2.40 to 980.64
   * - ``irq``, ``hclk``
     - 2
     - north
     - Metal2
     - x = 405.60 and 427.68
   * - ``scan_en``
     - 1
     - north
     - Metal2
     - x = 1,757.28
   * - ``clk``
     - 1
     - north
     - Metal2
     - x = 1,891.20, the middle of the edge
   * - ``rst_n``, ``test_mode``
     - 2
     - north
     - Metal2
     - x = 1,905.12 and 1,909.92
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - Metal2
     - x = 12.96 to 3,745.44, each beside its chain

Pin positions are the centres of the pin shapes. The south edge has no pins.
The floorplan document, section 6, gives the rules that place them.

3. Power
========

The supply pins ``VDD`` and ``VSS`` are north-south straps on TopMetal1, which
run over the full core height. ``VDD`` straps span y = 11.12 um to 949.00 um,
and ``VSS`` straps the same or up to 0.41 um more at either end (10.71 um to
949.41 um). The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 18 44

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Strap centres (um)
   * - ``VDD``
     - 50
     - 2.20
     - 75.60
     - x = 61.48 + 75.60 k, k = 0 to 49
   * - ``VSS``
     - 50
     - 2.20
     - 75.60
     - x = 23.68 + 75.60 k, k = 0 to 49

A ``VDD`` strap and the next ``VSS`` strap are 37.80 um apart. The chip is
assumed to cross them with east-west TopMetal2 straps, each net every 100 um,
``VDD`` from y = 50 um and ``VSS`` from y = 100 um above the south edge of the
block. Each TopMetal1 strap then meets nine straps of its own net, which gives
450 feed points a net through TopVia2. Nothing of the block is drawn on
TopMetal2 (``make check_topmetal2``), so the kit's TM2.bR rule (5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for over
50 um) binds only the chip's own straps and rings.

Sign-off estimates 104.6 mW for one instance on the workload run at the
typical corner (1.20 V, 25 C), of which 21.9 mW is drawn by the clock trees
and 8.0 mW by the six SRAMs. Leakage is 0.02 mW.

4. IR-drop budget
=================

The static drops of the chip grid and of the block add, so the limit is shared
between the two levels. The block is signed off from ideal supplies at the 450
feed points of each net of section 3, against a limit of 3% of the supply. The
table gives the shares.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Measured at
     - Drop
   * - Block (sign-off)
     - feed points to the cells
     - 0.09% on ``VSS`` (1.08 mV), 0.07% on ``VDD`` (0.80 mV), limit 3%
   * - Chip
     - pads or bumps to the feed points
     - the chip's own limit less the block's 0.09%

A chip that holds the drop at the cells to 3% can therefore spend up to 2.91%
on its own grid, measured at the feed points. The drop is static, from each
cell's average power on the workload run at the typical corner. The block's
figure holds only for feed points at the positions of section 3. Another grid
must be given to the block's sign-off as its new feed points and measured
again.

5. Clocks
=========

``clk`` (130 MHz) enters at the middle of the north edge and drives a balanced
tree over 12,820 flops and six SRAMs. ``hclk`` (100 MHz, asynchronous to
``clk``) enters above the west logic and drives a tree of two levels over the
72 flops of the AHB-Lite slave. The port budgets of section 7 count from the
mean arrival at the flops. The chip's tree should therefore reach the block's
clock pin earlier than the chip registers that face the block, by that mean
arrival.

The insertion delay below is the mean of the early and late arrival of the
rising edge at each clock pin, from the clock pin of the block, in the
functional mode. It comes from ``make clock_report`` on the routed database
with the hand-off parasitics of each corner (section 9). Regions are those of
the floorplan document, section 3, by the location of each flop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Sinks
     - Pins
     - Slow min / mean / max (ns)
     - Slow skew (ns)
     - Fast min / mean / max (ns)
     - Fast skew (ns)
   * - ``clk``, west logic
     - 5,438
     - 1.523 / 1.579 / 1.761
     - 0.238
     - 0.655 / 0.684 / 0.754
     - 0.099
   * - ``clk``, memory column channels
     - 289
     - 1.532 / 1.693 / 1.795
     - 0.263
     - 0.660 / 0.718 / 0.757
     - 0.097
   * - ``clk``, engine slice 0
     - 3,158
     - 1.572 / 1.622 / 1.792
     - 0.220
     - 0.663 / 0.698 / 0.775
     - 0.112
   * - ``clk``, engine slice 1
     - 3,207
     - 1.550 / 1.603 / 1.772
     - 0.222
     - 0.658 / 0.687 / 0.766
     - 0.108
   * - ``clk``, output formatter
     - 728
     - 1.545 / 1.591 / 1.625
     - 0.080
     - 0.660 / 0.681 / 0.700
     - 0.039
   * - ``clk``, all flops
     - 12,820
     - 1.523 / 1.599 / 1.795
     - 0.272
     - 0.655 / 0.688 / 0.775
     - 0.120
   * - ``clk``, SRAM clock pins
     - 6
     - 1.369 / 1.426 / 1.566
     - 0.197
     - 0.587 / 0.613 / 0.662
     - 0.075
   * - ``hclk``, all flops
     - 72
     - 0.297 / 0.319 / 0.339
     - 0.042
     - 0.125 / 0.133 / 0.142
     - 0.017

Five SRAM clock pins lead the mean flop arrival by 0.17 to 0.23 ns at the slow
corner, and the flops that capture read data take their clock one buffer
later, as the floorplan document, section 10, explains. The symbol memory of
engine 1 leads by only 0.03 ns, which costs its read path 0.2 ns of setup
against its twin in engine 0 but leaves it 0.55 ns. The largest slew at any
pin of the trees is 0.169 ns for ``clk`` and 0.090 ns for ``hclk`` at the slow
corner, and 0.098 ns and 0.041 ns at the fast corner.

The hand-off parasitics are one extraction at the kit's nominal rules, with
slow and fast copies whose capacitance is taken 1.12 and 0.88 times the
nominal, as sign-off times its corners. Sign-off extracts the layout again
with OpenRCX and reads a mean ``clk`` arrival of 1.591 ns at the slow corner
and 0.685 ns at the fast corner, 8 ps and 3 ps below the mean over all flops
in the table, because its extraction holds 4.3% less wire capacitance (section
12). The timing models carry the tree delays that the chip's clock tree
builder reads.

6. Resets
=========

Each clock domain has its own active-low reset. ``rst_n`` is asserted
asynchronously and released through a two-flop synchronizer in ``clk``, so the
chip may release it at any time. ``ahb_hresetn`` follows the AMBA convention.
It must be released on an ``hclk`` edge and meets the AHB-Lite budget of
section 7, because it is used without a synchronizer. The minimum low times
are those of the specification, section 11.3.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 120 ns
     - the ``clk`` domain and the ``clk`` half of the register bridge
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles and 6 ``clk`` cycles
     - the AHB-Lite slave and its half of the bridge

``rst_n`` sits 13.92 um east of ``clk``, so that it can be routed beside it. In
test mode ``rst_n`` reaches every reset pin directly, so that the tester
controls it.

7. Port budgets
===============

Every input is timed with ``sg13g2_buf_4`` as its driver (``sg13g2_buf_8`` for
the clocks) and every output with a load of 30 fF. A budget is the external
delay that the block allows on each side of a port, counted from the mean
clock arrival at its flops (section 5). The chip must fit its own path to or
from the port into the budget. The interface document, section 1, gives the
ports.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - Ports
     - Clock
     - Budget (ns)
     - Partner
   * - ``smp_*``, ``res_*``
     - ``clk``
     - 3.1 in and out
     - channelizer, west
   * - ``sym_*``
     - ``clk``
     - 3.5 in and out
     - FEC decoder, east
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 5.0 in and out
     - AHB-Lite fabric, north
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - a quarter of its period
     - tester, shift mode only

The minimum external delay is 0 ns on every port. A chip path may therefore
change an input at the reference edge at the earliest, and the chip's path from
an output to its own register must cover that register's hold time.

8. Scan and test modes
======================

Every flop is a scan flop on one of 16 chains, stitched by location after the
first placement. ``scan_en`` and ``test_mode`` must be static in each mode, as
the table gives. Shift runs at 25 MHz on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 130 MHz, ``hclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
   * - ``capture``
     - 0
     - 1
     - both 25 MHz

Chains 0 to 14 hold the 12,820 ``clk`` flops from west to east, 854 in chains
0, 3, 6, 9 and 12 and 855 in each of the others. Chain 15 holds the 72
``hclk`` flops and shifts on ``hclk``. No chain mixes clocks, so the chip
needs no lockup latch inside the block. Test mode bypasses the reset
synchronizers, and every SRAM is kept from writing while ``scan_en`` is high.

9. Hand-off views
=================

The views are built into ``build/handoff/`` from the routed database of the
final stage. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``conger_mpe.gds``
     - the routed layout with both SRAM masters merged, a copy of the final
       GDS
   * - ``conger_mpe.lef``
     - abstract of class BLOCK with every pin and its antenna figures
       (section 11), with Metal1 to TopMetal1 obstructed over the whole
       outline
   * - ``conger_mpe_slow_1p08V_125C.lib``
     - timing model at 1.08 V, 125 C
   * - ``conger_mpe_fast_1p32V_m40C.lib``
     - timing model at 1.32 V, -40 C (SRAMs at their -55 C view)
   * - ``conger_mpe.v``
     - routed netlist, without supply ports or fill cells
   * - ``conger_mpe.spef``
     - parasitics of the routed layout, one extraction at the kit's nominal
       rules
   * - ``conger_mpe_slow_1p08V_125C.spef``, ``_fast_1p32V_m40C.spef``
     - the same extraction with its capacitance taken 1.12 and 0.88 times
       the nominal, as sign-off times its slow and fast corners
   * - ``conger_mpe_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the block's constraints in each mode, for flat timing with the
       netlist and parasitics
   * - ``clock_slow_1p08V_125C.rpt``, ``clock_fast_1p32V_m40C.rpt``
     - the clock report of section 5

The abstract, both timing models and the three constraint files are also
committed under ``views/``. Each of them begins with a line that marks it as
generated by ``make handoff`` and copied by ``make views``, and holds no path,
date or tool banner, so that a rebuild gives the same file. Sign-off compares
the committed files with those just built, the Liberty figures within 1%.

Each timing model is written in a session that holds only its own corner, so
that the fast model never takes the slow clock-to-output. The models are
written without the constraints' input drivers, which the chip gives, and with
``scan_en`` and ``test_mode`` free, so that one model holds the arcs of every
mode. Their setup and hold checks include the block's 5% derates, but their
clock-to-output delays are nominal. The chip should therefore derate the
block's delays as those of any cell (``set_timing_derate -cell_delay``, early
0.95 and late 1.05) and put no further derate on its checks. Each model is
written from the parasitics of its own corner, which scale the capacitance as
sign-off does and leave the resistance nominal, as sign-off's do. Section 12
gives the differences that remain. The crossing exceptions between ``clk`` and
``hclk`` are left out of the models, which makes them slightly pessimistic.

The parasitics are extracted by the layout tool with the kit's rules and the
via resistances of the technology LEF. Sign-off extracts the same layout again
with OpenRCX, from the same rules and via resistances. The constraint files
resolve each port budget to a register clock pin near the mean arrival, so
they apply to the netlist and not to the timing model. For flat timing of both
instances, each instance's parasitics of the corner are read with
``read_spef -path`` and its instance name.

The commands below rebuild the views. The first runs the layout flow to the
final stage. The second writes the views and checks them (LEF size, pins and
antenna figures against the routed DEF, each model read by OpenSTA with every
port, the netlist's top and ports, the SPEF's design, the GDS against the
routed one, and the generated-file line of each view to be committed), and
exits non-zero on a fault. The third copies the views into ``views/``. The
fourth writes the clock report from the corner parasitics and fails on a
missing input or a figure it cannot read. The last compares the models with
the last sign-off run (section 12).

.. code-block:: sh

   make final
   make handoff
   make views
   make clock_report
   make model_compare

10. Two instances on the chip
=============================

Both instances use the same views and should be placed unmirrored (R0), so
that the west edge faces the channelizer and the east edge the FEC decoder.
Their south edges should lie a whole multiple of 100 um apart, so that one
TopMetal2 grid feeds both at the offsets of section 3. A mirrored instance
needs the grid offsets measured from its own south edge before mirroring, and
another IR run otherwise.

Where the two instances are stacked, the lower one's north-edge pins (AHB-Lite,
clocks, reset and scan) face the upper one's south edge, which has no pins and
is obstructed on every routing layer. The chip must leave a routing channel
between them for these 125 pins.

Each instance needs its own ``clk`` branch, balanced to the latency of its
timing model, and its own ``rst_n``. The two can share ``hclk`` and
``ahb_hresetn``. Each instance is a separate AHB-Lite slave with its own
``ahb_hsel`` and a 4 KB window, and both return the same ``ID`` value, so
software tells them apart by address. Each raises its own ``irq``. The chip
carries 32 scan chains from the two instances, chain 15 of each on ``hclk``.

11. Antennas at the pins
========================

Every signal pin of the abstract carries the antenna figures of the block's
net behind it. ``make handoff`` takes them from the routed database, with the
gate and diffusion areas of the cells' own LEFs. A gate or an output driver is
listed on the layer at which the block's wiring joins it to the pin and on
every layer above, since it loads or protects the chip's net only from that
layer on. The partial metal and cut areas count the block's wire that is
joined to the pin as each layer is made, without the pin shape. The side areas
and the block's own cumulative ratios (``ANTENNAMAXAREACAR`` and the like) are
those of the abstract writer. The hand-off check fails a LEF in which an
input lacks ``ANTENNAGATEAREA`` or an output lacks ``ANTENNADIFFAREA``. It was
seen to fail on the abstract writer's own LEF (16 inputs without a figure,
the unused ones below) and on the built LEF with every ``ANTENNA`` line
removed (224 faults). The table groups the pins by their figure.

.. list-table::
   :header-rows: 1
   :widths: 40 8 26 26

   * - Pins
     - Count
     - Figure
     - Joined from
   * - inputs into a ``sg13g2_buf_1``
     - 78
     - gate 0.1807 um2
     - Metal2, Metal3 or Metal4
   * - ``smp_tlast``, ``smp_tvalid``, ``sym_tready`` (``sg13g2_buf_2``)
     - 3
     - gate 0.2132 um2
     - Metal3
   * - ``res_tready`` (``sg13g2_buf_4``)
     - 1
     - gate 0.3146 um2
     - Metal3
   * - ``test_mode`` (``sg13g2_buf_8``)
     - 1
     - gate 0.7254 um2
     - Metal2
   * - ``clk``, ``hclk``, ``scan_en``
     - 3
     - gate 1.4508 um2
     - Metal5 (``scan_en`` Metal3)
   * - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:19]``
     - 16
     - gate 0 (no load inside the block)
     - none
   * - outputs, each from its own ``sg13g2_buf_1``
     - 120
     - diffusion 0.7086 um2
     - Metal2, Metal3 or Metal5
   * - ``res_tdata[2]``, ``res_tdata[17]`` (``sg13g2_buf_2``)
     - 2
     - diffusion 0.7068 um2
     - Metal5

The kit's rules bound the cumulative ratio of metal to gate area at 200 on
every metal layer and the cut ratio at 20 on every via layer. A diffusion of
0.16 um2 or more on the net raises the metal limit to 3,200, plus 20,000 for
each um2 above 0.16. The chip must therefore do the following.

* Run its antenna check with this LEF, so that the block's gates, drivers and
  partial areas count on each net that crosses the block's edge.
* Place an ``sg13g2_antennanp`` (diffusion 2.0154 um2) beside each block input
  before global routing. Without it, a chip net into a ``sg13g2_buf_1`` input
  may carry no more than 200 times 0.1807 um2 (36 um2) of metal, less the
  block's own share, before the chip's driver joins it. That is about 130 um
  of a minimum-width wire. With the diode the limit is about 40,000.
* Rely on the block's output buffers only from their join layer up. They lift
  the limit on the chip's net to about 14,000 there, but the chip's own gates
  on that net are unprotected on lower layers, which the chip's check covers.
* Check the merged GDS with an antenna deck that credits a diode only from the
  layer that joins it, since the kit's deck also credits one joined by a
  higher metal.

12. Timing models against sign-off
==================================

``make model_compare`` (``scripts/model_compare.py``) compares each model's
port arcs with the last sign-off run at the same ports. It reads only the
sign-off timing tables of the functional mode (and the shift mode for
``scan_*``), which give each endpoint's worst slack with its start point, the
port budgets, the reference-pin latency, the derates, the uncertainty, the
drivers and the loads. Each arc is counted from the clock edge at the clock
port and includes the port drivers of sign-off. The model's arc is read by
OpenSTA with the model as the only cell, as written and with sign-off's
derates applied to it. Sign-off's arc follows from its slack, budget and
reference latency. The routed netlist is also timed flat, on the hand-off
parasitics of each corner, to separate the causes. The comparison fails when
the sign-off run timed another routed DEF than the one the models come from.
A difference counts when it exceeds 1% of the arc or 5 ps, whichever is
larger.

The figures below compare the models of R8 with R8's own sign-off. The
comparison was run on R8's build folder and run a second time with sign-off's
own parasitics in place of the hand-off ones for the flat netlist.

The table gives the model, the model with the chip's derates and sign-off,
in ns, at the port that binds in sign-off (the largest setup, hold and
clock-to-output, the smallest minimum clock-to-output). The causes are
explained below it.

.. list-table::
   :header-rows: 1
   :widths: 11 14 9 9 9 9 9 9 21

   * - Ports
     - Arc
     - Slow model
     - Slow derated
     - Slow sign-off
     - Fast model
     - Fast derated
     - Fast sign-off
     - Cause of the difference
   * - ``smp_*``
     - setup
     - 1.793
     - 1.796
     - 1.780
     - 0.606
     - 0.607
     - 0.608
     - B, less D; C at 25 other ports, up to 1,004 ps at ``smp_tlast``
   * - ``smp_*``
     - hold
     - 1.156
     - 1.158
     - 1.141
     - 0.529
     - 0.530
     - 0.520
     - B and D; C at ``smp_tvalid``, ``smp_tlast``
   * - ``smp_*``
     - clock to output, max
     - 2.965
     - 3.113
     - 3.080
     - 1.191
     - 1.251
     - 1.233
     - A, B and D
   * - ``smp_*``
     - clock to output, min
     - 2.857
     - 2.715
     - 2.685
     - 1.151
     - 1.093
     - 1.079
     - A, B and D
   * - ``res_*``
     - setup
     - 1.978
     - 1.980
     - 1.970
     - 0.660
     - 0.661
     - 0.661
     - B and D, within 1%
   * - ``res_*``
     - hold
     - 0.852
     - 0.855
     - 0.836
     - 0.398
     - 0.399
     - 0.388
     - B and D
   * - ``res_*``
     - clock to output, max
     - 3.649
     - 3.832
     - 3.805
     - 1.400
     - 1.470
     - 1.462
     - A, B and D
   * - ``res_*``
     - clock to output, min
     - 2.442
     - 2.320
     - 2.299
     - 1.014
     - 0.963
     - 0.952
     - A, B and D
   * - ``sym_*``
     - setup
     - 1.730
     - 1.733
     - 1.702
     - 0.619
     - 0.620
     - 0.614
     - B, less D
   * - ``sym_*``
     - hold
     - 0.951
     - 0.954
     - 0.943
     - 0.425
     - 0.425
     - 0.418
     - D
   * - ``sym_*``
     - clock to output, max
     - 2.362
     - 2.480
     - 2.455
     - 0.982
     - 1.031
     - 1.021
     - A, B and D
   * - ``sym_*``
     - clock to output, min
     - 2.256
     - 2.143
     - 2.126
     - 0.944
     - 0.897
     - 0.888
     - A, B and D
   * - ``ahb_*``, ``irq``
     - setup
     - 1.416
     - 1.418
     - 1.397
     - 0.559
     - 0.560
     - 0.552
     - B; C at ``ahb_hwrite``
   * - ``ahb_*``, ``irq``
     - hold
     - -0.098
     - -0.096
     - -0.100
     - -0.027
     - -0.026
     - -0.028
     - D, up to 15 ps at other ports
   * - ``ahb_*``, ``irq``
     - clock to output, max
     - 1.357
     - 1.425
     - 1.402
     - 0.549
     - 0.577
     - 0.568
     - A, B and D
   * - ``ahb_*``, ``irq``
     - clock to output, min
     - 0.914
     - 0.868
     - 0.859
     - 0.380
     - 0.361
     - 0.357
     - A, B and D
   * - ``scan_*``
     - setup
     - 0.259
     - 0.261
     - 0.266
     - 0.095
     - 0.096
     - 0.099
     - D, up to 21 ps at ``scan_in[2]``
   * - ``scan_*``
     - hold
     - 1.145
     - 1.147
     - 1.131
     - 0.505
     - 0.506
     - 0.497
     - B and D
   * - ``scan_*``
     - clock to output, max
     - 2.739
     - 2.876
     - 2.816
     - 1.115
     - 1.171
     - 1.147
     - A, B and D, up to 60 ps at ``scan_out[6]``
   * - ``scan_*``
     - clock to output, min
     - 0.914
     - 0.868
     - 0.859
     - 0.380
     - 0.361
     - 0.357
     - A, B and D, up to 47 ps at ``scan_out[6]``

The causes are the following.

* A. The clock-to-output delays of the models are nominal, while their setup
  and hold checks carry the 5% derates. The derated columns show the model
  once the chip derates it as section 9 asks.
* B. The hand-off parasitics and sign-off's come from two extractors with the
  same rules, via resistances and corner scaling. The hand-off extraction
  keeps more coupling capacitors and holds 690.5 pF of wire capacitance at
  the nominal corner, against sign-off's 661.9 pF (4.3% less). The flat
  netlist on the hand-off parasitics is therefore slower than on sign-off's,
  by up to 45 ps on clock to output (``scan_out[6]``) and 40 ps on setup
  (``sym_tready``) at the slow corner, and up to 16 ps at the fast corner. At
  a few ports it is faster, by up to 14 ps (``ahb_hrdata[10]``).
* C. Sign-off keeps one worst path for each endpoint. For the 24 ``smp_tdata``
  inputs, ``smp_tlast`` and ``ahb_hwrite`` (setup) and for ``smp_tvalid`` and
  ``smp_tlast`` (hold), the port's own worst path ends where a register path
  is worse, so the listed path is a lesser one and sign-off's figure is only
  a bound, 9 ps to 1,004 ps under the flat netlist on sign-off's own
  parasitics. At every other compared port that flat netlist gives sign-off's
  figure within 1 ps, so A, B and D account for all the rest. No binding port
  of the table is one of these.
* D. The model's own tables, within 15 ps of the flat netlist on the same
  parasitics at every port but ``smp_tvalid``, where the model asks 50 ps more
  hold at the slow corner and 30 ps more at the fast corner.

With the chip's derates applied, 35 of the 40 rows still have a port outside
1% or 5 ps, all by B and D. The models are pessimistic at nearly every port,
by up to 60 ps on the maximum clock to output (``scan_out[6]``, 33 ps at the
functional ports) and up to 25 ps on hold. They are optimistic in two places.
The minimum clock to output reads up to 47 ps late at the slow corner
(``scan_out[6]``, 30 ps at ``smp_tready``) and 18 ps late at the fast corner,
and the setup of ``scan_in`` reads up to 21 ps low at the slow corner and
11 ps low at the fast corner. The chip should therefore keep 0.05 ns of hold
on its paths from the block's outputs and 0.02 ns of setup into ``scan_in``.
Elsewhere the models are pessimistic or lie within 1% of sign-off, at most
8 ps optimistic on the AHB-Lite ports, and need no margin beyond the derates
of section 9.

Some ports have no figure on one side. The 16 inputs of section 11 that reach
no gate have no arc in either. Sign-off lists no path from ``ahb_haddr[11:2]``,
``ahb_hready``, ``ahb_hsel`` and ``ahb_hsize`` for setup, nor from
``ahb_hsel``, ``ahb_hsize[1:0]`` and ``ahb_htrans[1]`` for hold, because each
endpoint they reach has a worse path from elsewhere. ``scan_en`` and
``test_mode`` are constant in every sign-off mode. Sign-off's tables give no
per-port slack for inputs and no path report beyond the 20 worst paths of
each check, so the port figures above rest on its endpoint slacks.

13. What was not checked
========================

The hand-off was checked against the block's own sign-off alone. The
following was not verified.

* LVS, DRC and the antenna check of a chip top with two instances. The
  block's own DRC and LVS treat the SRAMs as black boxes, and its DRC left out
  the density rules. The kit's extra rules were run once on the block alone
  (run R9) and found nothing.
* The antenna diodes of section 11 at the chip, and a chip antenna check with
  this LEF. The LEF's antenna figures were checked only against the routed
  DEF of the block.
* Flat timing of two instances with ``read_spef -path``, and timing with the
  chip's clock tree in place of the latencies of section 5.
* The chip's derates on the models. The comparison of section 12 applies
  sign-off's derates in OpenSTA, not in the chip's own timer.
* The causes B and D of section 12 were measured port by port but not traced
  net by net. B is put down to the two extractors from their total
  capacitance, and D to the model's tables, without a finer cause.
* Crosstalk. Coupling capacitance is timed as a load to ground, and no
  crosstalk delay or noise analysis was run.
* IR drop with the chip's real grid, and dynamic drop. The figure of
  section 4 holds only for the feed points of section 3 and average power.

14. Changes from release 1.0 to 1.1
===================================

Release 1.1 is release 1.0 with ECO 1, which changes the acquisition's
ghost choice (specification, section 15) on the routed 1.0 database. The
views of release 1.1 are in ``views/eco1`` and those of release 1.0 stay in
``views``. The outline, the pins and their order, the power grid and the
supply pins are unchanged, and the figures below compare the committed
views of the two releases and the sign-off runs of R12.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change from 1.0 to 1.1
   * - Pins and LEF geometry
     - none: every pin keeps its shape, layer and place
   * - Antenna figures in the LEF
     - one pin, ``clk``: its partial metal areas on Metal3 to Metal5 and its
       largest area ratio on Metal5 change (21.1 to 7.4), because the ECO
       rerouted clock leaves; every other pin is unchanged
   * - Clock insertion (``max_clock_tree_path`` of ``clk``)
     - about +0.10 ns at the slow corner; the median flop sees +7 ps, the
       residual buffers' read-data registers up to +0.167 ns
   * - Clock to output, ``res_tdata``
     - up to +0.175 ns at the slow corner on the bits fed by the residual
       buffers' read data (``res_tdata[30]``, ``[15]``, ``[31]``), +8 ps on
       the other outputs
   * - ``rst_n`` recovery to ``clk`` and ``hclk``
     - up to +0.30 ns at the slow corner
   * - ``test_mode`` setup and hold to ``clk``
     - setup +0.30 ns; hold from -0.23 to +0.39 ns at the slow corner, so
       ``test_mode`` must now be held 0.39 ns after a ``clk`` edge when it
       changes
   * - SDC by mode
     - the reference register of the port budgets, the one at the mean
       clock arrival, is now
       ``u_iteration_controller.u_parameter_update.power[8]``; the budgets
       are unchanged
   * - Power at the workload
     - 104.6 to 101.7 mW (sign-off, typical corner)
   * - Setup and hold inside the block
     - setup +0.365 ns (from +0.467), hold +0.039 ns (unchanged)

The outputs' and inputs' budgets of section 7 hold in both releases, since
sign-off times the ports in every mode. The changes of the clock, reset and
``test_mode`` arcs come from two choices of the ECO's layout stage, which
the chip top must allow for when it moves from 1.0 to 1.1. The reset and
scan enable pins of the new flops were joined to the nearest net of their
buffer tree with room under the fanout limit, which for some lies nearer
the root than their neighbours' nets, so their reset path is shorter than
the others'. Four new flops share clock leaves (``clknet_leaf_107_clk`` and
``clknet_leaf_375_clk``) with the delayed read clocks of the residual
buffers, and the added load delays that branch. A chip top that reused the
1.0 timing models would miss these arcs, so it must take the views of 1.1.

15. Changes from release 1.0 to 1.2
===================================

Release 1.2 is release 1.1 with ECO 2, which moves the clock and reset pins
of ECO 1's flops onto leaves of their own unit at their neighbours' depth
(floorplan document, section 10.1) and changes no logic. Its views are in
``views/eco2``. The outline, the pins and their order, the power grid and
the supply pins are those of releases 1.0 and 1.1. The chip top that timed
against the views of 1.0 can take those of 1.2 without re-timing, apart
from the one arc that the last row names.

The table gives, for each pin group, the range of change of its arcs at the
slow and fast corners, over every point of the timing models' tables, from
``make arc_compare`` on the committed views (``scripts/arc_compare.py``).
A dash means a change of under 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arc
     - 1.0 to 1.1, slow (ps)
     - 1.0 to 1.2, slow (ps)
     - 1.1 to 1.2, slow (ps)
     - 1.0 to 1.2, fast (ps)
   * - ``clk`` insertion, largest
     - +105
     - +6
     - -99
     - +5
   * - ``clk`` insertion, smallest
     - +7
     - +6
     - -1
     - +5
   * - ``clk`` pulse width
     - +118
     - +3
     - -115
     - +1
   * - ``res_*`` clock to output
     - up to +178
     - -2 to +40
     - -168 to +1
     - up to +16
   * - ``res_*`` setup and hold
     - -5 to +10
     - -5 to +6
     - -4 to 0
     - -4 to +5
   * - ``smp_*`` setup and hold
     - -14 to +15
     - -13 to +15
     - -19 to +19
     - -7 to +8
   * - ``sym_*`` clock to output
     - up to +9
     - up to +7
     - -3 to 0
     - up to +5
   * - ``sym_*`` setup and hold
     - -7 to +8
     - -6 to +7
     - -1 to +1
     - -5 to +5
   * - ``ahb_*``, ``irq`` (``hclk``)
     - -5 to +6
     - -
     - -6 to +5
     - -
   * - ``rst_n`` recovery to ``clk``
     - +172
     - -5
     - -174
     - -5
   * - ``rst_n`` recovery to ``hclk``
     - +303
     - +15
     - -288
     - +9
   * - ``test_mode`` setup to ``clk`` / ``hclk``
     - +170 / +301
     - -6 / +14
     - -173 / -287
     - -5 / +9
   * - ``test_mode`` hold to ``clk`` / ``hclk``
     - +619 / -262
     - +3 / -12
     - -616 / +250
     - -8 / -8
   * - ``scan_en`` setup and hold to ``clk``
     - -1 to +116
     - -4 to +7
     - -111 to 0
     - -4 to +5
   * - ``scan_in`` / ``scan_out``
     - -14 to +16
     - -13 to +15
     - -1 to +1
     - -7 to +8
   * - ``clk`` minimum period
     - -1
     - -1
     - -
     - -

The other items of the hand-off compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - Pins and LEF geometry
     - as in 1.0 and 1.1
   * - Antenna figures in the LEF
     - as in 1.1: ``clk`` alone differs from 1.0 (largest area ratio on
       Metal5 7.4 against 21.1)
   * - SDC by mode
     - the reference register of the port budgets, the one at the mean
       clock arrival, is ``gen_engine[1].u_engine.regenerated[19]``; the
       budgets are unchanged
   * - Power at the workload
     - 101.6 mW (1.1: 101.7 mW, 1.0: 104.6 mW)
   * - Setup and hold inside the block
     - setup +0.390 ns (1.1: +0.365 ns), hold +0.039 ns (unchanged)

Every arc of 1.2 lies within 20 ps of 1.0's but the clock to output of
``res_tdata[4]``, which is up to +39.9 ps at the slow corner (within 20 ps
at the fast one) and stands in signoff/pending. Its output net, 798 um long from
the residual output to the west edge, runs over the peak filter, where
ECO 1's new logic and repair nets were routed beside it and raised its
coupling capacitance by 6.2 fF. ECO 2 keeps those nets' routes because the
new comparator paths were closed on them (run record R13). The remaining
shift of about +6 ps on every clock arc comes from the ``clk`` port net,
which ECO 1's router took on another route between the pin and the root
buffer.

16. Derivative conger_mpe3
==========================

``conger_mpe3`` is a second hard macro with the function of release 1.2 at
three engines, for a chip that serves three colliding users in a slot. It
is named ``conger_mpe3`` in every view, and its views are committed under
``views/conger_mpe3/``. Sections 3 to 11 hold for it with the figures
below, which come from the derivative's sign-off in run R18 and its views.

16.1 Outline and pins
---------------------

The outline is 4,367.52 um by 1,092.42 um (4.771 mm2), 585.60 um wider and
132.30 um taller than ``conger_mpe``. Pins keep their edges, layers and
shapes. The table gives each group in both blocks, measured from the
south-west corner of each.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 28 28

   * - Ports
     - Pins
     - Edge
     - ``conger_mpe`` span (um)
     - ``conger_mpe3`` span (um)
   * - ``smp_*``
     - 27
     - west
     - y = 710.22 to 769.86
     - y = 782.46 to 853.86
   * - ``res_*``
     - 35
     - west
     - y = 107.10 to 346.50
     - y = 212.94 to 329.70
   * - ``sym_*``
     - 37 and 54
     - east
     - y = 607.74 to 908.46
     - y = 463.26 to 650.58
   * - ``ahb_*``
     - 87
     - north
     - x = 2.40 to 980.64
     - x = 2.40 to 983.52
   * - ``irq``, ``hclk``
     - 2
     - north
     - x = 405.60 and 427.68
     - x = 423.84 and 444.96
   * - ``clk``
     - 1
     - north
     - x = 1,891.20
     - x = 2,183.76, the middle of the edge
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - north
     - x = 1,905.12, 1,909.92, 1,757.28
     - x = 2,220.96, 2,225.76, 2,094.24
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - x = 12.96 to 3,745.44
     - x = 21.60 to 4,329.12

The soft-symbol port carries three lanes, ``sym_tdata[47:0]`` with lane k in
bits 16k + 15 to 16k, and ``sym_tuser[2:0]`` (interface document, section 6).
The registers of the three AXI4-Stream interfaces stand at their pins
(floorplan document, section 12.4), so the ``smp_*`` and ``res_*`` pins are
grouped more tightly than in ``conger_mpe``.

16.2 Power and IR drop
----------------------

The supply straps are those of section 3 over the taller core: 57 ``VDD``
straps at x = 61.48 + 75.60 k and 58 ``VSS`` straps at x = 23.68 + 75.60 k,
from y = 11.12 to 1,081.71 um (``VDD``) and 10.71 to 1,081.30 um (``VSS``).
With the chip's TopMetal2 straps at the pitch and offsets of section 3, the
grid has 627 ``VDD`` and 580 ``VSS`` feed points. Sign-off estimates
127.3 mW on the workload run at the typical corner, against 101.6 mW for
``conger_mpe``, of which 25.8 mW is drawn by the clock trees and 8.2 mW by
the seven SRAMs. The block's static drop is 0.12% (1.42 mV), which leaves
2.88% of the 3% to the chip's grid.

16.3 Clocks
-----------

The ``clk`` tree reaches 16,710 flops and seven SRAMs. The mean arrival over
all flops is 1.786 ns at the slow corner and 0.779 ns at the fast corner,
0.187 ns and 0.091 ns later than in ``conger_mpe``, with a skew of 0.287 ns
and 0.104 ns. The SRAM clock pins lead the mean flop arrival by 0.15 to
0.21 ns at the slow corner. ``hclk`` reaches its 72 flops at 0.313 ns and
0.132 ns. These figures come from ``make mpe3_clock_report`` and change the
chip's balance for this instance by the difference in mean arrival.

16.4 Timing models
------------------

The parasitics and timing models of the derivative come from OpenROAD's
extractor on the routed DEF, with the kit's rules and the cut resistances of
the technology LEF, which is how sign-off extracts the layout. The layout
tool's own extractor, which the views of ``conger_mpe`` use, reads about 4%
more capacitance (run record R13). The table gives the late clock-to-output
of each output group at the slow corner, for a load of 30 fF and a clock
slew of 0.1 ns at the ``clk`` pin, from the committed models of both
blocks. The arcs include the clock tree's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outputs
     - ``conger_mpe`` (ns)
     - ``conger_mpe3`` (ns)
   * - ``res_tdata``
     - 2.190 to 3.610
     - 2.578 to 3.385
   * - ``res_tvalid``, ``res_tlast``
     - 2.656, 2.772
     - 2.554, 2.550
   * - ``smp_tready``
     - 2.934
     - 2.523
   * - ``sym_tdata``, ``sym_tuser``
     - 2.249 to 2.331
     - 2.457 to 2.593
   * - ``sym_tvalid``, ``sym_tlast``
     - 2.256, 2.314
     - 2.600, 2.477
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 1.069 to 1.335
     - 1.014 to 1.506
   * - ``irq``
     - 0.912
     - 0.870

The west outputs gain from their registers at the pins more than the tree's
later arrival costs them, and the east outputs carry the later arrival. The
port budgets of section 7 hold unchanged, and sign-off meets them in every
mode and corner.

16.5 What the chip top changes
------------------------------

A chip top that placed ``conger_mpe`` takes the following steps to place
``conger_mpe3`` instead.

- Reserve the larger outline, and route the moved pin groups of section
  16.1 again. The east edge carries 54 pins, and the FEC decoder takes a
  third lane of soft symbols and a third ``sym_tuser`` bit.
- Read the views of ``views/conger_mpe3/`` (abstract, both timing models,
  constraints by mode) and the GDS, netlist and parasitics that
  ``make mpe3_handoff`` builds, and rebalance the instance's ``clk`` branch
  to its later mean arrival.
- Keep the TopMetal2 grid at the pitch and offsets of section 3 from the
  instance's own south edge, so that its feed points are those of section
  16.2.
- Map the registers of user 2 (interface document, section 6). Software
  should treat a user by its ``USER_METRIC``, since a third engine takes a
  false user where fewer bursts fill the slot (specification, section
  16.3). Both macros return the same ``ID``, so software tells them apart by
  address.
- Carry the derivative's 16 scan chains, chain 15 on ``hclk``, as those of
  ``conger_mpe``.

17. Version 3 of the function
=============================

``conger_mpe_v3`` and ``conger_mpe3_v3`` are the two blocks with version 3
of the function (specification, section 17). They keep the module names,
ports, pins, outlines, clocks, modes, resets and SRAMs of release 1.2
(``conger_mpe``) and release 2.0 (``conger_mpe3``), so a chip top places
and connects them where it placed those releases. They carry the held
place for beat 511 of releases 1.3 and 2.1 (section 18). Their views are
committed under ``views/conger_mpe_v3/`` and ``views/conger_mpe3_v3/``.
The figures below come from their sign-off runs on the layouts of run
record R29.

Both levels are handed off from those layouts without sign-off: each is
SIGNOFF OPEN on listed items only. A single burst converges in
every slot of the model, but of two colliding bursts 6 or 10 dB apart
only 10% and 53% converge against the goal of 90% (specification, section
17.8), and ``conger_mpe3_v3`` seeds a false third user in one slot of its
acquisition case, which the drop test of the last update takes off
(design review DR-26). Software should treat users by their
``USER_METRIC``, as for releases 2.0 and 2.1 (section 16.5), and not count
on the two-burst rows.

17.1 Pins and outline
---------------------

Every signal pin lies where the released LEF has it, on the same layer and
with the same shape, and the macro size is the same. ``make v3_lef_pins``
and ``make v3mpe3_lef_pins`` compare the committed LEFs with
``views/eco2/conger_mpe.lef`` and ``views/conger_mpe3/conger_mpe3.lef``
and report ``LEF PINS EQUAL`` for both (run record R29).

17.2 Timing models
------------------

The layouts are new, so the Liberty arcs differ from the released ones,
while every port meets the budgets of the specification's limits in every
mode (sign-off's slack check). The comparison of the slow- and fast-corner
models (``scripts/arc_compare.py``, release 1.2's views against
``conger_mpe_v3``'s and release 2.0's against ``conger_mpe3_v3``'s) finds
these changes by port group, from the layouts of run record R29.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - ``conger_mpe_v3`` against 1.2 (ps)
     - ``conger_mpe3_v3`` against 2.0 (ps)
   * - ``res_*``
     - clock to output
     - -663 to +1,839 (``res_tdata[2]``)
     - -296 to +586 (``res_tdata[27]``)
   * - ``sym_*``
     - clock to output
     - +139 to +719
     - +48 to +423
   * - ``smp_*``
     - setup, hold
     - -771 to +99, -238 to +396
     - -744 to +157, +36 to +298
   * - ``ahb_*``
     - clock to output, setup, hold
     - -300 to +101, -101 to +385, -136 to +87
     - -272 to +287, -264 to +144, -139 to +179
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - clock to output, setup, hold
     - -64 to +730, -175 to +224, -183 to +184
     - -73 to +547, -708 to +354, -214 to +648
   * - ``clk``
     - insertion delay
     - +38 to +150
     - +44 to +109

The residual outputs of ``conger_mpe_v3`` change most, by up to 1.84 ns
on ``res_tdata[2]``. A chip top that timed release 1.2's residual path
with little slack must time it again with these models.

17.3 Area, power and IR drop
----------------------------

The table gives the figures of both levels beside those of the released
blocks whose outlines they take.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conger_mpe_v3``
     - ``conger_mpe`` 1.2
     - ``conger_mpe3_v3``
     - ``conger_mpe3`` 2.0
   * - Synthesized cells
     - 110,805
     - 103,012
     - 154,180
     - 142,474
   * - Utilization, placed, west logic
     - 68.9% (limit 72%)
     - 64.4% (limit 66%)
     - 68.2% (limit 71%)
     - 62.0% (limit 66%)
   * - Power at the workload, slow corner
     - 105.6 mW
     - 101.6 mW
     - 131.3 mW
     - 127.3 mW
   * - Static IR drop
     - 0.08%
     - 0.09%
     - 0.10%
     - 0.12%
   * - Setup slack, slow corner, and hold slack, fast corner, functional
       mode
     - +0.383 ns, +0.031 ns
     - +0.390 ns, +0.039 ns
     - +0.315 ns, +0.047 ns
     - +0.355 ns, +0.057 ns

17.4 Registers and software
---------------------------

The register changes are those of the interface document, section 7:
``LOOP_GAIN`` resets to 0x00000004, ``AMPLITUDE_GAIN`` to 0x0000004D, and
``QUALITY`` (0x034, reset 0x003F0204, its ``DROP_LEVEL`` in units of 1/16)
and ``SEED`` (0x038) are new. Software that wrote
release 1.2's reset values into ``LOOP_GAIN`` and ``AMPLITUDE_GAIN`` must
stop doing so, since they mean other gains in version 3. It sets
``SEED.FREQUENCY_LIMIT`` to the largest frequency offset that its
channelizer can present, or leaves it at 0 for offsets up to 10 units of
2^-16 turn per sample, and leaves ``QUALITY`` at reset. ``USERS`` counts
the users of the final pass, and a user dropped by the quality test reads
inactive with its seed metric, so software that treated a seeded user as
a burst must use the final mask. The soft symbols of a converged user
keep release 1.2's scale, so the FEC decoder needs no change.

18. Releases 1.3 and 2.1
========================

Release 1.3 of ``conger_mpe`` and release 2.1 of ``conger_mpe3`` are
releases 1.2 and 2.0 with one change of the output formatter: beat 511
that finds the FIFO full waits in a held place that the next final pass
does not clear (specification, section 9). Both version 3 levels carry the
same change. Under the FEC contract the outputs are those of 1.2 and 2.0.
With an FEC that stalls beyond the contract through several final passes,
the ``sym_tlast`` beat of the first slot that found the FIFO full now comes
out ahead of the next slot's beats, and ``SYMBOL_DROP_COUNT`` counts every
beat that does not come out. Releases 1.2 and 2.0 lost that beat when the
next final pass started, without counting it.

Each release is a new layout with the settings, outline, regions, power
grid and supply pins of its predecessor. Every signal pin lies where the
LEF of 1.2 or 2.0 has it (``make rel13_lef_pins`` and ``make
mpe3_lef_pins`` report ``LEF PINS EQUAL``). The views are committed under
``views/conger_mpe_1_3/`` and ``views/conger_mpe3_2_1/``, and those of 1.2
and 2.0 stay in ``views/eco2/`` and ``views/conger_mpe3/``.

18.1 Timing models
------------------

The layouts are new, so the Liberty arcs differ from the released ones,
while every port meets the budgets of the specification's limits in every
mode. The table gives the range of change by port group over both corners,
from ``scripts/arc_compare.py`` on the committed views (run record R29).

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - 1.3 against 1.2 (ps)
     - 2.1 against 2.0 (ps)
   * - ``res_*``
     - clock to output
     - -1,033 to +2,366 (``res_tdata[2]``)
     - -881 to +312
   * - ``sym_*``
     - clock to output
     - +23 to +514
     - -172 to +220
   * - ``smp_*``
     - setup, hold
     - -86 to +439, -333 to +79
     - -182 to +552, -332 to +213
   * - ``ahb_*``
     - clock to output, setup, hold
     - -163 to +112, -125 to +485, -182 to +121
     - -284 to +142, -207 to +845, -176 to +180
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - clock to output, setup, hold
     - -93 to +427, -334 to +472, -449 to +200
     - -372 to +143, -608 to +314, -291 to +549
   * - ``clk``
     - insertion delay
     - -114 to -22
     - -24 to +58

A chip top that moves from 1.2 to 1.3, or from 2.0 to 2.1, keeps its
placement and routing to the pins and must time the instance again with
the new models. The residual outputs change most, by up to 2.37 ns on
``res_tdata[2]`` of 1.3.

18.2 Area, power and slack
--------------------------

The table gives the figures of the sign-off runs of R29 beside those of
the released blocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.2
     - 2.1
     - 2.0
   * - Synthesized cells
     - 102,702
     - 103,012
     - 142,072
     - 142,474
   * - Utilization, placed, west logic and engine slices (limit 66%)
     - 63.8%, 64.9% and 65.3%
     - 64.4%, slices not recorded
     - 62.1%, 64.0 to 64.5%
     - 62.0%, 64.0 to 64.2%
   * - Power at the workload, slow corner
     - 101.2 mW
     - 101.6 mW
     - 127.5 mW
     - 127.3 mW
   * - Static IR drop
     - 0.08%
     - 0.09%
     - 0.11%
     - 0.12%
   * - Setup slack, slow corner, and hold slack, fast corner, functional
       mode
     - +0.388 ns, +0.026 ns
     - +0.390 ns, +0.039 ns
     - +0.309 ns, +0.052 ns
     - +0.355 ns, +0.057 ns

18.3 Not checked
----------------

The kit's extra DRC rules have no result on the GDS of releases 1.3 and
2.1, nor on the new GDS of both version 3 levels: the runs on 1.3 and
``conger_mpe_v3`` were stopped unfinished after about two hours, and those
on 2.1 and ``conger_mpe3_v3`` were not run (run record R30). The GDS of
1.2, 2.0 and the earlier version 3 layouts passed them with no marker.
