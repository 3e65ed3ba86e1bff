All three configurations in one ``make signoff`` (r18)
=======================================================

r18 was ``make signoff`` from a fresh clone of commit 9ff95fa in a checkout
of its own, ``build/`` an empty folder at the start, with no other job on
the machine. It is the first end-to-end run of the schedule that commit
9a5bf25 set: release 1.0 and then the revision 1.1 ECO beside the revision
2.0 flow, under the route lock, then the 1.0, 2.0 and 1.1 sign-off parts
one after another. It started at 04:38:39 and exited 0 after 15,049 s
(``real 250m49s``).

What the run gave
-----------------

::

    SIGNOFF PASS nantahala_dql: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nantahala_dql_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nantahala_dql_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 37 of 37 items in each of the three. Every own check
passed on each layout, and the counters' proofs passed where the ring is
new:

================================= ==================== ==================== ====================
Own check                          1.0                  2.0                  1.1 ECO
================================= ==================== ==================== ====================
scan shift                         16 chains, 1,008     16 chains, 1,025     16 chains, 1,008
                                   shifts               shifts               shifts
clocks (insertion and skew)        pass in SS, TT, FF,  pass in SS, TT, FF,  pass in SS, TT, FF,
                                   func and shift       func and shift       func and shift
utilization                        51.83% (50 to 56%)   52.22% (50 to 57%)   51.87% (50 to 56%)
SLVT share (at most 25%)           3.9%                 3.8%                 3.9%
timing models against flat         10.1 ps (12 ps)      10.5 ps (12 ps)      10.1 ps (12 ps)
loop at SS, engine and bank parts  +108.9 / +38.4 ps    +111.5 / +94.7 ps    +108.7 / +38.1 ps
exceptions naming the loop         0                    0                    0
counters' proof                    not run (1.0 ring)   12 asserts, 10       8 asserts, 8 covers
                                                        covers
================================= ==================== ==================== ====================

Sign-off figures
----------------

================================ ================ ================ ================
Figure (sign-off command)        1.0              2.0              1.1 ECO
================================ ================ ================ ================
setup at SS (func)               +8.4 ps          +7.3 ps          +5.4 ps
setup at FF (func)               +229.9 ps        +205.3 ps        +229.6 ps
hold at FF (both modes)          +5.0 ps          +5.0 ps          +4.9 ps
hold at SS (both modes)          +7.2 ps          +11.2 ps         +6.8 ps
static drop VDD / VSS            1.26% / 1.15%    1.41% / 1.22%    1.26% / 1.15%
clock-pin slew                   45.3 ps          43.5 ps          45.3 ps
placed cells                     58,912           59,123           59,028
cell area                        9,840.2 um2      9,962.0 um2      9,851.5 um2
power (workload, TT)             55.69 mW         62.77 mW         55.70 mW
================================ ================ ================ ================

The 1.0 layout is release 1.0's rebuild with today's flow (r11's layout, as
the README's section on repeatability states); the ECO added 116 cells,
moved none of the start cells and routed 265 nets again with 0 router
violations.

Repeatability
-------------

The final netlists and DEFs of all three layouts are byte-identical to those
of r17 (``md5sum`` of ``6_final.v`` and ``6_final.def`` under ``build/flow``,
``build/grade_1200/flow`` and ``build/eco/flow`` of both runs), and so are
the sign-off figures above. Release 2.0 (the r17 layout) is therefore also
the layout that this run signed off.

Schedule and memory
-------------------

=============================== ========= =========================================
Step                            Ended     Time
=============================== ========= =========================================
1.0 detailed route              05:52:28  3,280 s
2.0 detailed route              07:10:44  7,896 s, most of it waiting for the lock
1.0 final layout                07:16:27  ECO stage 4,917 s, almost all waiting
2.0 final layout                07:20:20  ECO stage 460 s
1.1 ECO layout                  07:39:00  1,309 s (edit and route 1,187 s)
1.0 sign-off part               07:55:37  sign-off command and own checks
2.0 sign-off part               08:17:23  sign-off command, own checks, proof
1.1 sign-off part               08:41:43  sign-off command, own checks, proof
=============================== ========= =========================================

Memory in use, sampled each minute with ``free -g``, peaked at 28 GB (07:36,
during the 1.1 ECO route) of the machine's 47 GB.

Still listed
------------

The weaknesses of the README stand: hold at FF of +5.0 ps on 1.0 and 2.0
and +4.9 ps on 1.1, the control mutant that survives the locked bench
(``u_unpack.consume`` stuck at 0, survivor 102 on 1.0 and 1.1 and 104 on
2.0), SRAM timing and power from typical views and the specification, and
DRC sampled on 69 of 345 windows.
