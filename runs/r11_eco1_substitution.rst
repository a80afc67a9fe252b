.. ----------------------------------------------------------------------------
.. r11_eco1_substitution.rst : ECO 1 with the ghost gate rewired
.. ----------------------------------------------------------------------------

=======================================
R11: ECO 1 with the ghost gate rewired
=======================================

With the two substitutions of R10, the cone script marks 89 endpoints: the
87 pins of the 29 new registers, the data input of ``test``, whose pass flag
gains the tighter test, and the data input of ``u_acquisition.state``, whose
cone reaches other sources in the new netlist. Of the other endpoints that
reach the peak filter, 250 were proved equal by the solver and 297 agree in
2,048 simulation patterns. These rest on the equivalence checks of the final
netlist, which prove them. The script's summary is below.

::

    Endpoints changed                      89
      of added registers                   87
      with other sources                   2
    Endpoints unchanged                    40113
      of the same structure                32178
      outside the changed modules          7388
      proved equal                         250
      equal in 2048 simulation patterns   297
    Registers added                        29
    Registers removed                      5
    Loads moved to a new register          2
    Cells to add                           578
    Gates of the database left unloaded    34

The layout stage placed the 578 cells in 5 s, routed the changed nets with
no violation left, and the repair added 111 cells. The first sign-off run of
the ECO configuration failed two checks, and everything else passed,
equivalence with the resynthesized netlist included.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause
   * - ``frozen``
     - placement, 42 changes (39 removed, 3 moved); clock tree, 34
       changes
     - the configuration had no exception list yet; three start cells
       (``_109724_``, ``_130260_`` and
       ``u_acquisition.u_peak_filter.previous_metric[12]``) moved one or two
       sites to the west
   * - ``clocks``
     - slew 160.7 ps against 150 ps at the typical corner on 6 pins
     - six new flops on ``clknet_leaf_109_clk``, chosen by the centre of its
       sinks, far from its buffer

A probe of every start cell's place after each step showed the three moves
in the repair: it legalizes the buffers it inserts and shifts PLACED
neighbours. Every start cell is now FIRM during the repair too, as during
the legalization of the new cells, and takes back PLACED after it. A new
flop now takes the leaf net with room under the fanout limit whose buffer
lies nearest, since the wire from the buffer sets the slew at the flop. The
worst clock slew at a new flop fell to 111.8 ps and no start cell moves
(R12). The sign-off run of R11 was stopped before its DRC, LVS and IR checks,
because the layout had been rebuilt under it.
