Clock balancing and a threshold-swap ECO (r06)
==============================================

r06 is the first run of ``make signoff`` from a clean checkout, on 8 threads.
It closed the three items that r05 left open: clock skew, clock-pin slew and
hold. The sign-off command found every check passing except ``record``, which
needs a recorded row, and our own checks all passed.

The flow ran to the routed database at commit 2245912. The ECO stage was then
changed twice while the run stood at that stage (commits a04f910 and daa5d78),
and ``make signoff`` was started again in the same checkout. The stamps hold
the content of each stage's inputs, so only the ECO stage and those after it
ran again. The figures below come from that checkout at daa5d78.

Clock tree
----------

In r05 the tree builder placed each clock gate on the upper tree by an
estimate of the subtree below it. The gated groups' mean arrivals ranged from
298 ps to 393 ps at SS (placement estimate), and a few leaf nets straggled
over most of the core height. One of them, 166 um long, drove nine
corner-turn scale flops, and those were both the latest sinks and the 9 pins
with 83.6 ps of clock slew.

The clock tree stage now balances the tree before timing repair (plan,
section Floorplan). On this run it cut 13 leaf nets, moved 9 late gates up
the tree and added 100 LVT delay buffers::

    cts: before balancing, 13197 sinks from 255.9 to 331.7 ps at SS, 98th percentile 318.8
    cts: 9 delay buffers at gate inputs, 21.0 ps each
    cts: 62 delay buffers at driver inputs, 17.9 ps each
    cts: 29 delay buffers at driver inputs, 18.4 ps each
    cts: after balancing, from 284.9 to 335.5 ps at SS, 98th percentile 316.1

A trial of the same code on the r05 placement took the spread at SS from
113.8 ps to 44.9 ps with 400 delay buffers.

Hold into the SRAMs
-------------------

In r05 extraction took 22 ps of hold slack at FF from the SRAM write-data
pins after the global-route estimate. The flow's constraints now give the
SRAM clock pins 28 ps of hold uncertainty (20 ps over the clock's 8 ps) for
repair before routing. The ECO and final stages remove the extra margin,
since they work on extracted wires. A trial with 20 ps of hold margin on
every endpoint found 12,311 endpoints to mend at global route and was
stopped.

ECO
---

After routing, extraction gave -22.5 ps of setup at SS on 25 endpoints (the
corner-turn row codes, which had lost the late clock they had in r05) and
-1.6 ps of hold at FF.

The first ECO attempt repaired with buffers, which needs a detailed route.
Its router stopped after 28 minutes with ``[ERROR DRT-1231] Pin
cturn_row_scales\[291\]_reg/SI does not have access point``, on a register
that the repair had not touched, and the retry was stopped by hand after 67
minutes in all. This is the second such stop (r05 had one on a corner-turn D
pin), so the ECO now swaps threshold voltages first. The kit's LVT, RVT and
SLVT cells differ only in their implant layers (their LEF pins and
obstructions match), so a swap needs no routing::

    eco: max pass 0, 25 endpoints under 5.0 ps, 97 cells swapped
    eco: min pass 0, 18 endpoints under 5.0 ps, 18 cells swapped
    eco: min pass 1, 4 endpoints under 5.0 ps, 0 cells swapped
    eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets to route

Buffered repair then runs without margin and found nothing, so the ECO took
4 minutes and left the routed wires as they were. The 4 endpoints left under
5 ps are scan inputs fed straight from the previous register, whose launching
register was already RVT.

Figures
-------

============================== ========================== ==========================
Figure                         r05                        r06
============================== ========================== ==========================
setup WNS func SS / TT / FF    +21.4 / +168.3 / +241.9 ps +17.9 / +167.2 / +226.0 ps
setup WNS shift SS             +5,700.6 ps                +5,696.8 ps
hold WNS func SS / TT / FF     -8.7 / -8.6 / -13.9 ps     +13.5 / +8.3 / +0.3 ps
hold WNS shift (same paths)    as func                    as func
clock skew (sign-off)          --                         63.0 ps
check-clocks skew SS / FF / TT 98.7 / 71.4 / 78.9 ps      64.0 / 48.9 / 54.0 ps
check-clocks insertion max SS  346.2 ps                   316.9 ps
clock-pin slew, worst          83.6 ps (TT)               45.8 ps
port skew                      43.7 ps                    22.5 ps
placed cells                   63,456                     64,414
utilization                    52.94%                     53.17%
SLVT share                     3.3%                       3.4%
static IR drop VDD / VSS       1.96 / 1.61%               1.96 / 1.90%
router violations / judged DRC 0 / 0                      0 / 0
LVS                            pass                       pass
power (workload, TT)           55.4 mW                    55.5 mW
============================== ========================== ==========================

r06 figures are from ``signoff run signoff/nantahala_dql.toml`` on
``6_final.odb`` and from our own checks, in the ``make signoff`` run.
Stage times: synthesis 37 s, global placement 166 s, clock tree 544 s, global
route 392 s, detailed route 3,781 s, ECO 240 s, final 220 s.

What is open
------------

* Hold at FF has 0.3 ps of slack, on scan inputs fed straight from the
  previous register. It meets the limit, but any change to the layout
  must be timed again.
* Static IR drop is 1.96% on VDD and 1.90% on VSS against 2%.
* The clock tree stage added 9,454 hold buffers and global route 593, most of
  them on scan paths from one register to the next.
* The final stage's own report of r06 still timed the SRAMs with the flow's
  extra 20 ps, so it shows -6.9 ps of hold at FF where sign-off measures
  +0.3 ps. The final stage now removes that margin as the ECO does.
* The DRT-1231 stops of the router in an ECO route were not diagnosed. An
  ECO that needs buffers can still meet one.
