Revisions 1.2 and 2.1: repairs and new layouts (r19)
=====================================================

r19 built revision 1.2 (937.5 ps) from its RTL to GDS in the working
checkout, with ``build/`` empty at the start, and judged it with the sign-off
command and our own checks. It took revision 2.1 (833.3 ps) through global
route. The RTL and constraints are those of commit 2e9ef87 and the flow that
of commit f020672; the layouts were built from the same files before they
were committed. Each grade ran on its pinned thread count (8 and 7), with
the route lock keeping the detailed routes apart. The final 1.2 check read
325.1 ps of insertion at SS and 23.7 ps between a port register and the
mean.

The repairs
-----------

=============================== ======================== ========================
Test                            1.1 RTL (before)         1.2 and 2.1 RTL (after)
=============================== ======================== ========================
``fill_stream``, first row      BENCH FAIL, first row    pass; 11 cycles (code
after acceptance                299 cycles after         beats), 16 (scale beats)
                                acceptance
``numeric``, subnormal segment  BENCH FAIL, 216 lanes    pass
                                (``expected 0120
                                actual 0000``)
lane sweep, 3 formats x 256     189,148 mismatches       0 mismatches
codes x 65,536 scales
``check-sram-derate`` (released 1,272 check ends at      every end at 55.00 ps
``common.sdc``, floorplan of    50.00 ps, FAIL
release 1.0)
=============================== ======================== ========================

The two survivors that the first mutant draw on the 1.2 copy left in the new
interlock (the tile 0 code position's reset value, and bit 0 of the head's
decremented count) are caught by two cases added to ``fill_stream``: a core
reset with beats held followed by descriptors with no fill, and a line
accepted with its descriptor while transposed INT8 reads of the other tile
hold its write. The second draw left only the known survivor
(``u_unpack.consume`` stuck at 0), on both grades.

Clock tree of the 937.5 ps grade
--------------------------------

The first 1.2 tree had a straggler: ``u_out.head[0]_reg``, an operand port
register behind the clock gate of operand entry 0, sat at the end of a long
leaf wire that the tree's net repair had buffered::

    clk      SS   registers 13355  insertion  319.8  min  306.3  max  382.3  spread   76.1  port registers  965  worst off mean  62.5 (u_out.head[0]_reg/CLK)

That is 62.5 ps off the port registers' mean against 46.9 ps allowed. In
r09 the final check read 343.9 ps where the tree's estimate read 363.1 ps,
so this tree was heading for about 362 ps against the 350 ps limit. In the 937.5 ps grade the tree
stage now moves a leaf buffer that arrives more than 40 ps after the
balance target up the tree, one level at a time, as it already did for
clock gates::

    cts: leaf wire12020 moved up from +64.4 to +53.7 ps off the target
    cts: leaf wire12020 moved up from +53.7 to -0.7 ps off the target
    cts: leaf clock_split_8 moved up from +54.7 to +31.3 ps off the target
    cts: leaf clock_split_8 moved up from +31.3 to -6.9 ps off the target
    clk      SS   registers 13355  insertion  320.2  min  306.3  max  362.7  spread   56.5  port registers  965  worst off mean  42.5 (u_out.head[8]_reg/CLK)

Two experiments on a trial placement with only the lane change had made the
tree worse and were dropped: ``-no_insertion_delay`` (latest sink 502.7 ps
after balancing) and BUFx16f and BUFx24 buffers with a BUFx24 root (418.0
ps), against 390.6 ps with the stock settings.

The 1,200 MHz grade's tree stage was running when ``flow/cts.tcl`` was
edited for this step. The running session read the changed file at its old
offsets and stopped with ``Error: cts.tcl, 475 extra characters after
close-brace`` after writing its database, so that database was deleted and
the stage run again from placement with the committed script. The rerun
gave the same figures as the interrupted one.

Revision 1.2 layout
-------------------

=========== ========= ==========================================================
Stage       Time (s)  Result
=========== ========= ==========================================================
synthesis   67        53,900 cells (1.1 copy: 50,890)
placement   130       setup +4.0 ps at SS (ideal clocks)
clock tree  675       setup 0.0 ps at SS, hold +7.4 ps at FF (estimates)
global      439       setup +12.0 ps at SS, hold +9.7 ps at FF, no overflow
route
detailed    5,751     0 violations after 25 iterations, beside a CI run and
route                 the bench's mutant runs
ECO         1,310     extracted: -2.6 ps at SS and -4.1 ps of hold at FF
                      before, +5.8 and +5.8 ps after 46 threshold swaps and
                      one hold buffer
final       271       63,595 placed cells, 10,312.7 um2
=========== ========= ==========================================================

The first sign-off of this layout failed one item::

    FAIL  electrical   11 of 13 items passed, 220 s
            fail slew/func/SS: 3 pins over; worst _64615_/A 0.3224 ns (at most 0.32), _65062_/A 0.3222 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _64615_/A 0.3224 ns (at most 0.32), _65062_/A 0.3222 ns (at most 0.32)
    SIGNOFF FAIL nantahala_dql_1066 (not signed off): 28 passed; failed: electrical

These are long wires that the placement estimates missed, the same fault
as r13's two nets in the 1,200 MHz grade. The ECO stage's repair_design on
the extracted route, which only that grade ran, now runs in both grades
(commit f020672), and the ECO stage ran again from the routed database.
Every other check passed in that first sign-off: setup +5.8 ps at SS, hold
+5.2 ps at SS and +5.7 ps at FF, static drop 1.54%, 0 DRC markers judged,
LVS, frozen pins and outline against release 1.0's floorplan.

The ECO stage then ran again with the electrical repair (1,612 s): 2 cells
added, 4 nets routed again with 0 violations, setup +5.8 ps at SS and hold
+5.8 ps at FF after the repair. The second sign-off passed::

    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        36 of 36 items passed, 372 s
    SIGNOFF PASS nantahala_dql_1066: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================== ==================== ====================
Figure (sign-off command)             first layout         after the repair
===================================== ==================== ====================
slew at SS, worst pin                 0.3224 ns, 3 over    0.3163 ns, 0 over
setup at SS / TT / FF (func)          +5.8 / +165.7 /      +5.8 / +164.7 /
                                      +237.9 ps            +237.9 ps
hold at FF / TT / SS                  +5.7 / +7.9 / +5.2   +5.8 / +6.9 / +5.2
                                      ps                   ps
clock-pin slew                        37.6 ps              37.6 ps
port registers off the mean (SS)      23.7 ps              23.7 ps
static drop VDD / VSS                 1.54% / 1.09%        1.54% / 1.09%
power (workload, TT)                  56.07 mW             56.07 mW
placed cells                          63,595               63,596
cell area                             10,312.7 um2         10,312.9 um2
===================================== ==================== ====================

The sign-off command recorded 35 figures of ``nantahala_dql_1066`` in
``runs/signoff.csv`` (``--record``). Our own checks on the final layout:

=================================== ==========================================
Own check                           Result on the 1.2 layout
=================================== ==========================================
scan shift                          16 chains, 1,019 shifts
clocks (insertion and skew)         at most 325.1 / 255.8 / 221.1 ps, skew
                                    53.8 / 44.4 / 40.7 ps at SS / TT / FF,
                                    both modes
utilization                         53.34% (50 to 56%)
SLVT share (at most 25%)            3.4%
SRAM check derate                   636 setup and 636 hold ends at 1.100
                                    times the Liberty value, SS and FF
timing models against flat          10.7 ps (12 ps), 3,072 port slacks
loop at SS, engine and bank parts   +155.6 / +77.0 ps, no exception
counters' proof                     8 asserts, 8 covers
=================================== ==========================================

Revision 2.1
------------

The 1,200 MHz layout reached global route with no overflow (setup +7.3 ps at
SS and hold +10.0 ps at FF, the flow's estimates; 54,300 synthesized cells
against 51,590 for 2.0). Its placement had read -110.5 ps at SS with ideal
clocks, from the fill's pending flag to the scale banks' chip enables and
the fill's bank request registers, which the tree stage's repair closed
(-6.9 ps at the tree, +7.3 ps at global route). Its detailed route started
after the 1.2 route and was stopped after 5 minutes, so that the 1.2 ECO
stage, which shares the route lock, could run and 1.2 could be signed off
within the session. The 2.1 route, ECO stage, views and sign-off remain to
be run from its global route database. Its RTL passed the sign-off
command's function checks (bench and extra bench 16 of 16, mutants 100% and
95%, coverage 100% and 99.62%).

Not done
--------

* Revision 2.1 is not signed off (above).
* ``signoff run --release`` was not run on revision 1.2.
* Releases 1.0, 1.1 and 2.0 were not timed again with the SRAM checks
  derated.
* The 1.2 layout was built once; no second build was compared with it.
