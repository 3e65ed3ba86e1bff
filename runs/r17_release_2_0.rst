Revision 2.0 release run (r17)
==============================

r17 was ``make signoff`` from a fresh clone of commit c4b8eb5 in a checkout
of its own, ``build/`` empty at the start. It was the first layout of the
1,200 MHz grade with the clock root 8 um off the macros' sides (the tree
stage's step since commit fc9abbd), built from the RTL beside release 1.0.
The run took 11,538 s and exited 2. Two parts failed for reasons outside the
2.0 layout, and the same checkout then finished them (below). The 2.0
layout of this run is release 2.0.

What the fresh-clone run gave
-----------------------------

::

    SIGNOFF FAIL nantahala_dql_1200 (not signed off): 29 passed; failed: ir
        pending/drop/VSS: nothing fails under the pending row
                          nantahala_dql_1200:ir:drop/VSS: remove the row
    SIGNOFF PASS nantahala_dql: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nantahala_dql_eco (not signed off): 6 passed; ...

* Revision 2.0: every check passed, the drop too (VSS 1.22%, VDD 1.41%
  against 2%), and ``record`` compared its 37 items with r15's figures and
  passed. ``ir`` failed only because the pending row of the drop covered
  nothing. Every own check and the counters' proof passed.
* Release 1.0: SIGNOFF PASS, ``record`` 37 of 37 against r09, every own
  check passing.
* Revision 1.1: the ECO stage's route was ended by the kernel for lack of
  memory (``Out of memory: Killed process ... openroad.bin``, 28.7 GB
  resident) 2 minutes into its first iteration, because ``make signoff``
  ran it beside the 2.0 sign-off command. Its sign-off and own checks then
  failed on missing files.

Continuation in the same checkout
---------------------------------

The pending row was removed (commit 2a3b6ec) and ``make signoff`` reordered
so that the ECO follows release 1.0 beside the 2.0 flow (commit 048ebab).
The checkout was moved to 048ebab, and nothing before the ECO was rebuilt.

1. ``make eco-layout``: 1,147 s for the ECO stage, 116 cells added, 0 start
   cells moved, 265 nets routed again, 0 router violations (r12: 266 nets).
2. ``make -j2 -k grade-checks eco-checks``: revision 1.1 gave SIGNOFF PASS
   (30 passed, ``record`` 37 of 37) with every own check and its proof. The
   2.0 sign-off beside it failed ``routing``: a tile of its route check was
   ended for lack of memory (``openroad exited with -9``), with the machine
   at 47.5 GB. Two sign-off commands side by side do not fit, so
   ``make signoff`` now runs its three sign-off parts one after another
   (same commit as this record).
3. ``make grade-checks`` alone: SIGNOFF PASS ``nantahala_dql_1200``, 30
   passed, with every own check and the counters' proof (below).
4. ``signoff run signoff/nantahala_dql_1200.toml --release --out
   build/signoff_1200_release``: SIGNOFF PASS, 30 passed, ``record`` 37 of
   37, 631 s.

Not done: one ``make signoff`` from a fresh clone that passes on all three
configurations in a single run. The continuation reused the fresh clone's
1.0 and 2.0 layouts, and the schedule of ``make signoff`` that now stands
has not run end to end. Run r18 ran it end to end from a fresh clone of
commit 9ff95fa and passed on all three (runs/r18_signoff_all.rst).

The release run
---------------

::

    PASS  mutants      2 of 2 items passed
            note: survivor 24 (all): dql_lane.v:95: u_lane[29].decode_fraction[5] stuck at 0 ...
            note: survivor 104 (control): dql_unpack.v:613: u_unpack.consume stuck at 0 ...
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       37 of 37 items passed
    SIGNOFF PASS nantahala_dql_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================ =============== =============== ===============
Figure (sign-off command)    r15             r17             bar
============================ =============== =============== ===============
setup at SS (func)           +21.6 ps        +7.3 ps         0
hold at FF (func)            +5.5 ps         +5.0 ps         0
VSS static drop              2.133%          1.218%          2%
VDD static drop              1.635%          1.410%          2%
clock-pin slew               35.0 ps         43.5 ps         60 ps
port registers off the mean  28.1 ps         23.4 ps         41.7 ps
placed cells                 58,992          59,123
cell area                    9,951.6 um2     9,962.0 um2
wire length                  489,272 um      489,499 um
power (workload, TT)         62.75 mW        62.77 mW
mutants, locked bench        29/30, 19/20    29/30, 19/20    85%, 70%
============================ =============== =============== ===============

The drop moved with the clock root: the worst cell is now
``clkbuf_0_clk_regs`` at (74.30, 72.9), 8.53 mV on VSS and 9.87 mV on VDD.
The flow's own estimate (uniform activity 0.2) had put this tree at 15.0 mV
on VSS against 20.2 mV for r14's; the sign-off figure fell further, from
2.13% to 1.22%.

Own checks (``make grade-checks``, same layout): 16 scan chains shift, 1,025
shifts; clock insertion at most 316.1 / 248.5 / 218.0 ps and skew 56.7 /
45.7 / 45.4 ps at SS / TT / FF; utilization 52.22% (band 50 to 57%); SLVT
3.8%; timing models within 10.5 ps of flat timing (tolerance 12 ps); the loop
closed with no exception, engine part +111.5 ps and bank part +94.7 ps at
SS setup; counters' proof 12 properties and 10 covers.

Worst paths
-----------

===== ====== =========== ============================================== ======= =================================================
Mode  Corner Setup       Setup path                                     Hold    Hold path
===== ====== =========== ============================================== ======= =================================================
func  SS     +7.3 ps     head_bank_address[23]_reg to                   +11.2   scan_in[4] to u_cturn.u_array.gen_row[4]
                         u_wbuf.u_bank2.u_macro/addr_in[4]              ps      .gen_bank[3].cell_bytes[38]_reg/SI
func  TT     +144.4 ps   desc_base[4] to head_bank_address[12]_reg/D    +10.0   cturn_row_scales[175] to cturn_row_scales[161]/SI
                                                                        ps
func  FF     +205.3 ps   fill_valid to u_fill.u_input_gate.u_icg/ENA    +5.0 ps u_cturn.u_array.gen_row[1].gen_bank[3].entry[49]
                                                                                to gen_row[6].gen_bank[3].cell_bytes[9]_reg/D
shift SS     +4,205.5 ps scan_en to u_ring.core_alive_sync_reg/SE       +11.2   as func SS
                                                                        ps
shift TT     +4,366.1 ps as shift SS                                    +10.0   as func TT
                                                                        ps
shift FF     +4,456.7 ps as shift SS                                    +5.0 ps as func FF
===== ====== =========== ============================================== ======= =================================================

* SS setup is the head's registered bank address into a code bank's address
  pin. The bank pin's setup comes from the SRAM's typical view, so the
  figure is an estimate. The path's cells were not read in this round; the
  first thing to try is the lever of the loop's bank part, the SRAM hold
  buffers ahead of the per-bank multiplexer.
* TT and FF setup are ports against their budgets.
* SS hold is a scan input with a minimum delay of 0 straight into a flop,
  bounded by that flop's clock arriving after the mean. A hold buffer on the
  input would be tried first.
* FF hold is a corner-turn write inside the array, held at the ECO's 5 ps
  margin. A margin of 8 ps would be tried first.

Stage times
-----------

1.0 route 3,155 s; 2.0 route 7,611 s, of which about 2,800 s waited for the
route lock while 1.0 routed; 2.0 ECO stage 446 s with 28 threshold swaps and
no route (0 markers); 1.0 ECO stage 4,736 s, almost all of it waiting for the
lock. The 2.0 ECO stage took setup at SS from +7.3 to +7.3 ps and hold at FF
from +1.7 to +5.0 ps (flow's own figures).
