One make signoff from a fresh clone (r08)
=========================================

r08 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
626f70d, with ``build/`` linked to an empty folder, on 8 threads. It carries
the changes that r07 tried: scan enable timed in shift, chains ordered by clock
gate, M7 and M8 straps at 10.8 um, and the ECO route without the clock nets'
spacing rule. It also carries the ring-side snapshot change (runs/
bench_mutants.rst). The run took 7,624 s from the RTL to the last own check.

The sign-off command passed 27 checks and failed one, ``clocks``: a single
clock pin of 13,307 had 81.7 ps of slew at TT against 60 ps::

    slew/func/TT fail 81.679 ps (at most 60), u_out.head[520]_reg/CLK; 1 of 13307 pins over
    SIGNOFF FAIL nantahala_dql (not signed off): 27 passed; failed: clocks;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: scan shift through the 16 chains, clock insertion and
skew at SS, TT and FF in both modes, utilization, the Vt mix, the model check
and the loop report. On the same layout, ``make checks-bad loop-report-bad``
then showed each of them failing on its bad input::

    check-scan-shift-bad: the check failed on the bad input, as it must
    check-clocks-bad: the check failed on the bad input, as it must
    check-utilization-bad: the check failed on the bad input, as it must
    check-vt-bad: the check failed on the bad input, as it must
    check-models-bad: the check failed on the bad input, as it must
    loop-report-bad: the report failed on the multicycle path, as it must

Cause of the slew miss
----------------------

The clock tree stage cut long leaf nets into pieces of equal sink count. The
leaf of ``u_out.g_entry_gate[0]`` spanned 159 um: one sink,
``u_out.head[520]_reg``, lay at y = 56.7 um and the rest above y = 181 um. Its
first piece held that sink and five of the others, so the piece's buffer stood
at their centre, 105 um from the lone flop::

    cts: leaf clkbuf_leaf_16_u_out.g_entry_gate\[0\].u_gate.gated_clk spans 159.0 um, cut into 4

The stage now cuts a leaf into pieces of at most 40 um along its long side, so
a lone far sink gets a piece of its own (commit e3e481f). On the r08
placement the same leaf is cut into two, and the tree's report after the
stage is unchanged elsewhere (insertion at SS from 318.4 to 363.1 ps with
derates, against 317.9 to 363.1 ps in r08).

Figures
-------

================================== ======================== ========================
Figure                              r06                      r08
================================== ======================== ========================
hold buffers, clock tree stage      9,454                    2,635
hold buffers, global route stage    593                      459
placed cells                        64,414                   58,767
cell area                           10,260.5 um2             9,831.4 um2
utilization (own check)             53.17%                   51.81%
power (workload, TT)                55.5 mW                  55.7 mW
setup SS / TT / FF, func            +17.9 / +167.2 / +226.0  +7.5 / +157.0 / +232.4 ps
hold SS / TT / FF (both modes)      +13.5 / +8.3 / +0.3 ps   +14.1 / +9.2 / +5.2 ps
setup SS / TT / FF, shift           720 SI pins timed        +4,100.1 / +4,283.2 / +4,376.4 ps
static IR drop VDD / VSS            1.96% / 1.90%            1.29% / 1.18%
clk insertion at SS (own check)     316.9 ps at most         343.2 ps at most
clk skew (sign-off / own, SS)       63.0 / 64.0 ps           50.7 / 52.2 ps
clock-pin slew (sign-off)           45.8 ps                  81.7 ps (one pin, fails)
ECO                                 97 + 18 swaps            145 + 23 swaps, no buffer
wire                                --                       456.4 mm, 659,813 vias
DRC (judged) / router               0 / 0                    0 / 0
================================== ======================== ========================

The picture ``runs/r08_ir_map.png`` (``scripts/ir_map.py`` on the sign-off
voltages of VDD) shows the drop of the new grid on the same scale as
``runs/r07_ir_map_r06.png``. The worst point moved to a clock delay buffer
at (74.0, 144.5) um and fell from 13.7 to 9.0 mV.

The ECO found no hold endpoint under 5 ps once the swaps were made, so it
added no buffer and routed nothing. The buffered ECO route is therefore shown
by the trial of r07 on the r06 route, not by this run.

What is thin or open
--------------------

* The clock-pin slew miss above, fixed in the flow after this run.
* Clock insertion at SS reaches 343.2 ps (nominal, own check) against 350 ps.
  Before balancing, the latest sink already stood at 362.6 ps in the clock
  tree stage's own measure, against 330.1 ps in the r07 trial on the r06
  netlist.
* Setup at SS is +7.5 ps, on the corner-turn row codes, after 145 swaps.
* The model check's largest difference is 10.1 ps against its 12 ps
  tolerance.
* The DRC deck ran on 69 of the die's 345 windows and did not judge 55,559
  markers in 15 stock classes (40,878 in 14 classes in r06).
