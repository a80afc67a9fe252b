.. ----------------------------------------------------------------------------
.. r15_eco2_extra_rules.rst : the kit's extra DRC rules on release 1.2
.. ----------------------------------------------------------------------------

==============================================
R15: the kit's extra DRC rules on release 1.2
==============================================

As for release 1.0 (R9), the sign-off runs of releases 1.1 and 1.2 leave out
the kit's extra DRC rules. ``make extra_rules_eco2`` ran them once on the
GDS of ECO 2's layout, outside CI, in 95 min 55 s. It writes a copy of the
ECO 2 sign-off configuration with ``[decks] extra_rules = true`` and runs the
sign-off command's ``drc`` check alone on it. The layout was built in the
working tree at commit 5140ff9 (attempt 4 of R13); its final DEF equals the
one that the stage builds at 3657677, in the working tree and in R14, byte
for byte (the GDS differs only in its time stamp).

::

    PASS  drc          3 of 3 items passed, 5751 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL conger_mpe_eco2 (not signed off): 1 passed; ...

The check ran the main rules (front end, back end, wells) and the extra rules
in six parts, each on one core, with the longest part taking about 5,400 s.
Every report, of the main rules and of the extra ones, holds no marker, so
no fix was needed. The extra rules were not run on release 1.1's layout,
which release 1.2 replaces.

What was not run: the density rules (the block has no metal fill), and the
inside of the kit's SRAM macros, which the deck takes as black boxes.
