Nantahala-DQL plan
==================

Nantahala-DQL is the dequantizing weight-fragment loader of the NPU's matrix
unit. It keeps two tiles of packed weight codes with their BF16 scales in six
SRAMs, reads fragments of a tile as descriptors name them, multiplies every code
by its scale and hands the matrix unit one row of 32 BF16 values a cycle. It is
one flat ASAP7 hard macro clocked at 937.5 ps (1,066.7 MHz), with about 50,000
placed cells, and the chip carries 128 copies, two in each compute unit.

This plan is the block's specification. What is seen at the ports and the ring
registers is specified in the interface note (Nantahala-DQL interface), and this
plan refers to it rather than repeating it.

Data model
----------

A tile is 8 KB of codes (512 lines of 128 bits) and 512 scales. A stored row is
32 consecutive codes along K, so it is exactly one scale group: 128 bits for INT4
and FP4, 256 bits for INT8. A tile holds up to 512 INT4 or FP4 rows, or 256 INT8
rows. Scales sit in the same order as the rows, offset by the descriptor's scale
base.

A descriptor names a fragment of one tile: a base word, a format, N stored rows
per K group and G groups stored group-major, a transpose flag, a scale base and
a tag. The interface note (sections Descriptor port and Operand port) gives the
exact rows that a fragment produces. In short:

* Untransposed, each stored row becomes one operand row, and every lane uses the
  row's scale. The base may be any 32-bit word, so a row may start in the middle
  of a line.
* Transposed, the rows of a group are taken 32 at a time. Such a block gives 32
  operand rows, one per K position, and lane ``l`` carries column ``n0 + l`` with
  that column's scale. Lanes past N carry +0.0. A transposed fragment starts on
  a line.

Two tiles ping-pong: the matrix unit reads one tile many times, once per
activation block, while the compute unit's memory network fills the other.

Numerics
--------

Every lane computes ``code x scale`` and rounds it to BF16. The codes are:

* INT4: 4-bit two's complement, -8 to 7.
* FP4 (E2M1): sign, two exponent bits and one mantissa bit. Exponent 0 gives
  ``m * 0.5``, otherwise ``2^(e-1) * (1 + m/2)``. The magnitudes are 0, 0.5,
  1, 1.5, 2, 3, 4 and 6. Code ``4'b1000`` is -0.
* INT8: 8-bit two's complement, -128 to 127.

The scale is BF16 (sign, 8 exponent bits with bias 127, 7 fraction bits). The
result is defined as follows, in this order:

1. A NaN scale (exponent 255, fraction not 0) gives ``16'h7FC0``.
2. An infinite scale gives ``16'h7FC0`` for a zero code, otherwise infinity
   with the sign below.
3. A zero scale (exponent 0 and fraction 0) gives a zero with the sign below.
   A subnormal scale (exponent 0, fraction ``f`` not 0) is worth
   ``f/128 * 2^-126`` and follows rule 5 like any other scale.
4. A zero code gives a zero with the sign below.
5. Otherwise the exact product is rounded to 8 significant bits, to nearest
   with ties to even, with an unbounded exponent. If the rounded biased
   exponent is 255 or more the result is infinity, and if it is 0 or less the
   result is zero, both with the sign below.

The sign of every result but NaN is the sign of the code (the top bit of an
INT4 or INT8 code, the sign bit of an FP4 code) XOR the sign of the scale. So
INT4 zero times a negative scale is -0, and FP4 -0 times a positive scale is -0.

Memories
--------

=============================== ==================== =====================================
Instance                        Macro                Use
=============================== ==================== =====================================
``u_wbuf.u_bank0..3.u_macro``   ``fakeram_256x128``  code banks, 1,024 lines of 128 bits
``u_stab.u_scale0..1.u_macro``  ``fakeram7_256x32``  scale table, one SRAM per tile
=============================== ==================== =====================================

Each macro sits behind a wrapper (``dql_sram_256x128``, ``dql_sram_256x32``). The
testbench uses our own behavioural models of the two macros, because the kit's
model ORs a write into the old word. Read data is valid only in the cycle after
the access, and the model drives X otherwise.

Both tiles are striped over all four code banks. Line ``i`` (bit 9 is the tile)
goes to bank ``(i + i/2) mod 4`` at bank address ``{i[9:3], maj(i[2:0])}``, where
``maj`` is the majority of the three low bits (``dql_line_map``). With this map any
two or three consecutive lines, and any four lines at a stride of two, fall in
different banks. The untransposed reader therefore gets three lines in one cycle
when it opens a fragment, and the transposed reader gets the four lines of a
super-row in one cycle.

A scale word holds two scales, the even one in the low half. Scale ``s`` of a
tile is half ``s mod 2`` of word ``s/2`` of that tile's SRAM. Because each scale
SRAM belongs to one tile, fills of the idle tile never meet reads there.

Units and pipeline
------------------

=================== ============================================================
Unit                Contents
=================== ============================================================
``dql_fill``        input register, four-line write buffer, scale-beat packer
``dql_ctrl``        descriptor queue (four entries), dispatch, order FIFO,
                    bank and scale arbitration, fill-to-read interlock
``dql_wbuf``        four code banks and their port multiplexers
``dql_stab``        two scale banks and their port multiplexers
``dql_unpack``      untransposed engine: 512-bit window, occupancy and pointer,
                    256-bit funnel shifter at 32-bit steps with replicated
                    select registers, row scale, staged row
``dql_cturn``       transposed engine: 8 x 8 array of 32-bit cells (2,048 flops),
                    2 Kbit holding buffer, column register, two lane-scale
                    registers
``dql_lane`` x 32   decode, multiply, normalize and round, four stages
``dql_out``         three-entry operand skid and the advance decided a cycle ahead
``dql_ring``        ring node, registers, counters, clock-domain crossings
wrappers            ``dql_clock_gate``, ``dql_sync``, ``dql_reset_sync``, SRAM
                    wrappers
=================== ============================================================

The lane count is the parameter ``LANES``. Only 32 is built, and the trial
synthesis (recorded in runs/) showed that 32 lanes come nearest the planned
50,000 placed cells.

Pipeline and advance
~~~~~~~~~~~~~~~~~~~~

Every stage behind the memories moves on one signal, the advance. ``dql_out``
decides it a cycle ahead from the skid's occupancy: with ``c`` the occupancy
after this cycle's transfer and ``a`` the advance already decided for the next
cycle, the advance for the cycle after that is ``c + a <= 2``. Each advance can
put one row into the skid, so three entries absorb the two rows that are already
committed when ``op_ready`` falls, and with ``op_ready`` held high the occupancy
settles at one and the pipeline never stops. ``op_ready`` therefore drives only
the skid's count and one flop, which keeps its 330 ps port budget to a few gates.

A read issued in cycle ``t`` lands at edge ``t+2``, because the macros sample at
``t+1`` and give data only in the cycle after. Knowing the advance of cycles
``t`` and ``t+1``, and which engine will be current then, every read knows when
it is issued whether its landing place (a window line, corner-turn cells, a
holding entry or a scale register) will be free. No stall can then overwrite
data in flight.

The two engines each present a staged row: 32 codes, their scales, the format,
the tag and a last flag. A merge stage feeds the lanes from the engine named by
the head of the order FIFO, which holds one entry per dispatched descriptor in
acceptance order. Both engines can therefore work ahead on the next descriptor
while the other one's rows are leaving.

The block is idle for a descriptor when no other descriptor is queued or
running and no fill of its tile is pending. Fills of the other tile do not
delay it. For an untransposed descriptor accepted at edge E with the block idle:

=========== ================================================================
Edge        Event
=========== ================================================================
E           descriptor written into the queue; dispatch and the opening read
            (three lines and the scale word) are requested in cycle E
E+1         the banks sample the request
E+2         the window captures the lines
E+3         the funnel shifter's row enters the staged row
E+4         lane decode register
E+5 to E+7  multiply, normalize and round registers
E+8         the skid takes the row and ``op_valid`` rises
E+9         the row transfers with ``op_ready`` high
=========== ================================================================

The first row therefore transfers nine cycles after acceptance, one inside the
limit of ten.

Untransposed engine
~~~~~~~~~~~~~~~~~~~

The window holds four 128-bit lines and keeps its occupancy in lines. The read
that opens a fragment fetches three consecutive lines from the base line, so a
row that starts in the middle of a line is complete after one read and a
misaligned fragment costs no cycle at its start. After that the window requests
the next lines when the occupancy after this cycle's advance, plus every line in
flight, will not cover the next two rows. Two reads can be in flight, so the rule
counts both. An INT8 row takes two lines a cycle and an INT4 or FP4 row one, and
four lines cover a misaligned INT8 row (three lines) plus the landing of the next
pair at the edge that frees them.

The occupancy update, the pointer advance and the bank request form a one-cycle
loop. A row per cycle needs each read issued in the cycle after the advance that
frees its lines, so the loop is not pipelined and has no multicycle or false
path. The loop's registers are placed at the banks' pin edge. The pointer also
steers the funnel shifter, so each of the eight 32-bit output groups has its own
copy of the pointer register, updated by the same logic and kept from merging in
synthesis. An assertion checks that every copy equals the pointer.

Transposed engine
~~~~~~~~~~~~~~~~~

A block of 32 stored rows is taken in segments of 64 bits of every row: two
segments for INT4 and FP4 (one line a row), four for INT8 (two lines a row).
Segment ``s`` is half ``s mod 2`` of line ``s/2`` of each row. A segment is 2 Kbit,
the size of the corner-turn.

The corner-turn has 8 super-rows of four stored rows. Cell ``(r, c)`` holds byte
``c`` of the segment of each of super-row ``r``'s rows, so the cell layout is the
same in every format. Super-row ``r`` is rows ``4r`` to ``4r+3`` in INT8 and rows
``8q+h``, ``8q+h+2``, ``8q+h+4``, ``8q+h+6`` with ``r = 2q+h`` in INT4 and FP4. Its
four lines always lie at a stride of two, in four different banks. Reading
column ``c`` gives one byte of every row, and a fixed lane permutation by format
restores lane order. INT8 reads one column for each operand row. INT4 and FP4
read one column for every two rows (low nibbles, then high nibbles).

Consecutive segments alternate between row order (written by rows, read by
columns) and column order (written by columns, read by rows). The next segment's
super-row ``r`` is written into the cells that the current segment's read of
column ``r`` frees, at the earliest on the same edge, so no second corner-turn is
needed and a format change between segments needs no drain.

When a line is read for an even segment, its low half goes to the corner-turn
and its high half to the 2 Kbit holding buffer. The odd segment moves from the
holding buffer into the cells in one edge, the edge that reads the even
segment's last column, when every cell is free, so it needs no bank access. Each line is therefore read once, and a
transposed INT8 fragment uses the banks in half of its cycles (four banks in the
write phase of each even segment, none in the odd one), which leaves room for
fills of the other tile.

Writes into the corner-turn and the holding buffer have an enable per stored
row, so each landing line writes only its own row. Inside a cell the byte lanes
are indexed by bank rather than by stored row, so that a line reaches its cells
through one 2:1 multiplexer, and the column read rotates them back before the
column register. While another fragment is
current, the engine preloads its first segment from whatever banks are left
free, one line at a time, and an untransposed-to-transposed change needs no
empty operand cycle.

The engine keeps two registers of 32 lane scales, one for the block being read
and one for the next, which it fetches (always 17 words, so that the words end
in the same place whatever the parity of the first index) while the current
block streams. Lanes past N get code 0 and scale +0, which gives +0.0. The
engine holds at most two descriptors that it has started and not finished.

Arbitration and fills
~~~~~~~~~~~~~~~~~~~~~

Reads win every bank conflict, because a tile is read many times for each fill.
Each engine proposes its bank requests from its own registers. The current
engine gets all it asks for, the other engine gets the banks left over (the
untransposed engine all or nothing, the transposed engine bank by bank), and the
head of the fill write buffer gets its bank if it is still free. Each scale SRAM
is arbitrated in the same order, with the scale-beat packer last.

A descriptor waits at the queue head until the fill beats of its tile that
were accepted on or before its own acceptance edge are written, and no longer.
After that edge it takes from the fill path two counts for its tile: the code
writes, and the scale-beat writes, still to come up to and including the last
beat of its tile held in the input register, the write buffer or the scale
packer. It lowers each count on every write of that stream, of either tile,
and a scale beat counts as written when its fourth word is. Code beats and
scale beats are each written in order but can overtake each other, hence the
two counts. A descriptor therefore reads every
fill beat of its tile that was accepted on or before its acceptance edge, and
beats accepted later never hold it back. Fills of a tile that a descriptor in flight is reading are free in order,
line by line, as the interface note's ordering table states.

Throughput
~~~~~~~~~~

Each bank serves one access a cycle, so the four banks give 512 bits a cycle.

============================ ============== ==========================
Stream                       Lines a cycle  Share of bank cycles
============================ ============== ==========================
untransposed INT4 or FP4     1              25%
untransposed INT8            2              50%
transposed INT4 or FP4       1              25% (4 lines in 8 of 32)
transposed INT8              2              50% (4 lines in 8 of 16)
fill                         at most 1      the rest
============================ ============== ==========================

The scale SRAM of the tile being read serves half a word a cycle for an
untransposed stream and 17 words in 32 cycles for a transposed one.

With ``op_ready`` high the block transfers one row every cycle across
descriptors, formats, orientations and tiles, provided the descriptors are
queued in time and their tiles' fills are complete and each fragment has two
rows or more. A stream of one-row fragments can leave empty cycles, and at a
descriptor credit of 1 it runs at half rate at most, because the queue then
takes a descriptor every other cycle. An engine that is not current can only use what the current one leaves,
so a transposed fragment that follows an untransposed one on the same tile
needs about 40 rows of the earlier fragment to fetch its first block's scales
and lines, and the workload keeps every fragment at 64 rows or more. A fill of
the idle tile progresses during any fragment, at least every other cycle with
transposed INT8 on the other tile.

Clocks, resets and test
-----------------------

``clk`` (937.5 ps) and ``ring_clk`` (5 ns) are asynchronous. The ring node,
its registers and their shadow copies run on ``ring_clk``; everything else,
including the row and stall counters and the core's copies of ``MODE`` and
``CREDIT``, runs on ``clk``.

Crossings
~~~~~~~~~

============================ ================== ==================================
Crossing                     Scheme             Bound
============================ ================== ==================================
``MODE``, ``CREDIT`` to core held data, toggle  one core period, held data sampled
                             request and        only after the toggle is seen
                             acknowledge
counter snapshot to ring     held data, toggle  one core period
core reset flag to ring      synchronizer       one core period
``rst_n``, ``ring_rst_n``    reset synchronizer one core period
============================ ================== ==================================

Each crossing has a ``dql_sync`` first stage, and the constraints bound the
crossing paths with ``set_max_delay -ignore_clock_latency`` of one core period
and ``set_false_path -hold``. Held data are written only while no transfer is in
flight, so they are stable for at least two edges of the receiving clock when the
toggle is seen.

Resets
~~~~~~

Each reset is asserted and released synchronously through a ``dql_reset_sync``
(two flops), so the handshake outputs that it forces low change only on a clock
edge and are timed against their port budgets. The logic uses synchronous resets,
because ASAP7's scan flops have none.

The end of either reset forces a full transfer of ``MODE`` and ``CREDIT`` to the
core. The ring side sends again when its own reset ends and when it sees the
core's reset flag rise through a synchronizer. After a core reset ``desc_ready``
and ``fill_ready`` stay low until that copy has landed. The interface note
(section Resets) gives what each reset alone does and its minimum length. The
core reset must last 4 cycles of each clock: two ``clk`` edges to synchronize, one
to clear, and long enough for the ring's two-flop synchronizer to sample the
core's reset flag low. The ring reset must last 4 ``ring_clk`` cycles.

Test
~~~~

Full scan: every flop but the two flops of each reset synchronizer becomes a
scan flop (SDFH, swapped in after synthesis, because ``scan_replace`` fails on
this kit). Chains 0 to 14 hold core flops and chain 15 the ring flops, so no
chain crosses a domain and no lockup latch is needed. The chains are stitched
after global placement, and none ends on a synchronizer's first stage. A chain
is ordered by the clock gate that drives its flops, and by placement within
each gate's group, so that almost every hop from one flop's output to the next
one's scan input stays under one branch of the clock tree. A hop between two
branches needs a hold buffer (run r07).

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` lets the reset pins reach the logic directly. In ``func`` both are 0.
The shift constraints hold ``test_mode`` by case analysis but time ``scan_en`` as
an input that moves half a shift period after the rising edge of ``clk``. The
timer passes no rising edge through the kit's ICG while its test enable is a
constant, so a case analysis on ``scan_en`` would leave every register behind a
clock gate untimed in shift.

Clock gating is coarse and explicit: every gate is a ``dql_clock_gate`` around the
kit's ICG, with its test enable on ``scan_en``. A gate serves a lane-stage group
(four stages of eight lanes), a window line, a corner-turn super-row or column
group, a holding-buffer group, a queue entry, a write-buffer entry or a skid
entry, so the clock tree has tens of gated branches to balance.

Floorplan
---------

The outline is fixed at RTL freeze. The trial outline was 140 um by 210 um,
and the first full pass (run r03) filled 57.9% of it after the clock tree, scan,
hold and timing repair. Its routed cells (10,531.5 um2), taps (170.8 um2) and
macros (6,320.2 um2) took 17,022.5 um2, which is 54% of 31,523 um2. At 1.5:1
that is 144.97 um by 217.45 um, so the core is 2,685 sites by 805 rows
(144.99 um by 217.35 um, long sides east and west) inside a margin of 2.16 um,
and the die is 149.31 um by 221.67 um. Data flow from west to east.

* The four code banks stand in two columns of two against the west side, each
  mirrored so that its pins (all on one edge, M4) face east, with a channel of
  about 6 um at each column's pin edge for the pin escapes and the SRAM hold
  buffers. The fill and descriptor logic sits in a strip at the west edge.
  Stacked macros stand 0.576 um apart, because an abutted pair puts the upper
  macro's lowest pin within M4 spacing of the lower one's obstruction.
* The channel between the two bank columns, and the one west of the scale
  banks, carry a soft placement blockage. Without it the placer filled them
  with corner-turn flops, whose leaf buffers then sat on the far side of a
  bank (run r04). Repair buffers for the SRAM pins may still go there.
* The two scale banks stand in a short third column at mid-height, pins east.
* The window, funnel shifter, corner-turn and control sit in the band east of
  the macros, and the lanes and the skid in the east third.
* ``op_data`` leaves the east edge in lane order from south to north on M4 and
  M6. The fill and descriptor ports are on the west edge, the ring, resets and
  test pins on the south edge, and ``clk`` at the southwest corner.

The clock tree starts at the corner pin, with clock wires on M5 and M6 under the
root nets' double-spacing rule and large SLVT buffers, because a hand-built trunk
would leave the gated branches unbalanced. The SRAM clock pins are taken off
before the tree is built and hung on the register tree afterwards. We expect
about 300 ps of insertion delay against the limit of 350 ps, 80 ps of skew at
most, and every flop on a port path within 46.9 ps (5% of the period) of the mean
arrival.

The tree builder hangs each clock gate on the upper tree by an estimate of the
subtree below it, and in run r05 the gated groups' mean arrivals ranged from
298 ps to 393 ps at SS, which left 98.7 ps of skew after routing. The clock tree
stage therefore balances the tree before timing repair:

* A leaf net whose registers span more than 60 um is cut into pieces of about
  40 um, each driven by a copy of its leaf buffer. The tree builder had left a
  few such nets, one over 166 um of a column of corner-turn scale flops, whose
  far pins had the worst arrival and the worst clock slew.
* The target is 25 ps below the 98th percentile of the register arrivals. A gate
  more than 20 ps late moves up the tree one level at a time while that brings
  it nearer the target.
* Gates and then leaf buffers whose registers arrive early get LVT delay
  buffers (``BUFx2``, about 20 ps each at SS) at their inputs, as many as the
  distance to the target calls for. The leaf pass runs three times, with the
  buffer's delay measured again after each.

Timing repair in the flow mends hold into the SRAMs with 20 ps more margin than
elsewhere (the flow's constraints give their clock pins 28 ps of hold
uncertainty). Their clock wires are long, and extraction after detailed routing
took 22 ps of hold slack at FF from the SRAM write-data pins in run r05.

The ECO stage times the routed and extracted database and mends what is left
by threshold swaps first. The kit's LVT, RVT and SLVT cells share their pin
and obstruction shapes, so a swap leaves the wires valid. Hold buffers then
mend whatever is still under 5 ps, and a detailed route connects them. Before
that route the clock nets lose the tree builder's double-spacing rule. Read
back from the database, their wires break it at cell pins and rails, and the
router then ripped up routed nets and stopped on a pin without an access
point (runs r05 and r06). Without the rule, an ECO of four hold buffers on the
r06 route started with no marker and finished in one pass of 8 minutes (run
r07).

Note that the global router keeps only the tree's upper nets on M5 and M6. Leaf
nets are routed as signals, mostly on M2 and M3.

Signals use M2 to M7. The grid has M1 and M2 rails, M5, M6, M7 and M8 straps
at 10.8 um, and M9 straps at 21.6 um, which are the block's supply pins. With
M7 and M8 at 21.6 um (run r06) the rails' current ran up to 10.8 um along the
thin M6 straps to the nearest M7 strap, and the static drop reached 1.96% of
VDD in the band east of the code banks. At 10.8 um our own estimate on the
r06 placement fell from 2.28% to 1.56%, and M7 carries 2.4% of the signal
demand at global route (run r07). M5 reaches M8 through the M6 and M7 straps. A
stacked via from M5 to M8 leaves an M6 pad as tall as the M8 strap (1.6 um),
over the M6 width limit of 640 nm (run r04).

Budgets
-------

==================================================== ======================
Item                                                 Figure
==================================================== ======================
flops (trial synthesis, r02)                         13,400
cells after synthesis (r02)                          52,069
standard-cell area after synthesis (r02)             7,970 um2
placed cells after tree, scan, hold and repair       about 56,000 (estimate)
macro area (4 x 1,404.5 + 2 x 351.1 um2)             6,320 um2
core area at 54% (17,022.5 um2 routed in r03)        31,513 um2
fill input budget inside the block                   439.5 ps
descriptor input budget inside the block             489.5 ps
operand budget inside the block                      579.5 ps
ring port budget inside the block                    2,850 ps
macro power for IR drop                              16.4 mW plus logic
==================================================== ======================

The port budgets are the period less the outside delay and the setup
uncertainty (937.5 - 470 - 28 = 439.5 ps for the fill port). The critical loop
has about 840 ps from the occupancy flops to the SRAM pins at the slow corner,
less the two to five hold buffers that the SRAMs' 50 ps hold time needs and
about 50 ps of wire to the far bank, which leaves 90 to 160 ps of margin for its
logic.

Of the 13,400 flops, the corner-turn, holding buffer, column register and
lane scales hold 5,732, the lanes 3,456, the skid 1,569, the untransposed
engine 1,260, the fill path 845, the ring 258 and the control the rest (unit
syntheses). Run records r01 and r02 in runs/ give the trial figures.

Speed grade 1,200 MHz
---------------------

Revision 2.1 is the function of revision 1.2 at 833.3 ps (1,200 MHz), for
compute units on the 9,600 MT/s memory. It keeps the die, the pins and their
order, the SRAMs and their floorplan, and every cycle of the interface: the
first row still leaves 9 cycles after acceptance and one row a cycle is
sustained. ``GRADE`` selects the grade in make and in the constraints
(``constraints/grade.sdc``), and its modules are whole files in
``grade_1200/rtl`` that replace those of the 1.2 RTL.

==================================================== ======================
Item                                                 Figure
==================================================== ======================
core period                                          833.3 ps
fill, descriptor, operand budgets outside the block  418.4, 373.4, 293.4 ps
fill, descriptor, operand budgets inside the block   386.9, 431.9, 511.9 ps
scan port budgets outside the block (40%)            333.3 ps
ring port budgets, uncertainties, skew, insertion    as 1.0
cells after synthesis (r13)                          51,590
flops after synthesis (r13)                          13,572
placed cells (estimate, 16% over synthesis as 1.0)   about 59,800
SRAM power for IR drop (scaled with the clock)       3.94 and 1.35 mW
==================================================== ======================

The outside budgets keep the 1,066 MHz grade's share of the period (50.2,
44.8 and 35.2%), rounded up to 0.1 ps. Against 1.0 every path loses 104 ps,
so the 2.0 modules take logic off the paths that were within that of
critical in the routed 1.1 layout:

* The window loop stays one cycle with no exception. Its engine part takes
  no logic. Its bank part gets a context copy per bank, each bank's request
  and address formed for every outcome and picked last, and the fill and
  corner-turn address as one input of each bank's final AND-OR stage.
* Register copies carry keep on both the original and the copy, because
  synthesis merges equal flops otherwise. The merge select has one copy per
  group of four lanes, and the corner-turn array one set of column and row
  selects per column group.
* The lanes keep their stages. The decode stage ends at the magnitude and
  its leading one, and the multiply stage takes the normalizing shift.
* The interval counters count by bytes with a registered all-ones flag per
  byte, so the count is exact at every edge.
* The fill's write data, bank request and line address leave registers.

Sign-off levels
---------------

The block is one level with no hardened partition: 50,000 cells and six macros
route in about two hours, and a partition would add a second sign-off level,
abstract views and a split of the IR-drop and port budgets without any reuse.
There is therefore no hierarchy to time flat and no flat-timing script.

Verification
------------

The reference model (``model/dql_model.py``) is written from this plan and the
interface note. It computes every operand row of a fragment from the fill and
descriptor streams, bit-exactly, and has unit checks of its own, among them every
INT4 and FP4 code against BF16 products worked by hand. ``model/gen_cases.py``
writes the vectors of each bench run to ``tests/cases/bench``, and
``make cases-check`` regenerates them and compares. These files are those of
release 1.0. Revisions 1.1 and 1.2 change copies of the RTL, model, generator
and bench through the patches in ``eco/``, and ``make eco-source`` generates
the copy's vectors again from its own model.

The self-checking testbench (``tb/nantahala_dql_tb.sv``) was written from the
specification and the model, not from the RTL. It compares every row with the
model and has a watchdog in every run.

=================== ===========================================================
Run                 Covers
=================== ===========================================================
``workload``        sustained stream of every format and orientation with
                    format changes and two tile switches, ``op_ready`` high;
                    first-row latency at each format and word alignment;
                    figures ``sustained_interval_pct`` and
                    ``first_row_latency_cycles``; activity for power
``backpressure``    random ``op_ready`` in every format, orientation and
                    alignment, in two passes from two seeds; held rows stay on
                    the port
``race``            fills and descriptors of one tile in the same and the next
                    cycle, ending on code and on scale beats; other-tile fills
``fill_stream``     code beats and then scale beats of one tile at full rate
                    while descriptors of that tile and of the other tile are
                    accepted, each first row within 19 cycles of its
                    descriptor (9, two held scale beats of four words, and
                    two); a core reset with beats held, then descriptors of
                    both tiles with no fill, the first row within 10 cycles;
                    a line accepted with its descriptor while transposed INT8
                    reads of the other tile hold the write, at 16 phases
``partial``         partial blocks, several groups, every alignment, scale and
                    tile wrap
``numeric``         every INT4 and FP4 code, INT8 corners, every scale exponent,
                    subnormal scales in every format and orientation
``ring``            every register, hop counts, served packets, mode and credit
                    effects, counters and snapshots
``reset_core``,     each reset alone and both together in mid-traffic, at the
``reset_ring``,     minimum length and longer, in each cycle of a configuration
``reset_both``      transfer, with an access in the first cycle after each
``review``          the review cases listed in the review table
=================== ===========================================================

Our own short checks, each shown to fail once on a bad input:

* ``make xcheck``: a four-state Icarus simulation of the 1.2 and 2.1 RTL in
  which no control output is unknown after both resets (``make xcheck-bad``
  shows it failing without reset);
* ``make check-floorplan``: the placed design held to the floorplan and scan
  targets (``make check-floorplan-bad`` shows it failing on a turned macro).
* ``make check-scan-shift``: a pattern shifted through each of the 16 chains of
  the final netlist;
* ``make check-clocks``: clk skew (80 ps) and insertion delay (350 ps) at every
  corner and mode from the routed layout;
* ``make check-utilization`` and ``make check-vt``: cells, taps and macros over
  the core, and the SLVT share (at most 25%);
* ``make check-models``: the SS and FF timing models of the hand-off, timed
  alone with the port budgets, against the flat extracted port slacks;
* ``make check-sram-derate``: every SRAM input's setup check at SS and hold
  check at FF carries the 10% derate of the SRAMs' typical view
  (``make check-sram-derate-bad`` shows it failing with the check derate at 1);
* ``make loop-report``: the window request loop at SS, TT and FF on the final
  database, which fails if any timing exception matches it.

Each of the checks from ``check-scan-shift`` to ``check-sram-derate`` has a
``-bad`` target that shows it failing. The SDC sets
no slew limit on clock paths, so no clock-slew script is needed.

The sign-off command judges the bench, coverage and mutants on the RTL, and the
bench again on the synthesized and final netlists.
