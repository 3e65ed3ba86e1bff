Closure trials on the r06 layout (r07)
======================================

r07 is a set of short runs on the databases of r06 (commit daa5d78 for the
layout), each judged at the stage it changes: the shift constraints on the
final layout, the scan chain order at the clock tree and global route, the
power grid by our own static-drop estimate and at global route, and the ECO's
detailed route on the routed database. Each trial ran from a copy of the r06
stage before it, at 4 or 8 threads. The changes they led to go into the full
run r08.

Shift mode left most registers untimed
--------------------------------------

The shift constraints held ``scan_en`` at 1 by case analysis. OpenSTA then
passes no rising edge through the kit's ICG, whose SE pin is ``scan_en``, so a
register behind a clock gate has no clock in shift. We counted the timed pins
on the r06 final database with the sign-off command's SS and FF parasitics:

=================================== ============ ============
Shift mode, r06 layout              scan_en at 1 scan_en free
=================================== ============ ============
scan flops                          13,300       13,300
SI pins with a setup check (SS, FF) 720          13,300
D pins with a setup check (SS, FF)  993          13,300
=================================== ============ ============

``constraints/shift.sdc`` now leaves ``scan_en`` free and gives it an input
delay of half the shift period, the time at which the tester moves it, and
the sign-off configuration gives it the same budget. The clock check no
longer frees ``scan_en`` on its own. The sign-off command's timing on the r06
layout with the new constraints (``--only corners,parasitics,slack,clocks,sdc,
constrained,exceptions,electrical``) passed every item::

    setup/shift/SS 4.2169 ns (at least 0), scan_en to u_ring.config_hold[0]_reg/SE
    hold/shift/SS 0.013456 ns (at least 0), u_cturn.held_scale_base[5]_reg/QN to u_unpack.request_address[28]_reg/SI
    setup/shift/FF 4.4557 ns (at least 0), scan_en to u_ring.config_hold[0]_reg/SE
    hold/shift/FF 0.00032 ns (at least 0), scan_in[1] to u_cturn.held_tag[7]_reg/SI

======== ============================ ============================ ==================
Corner   shift setup, scan_en at 1    shift setup, scan_en free    shift hold, free
======== ============================ ============================ ==================
SS       +5,696.8 ps (720 SI pins)    +4,216.9 ps                  +13.5 ps
TT       +5,747.3 ps                  +4,372.0 ps                  +8.3 ps
FF       +5,774.4 ps                  +4,455.7 ps                  +0.3 ps
======== ============================ ============================ ==================

The worst shift setup path now starts at ``scan_en``, and hold in shift is the
same as in func, because hold does not depend on the period.

Hold buffers on the scan hops
-----------------------------

In r06 the chains followed placement only. On the r06 clock-tree database we
traced every hop from one scan flop's QN to the next one's SI and counted the
buffers on it:

==================================== ================ ===================
r06, after the clock tree             hops              hold buffers on them
==================================== ================ ===================
under one leaf buffer                 5,038             0
under one clock gate, another leaf    1,534             189
under two clock gates                 6,712             6,473
==================================== ================ ===================

So a hop between two gates' branches needed a buffer, and a hop under one
gate almost never did. ``flow/stitch.tcl`` now orders the flops by the clock
gate that drives them (76 groups, the ungated ones as one), walks each group
in bands of four rows from the end nearest the previous flop, and takes the
next group by the distance of its centre. The order is cut into 15 chains of
879 or 880 flops, and the ring's 111 flops stay on chain 15. The chains cross
75 clock drivers in all, against about 6,700 hops before.

The trial stitched the r06 global placement again and ran detailed placement
and the clock tree stage (dev run with the r06 grid), then the same from the
floorplan on the new grid through global route:

================================ ============= ===============
Clock tree stage                  r06           new chain order
================================ ============= ===============
hold buffers at the clock tree    9,454         4,077
hold buffers on scan hops         6,662         622
hold buffers at global route      593           682
hold at FF after repair (est.)    -1.7 ps       +7.0 ps
hold at FF at global route        +10.0 ps      +4.3 ps
setup at SS at global route       +10.9 ps      +11.3 ps
design area at global route       16,755 um2    16,376 um2
routed nets                       63,777        58,414
flop-to-flop scan wire            16.5 mm       46.0 mm
global route wire                 527.4 mm      551.5 mm
================================ ============= ===============

The scan wire grows because a gate's flops are spread wider than a band of
the old order, but global route stays at 0 overflow.

Static drop and the grid
------------------------

r06's drop map (sign-off IR check, worst drop in 10 um bins) rises from about
4 mV at the edges to 9 to 14 mV in a band from x = 50 to 80 um and y = 60 to
150 um, east of the code banks, where the window, funnel shifter and
corner-turn sit. The picture ``runs/r07_ir_map_r06.png`` (made by
``scripts/ir_map.py`` from the r06 sign-off voltages) shows it.

The current of a row goes up the grid in steps. With the r06 grid a cell's
current runs along the M1 and M2 rails to an M5 strap (at most 5.4 um), along
the 0.312 um M5 strap to an M6 strap (at most 5.4 um), then along the 0.288 um
M6 strap to an M7 strap, which stood every 21.6 um, so up to 10.8 um of thin
M6. A hand estimate at the mean current density (2.5 uA/um2) gives about
0.6 mV on M5, 2.1 mV on M6 and 2.3 mV on M7, which matches the 4 to 5 mV
outside the band, and the band draws about twice the mean.

M7 and M8 now have the M5 and M6 pitch of 10.8 um, so the M6 and M7 segments
are half as long and carry half the current. We compared the grids with our
own ``analyze_power_grid`` run (default activity, the kit's layer resistance,
the M9 straps as sources) on the same r06 placement, and on the trial's
global route database:

=============================== ============ ============
Our own estimate                 VDD          VSS
=============================== ============ ============
r06 placement, r06 grid          2.28%        2.26%
r06 placement, new grid          1.56%        1.66%
trial global route, new grid     1.61%        --
=============================== ============ ============

The new M7 straps take 5% of M7's tracks, and M7 carries 2.43% of the global
route demand. The sign-off command's figure for the new grid comes from r08.

ECO route stops on a pin without access point
---------------------------------------------

r05 and r06 each had an ECO detailed route stop with ``DRT-1231``. The trial
ran the ECO stage, with a hold margin of 5 ps, on a copy of r06's
``5_route.odb``. The swaps mended what they could, four hold buffers went in,
eight nets lost their wire, and the router started::

    eco: 4 cells added, 0 resized, 0 moved, 0 removed, 8 nets to route
    [INFO DRT-0199]   Number of violations = 355.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 355.      (iteration 1)
    [ERROR DRT-1231] Pin cturn_row_scales\[291\]_reg/SI does not have access point

The stop came at the start of the third iteration, on the same pin as in the
r06 attempt, which had a different edit. The ECO had not touched the register
or its net. The error therefore comes from the routed database, not from the
edit.

To find the cause we ran the router alone on the untouched r06
``5_route.odb`` for two iterations, with its DRC report. It found the same
355 markers at once, all of type Metal Spacing (66 on M1, 289 on M2), where
the r06 route itself had ended with none::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_unpack.request_clock net:VDD
        bbox = (9.7780, 89.3340) - (9.8150, 89.3610) on Layer M2
    violation type: Metal Spacing
        srcs: net:clknet_0_u_ring.snap_take_clk net:VDD
        bbox = (33.1780, 15.9390) - (33.2150, 15.9660) on Layer M2

352 of the 355 name a clock net, mostly against a supply rail or a cell of the
tree. The database holds 165 clock nets with the tree builder's
double-spacing rules (``CTS_NDR_*``). Read back, their wires are judged by
that rule near cell pins and rails. The sign-off routing check holds such
nets to the technology LEF's spacing, and says so in its note ("nets with a
non-default rule were held to the LEF's spacing, not to that rule's"), so it
passed the same wires. From its third iteration the router may rip
up routed nets, and it did so around these markers. In the routed database
the scan input of ``cturn_row_scales[291]_reg`` has a single preferred access
point, on its M2 pin shape, and the router stopped when it rerouted that
pin's net.

The ECO stage now drops the double-spacing rule from every net before its
route, because it routes no clock net. The retry that destroys a stopped
pin's wire stays as a fallback.

The trial ECO was then run again on the same copy with the rule dropped. The
router found no marker in its first iteration and stopped there::

    eco: 4 cells added, 0 resized, 0 moved, 0 removed, 8 nets to route
    eco: double-spacing rule dropped from 165 routed nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:54:51, elapsed time = 00:07:39, memory = 24859.24 (MB), peak = 27284.04 (MB)
    eco: detailed route left 0 violations

================================= ==================== ====================
ECO on the r06 route              with the rule        rule dropped
================================= ==================== ====================
markers at the router's start     355                  0
router                            stopped (DRT-1231)   done in 7.7 minutes
ECO stage                         --                   989 s
hold at FF after the ECO          --                   +5.0 ps (extracted)
setup at SS after the ECO         --                   +17.9 ps (extracted)
================================= ==================== ====================

What was not run
----------------

* The sign-off command did not judge the trial databases. Its figures for the
  new chain order, grid and ECO come from r08.
* Our drop estimate uses default switching activity and the kit's layer
  resistances, not the sign-off command's workload power and its own values,
  so only its ratio between the two grids carries over.
* The trial ECO route was not streamed or checked by the DRC deck.
