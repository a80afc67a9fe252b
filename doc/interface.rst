.. ----------------------------------------------------------------------------
.. interface.rst : Conger-MPE ports and registers
.. ----------------------------------------------------------------------------

=============================
Conger-MPE ports and registers
=============================

1. Ports
========

The block has the ports below. ``N`` stands for ``ENGINE_COUNT``. Every input is
driven by ``sg13g2_buf_4`` (the clocks by ``sg13g2_buf_8``) and every output
drives 30 fF. Budgets are the external delays in the functional mode,
counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north (middle)
     -
     - core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     -
     - AHB-Lite clock, 100 MHz
   * - ``smp_tvalid``, ``smp_tdata``, ``smp_tlast``
     - in
     - 1, 24, 1
     - ``clk``
     - west
     - 3.1 ns
     - samples from the channelizer, ``smp_tdata`` = {Q[11:0], I[11:0]}
   * - ``smp_tready``
     - out
     - 1
     - ``clk``
     - west
     - 3.1 ns
     - capture can accept a sample
   * - ``res_tvalid``, ``res_tdata``, ``res_tlast``
     - out
     - 1, 32, 1
     - ``clk``
     - west
     - 3.1 ns
     - residual to the channelizer, ``res_tdata`` = {Q[15:0], I[15:0]}
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - west
     - 3.1 ns
     - channelizer accepts the residual
   * - ``sym_tvalid``, ``sym_tdata``, ``sym_tuser``, ``sym_tlast``
     - out
     - 1, 16N, N, 1
     - ``clk``
     - east
     - 3.5 ns
     - soft symbols to the FEC decoder, lane k in bits 16k+15:16k as
       {Q[7:0], I[7:0]}, ``sym_tuser`` = active users
   * - ``sym_tready``
     - in
     - 1
     - ``clk``
     - east
     - 3.5 ns
     - FEC decoder accepts a beat
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - 5.0 ns
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - north
     - 5.0 ns
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - north
     - 5.0 ns
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - 5.0 ns
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in each mode
     - north
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk`` (chains 0 to 14), ``hclk`` (chain 15)
     - north
     - shift mode only
     - scan chains

2. Streams
==========

The three streams follow AXI4-Stream. A transfer takes place in a cycle in
which TVALID and TREADY are both high. Once TVALID is high, it stays high and
the payload stays stable until the transfer.

2.1 Samples in
--------------

``smp_tready`` is high while capture has a free sample buffer and the core is
out of reset. Framing by ``smp_tlast``, discarded slots and ``CONTROL.ENABLE``
are given in the specification, section 4. The source may present one sample
in every cycle. The channelizer's nominal rate is one sample in five cycles.

2.2 Residual out
----------------

Each processed slot whose residual was not dropped gives 1,024 beats, sample 0
first, with ``res_tlast`` on sample 1023. The beats are the residual r[n] of the
final pass (specification, section 6.2). ``res_tready`` may stall the stream
for any time. While the channelizer stalls, the next final pass writes the
other residual buffer. If both are still full when a final pass starts, that
slot's residual is dropped (specification, section 12).

2.3 Soft symbols out
--------------------

Each processed slot with at least one active user gives 512 beats. Beat j
carries symbol j of every lane, ``sym_tuser`` is the active mask of the slot,
and ``sym_tlast`` marks beat 511. Inactive lanes carry zeros. The FEC contract
and the drop rule are given in the specification, section 9.

3. AHB-Lite slave
=================

The slave decodes a 12-bit byte address. Only word accesses are meaningful:
``ahb_haddr[1:0]`` is ignored, a read of any size returns the whole word, and
a write whose ``ahb_hsize`` is not 2 (word) gets an ERROR response and is not
performed.

An access starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY. A
register access holds ``ahb_hreadyout`` low until the bridge handshake
completes. This takes at most five ``clk`` cycles and four ``hclk`` cycles, and
at most eight ``clk`` cycles and five ``hclk`` cycles while the handshake of the
previous access is still returning to zero (6 to 10 wait states at 130 and
100 MHz). ERROR is a two-cycle response: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. An address outside the register map
reads 0 and ignores writes, with an OKAY response after the handshake.

While the core is in reset, as seen through the core reset synchronizer, every
register access gets ERROR and raises no request. An access that is waiting
on the handshake when the core enters reset gets ERROR, and it may or may not
have been performed. ``ahb_hreadyout`` is high and ``ahb_hresp`` low while
``ahb_hresetn`` is asserted.

4. Registers
============

The registers are in the ``clk`` domain and are cleared by ``rst_n``. Offsets
are byte addresses. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x434D5045
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``ENABLE``: slots are processed
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``: a slot is being processed, [3:1] ``PASS``: current pass
       (0 when idle), reads 1 during the seed load and p during the update
       after pass p, [4] ``RESIDUAL_PENDING``: a residual buffer holds
       beats not yet sent, [5] ``SYMBOLS_PENDING``: the soft-symbol FIFO is
       not empty
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``SLOT_DONE``, [1] ``SYMBOL_DROP``, [2] ``RESIDUAL_DROP``,
       [3] ``FRAME_ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables of the ``IRQ_STATUS`` bits
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0x00004000
     - [18:0] ``VALUE``: detection threshold on P[m]
   * - 0x018
     - ``LOOP_GAIN``
     - RW
     - 0x00000304
     - [4:0] ``TIMING_SHIFT``, [12:8] ``FREQUENCY_SHIFT``
   * - 0x01C
     - ``AMPLITUDE_GAIN``
     - RW
     - 0x00000054
     - [15:0] ``VALUE``
   * - 0x020
     - ``SLOT_COUNT``
     - RO
     - 0
     - slots whose final pass has ended, wraps at 2^32
   * - 0x024
     - ``SYMBOL_DROP_COUNT``
     - RO
     - 0
     - soft-symbol beats dropped, wraps at 2^32
   * - 0x028
     - ``RESIDUAL_DROP_COUNT``
     - RO
     - 0
     - slots whose residual was dropped, wraps at 2^32
   * - 0x02C
     - ``FRAME_ERROR_COUNT``
     - RO
     - 0
     - slots discarded by framing, wraps at 2^32
   * - 0x030
     - ``USERS``
     - RO
     - 0
     - [2:0] ``COUNT``: users seeded in the last processed slot,
       [12:8] ``ACTIVE``: their mask, bit k for engine k
   * - 0x100 + 0x10 k
     - ``USER_POSITION[k]``
     - RO
     - 0
     - [8:0] ``START`` (j0), [23:16] ``DELAY`` (R, signed)
   * - 0x104 + 0x10 k
     - ``USER_FREQUENCY[k]``
     - RO
     - 0
     - [15:0] ``FREQUENCY`` (f, signed), [31:16] ``PHASE`` (theta)
   * - 0x108 + 0x10 k
     - ``USER_AMPLITUDE[k]``
     - RO
     - 0
     - [11:0] ``I``, [27:16] ``Q`` (signed)
   * - 0x10C + 0x10 k
     - ``USER_METRIC[k]``
     - RO
     - 0
     - [18:0] ``METRIC`` (seed P[m]), [31] ``ACTIVE``

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.
It is formed in ``clk`` and reaches the port through a synchronizer in
``hclk``, so it follows the registers by up to three ``hclk`` cycles. It is low
while ``ahb_hresetn`` is asserted, and after the release it follows the
registers with the same delay.

5. Requests that meet
=====================

The table gives the outcome wherever two requests meet on one register or
resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``IRQ_STATUS`` write of 1 in the cycle in which the same event sets the
       bit
     - the bit stays set, so the event is never lost
   * - Read of a counter in the cycle in which it increments
     - either value may be returned, the order is free
   * - Write of ``THRESHOLD`` while a slot is being captured
     - the new value applies from the next slot whose position 0 is captured
       after the write
   * - Write of ``LOOP_GAIN`` or ``AMPLITUDE_GAIN`` during a pass or an update
     - the new value applies from the next slot whose processing starts after
       the write
   * - Write of ``CONTROL.ENABLE`` while a slot is captured or processed
     - applies from the next position 0; the slot in progress completes
   * - Read of ``USER`` or ``USERS`` during a pass or an update
     - returns the whole set of the last slot whose final pass has ended
   * - Write to a read-only register or outside the map
     - ignored, OKAY
   * - ``sym_tready`` low beyond the FEC contract
     - beats are dropped, counted and flagged. The ``sym_tlast`` beat that
       finds the FIFO full is kept in a held place of one beat and comes out
       ahead of every later beat. A ``sym_tlast`` beat that finds the FIFO
       full while that place is taken is dropped, counted and flagged
       (specification, section 9)
   * - ``res_tready`` low while both residual buffers are full at a final
       pass
     - that slot's residual is dropped whole, counted and flagged
   * - Complete slot while no sample buffer is free
     - ``smp_tready`` stays low until the controller frees a buffer
   * - ``rst_n`` during an AHB-Lite access
     - ERROR response, the access is performed whole or not at all
   * - ``ahb_hresetn`` during an AHB-Lite access
     - the access is performed whole or not at all, the next access after the
       reset completes normally

6. Derivative ``conger_mpe3``
=============================

``conger_mpe3`` is the three-engine derivative of the specification,
section 16. Sections 1 to 5 hold for it with N = 3, and this section gives
what they become.

6.1 Differences from ``conger_mpe``
-----------------------------------

The table lists every difference at the ports and in the register map.
Every other port keeps the name, direction, width, clock, edge and budget of
section 1, and every other register its offset, access, reset value and
fields of section 4.

.. list-table::
   :header-rows: 1

   * - Item
     - ``conger_mpe``
     - ``conger_mpe3``
   * - ``sym_tdata``
     - ``sym_tdata[31:0]``, lanes 0 and 1
     - ``sym_tdata[47:0]``, lanes 0 to 2
   * - ``sym_tuser``
     - ``sym_tuser[1:0]``
     - ``sym_tuser[2:0]``
   * - ``USERS.COUNT``
     - 0 to 2
     - 0 to 3
   * - ``USERS.ACTIVE``
     - bits 9:8, bits 12:10 read 0
     - bits 10:8, bits 12:11 read 0
   * - User registers
     - users 0 and 1, 0x100 to 0x11C
     - users 0 to 2, 0x100 to 0x12C
   * - Unmapped offsets from 0x100
     - 0x120 to 0x1FC
     - 0x130 to 0x1FC
   * - Registers in the map
     - 21
     - 25

``ID`` reads 0x434D5045 in both blocks, so software can't tell them apart by
it.

6.2 Soft symbols
----------------

Beat j of a slot carries symbol j of the three lanes as the table shows.
Each lane holds {Q[7:0], I[7:0]} of its user, and the data bits of an
inactive lane are 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``sym_tdata``
     - Lane and engine
     - Active bit in ``sym_tuser``
   * - 15:0
     - 0
     - 0
   * - 31:16
     - 1
     - 1
   * - 47:32
     - 2
     - 2

User r of the ranked peak list goes to engine r (specification, section
5.2), so ``sym_tuser`` of a slot is 001, 011 or 111. A slot with no active
user gives no beats.

6.3 Register map
----------------

The register map holds the 13 registers of section 4 from 0x000 to 0x030
and four user registers for each of engines 0 to 2. The table gives the
offsets of the user registers, whose fields are those of section 4.

.. list-table::
   :header-rows: 1

   * - Engine
     - ``USER_POSITION``
     - ``USER_FREQUENCY``
     - ``USER_AMPLITUDE``
     - ``USER_METRIC``
   * - 0
     - 0x100
     - 0x104
     - 0x108
     - 0x10C
   * - 1
     - 0x110
     - 0x114
     - 0x118
     - 0x11C
   * - 2
     - 0x120
     - 0x124
     - 0x128
     - 0x12C

Offsets from 0x034 to 0x0FC, from 0x130 to 0x1FC and from 0x200 to 0xFFC are
unmapped. They read 0 and ignore writes, with an OKAY response after the
handshake, as section 3 gives. Within 0x100 to 0x1FC, bits 7:4 of the
offset select the engine and bits 3:2 the register, so the offsets of
engines 3 to 15 are unmapped too.

7. Version 3 of the function
============================

The levels ``conger_mpe_v3`` and ``conger_mpe3_v3`` have the ports, streams,
bus and register map of ``conger_mpe`` and ``conger_mpe3``. Their LEF pins
equal those of the released blocks, so a chip top places them where it
placed release 1.2 or 2.0. The registers below differ from section 4 and
are the only ones that do. Offsets 0x034 and 0x038 are taken from the
unmapped range; 0x03C to 0x0FC stay unmapped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x018
     - ``LOOP_GAIN``
     - RW
     - 0x00000004
     - [4:0] ``TIMING_SHIFT``, [12:8] ``FREQUENCY_SHIFT``: right shift of
       the measured frequency step
   * - 0x01C
     - ``AMPLITUDE_GAIN``
     - RW
     - 0x0000004D
     - [15:0] ``VALUE``: gain on the unique-word amplitude sum
   * - 0x034
     - ``QUALITY``
     - RW
     - 0x003F0204
     - [7:0] ``UPDATE_LEVEL`` and [23:16] ``CLEAN_LEVEL``, each an SINR
       over the unique word in units of 1/4, and [15:8] ``DROP_LEVEL``, an
       SINR in units of 1/16 applied after the third pass
   * - 0x038
     - ``SEED``
     - RW
     - 0
     - [7:0] ``FREQUENCY_LIMIT``: largest seed frequency, in 2^-16 turn per
       sample

Fields not listed read 0 and ignore writes. ``QUALITY`` and ``LOOP_GAIN``
are sampled when a slot's processing starts, and ``SEED`` with
``THRESHOLD`` at position 0 of the slot, so a write that meets a slot in
progress takes effect from the next slot, as for the registers of section
5. The register map of ``conger_mpe_v3`` therefore holds 15 registers from
0x000 to 0x038 and 23 in all, and that of ``conger_mpe3_v3`` 27.

``USERS`` and the ``USER`` registers report the users of the final pass.
``USERS.COUNT`` is the number of bits set in ``USERS.ACTIVE``, the mask of
the final pass. A user taken off its engine by the drop test reads with
``ACTIVE`` 0, its seed metric and all other fields 0, and its lane carries
no symbols. The mask on ``sym_tuser`` can therefore have a gap (for
example 101 at three engines), unlike the seeded masks of sections 2.3
and 6.2.

Software sets ``FREQUENCY_LIMIT`` to the largest frequency offset that the
system can present (the reset value 0 seeds every user at frequency 0 and
suits offsets up to 10 units). ``CLEAN_LEVEL`` 255 keeps the frequency on
the decided symbols alone, which gains a few percent on two bursts but
loses lone bursts at the edge of the range (specification, section 17.8).
The other fields are best left at reset.
