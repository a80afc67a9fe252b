.. ----------------------------------------------------------------------------
.. floorplan.rst : Conger-MPE floorplan, power grid and scan
.. ----------------------------------------------------------------------------

=====================
Conger-MPE floorplan
=====================

1. Design
=========

Conger-MPE is a flat hard macro, long and narrow (4:1), between the
channelizer on the west and the FEC decoder on the east. Data flows from west
to east. Samples enter at the west edge and are written into the sample
buffers of the memory column. The forward bus carries each sample east through
one engine slice for each user, and the return bus carries the residual back
west to the residual buffers, which drain through the west edge. Soft symbols
leave at the east edge through the output formatter. The AHB-Lite slave, the
clocks, the core reset and scan sit on the north edge.

The outline below holds for ``ENGINE_COUNT`` = 2 and the trial synthesis of
100,640 cells, with six SRAMs. It is fixed at RTL freeze.

2. Outline
==========

Each region is sized from its own contents, and the outline is chosen so that
the standard-cell area outside the memory column fills 62% of the rows outside
it (finding DR-4 of the design review). Rows are the placeable area, that is
the core less the SRAMs and their keep-outs. The core height is set by the
memory column, whose four 512x64 are stacked with two channels between them.
The channels carry the sample and residual buses between the west logic and
the buffers, and their height is the least that the global router carried
without overflow. At 64.70 um, channel A overflowed at its west end, where
about 280 wires from the west logic meet the two sample buffers. The table
gives the derivation.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Standard cells
     - 100,640
     - trial synthesis, 12,959 registers
   * - Standard-cell area
     - 1.661 mm2
     - every flop counted as its scan twin
   * - SRAM area
     - 0.691 mm2
     - four 512x64 at 150,102 um2, two 512x16 at 45,309 um2
   * - Channel height
     - 76.04 um
     - least height routed without overflow
   * - Core height
     - 937.44 um
     - 248 rows of 3.78 um: four 512x64 (765.36 um), two channels and a
       gap of 20 um
   * - Core width
     - 3,761.76 um
     - sum of the regions of section 3, 7,837 sites of 0.48 um
   * - Core margin
     - 10.08 um (x), 11.34 um (y)
     - core edge on the site, row and track grids
   * - Die
     - 3,781.92 x 960.12 um
     - aspect ratio 3.94
   * - Rows outside the memory column
     - 2.657 mm2
     - core less the column, the two 512x16 and their keep-outs
   * - Cells outside the memory column
     - 1.647 mm2
     - contents of section 3
   * - Utilization outside the column
     - 62.0%
     - the 62% rule

3. Regions
==========

From west to east the core holds the regions below. Each slice is one engine
with its ``combiner_stage`` and its ``symbol_memory`` at the south edge. The
planned figure is cell area over row area with the contents of the trial
synthesis. The limit is what the floorplan check allows in the placed design,
four points above the planned figure for the buffers and tie cells that
placement adds. The memory column's limit follows the density cap on its
channels (section 4).

.. list-table::
   :header-rows: 1
   :widths: 16 11 9 28 12 12 6 6

   * - Region
     - x from (um)
     - Width (um)
     - Contents
     - Cell area (um2)
     - Rows (um2)
     - Planned (%)
     - Limit (%)
   * - West logic
     - 10.08
     - 971.04
     - capture, acquisition, iteration controller, parameter table,
       register file, AHB-Lite slave and bridge, residual output
       (26,700 cells)
     - 564,440
     - 910,290
     - 62.0
     - 66
   * - Memory column
     - 981.12
     - 806.40
     - four 512x64, their read-data and control registers (250 cells)
     - 14,430
     - 85,350
     - 17
     - 45
   * - Engine slice k
     - 1,787.52 + 913.92 k
     - 913.92
     - one engine with its combiner stage (34,500 to 34,700 cells) and its
       512x16
     - 495,340 to 496,200
     - 800,240
     - 61.9 to 62.0
     - 66
   * - Output formatter
     - 3,615.36
     - 156.48
     - lane deskew and the 16-beat FIFO (4,560 cells)
     - 90,900
     - 146,690
     - 62.0
     - 66
   * - Whole core
     - 10.08
     - 3,761.76
     - cells and SRAMs over the core area
     - 2,352,340
     - 3,526,420
     - 66.7
     - 71

The placed design read 62.5% in the west logic, 37.1% in the memory column,
63.5% and 64.4% in the slices, 61.9% in the formatter and 67.9% over the
whole core.

4. Memory column
================

The four 512x64 macros are stacked with their long side east-west. All signal
pins of both SRAM masters lie on the bottom edge of the macro, so R0 turns them
south and MX turns them north. Each pair faces a shared channel. The macros
are found by master and by the one index in their instance name, and are
placed as below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Instance
     - Orientation
     - Pins face
     - Place
   * - ``sample_buffer[0]``
     - R0
     - south
     - north edge of the core
   * - ``sample_buffer[1]``
     - MX
     - north
     - below channel A (76.04 um)
   * - ``residual_buffer[0]``
     - R0
     - south
     - below a gap of 20 um, which holds no rows
   * - ``residual_buffer[1]``
     - MX
     - north
     - south edge of the core, below channel B (76.04 um)
   * - ``symbol_memory[k]``
     - MX
     - north
     - south edge of slice k, centred in the slice

Every SRAM keeps a halo of 20 um on its sides and 10 um above and below, in
which the rows are cut. The wider sides leave the edges of the memory column
to the vertical wires that pass the stacked macros. Channel A holds the sample
buffers' registers and carries the sample bus. Channel B holds the residual
buffers' registers and receives the return bus. Global placement may fill the
rows of both channels to 40% only, so that the buses have room. The cap is
released before legalization, because the detailed placer takes any blockage
as full.

5. Datapath slices
==================

The slice script places the registers below on bit-ordered sites before the
first global placement, and they are kept there (FIRM) to the routed
database. It reads the floorplan with its scan flops and writes the sites as
placement commands and as a table, which the slice check compares with every
later layout. Every register must lie within 10 um of its site.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Registers
     - Sites
   * - Forward, return and lane registers of each ``combiner_stage``
     - three columns at the slice's centre, 24 um apart, bit 0 at the bottom,
       centred on the core's mid-height, so that every bit keeps one
       horizontal track from slice to slice
   * - Matched-filter delay line of each engine
     - one column for each stage, from 330 um west of the slice's centre
       eastwards, the four alignment stages 24 um apart and the eight taps
       72 um apart, I below Q, 40 um above the symbol memory's halo
   * - Read-data flops of every SRAM
     - in front of their own ``A_DOUT`` pin, even bits in the first row
       outside the halo and odd bits in the second

The clock-to-output of the SRAMs is 6.45 ns (512x64) and 6.31 ns (512x16) at
the slow corner, against a period of 7.692 ns, so nothing may stand between a
read-data pin and its flop. The taps stand further apart than the alignment
stages, because each tap drives its own multipliers, which a free placement
spread about 100 um apart along the line.

6. Pins
=======

Ports are placed by name pattern on the edges below. The flow settings name
the edge of every port, and the floorplan check holds the placed pins to them.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Group
     - Ports
     - Edge
     - Place on the edge
   * - Samples in
     - ``smp_*``
     - west
     - north half
   * - Residual out
     - ``res_*``
     - west
     - south half
   * - Soft symbols out
     - ``sym_*``
     - east
     - any
   * - AHB-Lite slave, interrupt, fabric clock
     - ``ahb_*``, ``irq``, ``hclk``
     - north
     - above the west logic
   * - Core clock
     - ``clk``
     - north
     - middle (x = 1,890.96 um)
   * - Core reset
     - ``rst_n``
     - north
     - within 50 um of ``clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - north
     - any

Signal pins use Metal2 on the north edge and Metal3 on the west and east
edges. Signals are routed on Metal2 to Metal5.

7. Power grid
=============

Metal1 rails feed the rows and reach the TopMetal1 straps through via stacks.
The TopMetal1 straps are the block's supply pins, and the chip's TopMetal2
straps cross them. Nothing of the block is drawn on TopMetal2. The SRAMs'
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run north-south on Metal4 over
the whole macro. Metal5 straps cross them in a grid of each macro and reach the
TopMetal1 straps above. ``VDDARRAY!`` joins ``VDD``. Over the rows Metal5
carries no strap, because a strap there would stand on the rails' via stacks
and cut rails off the grid.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 28

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Direction
   * - Metal1
     - rails of the rows
     - 0.44
     - 3.78
     - east-west
   * - Metal5
     - straps over each SRAM
     - 2.00
     - 24.00
     - east-west
   * - TopMetal1
     - block supply pins, VDD and VSS 37.8 um apart
     - 2.20
     - 75.60
     - north-south

The static drop is held to 3% of the supply on each rail, with the grid fed
at the crossings of the chip's TopMetal2 straps.

8. Scan
=======

Every flop is replaced by its scan twin after the floorplan, with its test
enable on ``scan_en``. After the first global placement the flops are stitched
by location into the chains below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chains
     - Clock
     - Contents and order
   * - 0 to 14
     - ``clk``
     - the ``clk`` flops split from west to east into 15 strips of equal
       count, chain 0 westmost
   * - 15
     - ``hclk``
     - every ``hclk`` flop

Within a chain the flops run through columns of equal count, south and north
in turn. An even number of columns starts and ends each chain at the north
edge, beside its ports. No chain crosses clock domains, and no chain ends on
the first stage of a synchronizer, that is a flop whose data comes from a flop
of the other clock or whose reset comes straight from ``rst_n``.

9. Buffer trees of wide nets
============================

``scan_en`` reaches every flop, and the core reset behind its test-mode
bypass reaches every ``clk`` flop. Each net of 1,000 loads or more that is no
clock is built as a tree by location before the timing-driven placement and
again before the placement repair. One buffer at the centre of the loads
drives the tree, a branch longer than 1,500 um is halved, and every other
level splits its loads into at most eight patches, so that every buffer drives
at most the cell library's fanout limit of 8. The trees are kept out of the
repairs, which would otherwise cut every branch of the reset net into pieces
of about 300 um. Nets of a few hundred loads stay with the repairs, because
their late paths need buffering by timing. The table gives the trees of the
placed design at the slow corner, from the tree's first buffer to its last
load.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 18 20

   * - Net
     - Loads
     - Buffers
     - Depth
     - Worst slew (ns)
     - Delay to last load (ns)
   * - ``scan_en``
     - 12,794
     - 2,052
     - 7
     - 1.12
     - 3.22
   * - core reset
     - 12,432
     - 1,801
     - 8
     - 0.62
     - 2.62

10. Clock distribution
======================

The ``clk`` pin sits at the middle of the north edge. Its first buffer stands
below the pin at the core's mid-height, and the trunk branches west and east
from there along the long axis, with one branch for each region, so that
adjacent engine slices, which exchange the forward and return buses, share
their upper tree. The mean clock arrival of each region lies within 10 ps of
the others, the read-data flops of the memory column aside. Leaf buffers drive at most eight clock pins, the cell library's
fanout limit. The tree builder is bounded to 0.3 ns of skew, which keeps the
port registers near the mean arrival that the port budgets count from.

The read path of the SRAMs needs more than that bound gives. The tree takes
the SRAMs' clock pins 0.20 to 0.24 ns ahead of the mean register arrival, and
the flops that capture read data take their clock one buffer (about 0.1 ns)
later than the tree gives them. ``hclk`` has a local tree of one level over the AHB-Lite
slave, whose leaf buffers share two root buffers at the port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 16 16

   * - Clock
     - Sinks
     - Buffers
     - Latency (ns)
     - Skew (ns)
     - Levels
   * - ``clk``
     - 12,727
     - 2,045
     - 1.33 to 1.82
     - 0.27
     - 10
   * - ``hclk``
     - 72
     - 11
     - 0.31
     - 0.012
     - 2

10.1 Flops added by an ECO
--------------------------

A flop that an ECO adds joins the clock, reset and scan-enable trees as the
tree builders would have placed it, so that the change stays invisible at
the pins. The rule is applied by the layout stage of ECO 2
(``flow/eco2_layout.tcl``) to the flops of ECO 1, and by any later ECO. Its
figures come from the trees of release 1.0 in the peak filter, whose flops
are the new flops' neighbours.

- The neighbours of a flop are the eight nearest flops of its unit (its
  instance prefix) whose pin lies in the same tree and behind the same clock
  gates.
- A clock pin joins a leaf whose sinks are all clock pins of ordinary flops
  of the unit. A leaf that also serves an SRAM's clock, the delayed read
  clock of a memory's data flops, another buffer or a port register is never
  used, since a new load would move the arrival of those sinks. The leaf
  lies at a depth that the neighbours' leaves have, and the flop must lie
  within the box of the leaf's other cells (5 um margin), because a longer
  leaf wire raises the slew at every clock pin on it.
- A reset or scan-enable pin joins a leaf net of its tree, one that drives
  only such pins, at the median depth of the neighbours' nets.
- A net takes a new load only while it drives fewer than eight pins, the
  cell library's fanout limit.
- Where no such net has room, the flops form groups of at most eight, as
  few as their count needs, each halved again while it spans more than
  128 um (half perimeter), the widest leaf of the unit in release 1.0. Each
  group gets a new buffer at its centre, of the master that drives the
  nearest neighbour's net at that depth, fed from the nearest net one level
  up that has room. Where no net of that level has room, a buffer is first
  added one level up in the same way, and placed at the centre of its
  loads.
- Buffers that an earlier repair added on a tree and that serve only the
  moved pins are removed, and a repair buffer left in series with a single
  buffer is taken out of the tree.

The table gives the figures of release 1.0's leaves in the peak filter, read
from the routed database, that the rule rests on.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Tree
     - Leaves
     - Loads a leaf
     - Span, median (um)
     - Span, largest (um)
     - Leaf to parent, median (um)
     - Parents with room
   * - ``clk``
     - 105
     - 8
     - 56
     - 128.5
     - 48 (largest 100)
     - 21 of 21 (6 or 7 loads)
   * - core reset
     - 109
     - 7 or 8
     - 52
     - 103
     - 45 (largest 92)
     - 0 of 20
   * - ``scan_en``
     - 122
     - 7 or 8
     - 51
     - 92
     - 41 (largest 85)
     - 0 of 22

Every clock leaf of the unit drives eight flops, so a new clock pin nearly
always needs a new leaf, which its parent has room for. No parent of the
unit's reset leaves has room, so new reset leaves hang from one new buffer
a level higher.

The nets that an ECO routes again can run beside the long nets between the
port registers and the ports, and their coupling then moves the port arcs.
After the first route, every net whose coupling capacitance to such a net
has grown by more than 0.2 fF against release 1.0 takes a rule of double
spacing and is routed again, which keeps the tracks next to it free. Clock
nets and the nets of the ECO's own logic keep their routes, since the tree
and the timing of the new paths were closed on them.

11. Floorplan check
===================

``make check_floorplan`` holds the placed DEF and the flow settings to this
document. It exits with 1 when any of the following is found, and with 2 when
an input can't be read.

- An outline other than the settings' or an aspect ratio outside 3.8 to 4.2.
- An SRAM that is not fixed, lies off the 5 nm manufacturing grid or outside
  the core, overlaps another, or has another orientation, pin side or region
  than section 4 gives.
- A row or a cell inside an SRAM's halo.
- A region over its limit of section 3.
- A pin on another edge than its pattern gives, or ``clk`` further than 1% of
  the die width from the middle of the north edge.
- Signal routing layers other than Metal2 to Metal5 or above the
  specification's top layer, or supply wires on TopMetal2.
- A number of chains other than 16, a chain that forks, misses its
  ``scan_out`` port, mixes clocks or ends on a synchronizer's first stage, a
  scan flop outside every chain, or a flop without a scan twin.

``make check_slices`` compares the DEF of the latest stage built with the
sites of section 5 and exits with 1 when a register lies further than 10 um
from its site, and with 2 when an input can't be read.

12. Derivative conger_mpe3
==========================

The derivative ``conger_mpe3`` is a second hard macro with release 1.2's
function at three engines. It keeps the order of regions, the memory column,
the slice rules, the pin sides, the power grid and the clock rules of
``conger_mpe``, and the same scripts build it. Its own settings
(``flow/conger_mpe3.mk``) include the base settings and replace only the
lines that this section derives.

12.1 Outline
------------

The regions are sized from the derivative's own synthesis by the rule of
section 2. ``make mpe3_region_area`` gives each region's cell area, every flop
counted as its scan twin. Flops keep their register names, and every other
cell takes the region that most of its neighbours have. The core height is
chosen for an outline of 4:1, and the memory column then gets taller
channels than in ``conger_mpe``. The table gives the derivation.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Standard cells
     - 142,474
     - trial synthesis, 16,782 registers
   * - Standard-cell area
     - 2.256 mm2
     - every flop counted as its scan twin
   * - SRAM area
     - 0.736 mm2
     - four 512x64 at 150,102 um2, three 512x16 at 45,309 um2
   * - Core height
     - 1,069.74 um
     - 283 rows of 3.78 um, the least height for which the die is no more
       than 4:1 with every region at 62%
   * - Channel height
     - 142.19 um
     - core height less four 512x64 (765.36 um) and the gap of 20 um, halved
   * - Core width
     - 4,347.36 um
     - sum of the regions of section 12.2, 9,057 sites of 0.48 um
   * - Core margin
     - 10.08 um (x), 11.34 um (y)
     - as ``conger_mpe``
   * - Die
     - 4,367.52 x 1,092.42 um (4.771 mm2)
     - aspect ratio 4.00
   * - Rows outside the memory column
     - 3.603 mm2
     - core less the column, the three 512x16 and their keep-outs, and the
       512x64 keep-outs that reach 9 um past the column's edges
   * - Cells outside the memory column
     - 2.240 mm2
     - contents of section 12.2
   * - Utilization outside the column
     - 62.2%
     - the 62% rule

12.2 Regions
------------

From west to east the core holds the regions below. The planned figure is
the synthesized cell area over the region's rows as the floorplan check
reads them, with the keep-outs of the 512x64 cutting the rows of the west
logic and of slice 0 by about 9 um. The limit is four points above the
plan, as in section 3. The formatter is planned below 62%, because it takes
what the outline of 4:1 leaves east of the slices (the die may be at most
4,369.68 um wide), 17 sites more than 62% needs.

.. list-table::
   :header-rows: 1
   :widths: 16 11 9 28 12 12 6 6

   * - Region
     - x from (um)
     - Width (um)
     - Contents
     - Cell area (um2)
     - Rows (um2)
     - Planned (%)
     - Limit (%)
   * - West logic
     - 10.08
     - 973.92
     - capture, acquisition with three seeds, iteration controller,
       parameter table of three users, register file, AHB-Lite slave and
       bridge, residual output (32,149 cells)
     - 644,640
     - 1,034,620
     - 62.3
     - 66
   * - Memory column
     - 984.00
     - 806.40
     - four 512x64, their read-data and control registers (379 cells)
     - 15,890
     - 188,990
     - 8
     - 45
   * - Engine slice k
     - 1,790.40 + 788.16 k
     - 788.16
     - one engine with its combiner stage (34,300 to 35,000 cells) and its
       512x16
     - 486,470 to 491,510
     - 778,570 (slice 0), 786,590
     - 61.8 to 62.8
     - 66
   * - Output formatter
     - 4,154.88
     - 202.56
     - lane deskew of three lanes and the FIFO of 18 entries of 52 bits
       (6,291 cells)
     - 128,910
     - 216,690
     - 59.5
     - 64
   * - Whole core
     - 10.08
     - 4,347.36
     - cells and SRAMs over the core area
     - 2,992,700
     - 4,650,550
     - 64.4
     - 69

The slices are narrower than those of ``conger_mpe`` (913.92 um), because
the taller core gives each slice more rows for the same engine. The matched
filter's delay line spans 600 um between its first and last columns, from
330 um west of the slice's centre to 270 um east of it, inside the slice's
394 um on either side.

12.3 Memory column and channels
-------------------------------

The column is placed as in section 4. The channels are 142.19 um high
against 76.04 um in ``conger_mpe``, which gives each about 340 horizontal
tracks on Metal3 and as many on Metal5, and the placement cap of 40% holds
in them. The buses that meet the macros are those of ``conger_mpe``, since
the sample and residual buffers do not grow with the engines: 48 bits of
samples written and read in each sample buffer, 64 bits of residual in each
residual buffer, the forward bus leaving channel A eastwards and the return
bus entering channel B from the east. The table gives the nets of the
placed design that join cells in a channel with cells outside the column,
against the horizontal tracks of the channel on Metal3 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Channel
     - Height (um)
     - Tracks
     - Nets at the west edge
     - Nets at the east edge
     - Nets across the column
   * - A, ``conger_mpe``
     - 76.04
     - 362
     - 122
     - 133
     - 128 (both channels, Metal5 and the gap)
   * - B, ``conger_mpe``
     - 76.04
     - 362
     - 87
     - 115
     -
   * - A, ``conger_mpe3``
     - 142.19
     - 677
     - 218
     - 280
     - 42 (both channels, Metal5 and the gap)
   * - B, ``conger_mpe3``
     - 142.19
     - 677
     - 98
     - 164
     -

More nets meet channel A of the derivative because its taller rows hold
more of the logic that drives the sample bus. Every channel stays below half
of its tracks.

12.4 Slices, pins and port registers
------------------------------------

The slice script plans the registers of section 5 for each of the three
engines, one slice group each, and the read-data flops of all seven SRAMs.
Pins take the sides and regions of section 6, with ``clk`` at the middle of
the north edge (x = 2,183.76 um). ``sym_tdata[47:0]`` and ``sym_tuser[2:0]``
join the east edge.

In ``conger_mpe`` the register of each ``res_tdata`` bit was placed with the
residual output's logic, over the peak filter, and drove an output net of
160 to 800 um to its pin, so that the port arc followed whatever wires ran
beside that net (run record R13). The derivative places the registers of
its three AXI4-Stream interfaces at their pins. The slice script finds by
the netlist every flop whose output is an output port or whose input is an
input port of a given pattern, and places those of each interface in one
column at the core edge, one flop a row in port and bit order. The pin
placer, which runs after the first global placement, then sets each pin
beside its flop. The table gives the columns, which the slice check holds
to 10 um like the other planned registers.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 14 24

   * - Interface
     - Edge
     - Registers
     - Count
     - Column centre
   * - Samples in
     - west
     - ``smp_tdata`` capture flops and ``smp_tready``
     - 25
     - three quarters of the core height, in the ``smp_*`` pin region
   * - Residual out
     - west
     - ``res_tdata``, ``res_tvalid`` and ``res_tlast``
     - 34
     - a quarter of the core height, in the ``res_*`` pin region
   * - Soft symbols out
     - east
     - ``sym_tdata``, ``sym_tuser``, ``sym_tvalid`` and ``sym_tlast``
     - 53
     - half the core height

The logic in front of these flops now runs to the edge inside the block,
where the clock period gives it room, and the ports see a net of a few
micrometres.

12.5 Power grid and clock tree
------------------------------

The grid of section 7 is drawn over the longer die by the same script: the
TopMetal1 straps at a pitch of 75.6 um are the supply pins, and Metal5
crosses every SRAM's supply pins. The sign-off configuration feeds the grid
at the crossings of the chip's TopMetal2 straps (100 um pitch), 627 points
for ``VDD`` and 580 for ``VSS``. The clock tree follows section 10: the first
buffer stands below the ``clk`` pin at mid-height, and the trunk branches
west and east along the long axis with one branch for each region, so that
every slice has its own tap and adjacent slices share their upper tree.
The table gives the mean arrival of each region at the slow corner in the
routed derivative (``make mpe3_clock_report``, run R17).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Sinks
     - Pins
     - Mean (ns)
     - Min to max (ns)
     - Skew (ns)
   * - West logic
     - 6,004
     - 1.774
     - 1.713 to 1.977
     - 0.264
   * - Memory channels
     - 549
     - 1.845
     - 1.717 to 2.000
     - 0.283
   * - Engine slices 0, 1, 2
     - 2,903, 3,039, 3,056
     - 1.785, 1.804, 1.785
     - 1.722 to 1.972
     - 0.203 to 0.250
   * - Output formatter
     - 1,159
     - 1.778
     - 1.747 to 1.813
     - 0.065
   * - SRAM clock pins
     - 7
     - 1.601
     - 1.574 to 1.637
     - 0.062

The regions' means lie within 30 ps of each other, the memory channels
aside, whose read-data flops take their clock one buffer later (section
10), and the SRAMs' clock pins lead the flops by 0.15 to 0.21 ns.

12.6 Placed design
------------------

The first placement of the derivative on this outline read the figures
below (floorplan check, run record R16).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Planned (%)
     - Placed (%)
     - Limit (%)
   * - West logic
     - 62.3
     - 62.0
     - 66
   * - Memory column
     - 8
     - 30.5
     - 45
   * - Engine slices 0, 1, 2
     - 62.8, 61.8, 62.5
     - 64.1, 64.2, 64.0
     - 66
   * - Output formatter
     - 59.5
     - 62.5
     - 64
   * - Whole core
     - 64.4
     - 66.2
     - 69

13. Version 3 of the function
=============================

``conger_mpe_v3`` and ``conger_mpe3_v3`` are laid out by the same scripts
on the outlines, regions, memory columns, pins, power grids and clock
trees of release 1.0 and of the derivative (sections 2 to 12). Their LEF
pins equal those of the released blocks. The settings files
``flow/conger_mpe_v3.mk`` and ``flow/conger_mpe3_v3.mk`` include the
released ones and change only the lines below.

13.1 Pins and port registers
----------------------------

A chip top must be able to place a version 3 level where it placed
release 1.2 or 2.0, so each level keeps the pins of that release. After the
flow's own pin placement, ``flow/global_place_setup.tcl`` puts every signal
pin back where the released LEF has it (``flow/released_pins.tcl``, reading
``RELEASED_PINS_LEF``), ahead of the timing-driven global placement and the
port buffers, and fails on a port that the LEF does not place. ``make
v3_lef_pins`` and ``make v3mpe3_lef_pins`` compare the committed LEFs with
the released ones (run record R22).

As in the derivative (section 12.4), the registers of the three
AXI4-Stream interfaces of ``conger_mpe_v3`` stand in one column at their
pins. Each column is centred on the span of its released pins, over a core
from 11.34 to 948.78 um, and the slice script then places 1,355 registers
instead of 1,260.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins of release 1.2 (um)
     - Column centre, fraction of the core height
   * - Samples in (``smp_*``)
     - west
     - 710.2 to 769.9
     - 0.777
   * - Residual out (``res_*``)
     - west
     - 107.1 to 346.5
     - 0.230
   * - Soft symbols out (``sym_*``)
     - east
     - 607.7 to 908.5
     - 0.797

With the columns centred on the pin regions of section 5 instead (0.75,
0.25 and 0.5), the soft-symbol registers lay up to 430 um below their
release 1.2 pins, and global route left 6 tracks of overflow in the
formatter. The derivative's columns already sit on its pins.

13.2 Setup repair after the floorplan
-------------------------------------

The flow repairs setup after the floorplan on wire-load models, before the
reset and scan-enable trees exist, so it chases the reset pins of every
flop (12,555 endpoints failing at up to -324.650 ns in ``conger_mpe_v3``,
worst at a ``RESET_B`` pin). Both version 3 settings end it before its first
move, with a setup margin of -1000 ns inside that stage only
(``flow/floorplan_repair.tcl``); the later repairs keep their margin of 0.
Run record R22 compares the two at placement and global route. Without the
repair the placed slack is the same (+0.28 ns with scan flops, clock gates,
OCV and uncertainty) and global route ends with no overflow, while with it
``conger_mpe_v3`` kept 242 tracks of overflow and ``conger_mpe3_v3`` placed
at -2.50 ns.

13.3 Utilization
----------------

The outlines are fixed, and version 3 adds about 14% to each engine
(37,999 cells against 33,423). ``conger_mpe_v3`` synthesizes to 111,431
cells and places at 72.8% of the core, 68.9% in the west logic, 70.4% and
70.3% in the two slices and 69.2% in the formatter. It still routes with no
overflow and no DRC violation, so its limits hold the placed figures with
two to three points of margin: core 75, west logic 72, slices 73,
formatter 72, memory column 45. ``conger_mpe3_v3`` synthesizes to 155,100
cells and places at 70.8% of the core, 68.2% in the west logic, 69.6% to
69.7% in the slices and 69.2% in the formatter, and the same rule gives
core 73, west logic 71, slices 72, formatter 72, memory column 45. The
layouts of run record R29, with release 1.3's formatter, place at 72.8%
and 70.7% of the core and 68.9% and 68.2% of the west logic.

13.4 Global route of conger_mpe3_v3
-----------------------------------

The 84-bit parameter load bus of version 3 crosses from the west logic into
the memory column beside the engines' read words. With the released
capacity kept on Metal4 (0.15) one edge at x = 994 um stayed one track over
after the extra iterations, with free tracks left and Metal4 at 29.5% use.
``conger_mpe3_v3`` keeps 0.12 of Metal4 instead
(``GLOBAL_ROUTE_METAL4_ADJUSTMENT``, read by ``flow/global_route_layers.tcl``,
which keeps 0.15 for every other level).

13.5 Channel A of conger_mpe_v3
-------------------------------

The same buses and the sample buffers' read words enter channel A from the
west. With the held beat 511 of release 1.3 in the formatter, the
placement of ``conger_mpe_v3`` put 174 cells into the channel's west
130 um (150 before), and the global route left 31 tracks over the kept
capacity on 22 Metal3 and Metal5 edges there, all with free tracks.
Keeping less of Metal3 or Metal5 for the detailed router left 10 to 29
tracks. ``conger_mpe_v3`` caps both channels at 35% instead of 40%
(``MEMORY_CHANNEL_DENSITY``) and routes with no overflow (run record
R29).

13.6 Timing repair of conger_mpe3_v3
------------------------------------

With the same change, sign-off timed the path from the controller's
``forward_sum[0]`` to engine 0's combiner register at -0.032 ns, over two
long nets across the memory column that came out slower after detailed
routing than the flow's estimate. ``conger_mpe3_v3`` sets
``SETUP_SLACK_MARGIN`` to 0.25 ns, so that the repairs after the clock
tree and after the global route take every path below that margin. The
level then signs off at +0.315 ns, and its placed core stays at 70.7%
(run record R29).
