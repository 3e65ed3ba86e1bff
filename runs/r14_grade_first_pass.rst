Revision 2.0 first full pass (r14)
==================================

r14 is ``make grade-flow`` and then ``make grade-checks`` on the r13 RTL and
flow (commit f0db201), in the working tree, on 7 threads. It took the 2.0
design from synthesis to GDS, wrote the hand-off views, and ran the sign-off
command on ``signoff/nantahala_dql_1200.toml`` and every own check.

Flow
----

=========== ========= =========================================================
Stage       Time (s)  Result
=========== ========= =========================================================
synthesis   31        51,590 cells, 13,572 flops
placement   74        -40.8 ps at SS (ideal clocks)
clock tree  414       setup +1.5 ps at SS, hold +3.3 ps at FF (estimates)
global      179       setup +9.6 ps at SS, hold +4.1 ps at FF, no overflow
route
detailed    3,915     0 violations
route
ECO         1,696     extracted: -3.5 ps at SS and -0.8 ps of hold at FF before,
                      +9.2 and +5.5 ps after 18 threshold swaps and one hold
                      buffer; the ECO's route left 5 markers
final       166       58,990 cells, 9,951.4 um2
=========== ========= =========================================================

The code banks' clocks arrived at 300.2 to 333.9 ps at SS in the tree
stage's estimate, with the loop registers at 310.2 ps, so the bank clock
step added no buffer.

Sign-off command
----------------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place7171/A 0.3403 ns (at most 0.32),
                 u_cturn.handoff_lanes[2]_reg/SI 0.3319 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.1293 % (at most 2), 14.9 mV at clkbuf_1_0_0_clk (73.872, 72.9)
    PASS  frozen       3 of 3 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for nantahala_dql_1200
    SIGNOFF FAIL nantahala_dql_1200 (not signed off): 27 passed; failed: ir, electrical, record

Every other check passed: bench, coverage, mutants, equivalence, RTL
equivalence, gate-level simulation, crossings, placement, grid, routing (0
shorts, 0 opens), DRC on 69 of 345 windows, LVS, clocks (clock-pin slew 35.0
ps, port-register skew 28.1 ps of 41.7 at SS), SDC, constrained, exceptions
and power (62.75 mW on the workload at TT).

Own checks
----------

* Scan shift: 16 chains shift on the final netlist.
* Clocks: insertion at most 322.0 / 252.1 / 217.2 ps and skew 67.1 / 54.0 /
  49.2 ps at SS / TT / FF. The first run of the check failed in every
  session because its sub-make read the 1.0 database and wrote its logs to
  the 1.0 folder; the check now passes its folder and database down, and
  the figures are from the check run again by hand on the r14 layout.
* Utilization 52.19%, within the 2.0 band of 50 to 57%.
* SLVT 3.7% of 58,990 cells.
* Timing models within 10.4 ps of flat timing (12 ps allowed).
* Loop report: the engine part +79.8 / +279.2 / +367.1 ps and the bank part
  +81.4 / +265.5 / +366.0 ps at SS / TT / FF, hold +55.1 / +30.1 / +12.4 ps
  and +160.2 / +94.8 / +57.6 ps, and no exception names the loop.
* Counters' proof on the 2.0 ring: 12 properties proved, 10 covers reached.

Worst paths
-----------

The sign-off command's slack items. Paths to output ports are items of their
own and are left out.

===== ====== =========== ============================================== ======= =================================================
Mode  Corner Setup       Setup path                                     Hold    Hold path
===== ====== =========== ============================================== ======= =================================================
func  SS     +9.2 ps     u_cturn.u_array.gen_group[5].select_column[2]  +12.1   scan_in[14] to fill_bank_data[57]_reg/SI
                         to cturn_row_codes[155]                        ps
func  TT     +146.3 ps   desc_base[4] to head_bank_address[12]          +9.9 ps cturn_row_scales[175] to cturn_row_scales[161]/SI
func  FF     +204.5 ps   fill_valid to u_fill.u_input_gate.u_icg/ENA    +5.5 ps u_lane[15].multiply_special[0] to
                                                                                u_lane[15].normalize_special[0]
shift SS     +4,209.0 ps scan_en to u_ring.core_alive_sync_reg/SE       +12.1   as func SS
                                                                        ps
shift TT     +4,368.8 ps as shift SS                                    +9.9 ps as func TT
shift FF     +4,458.5 ps as shift SS                                    +5.5 ps as func FF
===== ====== =========== ============================================== ======= =================================================

* The SS setup path is a column select copy of the corner-turn array into a
  row-code register, bounded by the select's fanout to its column group and
  the array's wire. A second copy per group would be tried first.
* The TT and FF setup paths are ports against their budgets and need no
  widening.
* The FF hold path is one lane-local stage with no cell between two flops of
  one clock gate's leaf, held at the ECO's 5 ps hold margin.

Failures by class, and the fix for each
---------------------------------------

* Slew (electrical): two long nets, an INVx2 with 26 fF of wire to five
  loads 130 um apart and a scan input 70 um from its driver. Placement
  estimates missed them, and the ECO stage repaired timing only. The ECO
  stage now runs ``repair_design`` on the extracted route in the 1,200 MHz
  grade.
* Router markers: the ECO's incremental route left five markers (a short on
  M3 between a scan net and a new net, three on M7, one cut short), which the
  sign-off command's routing and LVS checks did not report as shorts. Every
  net that a marker names now loses its wire and is routed again, twice at
  most. Release 1.0's ECO leaves no marker, so its stage is unchanged.
* Static IR drop on VSS, 2.13% at the clock root. The root buffers
  (``clkbuf_0_clk_regs``, ``clkbuf_1_0_0_clk``, ``clkload0``) and a cluster
  of the corner-turn array's gated-clock buffers stand at x = 73.3 to 79 um,
  where the rows end beside the code banks' east edge. The core grid's M5
  strap at x = 69.66 um lies inside the macros' grid and the next one is at
  80.46 um, so the rails there are fed from the east alone, over 7 um of M1
  and M2. The flow's own estimate on the r14 tree shows the same spot (20.2
  mV with a uniform activity). Spreading the clock buffers by padding made it
  worse (23.7 mV), because the root stays at the row end. The fix is a grid
  change, straps along the macros' edges over the first sites of each row,
  which needs the flow from the power grid on.
* Record: the configuration had no recorded row yet. The next full run
  records it.
* The clock check's make bug, above.
