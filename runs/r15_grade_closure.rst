Revision 2.0 closure, first round (r15 and r16)
================================================

r15 restarted the r14 layout from its ECO stage with the two fixes of the
first pass (runs/r14_grade_first_pass.rst): ``repair_design`` on the
extracted route in the 1,200 MHz grade, and a second route of every net that
a router marker names. The stages before the ECO were not rerun, because
their inputs had not changed. ``make grade-checks GRADE_SIGNOFF_FLAGS=--record``
then ran the sign-off command, recorded its figures in runs/signoff.csv, and
ran every own check. r16 tried the fix for the static drop from the clock tree
stage on, and was stopped at global route (below).

ECO stage
---------

::

    eco: 18 threshold swaps
    eco: 3 cells added, 0 resized, 0 moved, 0 removed, 6 nets to route
    eco: rerouting net8129 for pin access at u_cturn.u_array.gen_row\[5\].gen_bank\[2\].entry\[37\]_reg/SE
    eco: 50 markers left, rerouting 17 nets: _01415_ _07006_ ... net12711 net12712 ...
    eco: 50 markers left, rerouting 17 nets: ...
    eco: detailed route left 50 violations

``repair_design`` split the two slow nets with two buffers. The route then
stopped on a pin without an access point (DRT-1231), and after the second
route 50 markers were left, on the repaired nets, the scan net and some
neighbours: 21 shorts, 15 end-of-line keep-outs, 5 metal spacing, 4 cut
spacing, 3 end-of-line spacing and 2 cut shorts, all in pieces a few nm
long. Routing them again twice left the same 50. The sign-off command's
routing check (0 shorts, 0 opens, 0 rule violations), LVS and the DRC deck on
its 69 windows pass, so the markers are the router's own. The ECO stage took
3,665 s, against 1,696 s in r14.

Sign-off command
----------------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.133 % (at most 2), 14.9 mV at clkbuf_1_0_0_clk (73.872, 72.9)
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nantahala_dql_1200 (not signed off): 28 passed; failed: ir

Every own check passed: 16 scan chains shift, clock insertion at most 322.0 /
252.1 / 217.3 ps and skew 67.1 / 54.0 / 49.3 ps at SS / TT / FF,
utilization 52.19%, SLVT 3.7%, timing models within 10.5 ps of flat timing,
the loop closed (engine +79.8 ps and banks +81.4 ps at SS, no exception),
and the counters' proof.

============================ =============== ===============
Figure (sign-off command)    r14             r15
============================ =============== ===============
setup at SS                  +9.2 ps         +21.6 ps
hold at FF                   +5.5 ps         +5.5 ps
slew pins over at SS         2               0
VSS static drop              2.129%          2.133%
VDD static drop              1.626%          1.635%
cells                        58,990          58,992
power (workload, TT)         62.75 mW        62.75 mW
router markers left          5               50
============================ =============== ===============

Worst paths
-----------

===== ====== =========== ============================================== ======= =================================================
Mode  Corner Setup       Setup path                                     Hold    Hold path
===== ====== =========== ============================================== ======= =================================================
func  SS     +21.6 ps    _83713_/QN to u_cturn.u_array.gen_row[2]       +10.3   scan_in[14] to fill_bank_data[57]_reg/SI
                         .gen_bank[3].cell_bytes[10]_reg/D              ps
func  TT     +146.5 ps   desc_base[4] to head_bank_address[12]          +9.9 ps cturn_row_scales[175] to cturn_row_scales[161]/SI
func  FF     +204.6 ps   fill_valid to u_fill.u_input_gate.u_icg/ENA    +5.5 ps u_lane[15].multiply_special[0] to
                                                                                u_lane[15].normalize_special[0]
shift SS     +4,208.1 ps scan_en to u_ring.core_alive_sync_reg/SE       +10.3   as func SS
                                                                        ps
shift TT     +4,369.3 ps as shift SS                                    +9.9 ps as func TT
shift FF     +4,458.9 ps as shift SS                                    +5.5 ps as func FF
===== ====== =========== ============================================== ======= =================================================

* SS setup is a corner-turn cell's write path from a flop that yosys left
  unnamed, bounded by the array's row-and-bank write enables. It has 21.6 ps,
  so nothing is tried on it now.
* TT and FF setup are ports against their budgets.
* SS hold is a scan input with zero minimum delay straight into a flop, held
  by that flop's clock arriving after the mean. A hold buffer on the input
  would be tried first, as for release 1.1.
* FF hold is one lane-local stage, held at the ECO's 5 ps margin. A margin of
  8 ps would be tried first.

Static drop: the fix and r16
----------------------------

The drop sits at the clock root (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, the
dummy load ``clkload0`` and the registers' root ``clkbuf_0_clk_regs``), at x
= 73.3 to 74.3 um, which is the first site of the rows beside the code banks'
east edge. The core grid's M5 strap at x = 69.66 um falls inside the banks'
own grid, and the next one east is at 80.46 um, so the rails there are fed
from one side over 7 um of M1 and M2. We measured each idea on the r14 tree
with the flow's own static analysis (``analyze_power_grid``, a uniform
input activity of 0.2 and propagated clocks), whose hot spot is the same
cell:

============================================ ==================================
Trial on the r14 tree                        VSS worst, VDD worst
============================================ ==================================
as built                                     20.2 mV, 18.4 mV
clock buffers padded by 4 sites              23.7 mV, 18.6 mV
M5 and M6 ring round each macro              grid check failed (vias removed)
the three root cells 7 um east, legalized    14.1 mV, 15.3 mV
============================================ ==================================

The tree stage of the 1,200 MHz grade now moves the top five levels of the
tree, with their dummy loads, 8 um clear of any macro's side. r16 ran the
flow from the tree stage with it in a folder of its own and moved six cells
(the root, ``clkbuf_1_0_0_clk`` and ``clkload0`` from 73.24 to 80.16 um).
Its tree gave 15.0 mV on VSS and 16.5 mV on VDD in the same estimate, with
``clkbuf_0_clk_regs`` now the worst cell, and global route gave setup -0.3
ps at SS and hold +9.8 ps at FF. The ratio of the estimates puts the
sign-off figure near 1.6%. r16 was stopped while it waited for the route lock,
because its route and ECO could not finish before this record was written,
so the sign-off figure of the fix is not measured. The drop stays on the
pending list with r15's figure.

Not checked: whether the 50 router markers are real spacing faults outside
the DRC deck's windows; the sign-off static drop of the moved tree.
