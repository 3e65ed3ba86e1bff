Frozen outline and second full pass (r05)
=========================================

Commit 9e1a836 applied the outline derived from r03 and the fixes that r04
called for, and the flow ran from synthesis to GDS on 8 threads, now with a
timing ECO stage on the routed database. The sign-off command and our own
checks then ran on the result, as ``make signoff`` runs them.

Changes and their causes
------------------------

* Outline. r03's routed cells, taps and macros took 17,022.5 um2, so the core
  for 54% is 31,523 um2, which at 1.5:1 gives 2,685 sites by 805 rows
  (144.99 x 217.35 um). This is the frozen outline.
* Stacked macros stand 0.576 um apart. The three M4 spacing markers of r04
  lay where an upper macro's lowest pin met the lower macro's obstruction.
* The power grid joins M5 to M8 through new M7 straps (0.544 um at 21.6 um).
  r04's 79 M6.W.2 markers were the M6 pads of stacked M5-to-M8 vias, each
  0.288 x 1.536 um, which is taller than the 640 nm limit.
* Soft blockages in the two enclosed pin channels. r03 had 557 flops in the
  channel between the bank columns, and the corner-turn flops there shared
  leaf nets with flops across a bank (one leaf buffer at x = 59.0 um drove
  sinks from x = 36.5 um). After global placement 60 flops remain there.
* The lanes' ``decode_magnitude[0]`` register is gone. Its D input was always
  zero (a leading one in bit 7 comes only from INT8 -128), so synthesis fed
  all 32 copies from one tie cell and r04's electrical check saw 0.86 ns of
  slew. Synthesis now gives 50,770 cells, 13,304 flops and 7,816.9 um2
  (52,069, 13,400 and 7,970.0 before). The bench, mutants and coverage pass
  on the new RTL (``make function``).
* SLVT clock buffers.
* ``flow/eco.tcl`` repairs setup and hold on the extracted routed database,
  legalizes only the new cells and reroutes only their nets.

Figures by stage
----------------

============================== ============ ============ ============ ==========
Figure                         r03/r04      r05 tree     r05 global   r05 final
                                                         route        (sign-off)
============================== ============ ============ ============ ==========
setup WNS, func SS             -5.5 ps      +13.7 ps     +14.8 ps     +21.4 ps
hold WNS, func SS              +14.0 ps     +10.9 ps     +18.3 ps     -8.7 ps
hold WNS, func FF              -1.8 ps      +0.3 ps      +8.0 ps      -13.9 ps
clk insertion max, SS          372.0 ps     379.9 ps     374.8 ps     346.2 ps
clk skew, SS (check-clocks)    89.3 ps      --           --           98.7 ps
clock-pin slew, TT             226.8 ps     --           --           83.6 ps
placed cells                   67,723       --           --           63,456
utilization                    57.9%        --           --           52.9%
static IR drop, VDD            1.1%         --           --           1.96%
router violations              3            --           --           0
judged DRC markers             79           --           --           0
============================== ============ ============ ============ ==========

The tree and global-route columns are the flow's own reports (placement and
global-route estimates). The final column is ``signoff run
signoff/nantahala_dql.toml`` on ``6_final.odb`` and our own checks. Global
route took 338 s (1,053 s in r03) and detailed route 3,640 s.

The sign-off run gave SIGNOFF FAIL with 23 checks passing. routing, drc and
electrical now fail only because their pending rows found nothing to excuse,
so those rows are removed. Extraction moved hold at FF from +8.0 ps (global
route) to -13.9 ps on 145 endpoints, most of them SRAM write-data pins.

The ECO stage (``flow/eco.tcl``) extracted the routed database, found no setup
miss and 263 hold endpoints, and inserted 248 hold buffers (369 cells in all),
with 738 nets to route again. Its first detailed route ran 28 minutes and
stopped with ``[ERROR DRT-1231] Pin
u_cturn.u_array.gen_row[6].gen_bank[3].cell_bytes[17]_reg/D does not have
access point``. The stage then destroyed that net's wire and started a second
full detailed route, which was stopped by hand. The final stage of r05
therefore read a copy of ``5_route.odb`` in place of ``5_eco.odb``, so the
hold figures above are without the ECO. The retry is now limited to two
attempts.

What is open
------------

* Hold: -13.9 ps at FF on 145 endpoints and -8.7 ps at SS on one scan input
  path. The ECO stage must route its buffers without the DRT-1231 stop, for
  example by legalizing the new buffers away from the corner-turn flops' pins
  before routing.
* The ECO stage costs about as much as a full detailed route. A separate
  trial on the r03 route (23 added cells, 56 nets to reroute, 4 threads) spent
  6.2 minutes in pin access and 26.8 in the router's first pass, peaked at
  27.3 GB and was stopped 41.5 minutes in, because the router's first passes
  sweep the whole die. It cannot run beside another route on this machine.
* ``flow/detail_route.tcl`` passes the antenna report's path inside braces,
  so ``5_route_antenna.rpt`` is never written. The check itself reads the
  tool's messages and still fails on any violation.
* Clock skew 98.7 ps at SS (``check-clocks``) against 80 ps. Insertion delay
  (346.2 ps) now meets its limit. The gated corner-turn and skid branches
  still arrive earliest, so they need delay at their roots.
* Clock-pin slew 83.6 ps at TT on 9 corner-turn scale flops against 60 ps.
* IR drop rose to 1.96% of VDD with the M7 straps, close to the 2% limit.
* The hand-off SDC is a copy of ``constraints/func.sdc``, which sources other
  files, and on the r03 layout the LEF's obstruction left a 0.57 um strip at the north edge
  uncovered (not yet looked at on r05). Both views were written (``make handoff``) but not checked by an
  integrator's tools.
