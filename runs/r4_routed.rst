.. ----------------------------------------------------------------------------
.. r4_routed.rst : two engines through detailed routing
.. ----------------------------------------------------------------------------

=====================================
R4: two engines through detailed routing
=====================================

The outline was derived again for two engines: 3,781.92 x 960.12 um, with
the channels of the memory column set to 76.04 um by the routing demand at
channel A's west end (64.7 um overflowed there). The slice script placed
1,260 registers before global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Worst setup (ns)
     - Worst hold (ns)
   * - placement, ideal clocks
     - 0.00
     - +0.277
     - -
   * - clock tree
     - 0.00
     - +0.42
     - +0.08
   * - global route
     - 0.00
     - +0.355
     - +0.075
   * - final, extracted
     - 0.00
     - +0.392
     - +0.077

Global routing ended with no overflow (Metal5 22%, all layers 26%), the
router with no violation and antenna checking with none. Every scripted
register lies 0.00 um from its site. The first placement had WNS -0.11 ns
because every net of 64 loads or more got a fixed buffer tree, which added
1.6 ns of buffers on the pass counter's paths; the trees are now built only
for ``scan_en`` and the reset (1,000 loads or more). The SRAM read-data
flops take their clock one buffer later, which moved the worst read path
from +0.20 to +0.38 ns at global route.

The clock tree of ``clk`` has 12,727 sinks and 1,979 buffers, with an
insertion delay of 1.33 to 1.60 ns and 0.27 ns of skew. The tree builder's
own balanced trunk runs along the long axis from a root below the pin.
Engine 1's oscillator and weight logic partly spill into slice 0, which
timing tolerates.
