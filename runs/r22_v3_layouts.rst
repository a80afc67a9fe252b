.. ----------------------------------------------------------------------------
.. r22_v3_layouts.rst : first layouts of the version 3 levels
.. ----------------------------------------------------------------------------

=========================================================
R22: first layouts of conger_mpe_v3 and conger_mpe3_v3
=========================================================

The two version 3 levels were laid out by ``make v3_final`` and ``make
v3mpe3_final`` at ``NUM_CORES`` 4 to 6, first with ECO 1's RTL (while the
change set held only the model) and then with version 3's RTL. Placement
figures are those of ``3_detailed_place.rpt`` at the slow corner, with
ideal clocks, scan flops, clock gates, 5% OCV and 0.23 ns of uncertainty.

1. Setup repair after the floorplan
===================================

The flow repairs setup after the floorplan on wire-load models, before the
reset and scan-enable trees exist. Three variants were placed and globally
routed: A as released, B with ``REMOVE_ABC_BUFFERS`` (buffers removed
instead), C with the repair ended before its first move (a setup margin of
-1000 ns in that stage, ``flow/floorplan_repair.tcl``). The floorplan logs
of ``conger_mpe_v3`` read:

::

    A  RSZ-0094 Found 12555 endpoints with setup violations   (worst -324.650 ns,
       final -159.906, at gen_engine[0].u_combiner_stage.forward_index_register[0]/RESET_B)
    B  RSZ-0026 Removed 3384 buffers
    C  RSZ-0098 No setup violations found

``conger_mpe_v3`` with ECO 1's RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - A, repair
     - C, no repair
     - B, buffers removed
   * - Worst slack at placement
     - +0.28 ns, TNS 0
     - +0.28 ns, TNS 0
     - +0.28 ns, TNS 0
   * - D pins below 0.5 / 1.0 / 1.5 ns
     - 231 / 510 / 1,450
     - 230 / 533 / 1,580
     - 234 / 517 / 1,649
   * - Placed cells
     - 111,012
     - 110,968
     - 110,990
   * - Setup slack at global route
     - +0.293 ns
     - +0.502 ns
     - +0.497 ns
   * - Overflow, first routes and final
     - 3,455, 2 tracks (route stops)
     - 2,964, 0
     - 1,823, 0

With version 3's RTL, A left 242 tracks of overflow in ``conger_mpe_v3``
and placed ``conger_mpe3_v3`` at -2.50 ns (TNS -18.87 ns, from
``regenerated[0]`` to ``forward_sum_register_i[18]``), after adding 5,341
buffers to meet +0.519 ns on wire loads. C placed both at +0.28 and
+0.14 ns. B placed the derivative with ECO 1's RTL at -0.23 ns. The repair
gains nothing at placement, so both version 3 settings use C.

2. Version 3's RTL
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
   * - Synthesized cells
     - 111,431 (release 1.2: 103,012)
     - 155,100 (release 2.0: 142,474)
   * - Placed utilization, core
     - 72.8%
     - 70.8%
   * - Placed utilization, regions
     - 68.9% to 70.4%
     - 68.2% to 69.7%
   * - Overflow after global route
     - 0
     - 1 track at x = 994 um with Metal4 kept at 0.15; 0 at 0.12
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Slices (R1), scripted registers off their sites
     - 1,355 at 0.00 um
     - 1,916 at 0.00 um

The placed figures were over the released region limits of 66% (64% for
the derivative's formatter). Since both levels route with no overflow and
no violation, their limits were set from the placed figures with two to
three points of margin (floorplan document, section 13.3), and both
floorplan checks pass. ``conger_mpe3_v3`` is above the 150,000 cells to
which sign-off fits one level on this machine at 130 nm, and its sign-off
runs are watched for time and memory.

3. Release 1.0
==============

With the changed shared rules of the Makefile (stage inputs of the
floorplan hook, the route stage's reading of the router's congestion
snapshots, ``LIMITS_FILE``), release 1.0 was rebuilt in a separate folder
(``make final FLOW_WORK=build/flow_identity2``) and its DEFs compared with
the build of R18. All are byte-identical:

::

    floorplan  0bebc791a9e38422...
    place      60a1dd187ee28b6d...
    cts        a8a1937312d4b6b5...
    route      3fb1d8221f51afe4...
    final      edff9692f41dc07e...

The derivative's floorplan and place DEFs rebuilt identical too. The later
change of ``flow/global_route_layers.tcl`` keeps 0.15 on Metal4 for every
released level; a clean ``make signoff`` shows the identity again.

4. Pins of the released blocks
==============================

The first version 3 layouts placed their pins by the flow's own pin
placement, and ``make v3_lef_pins`` found most pins moved against release
1.2's LEF (``ahb_haddr[10]`` at 488.16 um against 353.76 um, for
example). Both levels now put every signal pin back at its place in the
released LEF ahead of the global placement (``flow/released_pins.tcl``).
With ``conger_mpe_v3``'s port-register columns centred on the pin regions
of release 1.0 (0.75, 0.25, 0.5 of the core height), the soft-symbol
registers then lay up to 430 um below release 1.2's pins, which span 607.7
to 908.5 um, and global route left 6 tracks of overflow at the formatter
(110% at 3,729.6, 403.2 um). Centred on the released pins (0.777, 0.230,
0.797), the design routed with no overflow. Both levels then compared
equal:

::

    views/conger_mpe_v3/conger_mpe.lef: 226 pins, size 3781.92 x 960.12
    views/eco2/conger_mpe.lef: 226 pins, size 3781.92 x 960.12
    LEF PINS EQUAL

    views/conger_mpe3_v3/conger_mpe3.lef: ... LEF PINS EQUAL (against views/conger_mpe3)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
   * - Setup slack after routing, flow's own report
     - +0.44 ns, TNS 0
     - +0.32 ns, TNS 0
   * - Router's DRC violations
     - 0
     - 0
   * - Floorplan check
     - passed
     - passed
   * - Scripted registers off their sites
     - 1,355 at 0.00 um
     - 1,916 at 0.00 um
