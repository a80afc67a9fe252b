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
one engine slice per user, and the return bus carries the residual back west to
the residual buffers, which drain through the west edge. Soft symbols leave at
the east edge through the output formatter. The AHB-Lite slave, the clocks,
the core reset and scan sit on the north edge.

The outline below holds for ``ENGINE_COUNT`` = 4 and the planned 112,000
cells. It is provisional until RTL freeze, when the trial synthesis sets the
engine count and the outline with it.

2. Outline
==========

Each region is sized from its own contents, and the outline is chosen so that
the standard-cell area outside the memory column fills 62% of the rows outside
it (finding DR-4 of the design review). Rows are the placeable area, that is
the core less the SRAMs and their keep-outs. The table gives the derivation,
starting from a first outline of 4,200 x 1,050 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Standard cells
     - 112,000
     - planned size
   * - Mean cell area
     - 17.5 um2
     - planned, scan flops included
   * - SRAM area
     - 0.782 mm2
     - four 512x64 at 150,102 um2, four 512x16 at 45,309 um2
   * - Core height
     - 1,028.16 um
     - 272 rows of 3.78 um, four 512x64 stacked with two channels
   * - Core width
     - 4,179.84 um
     - sum of the regions of section 3, 8,708 sites of 0.48 um
   * - Core margin
     - 10.08 um (x), 11.34 um (y)
     - core edge on the site, row and track grids
   * - Die
     - 4,200.00 x 1,050.84 um
     - aspect ratio 4.00
   * - Rows outside the memory column
     - 3.261 mm2
     - core less the column, the 512x16 and their keep-outs
   * - Cells outside the memory column
     - 2.018 mm2
     - planned contents of section 3
   * - Utilization outside the column
     - 61.9%
     - the 62% rule

3. Regions
==========

From west to east the core holds the regions below. Each slice is one engine
with its ``symbol_memory`` at the south edge. The planned figure is cell area
over row area with the planned contents. The limit is what the floorplan check
allows in the placed design, four points above the planned figure for the
buffers and tie cells that placement adds. The memory column's limit follows
the density cap on its channels (section 4).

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
     - 390.00
     - capture, acquisition, iteration controller, parameter table,
       AHB-Lite slave (14,000 cells)
     - 245,000
     - 399,585
     - 61.3
     - 66
   * - Memory column
     - 400.08
     - 800.00
     - four 512x64, their read, write and bus registers (about 740 scan
       flops)
     - 47,000
     - 157,248
     - 30
     - 45
   * - Engine slice k
     - 1,200.08 + 710 k
     - 710.00
     - one engine with its combiner stage (24,000 cells) and its 512x16
     - 420,000
     - 674,750 to 677,478
     - 62.0 to 62.2
     - 66
   * - Output formatter
     - 4,040.08
     - 149.84
     - lane deskew and the 16-beat FIFO (1,104 scan flops at 63.5 um2,
       3,000 cells in all)
     - 92,850
     - 154,059
     - 60.3
     - 66
   * - Whole core
     - 10.08
     - 4,179.84
     - cells and SRAMs over the core area
     - 2,846,497
     - 4,297,544
     - 66.2
     - 70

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
     - below channel A (121.40 um)
   * - ``residual_buffer[0]``
     - R0
     - south
     - below a gap of 20 um, which holds no rows
   * - ``residual_buffer[1]``
     - MX
     - north
     - south edge of the core, below channel B (121.40 um)
   * - ``symbol_memory[k]``
     - MX
     - north
     - south edge of slice k, centred in the slice

Every SRAM keeps a halo of 10 um on each side, in which the rows are cut.
Channel A holds the sample read and write registers and carries the forward
bus east. Channel B holds the residual registers and receives the return bus.
Global placement may fill the rows of both channels to 40% only, so that the
buses have room. The cap is released before legalization, because the
detailed placer takes any blockage as full.

The clock-to-output of the SRAMs is 6.45 ns (512x64) and 6.31 ns (512x16) at
the slow corner, against a period of 7.692 ns. The flop that captures each read
data bit is therefore placed before global placement in the nearest free row
beside its pin, 14 to 19 um away, and kept there.

5. Pins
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
     - middle (x = 2,100 um)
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

6. Power grid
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

7. Scan
=======

Every flop is replaced by its scan twin after the floorplan, with its test
enable on ``scan_en``. After the first global placement the flops are stitched
by location into the chains below, and ``scan_en`` gets a buffer tree in the
placement repair.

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

8. Clock distribution
=====================

The ``clk`` pin sits at the middle of the north edge. The tree will start from
a spine along the long axis with one tap for each region, so that adjacent
engine slices, which exchange the forward and return buses, see little skew.
The cell library's fanout limit of 8 binds the leaves.

9. Floorplan check
==================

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
