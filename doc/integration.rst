Nantahala-DQL integration notes
===============================

Nantahala-DQL is the dequantizing weight-fragment loader of the matrix unit,
built as one flat ASAP7 hard macro. The chip carries 128 instances, two in
each of the 64 compute units. The core runs on ``clk`` at 937.5 ps and the
register ring on ``ring_clk`` at 5 ns, and the two clocks are asynchronous.
Measured figures come from run r06, whose layout was built at commit daa5d78
and passed the sign-off command. Limits are the specification's
(Nantahala-DQL plan, Nantahala-DQL interface).

Outline
-------

Outline of the r06 layout:

======================== =====================================================
Item                     Figure
======================== =====================================================
die                      149.31 x 221.67 um (33,097.5 um2)
core                     144.99 x 217.35 um (31,513.6 um2)
core to die margin       2.16 um on every side
die in sites and rows    2,765 sites of 0.054 um by 821 rows of 0.27 um
======================== =====================================================

The 1.5:1 ratio of the specification applies to the core (217.35 / 144.99 =
1.499), with the long sides east and west. The die, with its margin, comes to
1.485:1. The abstract obstructs every metal from M1 to M9 and the threshold
implant layers over the whole die, so nothing of the chip may be routed over
the block.

Pins
----

Pins are 0.2 um deep from the die edge, 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7, and centred on the kit's routing tracks counted
from the block's origin. Within each group they follow the order of the port
list below, buses from bit 0, from south to north on the west and east edges
and from west to east on the south edge. Spans are measured from the die's
southwest corner (y on the west and east edges, x on the south edge), from
the r06 abstract.

================ ==================================================== ===== ====== ====== ==================
Interface        Ports in order along the edge                        Pins  Side   Layers Span (um)
================ ==================================================== ===== ====== ====== ==================
descriptor       ``desc_valid``, ``desc_ready``, ``desc_tag``,        52    west   M4, M6 28.800 to 88.544
                 ``desc_tile``, ``desc_base``, ``desc_format``,
                 ``desc_width``, ``desc_groups``, ``desc_transpose``,
                 ``desc_scale_base``
fill             ``fill_valid``, ``fill_ready``, ``fill_scale``,      141   west   M4, M6 93.888 to 218.088
                 ``fill_addr``, ``fill_data``
operand data     ``op_data``                                          512   east   M4, M6 2.352 to 219.296
operand control  ``op_valid``, ``op_ready``, ``op_last``, ``op_tag``  11    east   M4, M6 107.808 to 113.832
clock            ``clk``                                              1     south  M5     2.640 to 2.664
reset and test   ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,  35    south  M5, M7 5.760 to 46.584
                 ``scan_out``
register ring    ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,     20    south  M5, M7 52.896 to 81.440
                 ``ring_in_data``, ``ring_out_valid``,
                 ``ring_out_data``
supply           ``VDD``, ``VSS``                                     14    top    M9     see Power
================ ==================================================== ===== ====== ====== ==================

Consecutive pins of a group alternate between its two layers. The east edge
is cut into 33 bands of 6.586 um from the core's south edge at y = 2.16 um.
Lane ``i`` of ``op_data`` (bits ``16i`` to ``16i+15``) takes band ``i`` for
lanes 0 to 15 and band ``i+1`` for lanes 16 to 31, so each lane's bits sit level
with the lane's logic, and band 16 holds the operand control pins. A matrix
unit abutted on the east must therefore take lane 0 at the south.

Orientation
-----------

The neighbours expect the operand port on the east (abutting the matrix
unit), the fill and descriptor ports on the west, the ring, resets and test
pins on the south and ``clk`` at the southwest corner. We checked each
orientation of the r06 abstract against these sides and against the kit's
track grid (M4 and M6 across the west and east edges, M5 and M7 across the
south edge, offsets and pitches as in the layout).

============ ============= ================= ====================== ========== ==============
Orientation  Operand port  Fill, descriptor  Clock, reset, test,    Pins on    Use
                                             ring                   tracks
============ ============= ================= ====================== ========== ==============
R0 (N)       east          west              south, ``clk`` at SW   all        allowed
MX (FS)      east          west              north, ``clk`` at NW   M4 or M6   not allowed
                                                                    off track
MY (FN)      west          east              south, ``clk`` at SE   M5 or M7   not allowed
                                                                    off track
R180 (S)     west          east              north, ``clk`` at NE   neither    not allowed
============ ============= ================= ====================== ========== ==============

Every instance is therefore placed R0. MX would keep the east and west sides,
but it moves the south-edge pins to the north and runs the lanes from north
to south. Mirrored, the M4 pins would need a vertical offset of 0.018 um
modulo 0.048 um and the M6 pins one of 0.058 um modulo 0.064 um, and no
offset meets both. MY fails the same way on M5 and M7 (0.042 um modulo
0.048 um against 0.034 um modulo 0.064 um). Two instances mirrored about a
shared clock and ring channel would need a second layout with its own pin
plan.

An R0 origin on a multiple of 0.192 um in x and y keeps every signal pin on
its track, provided that the chip's tracks use the kit's offsets from the
chip's origin. An origin on a multiple of 1.728 um in x and 8.64 um in y also
keeps the block's rows and sites on the chip's grid, with the row at the
block's core origin facing N.

Clocks
------

``clk`` enters at the southwest corner on M5, and the block's own tree (SLVT
buffers and clock gates, wired on M5 and M6 and balanced after it was built)
runs from there. The chip's tree must treat the ``clk`` pin as a sink whose
insertion delay is the mean arrival at the port registers given below, so
that those registers are balanced with the neighbours' registers. Every input,
``clk`` included, was timed with a ``BUFx2_ASAP7_75t_L`` driving it.

Insertion delay of ``clk`` from the pin to the 13,191 flops in r06, at
nominal delays on the routed and extracted layout (our clock check,
``make check-clocks``, the same in both modes). The specification allows
350 ps of insertion and 80 ps of skew.

====== ========== =========== ========== ========== ==================
Corner Min (ps)   Mean (ps)   Max (ps)   Skew (ps)  SRAM clock pins
                                                    (ps)
====== ========== =========== ========== ========== ==================
SS     252.9      273.6       316.9      64.0       261.0 to 300.0
TT     194.4      213.3       248.4      54.0       210.9 to 240.0
FF     164.3      182.1       213.2      48.9       185.3 to 209.3
====== ========== =========== ========== ========== ==================

The port budgets count from the mean clock arrival at the registers on port
paths, so these are the arrivals that the neighbours must match. In the
table below, the first three columns are the r06 sign-off command's clocks
check (940 registers on ``clk`` port paths, 31 on ``ring_clk``), which allows
46.9 ps on ``clk`` (5% of the period) and 250 ps on ``ring_clk`` between any
of them and the mean. The last column is our own measurement of the 523
registers behind the operand outputs, at nominal delays on the r06 layout and
extraction, the way our clock check measures the tree.

====== ================== ================== ================== =======================
Corner ``clk`` mean at    farthest from the  ``ring_clk`` mean  operand output
       port registers     mean               at port registers  registers, min / mean
       (ps)               (ps)               (ps)               / max (ps)
====== ================== ================== ================== =======================
SS     266.1              20.1               122.4              252.9 / 266.1 / 283.0
TT     208.0              18.4               92.9               194.4 / 207.4 / 220.9
FF     177.9              22.5               77.5               164.3 / 177.6 / 191.5
====== ================== ================== ================== =======================

For the abutted matrix unit, the registers that capture ``op_data``,
``op_valid``, ``op_tag`` and ``op_last``, and the one that launches
``op_ready``, should be clocked at the block's mean arrival at its port
registers. A difference between the two clocks comes out of the operand
port's outside budget for setup, or out of its zero minimum delay for hold.
The operand output registers hold the block's earliest flop at every corner
(``u_out.head[207]_reg``), and their own mean matches the mean over all port
registers within 0.6 ps.

Port budgets
------------

Each budget is the specification's outside delay, counted from the mean
clock arrival at the block's port registers (the table above) and not from
the clock pin. An input's data may arrive at the pin at most that long after
the mean arrival, and an output's data must be at the pin in time for that
much delay outside. Every minimum delay is 0, so the neighbours meet their own
hold with their own wire and logic. The delivered SDC files carry the budgets
as numbers. In r06, ``u_out.slot0[504]_reg/CLK`` stands in them for the mean
arrival of ``clk`` and ``u_ring.ring_stalls[18]_reg/CLK`` for that of
``ring_clk``.

==================== ============ =============== ============== =============
Interface            Clock        Outside, max    Setup          Inside the
                                  (ps)            uncertainty    block (ps)
                                                  (ps)
==================== ============ =============== ============== =============
fill                 ``clk``      470             28             439.5
descriptor           ``clk``      420             28             489.5
operand              ``clk``      330             28             579.5
register ring        ``ring_clk`` 2,000           150            2,850
scan 0 to 14, func   ``clk``      375 (40%)       28             534.5
scan 15, func        ``ring_clk`` 2,000 (40%)     150            2,850
scan, shift          both, 10 ns  4,000 (40%)     28 and 150     5,972 and
                                                                 5,850
==================== ============ =============== ============== =============

Hold uncertainty is 8 ps on both clocks. Outputs are timed into 3.0 fF.
Sign-off derates cells and nets by 5% early and late, and the SRAMs by 10%.
``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` have no budget (see
Resets and Scan).

Hand-off views
--------------

``make handoff`` writes these from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``nantahala_dql.lef``
     - outline, the 772 signal pins, ``VDD`` and ``VSS`` on M9, and a
       whole-die obstruction on M1 to M9
   * - ``nantahala_dql_SS.lib``
     - slow model at 0.63 V and 100 C, functional mode, routed and extracted
       wires, propagated clocks
   * - ``nantahala_dql_FF.lib``
     - fast model at 0.77 V and 0 C, the same
   * - ``nantahala_dql.v``
     - final netlist
   * - ``nantahala_dql_SS.spef``, ``nantahala_dql_TT.spef``,
       ``nantahala_dql_FF.spef``
     - parasitics of the final layout, one file for each corner
   * - ``nantahala_dql_func.sdc``, ``nantahala_dql_shift.sdc``
     - each mode's constraints as the timer writes them, with the clocks, the
       budgets as numbers, ``scan_en`` and ``test_mode`` held by case analysis
       and the bounds of the clock-domain crossings
   * - ``nantahala_dql.gds``
     - layout

The r06 hand-off was written before the parasitics and constraints were split
by corner and mode, and held one SPEF and the functional SDC only. The
figures below are read from the r06 views.

Each model has a setup and a hold check on every input against its clock,
a clock-to-output arc on every output, and the clock-tree path of ``clk``
and ``ring_clk``. ``rst_n`` and ``ring_rst_n`` have a setup check only,
because the constraints give them no hold check. ``scan_en`` and
``test_mode`` have no arc, since the models are written in functional mode.
The cell area is the die.

The arcs are referenced to the clock pin, so the insertion delay appears in
them. Because the clock reaches the port registers well after the pin, the
hold checks are large and some setup checks are negative. A chip tree
that balances the block as a sink, as above, meets them with the zero
minimum delays of the budgets. Worst of each interface in the r06 models
(clock-to-output at 2.88 fF):

============= ============ =========== ============== ============ =========== ==============
Interface     Setup SS     Hold SS     Clock to out   Setup FF     Hold FF     Clock to out
              (ps)         (ps)        SS, max (ps)   (ps)         (ps)        FF, min (ps)
============= ============ =========== ============== ============ =========== ==============
fill          80.0         145.7       603.9          6.5          127.1       374.7
descriptor    143.1        162.8       571.4          39.9         128.9       341.9
operand       99.1         212.1       693.8          31.3         145.3       214.2
register ring 210.7        44.7        406.1          98.1         39.5        126.7
scan          28.6         193.2       495.8          -4.5         141.0       138.7
resets        -49.4        --          --             -43.4        --          --
============= ============ =========== ============== ============ =========== ==============

============== =================== ============ =================== ============
Clock pin      Tree path SS,       Pin cap SS   Tree path FF,       Pin cap FF
               min to max (ps)     (fF)         min to max (ps)     (fF)
============== =================== ============ =================== ============
``clk``        227.1 to 318.6      2.60         151.3 to 218.0      2.85
``ring_clk``   86.6 to 107.7       7.87         60.2 to 68.9        8.86
============== =================== ============ =================== ============

The models' tree paths are the timer's own and do not equal the nominal
figures of our clock check. We have not reconciled the two.

There is no typical model and no shift-mode model. The kit has a single set
of extraction rules, so the three SPEF files hold the same parasitics, as the
sign-off command's own extraction does (68.25 pF of wire at each corner).

Resets
------

Both resets are asynchronous at the pin and active low. Each passes through a
two-flop ``dql_reset_sync`` on its own clock, so it is asserted and released
on a clock edge, and the handshake outputs that it forces low are timed
against their budgets. The constraints bound the wire from each reset pin to
its synchronizer to one core period (937.5 ps), without clock latency and
without a hold check. Both clocks must run during either reset.

============== ======================================= ===============================================
Reset          Minimum low time                        Effect
============== ======================================= ===============================================
``rst_n``      4 ``clk`` cycles and 4 ``ring_clk``     clears the descriptor queue, the fill stages,
               cycles (20 ns at the functional clocks) the pipeline, the operand skid, the counters
                                                       and the core's copies of ``MODE`` and
                                                       ``CREDIT``, and keeps the weight buffer and
                                                       scale table
``ring_rst_n`` 4 ``ring_clk`` cycles (20 ns)           returns the ring registers to their reset
                                                       values, drops a packet in progress and holds
                                                       ``ring_out_valid`` low
============== ======================================= ===============================================

The design needs no order between the two, because the end of either reset
forces a full transfer of ``MODE`` and ``CREDIT`` to the core. At power-up
both resets are asserted with both clocks running, and they may be released
together or in either order. If ``rst_n`` is first sampled low at ``clk``
edge ``k``, ``fill_ready``, ``desc_ready`` and ``op_valid`` are low from edge
``k+1``, and no transfer happens from edge ``k+2``. After the core leaves reset, ``fill_ready`` and ``desc_ready`` stay
low until the ring has sent ``MODE`` and ``CREDIT`` again and the copy has
landed, within 8 ``ring_clk`` and 6 ``clk`` cycles. The ring sends only once
it is out of reset itself, so with both resets held the block takes nothing
until both have ended. Nantahala-DQL interface, section Resets, gives what
each reset alone does.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. The chip wires each instance's
``ring_out_valid`` and ``ring_out_data`` to the next node's ``ring_in_valid``
and ``ring_in_data`` (the inputs and outputs sit side by side on the south
edge, inputs to the west). Every node passes every byte on one ``ring_clk``
cycle later and decrements a nonzero ``HOP``, so a packet with ``HOP`` = n is
served by the (n+1)th node downstream. Every instance returns the same ``ID``
(0xD1), so an instance is known only by its place in the chain.

``ring_clk`` must be a free-running 5 ns clock with no phase relation to
``clk``. All crossings between the two are inside the block. A write to
``MODE`` or ``CREDIT`` takes effect in the core within 6 ``ring_clk`` and 6
``clk`` cycles after its ``DATA`` byte enters the node. ``ring_clk`` clocks
the ring's 111 scan flops (chain 15) and its reset synchronizer, and its tree
is short (see the clock pins in the models above).

Scan
----

Every flop but the four of the two reset synchronizers is a scan flop, so
13,300 of 13,304 are on a chain. No chain crosses a clock domain and none
needs a lockup latch. Chains of r06:

=============== ============ =============== ============================
Chains          Clock        Flops each      Data at ``scan_out``
=============== ============ =============== ============================
3, 7, 11, 14    ``clk``      880             as shifted in
0 to 14, others ``clk``      879             inverted
15              ``ring_clk`` 111             inverted
=============== ============ =============== ============================

The kit's scan flop (SDFH) has only a QN output, so a chain inverts once for
every flop, and a chain of odd length delivers the complement of what went
in. The flow's chain report (``3_scan_chains.txt``, written when the chains
are stitched) gives each chain's length, its number of inversions and its
first and last flop, and pattern generation must take the polarity from it.

=========== =========== ============= =====================================================
Mode        ``scan_en`` ``test_mode`` Use
=========== =========== ============= =====================================================
functional  0           0             normal operation, with the reset synchronizers
                                      driving the logic
shift       1           1             both clocks at 10 ns (100 MHz), clock gates held open
                                      by their test enable, resets driven straight by the
                                      tester through the synchronizers' bypass
=========== =========== ============= =====================================================

``scan_en`` and ``test_mode`` are static and change only between modes. A
load takes as many shifts as the longest chain (8.8 us at 100 MHz). On the
r06 netlist our shift check (``make check-scan-shift``) passed a pattern through each of the 16 chains in
a zero-delay simulation with the kit's cell models, and the sign-off timed
the shift mode at SS, TT and FF.

Power
-----

The supply pins are the M9 straps of the block's grid, running north to
south over the core (r06 abstract).

===== ====== ====== ============ =============================== ================
Net   Layer  Straps Width (um)   Left edges, x (um)              y (um)
===== ====== ====== ============ =============================== ================
VSS   M9     7      1.6          6.76 + 21.6k, k = 0 to 6        2.151 to 219.519
VDD   M9     7      1.6          9.96 + 21.6k, k = 0 to 6        2.151 to 219.519
===== ====== ====== ============ =============================== ================

The M9 obstruction covers the whole die, so the chip's grid meets the straps
where they lie and does not cross the block on M8 or M9.

=================== ======== ============ ======================================
Layer               Width    Pitch (um)   Use
                    (um)
=================== ======== ============ ======================================
M1, M2              0.018    0.27         rails on every row
M5                  0.312    10.8         gathers the rails' current
M6                  0.288    10.8         joins M5 to M7
M7                  0.544    21.6         joins M6 to M8
M8, M9              1.6      21.6         mesh, M9 straps are the supply pins
M5 over each SRAM   0.12     2.4          picks up the SRAM's M4 supply bars
=================== ======== ============ ======================================

=============================================== ===========================
Figure (r06, workload activity, TT)             Value
=============================================== ===========================
power                                           55.5 mW
of which standard cells                         20.4 mW
of which SRAMs, as their Liberty states         18.7 mW
of which SRAMs, the specification's figures     16.4 mW
current at 0.7 V (TT)                           79.3 mA
current at 0.63 V (SS), if the same power       88.1 mA
128 instances at TT                             7.11 W, 10.15 A
=============================================== ===========================

The current is the power over the supply. The SS figure is an upper bound for
sizing the chip's grid, not a measurement. No power was computed at SS, and
dynamic current falls with the supply.

The specification allows a static drop of 2% on each rail, 14.0 mV at
0.7 V. The sign-off computed it at TT with the r06 power, each net fed by
ideal sources over its 7 straps.

====== ========== ============== ===============================================
Rail   Drop (mV)  Share of 2%    Worst place (x, y in um)
====== ========== ============== ===============================================
VDD    13.7       1.96%          ``u_stab.u_scale0.u_macro`` at (67.98, 90.00)
VSS    13.3       1.90%          ``sram_clock_buffer_0`` at (73.87, 110.16)
====== ========== ============== ===============================================

The block uses almost all of the 2% on its own. Its share assumes that every
point of every strap sits at the ideal supply, that the current is the
average of the workload at TT, and that the SRAMs draw what the estimates
above say. A chip grid above must therefore bring its own budget for the drop
from the bumps to the straps, on top of the block's share. Dynamic drop and
electromigration were not judged.

Estimates and open items
------------------------

These rest on estimates:

* The SRAMs have a typical timing view only, which serves SS and FF with a
  derate of 10% early and late. The worst setup path at SS
  (+17.9 ps, ``u_unpack.from_context_reg`` to
  ``u_stab.u_scale1.u_macro/addr_in[2]``) ends on an SRAM, so the block's
  setup margin rests on that estimate, and the SS and FF models carry it.
* The SRAM powers are the specification's (3.5 mW for each
  ``fakeram_256x128``, 1.2 mW for each ``fakeram7_256x32``), added by the
  sign-off command to what the kit's SRAM Liberty states. Both enter the
  power and the IR drop.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* The SS current above assumes the TT power at the SS supply.

These are thin, or were not signed off or not checked:

* Hold at FF has +0.3 ps of slack (+8.3 ps at TT), from ``scan_in[1]`` to
  ``u_cturn.held_tag[7]_reg/SI``. The zero minimum delay of the scan inputs
  is all the margin there is, so the chip's source of ``scan_in`` must not be
  clocked ahead of the block's mean arrival, and any change to the layout
  must be timed again.
* Capture (``scan_en`` 0 with ``test_mode`` 1) is not a timed mode, and the
  resets' test bypass was listed by the sign-off command's crossings check
  but not verified.
* The equivalence checks compare the netlists with ``scan_en`` and
  ``test_mode`` at 0 only, so ``scan_out`` is covered by the shift check
  alone.
* The orientation rule comes from the abstract's pins and the kit's track
  offsets, not from a placement in the compute unit.
* The design-rule deck ran on 69 of the die's 345 windows, and 40,878
  markers in 14 rules that the kit's own blocks also break were not judged.
  LVS traced the metal and vias to the cells' pins, because the kit has no
  LVS deck, and the SRAMs are black boxes. The kit has no antenna rules.
* Insertion delay and skew on ``ring_clk`` are known only from the models'
  tree paths and the port-register figures above, because our clock check
  measures ``clk``.
