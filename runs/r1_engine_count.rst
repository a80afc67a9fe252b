.. ----------------------------------------------------------------------------
.. r1_engine_count.rst : trial synthesis and the engine count
.. ----------------------------------------------------------------------------

===================================
R1: trial synthesis and engine count
===================================

The whole block was synthesized at the slow corner at every engine count of
the range, with every register kept under its own name and the clock gates
instantiated.

.. list-table::
   :header-rows: 1

   * - ``ENGINE_COUNT``
     - Cells
     - Registers
     - Standard-cell area
   * - 2
     - 102,911
     - 12,251
     - 1.45 mm2
   * - 3
     - 141,336
     - 16,008
     - 1.97 mm2
   * - 4
     - 179,149
     - 19,930
     - 2.49 mm2
   * - 5
     - 219,062
     - 23,820
     - 3.01 mm2

One engine with its combiner stage came to about 38,800 cells, against the
plan's 24,000, and acquisition to about 18,000 against 9,000. The engine's
area matches the plan's estimate (0.58 mm2 with scan flops), but its cells
are smaller on average. The matched filter alone is about 10,200 cells.

The count nearest 112,000 cells is 2, so ``ENGINE_COUNT`` was set to 2 and
the block holds six SRAMs instead of eight. The worst synthesis path, from
the matched filter's coefficient register into its multiplier, missed the
clock by 1.46 ns with ideal clocks.
