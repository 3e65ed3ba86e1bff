Nantahala-DQL integration notes
===============================

Nantahala-DQL is the dequantizing weight-fragment loader of the matrix unit,
built as one flat ASAP7 hard macro. The chip carries 128 instances, two in
each of the 64 compute units. The core runs on ``clk`` at 937.5 ps and the
register ring on ``ring_clk`` at 5 ns, and the two clocks are asynchronous.
Revision 1.2 at 937.5 ps and revision 2.1 at 833.3 ps (the 1,200 MHz grade)
are the current designs, two layouts in the die and pins of release 1.0 (see
Revisions 1.2 and 2.1). Integrate the 1.2 views at 937.5 ps and the 2.1 views
at 833.3 ps. Figures marked r09 are those of the release 1.0 layout, whose
die, pins and grid the later revisions keep. Limits are the specification's
(Nantahala-DQL plan, Nantahala-DQL interface).

Revisions 1.2 and 2.1
---------------------

Revision 1.2 is revision 1.1 with three repairs, and revision 2.1 is
revision 2.0 with the same repairs. Each is a new layout from its RTL, built
by ``make signoff``, which writes the views to
``build/grade_1066/flow/handoff/`` (1.2) and ``build/grade_1200/flow/handoff/``
(2.1) with the file names of 1.0. For the integrator they change these:

* A descriptor waits only for the fill beats of its tile that were accepted
  on or before its own acceptance edge. A stream of fill beats to a tile no
  longer holds back the descriptors of that tile, as the interface note's
  ordering table requires.
* A subnormal scale (exponent 0, fraction ``f`` not 0) is worth
  ``f/128 * 2^-126``, and its products are rounded like any other, so only a
  result below 2^-126 flushes to a signed zero (Nantahala-DQL plan, section
  Numerics).
* The SRAMs' setup and hold checks carry the 10% derate of their typical
  view in the constraints, the flow and the SS and FF timing models.
* Placement, clock tree, netlist, SPEF, GDS and timing models are new.

They keep the die, the pins with their shapes, layers and order (the
sign-off command's frozen check against the release 1.0 floorplan), the
supply pins and grid, the registers of revision 1.1 (``ID`` reads 0xD2), the
resets, the 16 scan chains and each grade's port budgets.

Revision 1.2 passed sign-off in run r19 (runs/r19_repairs.rst) and
revision 2.1 in run r21 (runs/r21_signoff_all.rst), the ``make signoff``
run that built both, 1.2 byte for byte as in r19. The 1,200 MHz figures are in The
1,200 MHz grade, below.

==================================================== =========================
Figure (r19, revision 1.2)                           Value
==================================================== =========================
period of ``clk``                                    937.5 ps
``clk`` mean arrival at the port registers, SS / TT  288.8 / 224.5 / 190.8 ps
/ FF
``clk`` insertion at the flops, SS / TT / FF         325.1 / 255.8 / 221.1 ps (latest)
``clk`` skew at the flops, SS / TT / FF              53.8 / 44.4 / 40.7 ps
setup at SS, hold at FF                              +5.8 ps, +5.8 ps
power (workload, TT)                                 56.07 mW
current at 0.7 V (TT)                                80.1 mA
current at 0.63 V (SS), if the same power            89.0 mA
128 instances at TT                                  7.18 W, 10.25 A
static drop, VDD and VSS                             1.54% and 1.09%
cells                                                63,596
==================================================== =========================

The timing models of revision 1.2 agree with flat timing of the r19 layout
within 10.7 ps (``make check-models``). The tables of the later sections
that name r09 are those of the release 1.0 layout. Pins, outline, grid and
budgets are the same in revision 1.2, while its clock arrivals, model arcs
and power differ by the figures above.

Revision 1.1
------------

Revision 1.1 was made as an ECO on the routed release 1.0 database, as the
specification's rules for a late change require, and revision 1.2 keeps its
function. For the integrator it changed these:

* ``ID`` reads 0xD2 (1.0: 0xD1).
* A snapshot restarts both counters, so ``ROWS`` and ``STALLS`` give the
  counts since the previous snapshot, and a counter stops at 0xFFFF_FFFF. A
  ring reset no longer starts a hidden snapshot in the core. The interface
  note gives the rules.
* The netlist holds 116 more cells in the ring, and the views are written
  again from the ECO layout, so the timing models, SPEF, netlist and GDS are
  new. Their figures are in runs/r12_signoff.rst. The models agree with
  flat timing of the ECO layout within 10.1 ps (r12), as those of 1.0 do.

It kept the pins, their order and layers, the outline, the LEF's
obstructions, the clocks and their tree, the port budgets, the supply pins
and the power limits, and the flops and scan chains of 1.0. At commit
ae051b0, ``make handoff`` writes the 1.0 views to ``build/flow/handoff/`` and
``make eco-signoff`` the 1.1 views to ``build/eco/flow/handoff/``.

The 1,200 MHz grade
-------------------

Revision 2.1 is the same block at 833.3 ps, for compute units on the 9,600
MT/s memory, and replaces release 2.0 (run r17, runs/r17_release_2_0.rst).
``make grade-signoff`` builds it and writes its views to
``build/grade_1200/flow/handoff/``, with the same file names as 1.0.

It keeps these: the die, the pins, their shapes, layers and order (the
sign-off command's frozen check against the release 1.0 floorplan), the
supply pins and grid, the function and registers of revision 1.2 (``ID``
reads 0xD2), the resets, the 16 scan chains and the ring clock with its
budgets. The first row leaves 9 cycles after a descriptor is accepted with
the block idle, 7.5 ns at 833.3 ps.

It changes these. The budgets count, as in 1.0, from the mean clock arrival
at the port registers, and the delivered SDC carries them as numbers.

==================== ============ =============== ============== =============
Interface            Clock        Outside, max    Setup          Inside the
                                  (ps)            uncertainty    block (ps)
                                                  (ps)
==================== ============ =============== ============== =============
fill                 ``clk``      418.4           28             386.9
descriptor           ``clk``      373.4           28             431.9
operand              ``clk``      293.4           28             511.9
scan 0 to 14, func   ``clk``      333.3 (40%)     28             472.0
register ring        ``ring_clk`` 2,000           150            2,850
==================== ============ =============== ============== =============

==================================================== =========================
Figure (r21, revision 2.1)                           Value
==================================================== =========================
period of ``clk``                                    833.3 ps
``clk`` mean arrival at the port registers, SS / TT  298.0 / 233.2 / 200.1 ps
/ FF
``clk`` insertion at the flops, SS / TT / FF         347.1 / 270.2 / 231.6 ps (latest)
``clk`` skew at the flops, SS / TT / FF              65.6 / 52.0 / 46.6 ps
setup at SS, hold at FF                              +10.5 ps, +5.7 ps
power (workload, TT)                                 63.60 mW
current at 0.7 V (TT)                                90.9 mA
current at 0.63 V (SS), if the same power            100.9 mA
128 instances at TT                                  8.14 W, 11.6 A
static drop, VDD and VSS                             1.45% and 1.28%
cells                                                62,505
==================================================== =========================

The timing models of revision 2.1 agree with flat timing of the r21 layout
within 11.3 ps (``make check-models``). A compute unit that takes the 2.1
views must be timed against the 1,200 MHz budgets above and balance its
tree to the 2.1 mean arrival.

Outline
-------

Outline of the r09 layout, from the sign-off command's figures and the final
DEF:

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
1.485:1. The abstract obstructs M1 to M7 and the threshold implant layers
over the whole die, so nothing of the chip may be routed over the block on
those layers. On M8 it obstructs only the block's power straps, and on M9 it
holds the supply pins alone (see Power).

Pins
----

Pins are 0.2 um deep from the die edge, 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7, and centred on the kit's routing tracks counted
from the block's origin. Within each group they follow the order of the port
list below, buses from bit 0, from south to north on the west and east edges
and from west to east on the south edge. Spans are measured from the die's
southwest corner (y on the west and east edges, x on the south edge), from
the r09 abstract.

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
orientation of the r09 abstract against these sides and against the kit's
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
buffers and clock gates, wired on M5 and M6, with LVT delay buffers added
when it was balanced after it was built) runs from there. The chip's tree must treat the ``clk`` pin as a sink whose
insertion delay is the mean arrival at the port registers given below, so
that those registers are balanced with the neighbours' registers. Every input,
``clk`` included, was timed with a ``BUFx2_ASAP7_75t_L`` driving it.

Insertion delay of ``clk`` from the pin to the 13,191 flops in r09, at
nominal delays on the routed and extracted layout (our clock check,
``make check-clocks``, the same in both modes). The specification allows
350 ps of insertion and 80 ps of skew, and the latest flop at SS is 6.1 ps
inside the first.

====== ========== =========== ========== ========== ==================
Corner Min (ps)   Mean (ps)   Max (ps)   Skew (ps)  SRAM clock pins
                                                    (ps)
====== ========== =========== ========== ========== ==================
SS     291.2      316.7       343.9      52.7       299.5 to 333.2
TT     224.0      246.0       268.5      44.5       244.3 to 260.5
FF     187.3      209.3       230.2      42.9       213.1 to 221.5
====== ========== =========== ========== ========== ==================

The port budgets count from the mean clock arrival at the registers on port
paths, so these are the arrivals that the neighbours must match. In the
table below, the first three columns are the r09 sign-off command's clocks
check (944 registers on ``clk`` port paths, 32 on ``ring_clk``), which allows
46.9 ps on ``clk`` (5% of the period) and 250 ps on ``ring_clk`` between any
of them and the mean. The last column is our own measurement of the 523
registers behind the operand outputs, at nominal delays on the r09 layout
with the hand-off SPEF.

====== ================== ================== ================== =======================
Corner ``clk`` mean at    farthest from the  ``ring_clk`` mean  operand output
       port registers     mean               at port registers  registers, min / mean
       (ps)               (ps)               (ps)               / max (ps)
====== ================== ================== ================== =======================
SS     307.7              22.9               130.0              294.1 / 304.6 / 324.6
TT     239.8              19.8               98.1               226.1 / 235.4 / 251.5
FF     204.3              19.4               81.3               189.6 / 198.9 / 213.0
====== ================== ================== ================== =======================

For the abutted matrix unit, the registers that capture ``op_data``,
``op_valid``, ``op_tag`` and ``op_last``, and the one that launches
``op_ready``, should be clocked at the block's mean arrival at its port
registers. A difference between the two clocks comes out of the operand
port's outside budget for setup, or out of its zero minimum delay for hold.
The operand output registers' own mean matches the mean over all port
registers within 5.4 ps. Their earliest (``u_out.head[127]_reg`` at SS,
``u_out.head[311]_reg`` at TT and FF) is also the port register farthest from
the mean in the sign-off check at the same corner, but the two measurements
place it differently (284.8 ps in the sign-off check at SS, 294.1 ps in ours),
and we have not reconciled them.

Port budgets
------------

Each budget is the specification's outside delay, counted from the mean
clock arrival at the block's port registers (the table above) and not from
the clock pin. An input's data may arrive at the pin at most that long after
the mean arrival, and an output's data must be at the pin in time for that
much delay outside. Every minimum delay is 0, so the neighbours meet their own
hold with their own wire and logic. The delivered SDC files carry the budgets
as numbers. In r09, ``u_cturn.walk_lanes[2]_reg/CLK``
stands in them for the mean arrival of ``clk`` and
``u_ring.ring_stalls[18]_reg/CLK`` for that of ``ring_clk``.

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
``scan_en``, shift   ``clk``,     5,000 (50%)     28             4,972
                     10 ns
==================== ============ =============== ============== =============

Hold uncertainty is 8 ps on both clocks. Outputs are timed into 3.0 fF.
Sign-off derates cells and nets by 5% early and late, and the SRAMs' delays
and timing checks by 10%.
In shift the other interfaces keep their functional budgets against the 10 ns
clocks. The input delay of ``scan_en`` in shift is its minimum as well, since
the tester moves it half a shift period after the clock. ``rst_n``,
``ring_rst_n`` and ``test_mode`` have no budget, nor has ``scan_en`` in func
(see Resets and Scan).

Hand-off views
--------------

``make handoff`` writes these from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``nantahala_dql.gds``
     - layout
   * - ``nantahala_dql.lef``
     - outline, the 772 signal pins, ``VDD`` and ``VSS`` on M9, an
       obstruction over the whole die on M1 to M7, and the power straps alone
       on M8
   * - ``nantahala_dql.v``
     - final netlist
   * - ``nantahala_dql_SS.spef``, ``nantahala_dql_TT.spef``,
       ``nantahala_dql_FF.spef``
     - parasitics of the final layout, one extraction with the via
       resistances of the sign-off extraction, written once for each corner
   * - ``nantahala_dql_func.sdc``, ``nantahala_dql_shift.sdc``
     - each mode's constraints as the timer writes them, with the clocks, the
       budgets as numbers and the bounds of the clock-domain crossings
   * - ``nantahala_dql_SS.lib``
     - slow model at 0.63 V and 100 C, functional mode, routed and extracted
       wires, propagated clocks
   * - ``nantahala_dql_FF.lib``
     - fast model at 0.77 V and 0 C, the same

The kit has a single set of extraction rules, so the three SPEF files hold
the same parasitics, as the sign-off command's own extraction does
(76.44 pF of wire at each corner in r09). The func SDC holds
``scan_en`` and ``test_mode`` at 0 by case analysis. The shift SDC holds
``test_mode`` at 1 and times ``scan_en`` as an input (see Scan). There is no
typical model and no shift-mode model. The figures below are read from the
r09 views.

The models are written by the timer from the routed layout and then
corrected, because the timer's model leaves out some of what the flat design
is timed with.

* Every input has a setup and a hold check against its clock. The timer
  writes these without the 5% derate, so the slack that the derate costs
  inside the block is added back to each check.
* Every output has the timer's late clock-to-output arc and an early copy,
  earlier by the spread between the port's earliest and latest arrival, for
  hold at the top. The timer keeps only one arc between two pins unless
  their conditions differ, so the early copy is written twice, with
  ``when`` = ``scan_en`` and ``when`` = ``!scan_en``, and one copy stays
  whatever case analysis the top sets.
* ``rst_n`` and ``ring_rst_n`` have setup and hold arcs to the first stage
  of their synchronizers. The model session drops the bound and the hold
  exception of the reset pins, so that the integrator decides how to time
  an asynchronous pin.
* ``scan_en`` and ``test_mode`` are held by case analysis in func and would
  have no arc. Their setup and hold arcs come from a second model with both
  free, and carry no derate.
* ``VDD`` and ``VSS`` are supply pins, and the cell area is the die
  (33,097.548 um2).

The arcs are referenced to the clock pin, so the insertion delay appears in
them. Because the clock reaches the port registers well after the pin, the
hold checks are large and some setup checks are negative. A chip tree
that balances the block as a sink, as above, meets them with the zero
minimum delays of the budgets. Worst of each interface in the r09 models,
with the clock-to-output delays at 2.88 fF (the latest arc at SS, the
earliest copy at FF):

============= ============ =========== ============== ============ =========== ==============
Interface     Setup SS     Hold SS     Clock to out   Setup FF     Hold FF     Clock to out
              (ps)         (ps)        SS, late max   (ps)         (ps)        FF, early min
                                       (ps)                                    (ps)
============= ============ =========== ============== ============ =========== ==============
fill          -0.9         195.7       578.1          -38.7        155.8       265.6
descriptor    144.8        231.3       617.4          39.7         167.6       255.2
operand       143.4        250.5       699.1          59.4         169.8       220.4
register ring 239.4        51.4        300.8          115.6        43.5        129.1
scan          31.4         238.9       613.0          -1.2         166.5       134.9
resets        -52.4        317.3       --             -44.0        213.0       --
``scan_en``,  478.8        184.1       --             258.4        118.5       --
``test_mode``
============= ============ =========== ============== ============ =========== ==============

============== =================== ============ =================== ============
Clock pin      Tree path SS,       Pin cap SS   Tree path FF,       Pin cap FF
               min to max (ps)     (fF)         min to max (ps)     (fF)
============== =================== ============ =================== ============
``clk``        254.6 to 343.0      5.02         168.9 to 232.3      5.76
``ring_clk``   88.7 to 108.8       9.85         62.1 to 70.0        10.84
============== =================== ============ =================== ============

The models' tree paths are the timer's own and do not equal the nominal
figures of our clock check. We have not reconciled the two.

Our model check (``make check-models``) puts the LEF into a one-instance top,
times the SS and FF models alone with the port budgets, the drivers, the
loads and the derates of the functional constraints, and compares the setup
and hold slack of every port with the flat slack of the final layout and the
hand-off SPEF. The two must agree within 12 ps. In r09 it compared 3,072 port
slacks and passed:

============ ================= ===================
Corner and   Largest           Port
check        difference (ps)
============ ================= ===================
SS setup     10.1              ``ring_out_data[1]``
SS hold      7.0               ``scan_in[15]``
FF setup     3.8               ``op_valid``
FF hold      2.7               ``op_ready``
============ ================= ===================

The check prints the slacks of ``scan_en`` and ``test_mode`` without
comparing them, since func holds both by case analysis and their arcs come
from a session without derates. In r09 the model is 15 to 29 ps more optimistic on six of their
eight slacks, about what the derate that these arcs leave out costs on the
other inputs. The setup of ``test_mode`` is far apart: the model gives
-109.8 ps at SS and +30.0 ps at FF, the flat design -1,912.0 ps and
-1,864.9 ps. We have not traced that difference.

Resets
------

Both resets are asynchronous at the pin and active low. Each passes through a
two-flop ``dql_reset_sync`` on its own clock, so it is asserted and released
on a clock edge, and the handshake outputs that it forces low are timed
against their budgets. The constraints bound the wire from each reset pin to
its synchronizer to one core period (937.5 ps), without clock latency and
without a hold check. The models instead give both pins setup and hold arcs
to the first synchronizer stage (see Hand-off views). Both clocks must run
during either reset.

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
``k+1``, and no transfer happens from edge ``k+2``. After the core leaves
reset, ``fill_ready`` and ``desc_ready`` stay low until the ring has sent
``MODE`` and ``CREDIT`` again and the copy has landed, within 8 ``ring_clk``
cycles plus 6 ``clk`` cycles. The ring sends only once it is out of reset
itself, so with both resets held the block takes nothing until both have ended.

A core reset may also start while a counter snapshot (a write to ``SNAP``)
is in flight. The ring then copies zero into ``ROWS`` and ``STALLS`` if the reset starts
within the window that Nantahala-DQL interface, section Resets, gives, and
either zero or the counts from before the reset if it starts later. That
section also gives what each reset alone does. In r09 the bench case
``snapshot_reset`` passed on the RTL and, in the sign-off command's gate
simulation, on the synthesized and final netlists.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. The chip wires each instance's
``ring_out_valid`` and ``ring_out_data`` to the next node's ``ring_in_valid``
and ``ring_in_data`` (the inputs and outputs sit side by side on the south
edge, inputs to the west). Every node passes every byte on one ``ring_clk``
cycle later and decrements a nonzero ``HOP``, so a packet with ``HOP`` = n is
served by the (n+1)th node downstream. Every instance returns the same ``ID``
(0xD2 in revision 1.1, 0xD1 in release 1.0), so an instance is known only by
its place in the chain.

``ring_clk`` must be a free-running 5 ns clock with no phase relation to
``clk``. All crossings between the two are inside the block. A write to
``MODE`` or ``CREDIT`` takes effect in the core within 6 ``ring_clk`` cycles
plus 6 ``clk`` cycles after its ``DATA`` byte enters the node. ``ring_clk``
clocks the ring's 114 scan flops (chain 15) and its reset synchronizer, and its
tree is short (see the clock pins in the models above).

Scan
----

Every flop but the four of the two reset synchronizers is a scan flop, so
13,303 of 13,307 are on a chain. No chain crosses a clock domain and none
needs a lockup latch. The flops are ordered by the clock gate that drives
them and by placement within each gate's group, then cut into chains, so the
16 chains of r09 cross only 73 clock drivers in all (13,189 ``clk`` flops
under 74 drivers, 114 ``ring_clk`` flops under 2). Chains of r09:

=============== ============ =============== ============================
Chains          Clock        Flops each      Data at ``scan_out``
=============== ============ =============== ============================
3, 7, 11, 14    ``clk``      880             as shifted in
0 to 14, others ``clk``      879             inverted
15              ``ring_clk`` 114             as shifted in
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

``test_mode`` is static and changes only between modes. In shift the
constraints time ``scan_en`` as an input that the tester moves half a shift
period (5 ns) after the rising edge of ``clk``, counted from the mean arrival
like the budgets. Held at 1 by case analysis instead, it would stop the
timer's clock at every clock gate, and only the ungated flops would be timed
in shift. A load takes as many shifts as the longest chain (8.8 us at
100 MHz).

On the r09 netlist our shift check (``make check-scan-shift``) passed a
pattern through each of the 16 chains (1,008 shifts) in a zero-delay
simulation with the kit's cell models. The sign-off command timed the shift
mode at SS, TT and FF. Its worst shift setup is +4,092.4 ps at SS, from
``scan_en`` to ``u_ring.u_snap_copy_gate.u_icg/SE``, and hold in shift is
the same as in func.

Power
-----

The supply pins are the M9 straps of the block's grid, running north to
south over the core (r09 abstract).

===== ====== ====== ============ =============================== ================
Net   Layer  Straps Width (um)   Left edges, x (um)              y (um)
===== ====== ====== ============ =============================== ================
VSS   M9     7      1.6          6.76 + 21.6k, k = 0 to 6        2.151 to 219.519
VDD   M9     7      1.6          9.96 + 21.6k, k = 0 to 6        2.151 to 219.519
===== ====== ====== ============ =============================== ================

The abstract has no M9 obstruction, and on M8 it obstructs only the block's
40 straps (1.6 um wide, east to west, every 10.8 um for the pair). The chip's
grid meets the M9 straps where they lie, and the chip may route on M8 between
the block's straps and on M9 between its pins.

=================== ======== ============ ======================================
Layer               Width    Pitch (um)   Use
                    (um)
=================== ======== ============ ======================================
M1, M2              0.018    0.27         rails on every row
M5                  0.312    10.8         gathers the rails' current
M6                  0.288    10.8         joins M5 to M7
M7                  0.544    10.8         joins M6 to M8
M8                  1.6      10.8         joins M7 to M9
M9                  1.6      21.6         straps that are the supply pins
M5 over each SRAM   0.12     2.4          picks up the SRAM's M4 supply bars
=================== ======== ============ ======================================

=============================================== ===========================
Figure (r09, workload activity, TT)             Value
=============================================== ===========================
power                                           55.7 mW
of which standard cells                         20.5 mW
of which SRAMs, as their Liberty states         18.7 mW
of which SRAMs, the specification's figures     16.4 mW
current at 0.7 V (TT)                           79.6 mA
current at 0.63 V (SS), if the same power       88.4 mA
128 instances at TT                             7.13 W, 10.18 A
=============================================== ===========================

The current is the power over the supply. The SS figure is an upper bound for
sizing the chip's grid, not a measurement. No power was computed at SS, and
dynamic current falls with the supply.

The specification allows a static drop of 2% on each rail, 14.0 mV at
0.7 V. The sign-off computed it at TT with the r09 power, each net fed by
ideal sources over its 7 straps.

====== ========== ============== ===============================================
Rail   Drop (mV)  Share of 2%    Worst place (x, y in um)
====== ========== ============== ===============================================
VDD    8.7        1.25%          ``delaybuf_4_clk`` at (73.98, 144.45)
VSS    8.0        1.14%          ``delaybuf_4_clk`` at (73.98, 144.18)
====== ========== ============== ===============================================

The block uses about two thirds of the 2% on its own. Its share assumes that
every point of every strap sits at the ideal supply, that the current is the
average of the workload at TT, and that the SRAMs draw what the estimates
above say. A chip grid above must therefore bring its own budget for the drop
from the bumps to the straps, on top of the block's share. Dynamic drop and
electromigration were not judged.

Estimates and open items
------------------------

Revision 1.2 was judged in r19 and r21 and revision 2.1 in r21 (see Revisions 1.2
and 2.1). The
figures of this section that name r09 are those of release 1.0, whose
layout passed sign-off in r09 (28 checks, and 29 in ``signoff run
--release``).

The only failure of r08 is fixed. There the clock pin of
``u_out.head[520]_reg``, behind the clock gate ``u_out.g_entry_gate[0]``, had
81.7 ps of slew at TT against a limit of 60 ps. The clock tree of r08 cut
each long leaf net into pieces of equal sink count, which left this lone far
sink on a piece 126 um long. Since commit e3e481f the leaf nets are cut into
pieces of at most 40 um, and in r09 the worst clock-pin slew at TT is
45.6 ps (``u_out.slot0[428]_reg/CLK``).

These rest on estimates:

* The SRAMs have a typical timing view only, which serves SS and FF with a
  derate of 10% early and late on their delays and on their setup and hold
  checks (55 ps for the view's 50 ps). The margin of every path into an
  SRAM rests on that estimate, and the SS and FF models carry it. Releases
  1.0, 1.1 and 2.0 derated the delays only.
* The SRAM powers are the specification's (3.5 mW for each
  ``fakeram_256x128``, 1.2 mW for each ``fakeram7_256x32``), added by the
  sign-off command to what the kit's SRAM Liberty states. Both enter the
  power and the IR drop.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* The SS current above assumes the TT power at the SS supply.

These are thin, or were not signed off or not checked:

* Revision 1.2 (r19) has +5.8 ps of setup at SS and +5.8 ps of hold at FF,
  and its latest flop of our clock check is at 325.1 ps at SS.
* Revision 2.1 (r21) has +10.5 ps of setup at SS and +5.7 ps of hold at FF,
  from ``u_fill.g_buffer[0].address[3]_reg`` to ``fill_bank_address[3]_reg``.
  The earlier build of r20 had +3.8 ps of hold at FF from ``scan_in[1]`` to
  a scan input of the corner-turn, so the chip's source of ``scan_in`` must
  not be clocked ahead of the block's mean arrival. The latest flop of our
  clock check is at 347.1 ps at SS, 2.9 ps inside the specification's
  350 ps.
* In release 1.0 (r09), setup at SS had +6.4 ps of slack and hold at FF
  +5.2 ps (from ``u_unpack.g_list[3].tag_above[4]_reg`` to
  ``u_unpack.g_list[1].tag_above[4]_reg/D``). The thinnest hold at a port
  was +5.9 ps at FF on ``scan_in[12]`` (flat slacks of our model check).
  Any change to the layout must be timed again.
* The latest flop of release 1.0 was at 343.9 ps at SS, 6.1 ps inside the
  specification's 350 ps.
* Capture (``scan_en`` 0 with ``test_mode`` 1) is not a timed mode. The
  sign-off command's crossings check listed the resets' test bypass (559
  crossings in shift) but did not verify it.
* The equivalence checks compare the netlists with ``scan_en`` and
  ``test_mode`` at 0 only, so ``scan_out`` is covered by the shift check
  alone.
* The setup arcs of ``test_mode`` in the models are far from the flat
  design's slacks, and the difference has not been traced (see Hand-off
  views).
* The orientation rule comes from the abstract's pins and the kit's track
  offsets, not from a placement in the compute unit.
* The design-rule deck ran on 69 of the die's 345 windows, and 55,694
  markers in 15 rules that the kit's own blocks also break were not judged.
  LVS traced the metal and vias to the cells' pins, because the kit has no
  LVS deck, and the SRAMs are black boxes. The kit has no antenna rules.
* Insertion delay and skew on ``ring_clk`` are known only from the models'
  tree paths and the port-register figures above, because our clock check
  measures ``clk``.
