Revision 2.1 layout and sign-off (r20)
======================================

r20 finished the revision 2.1 layout (833.3 ps) that r19 had taken through
global route, in the same checkout and from the same global route database.
The flow files are those of commit f020672, unchanged at 64128db, and the
layout ran on its pinned 7 threads with nothing beside it. The sign-off
command and our own checks then judged it, and ``signoff run --release``
judged both current revisions. A clean clone of commit eb147c6 passed CI
beside the release runs (exit 0, 2,042 s).

Layout
------

=========== ========= ==========================================================
Stage       Time (s)  Result
=========== ========= ==========================================================
global      600       setup +7.3 ps at SS, hold +10.0 ps at FF, no overflow
route                 (r19)
detailed    5,909     0 violations after 8 iterations (21,180 after the first)
route
ECO         2,159     extracted: -16.0 ps of setup at SS before, +19.9 ps after
                      111 threshold swaps; hold +2.8 ps at FF before, +5.3 ps
                      after; 3 slew pins repaired, 5 cells added, 8 nets
                      routed again, 0 violations
final       364       62,505 placed cells, 10,340.9 um2, 53% of the core
=========== ========= ==========================================================

The routed layout read -16.0 ps at SS where global route had estimated
+7.3 ps, a larger loss than the 1.2 layout's in r19 (+12.0 to -2.6 ps).
The ECO stage's threshold swaps closed it without a new route. Its own
extraction read the clock tree as::

    clk      SS   registers 13684  insertion  297.3  min  272.3  max  335.6  spread   63.4  port registers  968  worst off mean  25.0 (u_out.head[159]_reg/CLK)
    clk      FF   registers 13684  insertion  199.6  min  179.9  max  224.7  spread   44.9  port registers  968  worst off mean  19.3 (u_out.head[290]_reg/CLK)

The layout picture is ``doc/layout_2_1.png``.

Sign-off
--------

``make grade-checks GRADE_SIGNOFF_FLAGS=--record`` ran the sign-off command
on ``signoff/nantahala_dql_1200.toml`` (1,107 s) and recorded 35 figures of
``nantahala_dql_1200`` in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 367 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  drc          3 of 3 items passed, 913 s
    PASS  ir           2 of 2 items passed, 1107 s
    SIGNOFF PASS nantahala_dql_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================== ==================== ====================
Figure (sign-off command)             release 2.0 (r17)    revision 2.1 (r20)
===================================== ==================== ====================
setup at SS / TT / FF (func)          +7.3 ps at SS        +17.8 / +136.6 /
                                                           +194.2 ps
hold at FF / TT / SS                  +5.0 ps at FF        +3.8 / +6.6 / +6.5 ps
clock-pin slew at TT                  not kept             42.9 ps
port registers off the mean (SS)      not kept             25.0 ps (41.7 allowed)
static drop VDD / VSS                 1.41% / 1.22%        1.44% / 1.29%
power (workload, TT)                  62.77 mW             63.59 mW
placed cells                          59,123               62,505
cell area                             9,962.0 um2          10,340.9 um2
===================================== ==================== ====================

The worst setup path at SS runs from the descriptor port
(``desc_groups[4]`` to ``head_single_reg/D``), and the worst hold path at FF
from ``scan_in[1]`` to a scan input of the corner-turn, in both modes. The
deck ran on 69 of the die's 345 windows with 0 judged
markers, and 55,446 markers in the 15 stock classes were not judged.

At a release, mutants and coverage count the design's own bench alone, and
the extra bench does not. The command's notes give 100% and 95% of mutants
and 100% of lines and 99.62% of branches on that bench alone, so the extra
bench adds nothing to either figure.

Own checks
----------

=================================== ==========================================
Own check                           Result on the 2.1 layout
=================================== ==========================================
scan shift                          16 chains, 1,041 shifts
clocks (insertion and skew)         at most 346.3 / 269.5 / 231.0 ps, skew
                                    65.5 / 51.9 / 46.4 ps at SS / TT / FF,
                                    both modes (350 and 80 ps allowed)
utilization                         53.42% (50 to 57%)
SLVT share (at most 25%)            3.6%
SRAM check derate                   636 setup and 636 hold ends at 1.100
                                    times the Liberty value, SS and FF
timing models against flat          11.3 ps (12 ps), 3,072 port slacks
loop at SS, engine and bank parts   +110.6 / +44.4 ps, no exception
counters' proof (2.1 ring)          12 asserts, 10 covers
=================================== ==========================================

The latest flop at SS sits 3.7 ps inside the 350 ps insertion limit
(nominal, the check's own extraction). The mean insertion at SS is 306.5 ps,
against 284.4 ps in release 2.0. The tree of this grade does not move late
leaves up (``CTS_LATE_LEAVES_UP`` is 0).

Release runs
------------

``signoff run --release`` then judged both current revisions, one after the
other, each on its own ``--out`` folder and on the layouts and figures
above (1.2: run r19). A release counts the design's own bench alone and
compares the ``record`` items with ``runs/signoff.csv``::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS nantahala_dql_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS nantahala_dql_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults

========================= ========= ========= ==============================
Configuration             Verdict   Wall time Peak resident memory
========================= ========= ========= ==============================
``nantahala_dql_1200``    PASS (30) 1,350 s   12.2 GB
``nantahala_dql_1066``    PASS (30) 1,203 s   12.0 GB
========================= ========= ========= ==============================

Both release runs listed one survivor, ``u_unpack.consume`` stuck at 0 in
the landed-scale list, as the working runs did.

Not done
--------

* The 2.1 layout was built once; no second build was compared with it.
* The tree stage's step for late leaves was not tried in this grade, so
  the SS insertion margin of 3.7 ps stands as built.
