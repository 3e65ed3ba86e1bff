Nantahala-DQL interface
=======================

Nantahala-DQL has four interfaces: a fill port that writes packed codes and
scales into the weight buffer, a descriptor port that names a fragment of a
resident tile, an operand port that returns the dequantized rows, and an 8-bit
register ring on its own clock. This note gives what is seen at the ports and
registers, fully enough to build a testbench from. The internal pipeline is in
the plan.

Clocks, resets and test
-----------------------

==============  ===  =====  ======================================================
Port            Dir  Width  Function
==============  ===  =====  ======================================================
``clk``         in   1      core clock, 937.5 ps (southwest corner pin)
``rst_n``       in   1      core reset, active low, asynchronous at the pin
``ring_clk``    in   1      ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``  in   1      ring reset, active low, asynchronous at the pin
``scan_en``     in   1      scan shift enable; 0 in functional mode
``test_mode``   in   1      bypasses the reset synchronizers; 0 in functional mode
``scan_in``     in   16     scan chain inputs (chain 15 is the ring domain)
``scan_out``    out  16     scan chain outputs, driven low until scan insertion
==============  ===  =====  ======================================================

Fill port
---------

=============== === ===== =====================================================
Port            Dir Width Function
=============== === ===== =====================================================
``fill_valid``  in  1     a beat is offered
``fill_ready``  out 1     the beat is taken at the rising edge where both are 1
``fill_data``   in  128   one code line, or eight scales
``fill_addr``   in  10    bit 9 is the tile; see below
``fill_scale``  in  1     0 for a code line, 1 for a scale beat
=============== === ===== =====================================================

A code beat (``fill_scale`` = 0) writes ``fill_data`` to line ``fill_addr[8:0]``
of tile ``fill_addr[9]``. A tile has 512 lines of 128 bits, so it holds 2,048
32-bit words. Word ``w`` of a tile is bits ``[32*(w%4)+31 : 32*(w%4)]`` of line
``w/4``.

A scale beat (``fill_scale`` = 1) writes eight BF16 scales: scale ``8*b + j`` of
tile ``fill_addr[9]`` gets ``fill_data[16j+15:16j]``, where ``b`` is
``fill_addr[5:0]``. Bits ``fill_addr[8:6]`` are ignored. A tile has 512 scales.

The port takes at most one beat a cycle. A scale beat is written as four 32-bit
words, at most one a cycle, and one more scale beat can wait in the input
register meanwhile. ``fill_ready`` is low while the core is in reset, until the
ring's configuration has landed after a core reset, while ``MODE.FILL_EN`` is 0,
while the beats taken and not yet written (in the input register, the write
buffer and the scale packer together) number as many as the fill credit allows,
and while a scale beat waits for the packer. It is high otherwise and does not
depend on ``fill_valid`` in the same cycle. A source may withdraw or change an
offer before it is taken.

Descriptor port
---------------

=================== === ===== ==============================================
Port                Dir Width Function
=================== === ===== ==============================================
``desc_valid``      in  1     a descriptor is offered
``desc_ready``      out 1     taken at the rising edge where both are 1
``desc_tile``       in  1     tile to read
``desc_base``       in  11    first word of the fragment within the tile
``desc_format``     in  2     0 INT4, 1 FP4 (E2M1), 2 INT8, 3 INT8
``desc_width``      in  9     N - 1, where N is the stored rows per K group
``desc_groups``     in  9     G - 1, where G is the number of K groups
``desc_transpose``  in  1     1 for a transposed load
``desc_scale_base`` in  9     scale index of the fragment's first stored row
``desc_tag``        in  8     returned on ``op_tag`` with every row
=================== === ===== ==============================================

A stored row holds 32 codes along K and is one scale group. It is ``R`` words
long, with ``R`` = 4 for INT4 and FP4 and ``R`` = 8 for INT8. Stored row ``s``
of a fragment starts at word ``(desc_base + s*R) mod 2048`` of the tile, and
its scale is scale ``(desc_scale_base + s) mod 512`` of the tile. Code ``j`` of
a stored row is bits ``[4j+3:4j]`` (INT4, FP4) or ``[8j+7:8j]`` (INT8) of the
row, where bit ``b`` of the row is bit ``b%32`` of the row's word ``b/32``. The
fragment holds ``N*G`` stored rows, group-major, so stored row ``s = g*N + n``
is column ``n`` of group ``g``.

Untransposed (``desc_transpose`` = 0), each stored row gives one operand row,
in stored order, ``N*G`` rows in all. Lane ``j`` carries code ``j`` times the
row's scale. ``desc_base`` may be any word.

Transposed (``desc_transpose`` = 1), the two low bits of ``desc_base`` are
ignored, so the fragment starts on a line. Each group is taken in blocks of 32
columns, ``B = ceil(N/32)`` blocks a group. Block ``b`` of group ``g`` gives 32
operand rows, ``k`` = 0 to 31 in order, and lane ``l`` of row ``k`` carries code
``k`` of stored row ``g*N + 32b + l`` times that row's scale. A lane with
``32b + l >= N`` carries +0.0 (``16'h0000``). The fragment gives ``G*B*32``
rows, group by group and block by block.

``desc_ready`` is low while the core is in reset, until the ring's configuration
has landed after a core reset, while ``MODE.DESC_EN`` is 0, and while the queue
holds as many descriptors as the descriptor credit allows. It is high otherwise
and does not depend on ``desc_valid`` in the same cycle. A source may withdraw
or change an offer before it is taken.

The queue has four entries, and a descriptor leaves it when its engine starts
it. Each engine holds the descriptors it has started, and a descriptor whose
rows have all left its engine for the lanes and the operand skid counts against
neither the queue nor an engine. With the operand port stalled the block can
therefore take up to 15 descriptors more than the credit: six in the
untransposed engine (when each row lies within one line), two in the transposed
engine, and seven one-row descriptors whose rows fill the four lane stages and
the three skid entries. Clearing ``DESC_EN`` stops only acceptance, and queued
descriptors still run.

Operand port
------------

============ === ===== ====================================================
Port         Dir Width Function
============ === ===== ====================================================
``op_valid`` out 1     a row is offered
``op_ready`` in  1     the row is taken at the rising edge where both are 1
``op_data``  out 512   lane ``i`` in bits ``[16i+15:16i]``, BF16
``op_tag``   out 8     the descriptor's tag
``op_last``  out 1     1 on the descriptor's last row
============ === ===== ====================================================

Rows leave in descriptor order, and in the order given above within a
descriptor. ``op_valid`` is low while the core is in reset, and ``op_last`` is
low whenever ``op_valid`` is. Once offered, a row and its tag stay on the port
until taken or until a core reset discards them.

Numerics
--------

Every lane computes ``code x scale`` rounded to BF16, exactly as the plan's
section Numerics defines it.

Ordering where requests meet
----------------------------

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
two fills to one line or scale                  written in acceptance order; the later wins
fill and descriptor read on one bank            the read goes first and the fill waits; data
                                                follow the rows below
fill beat of tile T accepted at or before the   the descriptor reads the beat's data
edge that accepts a descriptor of tile T        (same edge included)
fill beat of tile T accepted after a descriptor at each read, each line and each pair of
of tile T and before the descriptor's last row  scales ``2i``, ``2i+1`` that the descriptor
is taken                                        reads is either old or new, and never older
                                                than at an earlier read; the order is free
fill of the other tile                          no effect on the descriptor
fill and descriptor accepted in one cycle       as the third row: the descriptor sees the fill
ring write to ``MODE`` or ``CREDIT`` while a    the new value is sent once the transfer in
copy to the core is in flight                   flight has landed; reads return it at once
``SNAP`` written while a snapshot is in flight  the write is ignored
snapshot against rows that transfer in the      the counters are copied at one ``clk`` edge;
same cycles                                     which rows fall before it is free
=============================================== ===============================================

Register ring
-------------

================== === ===== ==============================================
Port               Dir Width Function
================== === ===== ==============================================
``ring_in_valid``  in  1     a ring byte is present
``ring_in_data``   in  8     the byte
``ring_out_valid`` out 1     a byte passed on, one ``ring_clk`` cycle later
``ring_out_data``  out 8     the byte passed on
================== === ===== ==============================================

The ring carries packets of three bytes: ``HOP``, ``CMD`` and ``DATA``. Bytes may
be separated by idle cycles. Every node passes every byte on one ``ring_clk``
cycle later. A node decrements a nonzero ``HOP``, so the packet is served by the
node that sees ``HOP`` = 0 with ``CMD.SERVED`` = 0. The serving node sets
``SERVED``. For a write it stores ``DATA`` in the register, and for a read it
replaces ``DATA`` with the register's value. Other nodes pass ``CMD`` and
``DATA`` unchanged. The serving node passes a write's ``DATA`` and ``CMD`` bit 5
unchanged, and serves an unused address like any other (``SERVED`` set, read
data 0). The first valid byte after a ring reset is a ``HOP`` byte.

=========  ======  ======================================
CMD bits   Name    Function
=========  ======  ======================================
7          WRITE   1 for a write, 0 for a read
6          SERVED  set by the node that served the packet
5          --      passed unchanged
4:0        ADDR    register address
=========  ======  ======================================

=======  ===========  ====  =======  ================================================
Address  Register     Type  Reset    Function
=======  ===========  ====  =======  ================================================
0x00     ``ID``       RO    0xD2     block identifier
0x01     ``MODE``     RW    0x07     bit 0 ``DESC_EN``, bit 1 ``FILL_EN``,
                                     bit 2 ``COUNT_EN``; bits 7:3 read 0
0x02     ``CREDIT``   RW    0x0F     bits 1:0 descriptor credit minus one (1 to 4
                                     queue entries), bits 3:2 fill credit minus
                                     one (1 to 4 write-buffer beats); bits 7:4 read 0
0x03     ``SNAP``     RW    0x00     a write requests a snapshot of the counters;
                                     bit 0 reads 1 while one is in flight, for at
                                     most 7 ``ring_clk`` cycles after the edge
                                     that takes the write's ``DATA`` byte; bits
                                     7:1 read 0
0x04-07  ``ROWS``     RO    0        rows counted up to the last snapshot, byte 0
                                     at 0x04
0x08-0B  ``STALLS``   RO    0        stalls counted up to the last snapshot, byte
                                     0 at 0x08
others   --           --    0        read 0, writes ignored
=======  ===========  ====  =======  ================================================

The row counter counts rows taken on the operand port, and the stall counter
counts ``clk`` cycles with ``op_valid`` = 1 and ``op_ready`` = 0. Both count while
``COUNT_EN`` is 1 and clear with the core reset. A snapshot copies both counters
at one ``clk`` edge and restarts them at that same edge, from the row or stall
of that edge (0 while ``COUNT_EN`` is 0), so no event is lost or counted twice.
``ROWS`` and ``STALLS`` therefore give the counts since the previous snapshot,
or since the core reset. Read while ``SNAP`` reads 1, each byte gives the count
before or after the snapshot. A counter stops at 0xFFFF_FFFF and holds there
until a snapshot or a core reset restarts it. A ring reset returns ``ROWS`` and
``STALLS`` to 0 and leaves the counters running, so the first snapshot after it
gives the counts since the last snapshot taken before it. A snapshot still in
flight when the ring reset starts is dropped in the ring, while the core may
still take it and restart its counters, so those counts can be lost.

Release 1.0 read 0xD1 from ``ID``. Its counters wrapped modulo 2^32 and a
snapshot did not restart them, so ``ROWS`` and ``STALLS`` gave the counts since
the core reset. Its ring reset cleared the snapshot request, which the core
could take as one more snapshot. That was invisible in 1.0 and would restart
the counters in 1.1, so revision 1.1 keeps the request through a ring reset
while the core runs.

``MODE`` and ``CREDIT`` take effect in the core once their copy lands, within 6
``ring_clk`` cycles plus 6 ``clk`` cycles after the ``DATA`` byte of the write
enters the node. Writes to read-only registers are ignored.

Resets
------

Each reset is synchronized to its own clock by two flops. If ``rst_n`` is first
sampled low at rising edge ``k`` of ``clk``, the core is in reset from edge
``k+1``: ``fill_ready``, ``desc_ready`` and ``op_valid`` are low from then on, so
no transfer happens at edge ``k+2`` or later. If ``rst_n`` is first sampled high
at edge ``j``, the core leaves reset after edge ``j+1``. The ring reset behaves
the same on ``ring_clk``, with ``ring_out_valid`` low from edge ``k+1``, and the
node takes its first byte at edge ``j+2``.

A core reset alone (``rst_n``) clears the descriptor queue, the fill stages,
the pipeline, the operand skid, the counters and the core's copies of ``MODE``
and ``CREDIT``. Rows in flight are lost, and a fill beat that was taken but not
yet written leaves its line (or scale pair) either old or new. The rest of the
weight buffer and scale table is kept. ``fill_ready`` and ``desc_ready`` stay low
after the reset until the ring has sent its registers again and the copy has
landed, within 8 ``ring_clk`` cycles plus 6 ``clk`` cycles after the core
leaves reset. The ring keeps its registers.

A snapshot in flight when the core reset starts completes with the counters'
value after the reset (zero). The ring waits 3 ``ring_clk`` cycles after the
core's acknowledge arrives before it copies the held counts, and takes zero
if the core was seen in reset during the snapshot. ``ROWS`` and ``STALLS``
therefore read zero for a core reset that is under way at the edge that takes
the ``SNAP`` write's ``DATA`` byte, or whose ``rst_n`` is first sampled low
within 2 ``ring_clk`` cycles after that edge. A reset that starts later, while
``SNAP`` still reads 1, gives either zero or the counts from before the reset.

A ring reset alone (``ring_rst_n``) returns the ring registers to their reset
values, drops a packet in progress and holds ``ring_out_valid`` low. The core
runs on with its copies of ``MODE`` and ``CREDIT`` until the reset values land.
They land either at the start of the ring reset, when the reset ends a
configuration transfer in the toggle's raised phase (after an odd number of
transfers), or through the transfer forced when the ring reset ends; which one
is free. Either way the core holds the reset values within 8 ``ring_clk``
cycles plus 6 ``clk`` cycles after the ring leaves reset.

=============== =============================================== ==============================
Reset           Minimum low time                                Reason
=============== =============================================== ==============================
``rst_n``       4 ``clk`` cycles and 4 ``ring_clk`` cycles      2 ``clk`` edges to synchronize
                                                                and 1 to clear; the ring must
                                                                sample the core's reset flag
                                                                low through its 2-flop
                                                                synchronizer to send again
``ring_rst_n``  4 ``ring_clk`` cycles                           2 edges to synchronize and 1
                                                                to clear, with one to spare
=============== =============================================== ==============================

Both clocks must run during either reset. A reset shorter than this may leave
the other domain without a fresh copy.
