.. ----------------------------------------------------------------------------
.. r10_eco1_whole_cones.rst : first ECO layout with whole new cones
.. ----------------------------------------------------------------------------

================================================
R10: ECO 1 with the whole cones of the peak list
================================================

The first layout of ECO 1 took every endpoint whose fan-in cone differs
between the synthesized netlists of release 1.0 and of the patched RTL, and
copied its cone from the new netlist into the routed 1.0 database. Flat
synthesis restructures logic that the patch does not touch, so a purely
structural comparison marked 20,933 endpoints as changed. The cone script
was then limited to the peak filter and to endpoints that reach its
registers, with the rest left to the equivalence checks, and it judged the
endpoints in that scope by their sources, by simulation and by a solver.
The run is not committed as a configuration of its own.

That still marked 387 endpoints. The candidate logic behind the ghost test
feeds ``peak_valid`` combinationally, so every register of the peak list's
insertion reads the new registers of the ghost choice, and their cones were
copied whole. The table gives the outcome.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
   * - Cells added (flops)
     - 3,178 (29)
   * - Cells removed
     - 2,519
   * - Start cells moved
     - 4
   * - Nets rerouted
     - 1,467
   * - Router violations after two rounds
     - 2,792
   * - Worst setup, flow extraction, functional mode
     - -3.039 ns
   * - Worst hold, flow extraction
     - +0.035 ns

All the new cells had to fit near (560 to 670, 250 to 300) um, where the
peak list lies. The legalizer moved 100 to 170 of them by up to 185 um, the
global route overflowed around them, and the detailed router could not
close. The flow's final extraction refused the layout
(``RCX-0577``, 1,190 faults), so there was no sign-off run.

The fix keeps the gate that forms the ghost flag and moves only its inputs.
In release 1.0 one gate reads ``test``, ``test_rising``,
``earlier_test`` and ``middle_falling``, and ECO 1 forms the same function
from ``test_key_rising`` and ``middle_key_falling`` instead. The cone script takes
these two replacements as substitutions (``ECO_SUBSTITUTE`` in
``eco/eco.mk``): each load of the old register whose endpoints read only the
new one in the patched netlist moves to the new register, in the frozen
netlist before the cones are compared and in the database. The candidate
logic and the peak list then compare equal and keep their cells (R11).
