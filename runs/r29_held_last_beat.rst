.. ----------------------------------------------------------------------------
.. r29_held_last_beat.rst : held beat 511, new layouts of the four levels
.. ----------------------------------------------------------------------------

===================================================================
R29: held beat 511 in the formatter, new layouts of the four levels
===================================================================

1. The loss
===========

With ``sym_tready`` low beyond the FEC contract through three final
passes, the formatter of releases 1.0 to 2.0 and of both version 3 levels
lost a ``sym_tlast`` beat without counting it. Beat 511 is formed only when
the registered occupancy shows a free entry, so while the FIFO is full it
waited in the lanes' deskew buffers with the slot still open. The
``slot_start`` of the next final pass has priority in the slot control
and in each lane's deskew block: it reloaded the slot's mask and beat
index and cleared the deskew pointers, which abandoned the waiting beat.
``symbol_drop`` came from the drop of beats 0 to 510 only, so nothing
counted or flagged it.

With three slots of the ``workload`` case fed at the workload rate and the
sink low from before slot 1's final pass, slot 1's beats 0 to 16 and 511
fill the 18 entries, slot 2's beat 511 waits, and slot 3's final pass
starts while it waits. Released during slot 3's final pass, the sink got
slot 3's beats from 364 on after slot 1's, and no frame end of slot 2;
``SYMBOL_DROP_COUNT`` read 1,369 for 1,370 lost beats. Held low through
slot 3's final pass, it got 19 beats, and the count read 1,516 for 1,517.
All four levels behaved the same, since they share the formatter.

2. The change
=============

``designs/conger_mpe_1_3/0001-formatter-held-last-beat.patch`` (commit
af0426e) patches ECO 1's tree into release 1.3. Beat 511 that finds the
FIFO full is copied with its mask into a held place of one beat, which the
next ``slot_start`` does not clear. The held beat enters the FIFO ahead of
every later beat in the first cycle that starts with 17 entries or fewer,
and while it waits no new beat is formed. Beat 511 that finds the held
place taken is dropped, counted and flagged. ``SYMBOL_DROP_COUNT`` so
counts every beat that does not come out. The derivative's release 2.1 and
both version 3 levels take their RTL from the same tree, and release 1.0's
locked RTL is not changed. Specification section 9 and interface section
5 give the rule (commit 75d7ccb).

``designs/conger_mpe_1_3/0002-stalled-final-passes-test.patch`` (commit
75d1783) extends the bench's ``fec_stall`` run with the two sets of three
slots of the verification document, section 9.1. With the formatter of
release 1.2 it failed on all four levels (``expected slot 2 beat 511, seen
slot 3 beat 364``, and a drop count one less than the beats lost); with
the patch it passed on all four.

3. Layouts
==========

Each level was laid out again from synthesis with its released outline,
regions, power grid, pins and settings, and timed by the sign-off command
in the project's working build (``NUM_CORES=8``).

- Release 1.3 and release 2.1 routed with no overflow and no DRC
  violation with the settings of 1.2 and 2.0 unchanged.
- ``conger_mpe_v3``: the first layout placed 174 cells in the west 130 um
  of channel A (150 in R24), and the global route left 31 tracks over the
  kept capacity on 22 Metal3 and Metal5 edges there, all with free tracks.
  Keeping less capacity on Metal3 or Metal5 still left 10 to 29 tracks
  over. With the channels capped at 35% cell density instead of 40%
  (``MEMORY_CHANNEL_DENSITY``, commit ea0b008), it routed with no
  overflow.
- ``conger_mpe3_v3``: the first layout signed off at -0.032 ns on the path
  from the controller's ``forward_sum[0]`` to engine 0's combiner
  register, where the flow had estimated +0.19 ns: the path's two long
  nets across the memory column came out slower after detailed routing.
  With the repairs after the tree and the global route aimed at 0.25 ns
  (``SETUP_SLACK_MARGIN``, commit ea0b008), sign-off timed +0.315 ns, and
  the placed core stayed at 70.7%.

Figures of the sign-off command on the final layouts (inputs of commit
98e4340):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3
     - 2.1
     - ``conger_mpe_v3``
     - ``conger_mpe3_v3``
   * - Setup, slow corner; hold, fast corner (ns)
     - +0.388, +0.026
     - +0.309, +0.052
     - +0.383, +0.031
     - +0.315, +0.047
   * - Synthesized cells
     - 102,702
     - 142,072
     - 110,805
     - 154,180
   * - Placed core utilization (limit)
     - 68.9% (71%)
     - 66.2% (69%)
     - 72.8% (75%)
     - 70.7% (73%)
   * - Slot, cycles
     - 4,399
     - 4,436
     - 4,681
     - 4,865
   * - Power at the workload, slow corner
     - 101.2 mW
     - 127.5 mW
     - 105.6 mW
     - 131.3 mW
   * - Static IR drop
     - 0.08%
     - 0.11%
     - 0.08%
     - 0.10%
   * - Bench items
     - 16 of 16
     - 15 of 16 (DR-26)
     - 16 of 16
     - 15 of 16 (DR-26)

Coverage of release 1.3 was 100% of lines and branches, and of
``conger_mpe_v3`` 99.8% and 99.6%; mutants killed 29 of 30 and 20 of 20
(1.3) and 26 of 30 and 20 of 20 (``conger_mpe_v3``). The three-engine
levels cannot measure either while the acquisition run fails (DR-26).

In this working build the sign-off of both version 3 levels failed its
``record`` check, which holds the main figures within 2% of the rows of
``runs/signoff.csv``, since those rows were still R24's and the new
layouts moved them. Every other check passed or was one of the listed
open items (``conger_mpe_v3``: goals; ``conger_mpe3_v3``: bench,
coverage, mutants, gatesim, goals). The verdicts from a clean checkout,
with the figures recorded again, are those of R30.

4. Views and pins
=================

``make rel13_views``, ``mpe3_views``, ``v3_views`` and ``v3mpe3_views``
rebuilt the hand-off views from these layouts (commit 98e4340): releases
1.3 and 2.1 in ``views/conger_mpe_1_3/`` and ``views/conger_mpe3_2_1/``,
while 1.2's and 2.0's views stay as released. Every LEF has the pins of
1.2 or 2.0 (``LEF PINS EQUAL`` at all four levels). The arc changes
against the released views by port group, from ``scripts/arc_compare.py``,
are in the integration notes, sections 17.2 and 18.1.

5. Not run
==========

The kit's extra DRC rules were not run on any of the four new GDS (two to
three hours and about 20 GB each). The GDS of 1.2, 2.0 and the earlier
version 3 layouts passed them with no marker (R15, R19, R24), but that
does not carry over to new layouts, so the item is open.

The project's working build of this run was not kept: a shutdown of the
machine removed it, together with a first clean run of ``make signoff``,
which had given the verdicts of 1.3 and 2.1 and was stopped during
``conger_mpe_v3``'s sign-off. That run's recorded figures of 1.3 and 2.1
are the rows committed in 515a954. R30 is the clean run that counts.
