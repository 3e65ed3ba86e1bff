Trial synthesis and placement at 32 lanes (r01)
===============================================

The first full RTL (commit 6a8ebf8) was synthesized with ``flow/synth.tcl``
(LVT, delay-driven mapping at 937.5 ps), its flops swapped for scan flops, and
placed in the 140 x 210 um trial core through detailed placement
(``make place``, 8 threads).

====================================== ===========
Figure                                 Value
====================================== ===========
cells after synthesis                  52,023
flops                                  13,400
standard-cell area after synthesis     8,012.9 um2
macro area (Liberty)                   6,188.0 um2
placed cells (taps, 5,859, excluded)   51,795
worst setup slack, func, SS            -23.1 ps
total negative slack                   -76.6 ps
====================================== ===========

Lane count
----------

The specification asks for the lane count, within 16 to 32, that comes nearest
50,000 placed cells. A row takes ``32/LANES`` cycles, so only 16 and 32 divide
a row. One lane synthesizes to 639 to 718 cells (unit synthesis of
``dql_lane`` with a plain and a delay-driven mapping). At 32 lanes the block
placed 51,795 cells, 3.6% over. At 16 lanes it would have 16 lanes fewer,
about 40,300 to 41,600 cells before the half-row gear that 16 lanes need, so
it would sit about 17% under. We keep ``LANES`` = 32, which also keeps one row
a cycle. The 16-lane figure is an estimate from the unit count; it was not
built.

The flop count is 31% over the plan's first estimate of 10,200, because the
holding buffer (2,048 flops) and the two lane-scale registers of the
transposed engine (1,056 flops) came after that estimate. The plan's budget
table was corrected.

Earlier, uncommitted states of the RTL and the synthesis script gave up to
64,693 cells. Most of the difference was the delay-driven mapping's buffers
and inverters on wide multiplexers (the skid and the corner-turn), which the
final script and one-hot selects removed.

Timing
------

The worst path ran from the transposed engine's single nibble-select flop
(``u_cturn.stage_nibble_reg``) through a buffer tree of 256 loads and the
merge multiplexer into the lanes' decode registers::

    u_cturn.stage_nibble_reg/QN (SDFHx1)          57.3   57.3
    place9101/Y (BUFx2)                            69.6  126.9
    _47231_/Y (INVx8)                              83.1  210.0
    place8803/Y (BUFx10)    fanout 55              45.9  255.9
    place8799/Y (BUFx3)                           173.2  429.1
    ...
    u_lane[3].decode_magnitude[6]_reg/D                  895.8
    slack (VIOLATED)                                     -23.1

Run r02 removes that select.
