.. ----------------------------------------------------------------------------
.. r19_mpe3_extra_rules.rst : the kit's extra DRC rules on conger_mpe3
.. ----------------------------------------------------------------------------

==================================================
R19: the kit's extra DRC rules on conger_mpe3
==================================================

``make mpe3_extra_rules`` runs the sign-off command's DRC check with the
kit's extra rules on the derivative's final GDS (the GDS of R16 to R18,
whose DEF is the same). The command splits the extra rules into six decks
and runs four at a time on one thread each, about 20 GB together. It did
not finish in this session, and the derivative's extra rules stay open.

The first attempt started at 09:33 beside the derivative's sign-off run
R17, which the out-of-memory killer then stopped, and went on beside the
release 1.0 part of R18. Decks 1, 2, 3 and 5 finished, but their reports
were removed with the run folder before the second attempt, unread. A
memory guard stopped the attempt at 10:10, when less than 4 GB was free,
and deck 0 went on as an orphan for 2 h 58 min (2 h 50 min of processor
time) without finishing, until it was stopped at 12:34.

The second attempt started at 12:05 beside the CI dry run and, from 12:32,
the derivative's release run. Deck 1, the latch-up rules, finished:

::

    Rule LU.a: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 1400.23 seconds

The memory guard stopped decks 2 and 3 at 12:46, when the release run left
1 GB free, and decks 0 and 4 were stopped with them.

.. list-table::
   :header-rows: 1

   * - Deck
     - First attempt
     - Second attempt
   * - 0
     - over 2 h 50 min of processor time, not finished
     - stopped
   * - 1 (latch-up)
     - finished, report removed unread
     - 0 markers, 1,400 s
   * - 2, 3
     - finished, reports removed unread
     - stopped
   * - 4
     - stopped
     - stopped
   * - 5
     - finished, report removed unread
     - not started

The whole set took 95 min 56 s on release 1.2's GDS (3.63 mm2, R15), run
alone. Deck 0 is the longest at the derivative's 4.77 mm2, and the set
needs a machine free of other sign-off runs for about three hours. The main
rules of the kit pass in every sign-off run of the derivative (R16, R18),
so only the extra rules are open.

Third attempt: completed, clean
===============================

A later session ran ``make mpe3_extra_rules`` in the clean clone of commit
06c9642, on the GDS of R18's build, with no sign-off run beside it (the
flows, simulations and model runs of version 3 ran beside it, using at
most 20 GB together). It passed:

::

    PASS  drc          3 of 3 items passed, 10403 s
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:53:27
    Maximum resident set size (kbytes): 8752036

Every deck reported no marker.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Time (s)
   * - 0
     - 0
     - 10,019
   * - 1 (latch-up)
     - 0
     - 1,011
   * - 2
     - 0
     - 1,531
   * - 3
     - 0
     - 1,471
   * - 4
     - 0
     - 7,037
   * - 5
     - 0
     - 805

The derivative's extra rules are closed on the GDS of release 2.0.
