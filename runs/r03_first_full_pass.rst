First full pass to GDS (r03)
============================

The flow of commit cb43754 stitched 16 scan chains after global placement,
built the clock tree from the southwest corner pin, repaired setup and hold at
SS and FF, routed (8 threads) and streamed ``build/flow/6_final.gds``. The
figures below are the flow's own reports (func mode, SS and FF loaded in one
session, parasitics from the final layout) and our own checks on the routed
database. The sign-off command's full run has not been made on this layout
yet, so none of these figures is a sign-off result.

================================ ============= ============= ============= ============
Figure                           after tree    after global  final         limit
                                               route repair  (extracted)
================================ ============= ============= ============= ============
setup WNS, SS                    +7.4 ps       +10.5 ps      -5.5 ps       0
hold WNS, SS                     +17.5 ps      +19.8 ps      +14.0 ps      0
hold WNS, FF                     +5.2 ps       -1.2 ps       -1.8 ps       0
clk insertion, SS, max           383.7 ps      424.9 ps      372.0 ps      350 ps
clk spread (skew), SS            96.0 ps       112.4 ps      87.7 ps       80 ps
port registers off the mean, SS  50.9 ps       49.8 ps       45.2 ps       46.9 ps
================================ ============= ============= ============= ============

Global routing had no overflow (M3 at 38% of its resource, the most used).
Detailed routing took 82 minutes and left 3 violations. ``check_antennas``
found none. The routed netlist that the scan check read has 67,723 cell instances,
against 52,069 cells after synthesis, and utilization
of cells, taps and macros over the trial core is 57.9% (``check-utilization``).
All 16 chains shift a pattern through on the routed netlist
(``check-scan-shift``: 885 or 886 flops on chains 0 to 14, 111 on chain 15).
The Vt mix is 0.8% SLVT, 79.8% LVT and 19.4% RVT (``check-vt``).

``check-clocks`` (one session per corner, nominal delays, kit extraction)
measured on ``5_route.odb`` a clk insertion of 381.4 ps at SS and a skew of
89.3 ps (SS), 90.7 ps (FF) and 88.7 ps (TT). It fails, as it should.

Open after this pass
--------------------

* The clock tree misses both its limits. The spread grows at routing, so the
  tree's wires must be estimated and routed alike; the next run looks at the
  latest branches (the queue and the untransposed engine's landed list) first.
* Setup misses by 5.5 ps at SS and hold by 1.8 ps at FF after extraction; an
  ECO stage on the routed database is the planned fix once the tree is
  balanced.
* In ``shift`` mode the case analysis ``scan_en = 1`` removes the rising arc
  of the ASAP7 ICG in OpenSTA, so 12,467 registers of clk get no clock edge
  there (seen by ``check-clocks``). The shift constraints must stop holding the
  gates' test enable by case analysis before shift timing means anything.
* Utilization is 57.9% against the 54% target, so the outline must be derived
  from this pass's routed area before RTL freeze, and freeze is not declared.
* The sign-off command's full run (``make signoff``) has not been made.
