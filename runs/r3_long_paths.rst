.. ----------------------------------------------------------------------------
.. r3_long_paths.rst : long RTL paths at synthesis
.. ----------------------------------------------------------------------------

==============================
R3: long RTL paths at synthesis
==============================

At two engines, synthesis with ideal clocks reported a worst setup slack of
-1.51 ns and 1,005 failing endpoints, while its own layout estimate called
the clock met by 0.27 ns.

::

    Endpoint u_acquisition.u_seed_calculator.magnitude[34]$_DFFE_PP0P_/D, slack -1.5082
    Endpoint u_iteration_controller.u_parameter_update.soft_shift_new[2]$_DFFE_PP0P_/D, slack -1.3651
    Endpoint u_acquisition.u_seed_calculator.u_cordic_angle.x[16]$_DFFE_PP0P_/D, slack -1.3332

The seed calculator's 37-bit negation, the CORDIC step, the peak filter's
five-term sum and the update's power, bit length and shift chain were each
split with a register, and the regenerated sample now enters the forward
sum from a register. Every value stayed bit-exact (the bench passes, and a
module-by-module comparison against the earlier RTL found no difference).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst slack (ns)
     - -1.508
     - -1.323
   * - Total negative slack (ns)
     - -538.5
     - -487.3
   * - Failing endpoints
     - 1,005
     - 956
   * - Cells
     - 99,186
     - 100,097

The remaining misses are single multiplies and sums per stage that the
synthesis tool maps as ripple chains when it trades spare time for area.
It sizes them up against its layout estimate, which R4 then confirmed:
placement met the clock with no further RTL change.
