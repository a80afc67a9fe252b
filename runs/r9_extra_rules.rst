.. ----------------------------------------------------------------------------
.. r9_extra_rules.rst : the kit's extra DRC rules on the final layout
.. ----------------------------------------------------------------------------

=====================================
R9: the kit's extra DRC rules
=====================================

The sign-off runs leave out the kit's extra DRC rules, since at this size
they run for hours, and a release of over 10,000 cells leaves them out too.
``make extra_rules`` ran them once on the final GDS of commit f9bcaea's
layout, outside CI. It writes a copy of the sign-off configuration with
``[decks] extra_rules = true`` and runs the sign-off command's ``drc`` check
alone on it. The layout was built in the working tree from the same
committed files as R8, and its final DEF equals R8's byte for byte (the GDS
differs only in its time stamp).

::

    PASS  drc          3 of 3 items passed, 7139 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL conger_mpe (not signed off): 1 passed; ...

The check ran the main rules (front end, back end, wells) and the extra rules
in six parts, each on one core, with the longest part taking 6,683 s. Every
report, of the main rules and of the extra ones, holds no marker, so no fix
was needed.

What was not run: the density rules (the block has no metal fill), and the
inside of the kit's SRAM macros, which the deck takes as black boxes.
