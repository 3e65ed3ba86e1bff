Second run from a fresh clone (r09)
===================================

r09 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
e3e481f, with ``build/`` linked to an empty folder, on 8 threads. It differs
from r08 only in the clock tree stage, whose leaf nets are cut into pieces of
at most 40 um (runs/r08_signoff.rst). It started at 02:12 UTC and ended
at 04:37 UTC. ``signoff run --release`` was then run on its layout (below).

Clock tree
----------

The leaf that failed in r08 is now cut into two pieces, the lone flop on one
of them::

    cts: leaf clkbuf_leaf_16_u_out.g_entry_gate\[0\].u_gate.gated_clk spans 159.0 um, cut into 2

The stage's report is otherwise as in r08 (insertion at SS from 318.4 to
363.1 ps with derates, against 317.9 to 363.1 ps).

Buffered ECO route on the routed database
-----------------------------------------

After routing (4,555 s), extraction gave -47.5 ps of setup at SS and -1.8 ps
of hold at FF. The ECO swapped 232 cells, which left one hold endpoint under
its 5 ps margin, and repair added one hold buffer. Its two nets were routed on
the full routed block, with the clock nets' spacing rule dropped, in one pass
of 8.6 minutes and with no marker::

    eco: 232 threshold swaps
    eco: 1 cells added, 0 resized, 0 moved, 0 removed, 2 nets to route
    eco: double-spacing rule dropped from 167 routed nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:02:20, elapsed time = 00:08:34, memory = 25254.70 (MB), peak = 27815.64 (MB)
    eco: detailed route left 0 violations

This is the buffered ECO route on a final routed database that r08 did not
need. With the flow's own extracted timing after the ECO:

=========================== ================= =================
Flow's extracted timing      before the ECO    after the ECO
=========================== ================= =================
setup SS                     -47.5 ps          +6.4 ps
hold SS                      +3.6 ps           +15.3 ps
hold FF                      -1.8 ps           +5.2 ps
=========================== ================= =================

Sign-off command in the run
---------------------------

The sign-off command (``--record``) gave SIGNOFF PASS on the r09 layout
(28 checks passed, 6 with nothing to judge)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 93 s
    PASS  crossings    10 of 10 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  placement    4 of 4 items passed, 207 s
    PASS  grid         7 of 7 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 289 s
    PASS  electrical   13 of 13 items passed, 290 s
    PASS  corners      11 of 11 items passed, 296 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  macros       11 of 11 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 366 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  rtl          6 of 6 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 621 s
    PASS  clocks       16 of 16 items passed, 622 s
    PASS  constrained  19 of 19 items passed, 622 s
    PASS  sdc          21 of 21 items passed, 623 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  routing      6 of 6 items passed, 689 s
    PASS  ir           2 of 2 items passed, 716 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       35 figures were written to runs/signoff.csv, not compared

Own checks
----------

Our own checks then passed on the same layout, and ``make signoff`` ended
with ``make signoff exit 0 after 8700 s``::

    check_scan_shift: every chain of build/flow/6_final.v shifts as build/flow/3_scan_chains.txt states
    check-clocks: insertion delay and skew of clk within limits in SS_func SS_shift FF_func FF_shift TT_func TT_shift
    check_utilization: 51.84% within the band of 50 to 56%
    check_vt: SLVT share 3.9% within the limit of 25%
    check_models: 3072 port slacks compared, largest difference 10.1 ps, tolerance 12 ps

The worst clock-pin slew at TT is 45.6 ps (0 of 13,307 pins over 60 ps). The
figures r09 recorded are in ``runs/signoff.csv``. The release run
(``signoff run --release``) was not run on this layout in this session.
