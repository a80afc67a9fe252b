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

The figures below were read from the routed layout of the final flow stage,
with the views of section 9.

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
     - y = 683.34 to 774.90
   * - ``res_*`` (residual out)
     - 35
     - west
     - Metal3
     - y = 100.38 to 342.30
   * - ``sym_*`` (soft symbols out)
     - 37
     - east
     - Metal3
     - y = 494.34 to 878.22
   * - ``ahb_*`` (AHB-Lite slave)
     - 87
     - north
     - Metal2
     - x = 2.40 to 980.64
   * - ``hclk``, ``irq``
     - 2
     - north
     - Metal2
     - x = 461.28 and 521.76
   * - ``scan_en``
     - 1
     - north
     - Metal2
     - x = 1,745.76
   * - ``rst_n``, ``test_mode``
     - 2
     - north
     - Metal2
     - x = 1,853.28 and 1,858.08
   * - ``clk``
     - 1
     - north
     - Metal2
     - x = 1,891.20, the middle of the edge
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - Metal2
     - x = 15.84 to 3,763.68, each beside its chain

The south edge has no pins. The floorplan document, section 6, gives the rules
that place them.

3. Power
========

The supply pins ``VDD`` and ``VSS`` are north-south straps on TopMetal1, which
run over the full core height (y = 11.12 um to 949.00 um). The table gives
them.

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

Sign-off estimates 103.4 mW for one instance on the workload run at the
typical corner (1.20 V, 25 C).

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
     - 0.14% on ``VSS`` (1.71 mV), 0.07% on ``VDD`` (0.86 mV), limit 3%
   * - Chip
     - pads or bumps to the feed points
     - the chip's own limit less the block's 0.14%

A chip that holds the drop at the cells to 3% can therefore spend up to 2.86%
on its own grid, measured at the feed points. The block's figure holds only
for feed points at the positions of section 3. Another grid must be given to
the block's sign-off as its new feed points and measured again.

5. Clocks
=========

``clk`` (130 MHz) enters at the middle of the north edge and drives a balanced
tree over 12,721 flops and six SRAMs. ``hclk`` (100 MHz, asynchronous to
``clk``) enters above the west logic and drives a tree of two levels over the
72 flops of the AHB-Lite slave. The port budgets of section 7 count from the
mean arrival at the flops. The chip's tree should therefore reach the block's
clock pin earlier than the chip registers that face the block, by that mean
arrival.

The insertion delay below is the mean of the early and late arrival of the
rising edge at each clock pin, from the clock pin of the block, in the
functional mode. It comes from ``make clock_report`` on the handed-off netlist
and parasitics (section 9). Regions are those of the floorplan document,
section 3, by the location of each flop.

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
     - 5,515
     - 1.406 / 1.467 / 1.632
     - 0.226
     - 0.675 / 0.696 / 0.759
     - 0.084
   * - ``clk``, memory column channels
     - 298
     - 1.447 / 1.579 / 1.670
     - 0.224
     - 0.685 / 0.749 / 0.795
     - 0.110
   * - ``clk``, engine slice 0
     - 2,947
     - 1.423 / 1.533 / 1.693
     - 0.270
     - 0.691 / 0.719 / 0.789
     - 0.098
   * - ``clk``, engine slice 1
     - 3,220
     - 1.452 / 1.522 / 1.682
     - 0.230
     - 0.691 / 0.713 / 0.781
     - 0.090
   * - ``clk``, output formatter
     - 741
     - 1.478 / 1.498 / 1.549
     - 0.071
     - 0.703 / 0.712 / 0.729
     - 0.026
   * - ``clk``, all flops
     - 12,721
     - 1.406 / 1.501 / 1.693
     - 0.287
     - 0.675 / 0.708 / 0.795
     - 0.119
   * - ``clk``, SRAM clock pins
     - 6
     - 1.258 / 1.283 / 1.339
     - 0.081
     - 0.605 / 0.615 / 0.633
     - 0.028
   * - ``hclk``, all flops
     - 72
     - 0.282 / 0.302 / 0.319
     - 0.037
     - 0.124 / 0.133 / 0.141
     - 0.018

The SRAM clock pins lead the mean flop arrival by 0.16 to 0.24 ns at the slow
corner, and the flops that capture read data take their clock one buffer
later, as the floorplan document, section 10, explains. The largest slew at
any pin of the trees is 0.156 ns for ``clk`` and 0.078 ns for ``hclk`` at the
slow corner, and 0.113 ns and 0.038 ns at the fast corner.

These figures rest on one extraction at the kit's nominal rules. Sign-off
scales the wire capacitance by corner and reads a mean ``clk`` arrival of
1.548 ns at the slow corner and 0.678 ns at the fast corner. The timing models
carry the tree delays that the chip's clock tree builder reads.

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
     - 8 ``hclk`` cycles
     - the AHB-Lite slave and its half of the bridge

``rst_n`` sits 38 um west of ``clk``, so that it can be routed beside it. In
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

Chains 0 to 13 hold 848 ``clk`` flops each and chain 14 holds 849, from west
to east. Chain 15 holds the 72 ``hclk`` flops and shifts on ``hclk``. No chain
mixes clocks, so the chip needs no lockup latch inside the block. Test mode
bypasses the reset synchronizers, and every SRAM is kept from writing while
``scan_en`` is high.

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
     - parasitics of the routed layout, one extraction for both corners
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
0.95 and late 1.05) and put no further derate on its checks. Both models rest
on the one nominal extraction, whereas sign-off times the slow corner with
maximum and the fast corner with minimum RC. Section 12 gives the resulting
differences. The crossing exceptions between ``clk`` and ``hclk`` are left out
of the models, which makes them slightly pessimistic.

The parasitics are extracted with the kit's rules and the via resistances of
the technology LEF. The constraint files resolve each port budget to a
register clock pin near the mean arrival, so they apply to the netlist and not
to the timing model. For flat timing of both instances, each instance's
parasitics are read with ``read_spef -path`` and its instance name.

The commands below rebuild the views. The first runs the layout flow to the
final stage. The second writes the views and checks them (LEF size, pins and
antenna figures against the routed DEF, each model read by OpenSTA with every
port, the netlist's top and ports, the SPEF's design, the GDS against the
routed one, and the generated-file line of each view to be committed), and
exits non-zero on a fault. The third copies the views into ``views/``. The
fourth writes the clock report and fails on a missing input or a figure it
cannot read. The last compares the models with the last sign-off run
(section 12).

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
those of the abstract writer. The table groups the pins by their figure.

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
   * - ``sym_tready`` (delay cell)
     - 1
     - gate 0.1092 um2
     - Metal4
   * - ``smp_tlast``, ``smp_tvalid``
     - 2
     - gate 0.2132 um2
     - Metal3
   * - ``res_tready``, ``test_mode``
     - 2
     - gate 0.7254 um2
     - Metal2 or Metal3
   * - ``clk``, ``hclk``, ``scan_en``
     - 3
     - gate 1.4508 um2
     - Metal3 or Metal5
   * - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:19]``
     - 16
     - gate 0 (no load inside the block)
     - none
   * - outputs, each from its own buffer
     - 122
     - diffusion 0.7068 or 0.7086 um2
     - Metal2 to Metal5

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
parasitics and on sign-off's own, to separate the causes. The comparison
fails when the sign-off run timed another routed DEF than the one the models
come from. A difference counts when it exceeds 1% of the arc or 5 ps,
whichever is larger.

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
     - 1.186
     - 1.189
     - 1.179
     - 0.414
     - 0.415
     - 0.416
     - C, up to 246 ps at ``smp_tdata[14]``
   * - ``smp_*``
     - hold
     - 0.944
     - 0.946
     - 0.976
     - 0.513
     - 0.514
     - 0.482
     - B
   * - ``smp_*``
     - clock to output, max
     - 2.526
     - 2.652
     - 2.738
     - 1.128
     - 1.184
     - 1.119
     - A and B
   * - ``smp_*``
     - clock to output, min
     - 2.449
     - 2.326
     - 2.398
     - 1.096
     - 1.041
     - 0.985
     - A and B
   * - ``res_*``
     - setup
     - 1.601
     - 1.603
     - 1.633
     - 0.577
     - 0.578
     - 0.560
     - B
   * - ``res_*``
     - hold
     - 0.905
     - 0.908
     - 0.939
     - 0.454
     - 0.456
     - 0.423
     - B
   * - ``res_*``
     - clock to output, max
     - 2.925
     - 3.071
     - 3.208
     - 1.290
     - 1.354
     - 1.272
     - A and B
   * - ``res_*``
     - clock to output, min
     - 2.211
     - 2.101
     - 2.155
     - 1.006
     - 0.956
     - 0.908
     - A and B
   * - ``sym_*``
     - setup
     - 1.915
     - 1.918
     - 1.927
     - 0.698
     - 0.699
     - 0.690
     - B and D, within 1% at slow
   * - ``sym_*``
     - hold
     - 0.681
     - 0.683
     - 0.715
     - 0.385
     - 0.386
     - 0.359
     - B
   * - ``sym_*``
     - clock to output, max
     - 2.225
     - 2.336
     - 2.388
     - 1.016
     - 1.066
     - 1.020
     - A and B, within 1% at fast
   * - ``sym_*``
     - clock to output, min
     - 2.147
     - 2.039
     - 2.082
     - 0.981
     - 0.932
     - 0.892
     - A and B
   * - ``ahb_*``, ``irq``
     - setup
     - 1.333
     - 1.335
     - 1.332
     - 0.538
     - 0.539
     - 0.523
     - B, up to 22 ps at other ports
   * - ``ahb_*``, ``irq``
     - hold
     - -0.125
     - -0.124
     - -0.122
     - -0.045
     - -0.044
     - -0.049
     - B, up to 12 ps at other ports
   * - ``ahb_*``, ``irq``
     - clock to output, max
     - 1.519
     - 1.595
     - 1.606
     - 0.639
     - 0.671
     - 0.652
     - A and B
   * - ``ahb_*``, ``irq``
     - clock to output, min
     - 0.892
     - 0.847
     - 0.848
     - 0.378
     - 0.359
     - 0.352
     - A and B
   * - ``scan_*``
     - setup
     - 0.275
     - 0.277
     - 0.281
     - 0.099
     - 0.100
     - 0.104
     - B, up to 40 ps at other ports
   * - ``scan_*``
     - hold
     - 0.977
     - 0.979
     - 1.007
     - 0.488
     - 0.489
     - 0.454
     - B
   * - ``scan_*``
     - clock to output, max
     - 2.335
     - 2.452
     - 2.522
     - 1.049
     - 1.101
     - 1.058
     - A and B
   * - ``scan_*``
     - clock to output, min
     - 0.891
     - 0.847
     - 0.848
     - 0.378
     - 0.359
     - 0.352
     - A and B

The causes are the following.

* A. The clock-to-output delays of the models are nominal, while their setup
  and hold checks carry the 5% derates. The derated columns show the model
  once the chip derates it as section 9 asks.
* B. The models rest on one extraction at nominal rules, whereas sign-off
  times the slow corner with maximum and the fast corner with minimum RC. The
  flat netlist timed on sign-off's own parasitics gives sign-off's figure
  within 1 ps at every compared port but those of C, and on the hand-off
  parasitics it lies within 12 ps of the model.
* C. Sign-off keeps one worst path for each endpoint. For the 24 ``smp_tdata``
  inputs (setup) and for ``smp_tvalid`` (hold, 4 ps) the port's own worst
  path ends where a register path is worse, so the listed path is a lesser
  one and sign-off's figure is only a bound. There the flat netlist on
  sign-off's parasitics lies within 26 ps of the model, which is B.
* D. The model's own tables, within 12 ps of the flat block on the same
  parasitics.

With the chip's derates applied, the models still differ from sign-off by B
and D. At the slow corner they read up to 137 ps faster on clock to output
(``res_tdata[23]``) and up to 46 ps lower on hold (``scan_in[10]``), at the
fast corner up to 67 ps slower on the minimum clock to output, and at either
corner up to 38 ps lower on setup. Until the models are written from
parasitics at their own corner, the chip should therefore keep these margins
on its paths to and from the block: 0.14 ns of setup from the block's outputs
at the slow corner, 0.04 ns of setup into its inputs, 0.07 ns of hold from its
outputs at the fast corner and 0.05 ns of hold into its inputs at the slow
corner. Elsewhere the models are pessimistic.

Some ports have no figure on one side. The 16 inputs of section 11 that reach
no gate have no arc in either. Sign-off lists no path from ``ahb_haddr[11:2]``,
``ahb_hready``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_hwrite`` and ``smp_tlast``
for setup, nor from ``ahb_hsel``, ``ahb_hsize[1:0]`` and ``ahb_htrans[1]`` for
hold, because each endpoint they reach has a worse path from elsewhere.
``scan_en`` and ``test_mode`` are constant in every sign-off mode. Sign-off's
tables give no per-port slack for inputs and no path report beyond the 20
worst paths of each check, so the port figures above rest on its endpoint
slacks.
