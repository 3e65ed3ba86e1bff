Run r11: release 1.0 rebuilt, revision 1.1 ECO stopped
=======================================================

r11 is one ``make signoff ECO_SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 5ed64f0 in a new folder, with ``build/`` linked to an empty folder and
8 threads. It was the first full run with the clock tree's leaf cuts in name
order (runs/repeatability.rst) and with the revision 1.1 ECO in
``make signoff``. It exited 2 after 7,557 s.

Release 1.0, rebuilt
--------------------

The flow ran to GDS in 100 minutes (detailed route 4,163 s). The sign-off
command on the 1.0 configuration, without ``--record``, compared the
rebuilt layout with the figures that r09 recorded::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS nantahala_dql: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the rebuilt layout::

    SCAN SHIFT PASS: 16 chains, 1008 shifts
    check-clocks: insertion delay and skew of clk within limits in SS_func SS_shift FF_func FF_shift TT_func TT_shift
    check_utilization: 51.83% within the band of 50 to 56%
    check_vt: SLVT share 3.9% within the limit of 25%
    check_models: 3072 port slacks compared, largest difference 10.1 ps, tolerance 12 ps

and the loop report ran to its summary. The rebuild differs from r09 within
the record's tolerance:

=============================== =============== ===============
Figure (sign-off command)       r09             r11
=============================== =============== ===============
setup, func SS / TT / FF        +6.4 / +154.4 / +8.4 / +152.6 /
                                +231.5 ps       +229.9 ps
hold, func and shift, SS / TT   +15.3 / +9.2 /  +7.2 / +8.6 /
/ FF                            +5.2 ps         +5.0 ps
shift setup, SS                 +4,092.4 ps     +4,093.6 ps
placed cells                    58,925          58,912
cell area                       9,841.1 um2     9,840.2 um2
wire length                     456,316 um      456,466 um
power                           55.689 mW       55.693 mW
static drop VDD / VSS           1.25% / 1.14%   1.26% / 1.15%
clock-pin slew                  45.6 ps         45.3 ps
=============================== =============== ===============

Its ECO of the flow's own (threshold swaps and hold buffers) swapped 239
cells and added no buffer, where r09's swapped 232 and added one.

Revision 1.1, not built
-----------------------

The ECO stage stopped at its first query of the ID decode::

    eco: 497457 fillers taken out
    Error: revision_1_1.tcl, 214 invalid command name "NULL"

A stray closing bracket in the list of address registers made the pin name
``QN]``, so no pin was found. The trials on the r09 layout had run the stage
before this line was rewritten, and the rewritten decode had been checked
only as an edit of a trial's netlist (runs/eco_trials.rst). The make target
went on, as it is written to, and ran the ECO configuration's sign-off and
own checks without an ECO layout. All of those failed on the missing files,
which is the expected outcome, and the ``--record`` run wrote only the bench
figures into the clone's ``runs/signoff.csv``, which was not kept.

The bracket was removed (commit a17dbf8), and the stage's edits were then
run on r11's final database, up to the reroute: 116 cells added, no start
cell moved, 449 fillers replaced and 122 one-site fillers added. The full run
with that commit is r12 (runs/r12_signoff.rst).
