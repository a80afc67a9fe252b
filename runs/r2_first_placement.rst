.. ----------------------------------------------------------------------------
.. r2_first_placement.rst : first placement at four engines
.. ----------------------------------------------------------------------------

===================================
R2: first placement at four engines
===================================

The first flow run placed the RTL at four engines on the first outline of
4,200 x 1,050 um, which had been sized for the planned 112,000 cells.

The floorplan check failed on seven utilization items. Every region was
filled to about 85%, against 62% planned. Global routing converged with no
overflow, and the worst setup slack with ideal clocks was -0.81 ns, on
``gen_engine[0].u_combiner_stage.forward_sum_register_q``.

.. list-table::
   :header-rows: 1

   * - Region
     - Limit (%)
     - Placed (%)
   * - core
     - 70
     - 84.4
   * - west logic
     - 66
     - 85.2
   * - memory column
     - 45
     - 40.8
   * - engine slices 0 to 3
     - 66
     - 85.1 to 85.5
   * - output formatter
     - 66
     - 85.7

The cause was the engine size of R1. The engine count was set to 2 and the
outline derived again from the plan's rule (R4). The run also showed that
the SRAM read-data flops landed 70 to 280 um from their pins, so they are
now placed in front of their pins by the slice script, and that the
repair step built ``scan_en`` and the reset as buffer chains 19 to 33 deep,
which now get fanout trees.
