.. ----------------------------------------------------------------------------
.. r7_via_resistance.rst : flow with the technology LEF's via resistance
.. ----------------------------------------------------------------------------

=====================================
R7: via resistance in the layout flow
=====================================

The platform's RC setup gives every via cut 2 ohm, a tenth of the 20 ohm
(4 ohm on TopVia1) of the technology LEF, and the flow's final extraction
takes the cut resistance from the database. The flow's repairs and its final
report therefore saw shorter delays than sign-off, which sets the cuts from
the LEF before it extracts. ``flow/layer_rc.tcl`` now keeps the platform's
wire values and sets each cut above the contact from the LEF, and the flow
reads it as ``LAYER_PARASITICS_FILE``.

The flow was run on the frozen RTL of R6, with no other change, into its own
folder (commit 5020d56). ``make mode_timing`` gives the worst slack of the
final database in each mode and corner, from the flow's own extraction. The
table compares the functional mode with R6's flow and sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - R6 flow, 2 ohm cuts (ns)
     - R6 sign-off (ns)
     - R7 flow, LEF cuts (ns)
   * - Setup, slow corner
     - +0.418
     - +0.392
     - +0.460
   * - Hold, slow corner
     - +0.224
     - +0.249
     - +0.107
   * - Hold, fast corner
     - +0.080
     - +0.077
     - +0.025

With the longer vias the repairs gained 42 ps of setup, and the hold
repair, which runs at global route with a margin of 0.1 ns, left 25 ps at
the fast corner after detailed routing. The worst hold path runs from
``u_residual_output.buffer_write_data[26]`` to the data input of
``u_residual_buffer_0``, whose clock pin leads the flop by 0.02 ns:

::

    0.365    1.131   library hold time
             1.131   data required time
            -1.156   data arrival time
    -----------------------------------------------------------
             0.025   slack (MET)

No sign-off run was made on this layout. The layout of R8 (after the
acquisition change) was built with the same setting, and its record gives
the flow against sign-off in every mode.
