Both revisions in one ``make signoff`` (r21)
============================================

r21 was ``make signoff`` from a fresh clone of commit 5924a56 in a checkout
of its own, ``build/`` an empty folder at the start. It is the first
end-to-end run of the schedule that builds revisions 1.2 and 2.1 side by
side. r19 and r20 had built the same layouts in steps, so this run is also
their second build. A CI run of the same commit shared the machine for its
first 29 minutes. The run started at 04:26:25 and exited 0 at 11:09:25,
after 24,180 s (``real 403m0.232s``).

What the run gave
-----------------

::

    SIGNOFF PASS nantahala_dql_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nantahala_dql_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 37 of 37 items in each. Every own check passed on both
layouts, and both counters' proofs passed:

================================= ======================== ========================
Own check                         1.2                      2.1
================================= ======================== ========================
scan shift                        16 chains, 1,019 shifts  16 chains, 1,041 shifts
clock insertion at most, SS / TT  325.1 / 255.8 / 221.1 ps 347.1 / 270.2 / 231.6 ps
/ FF (limit 350)
clock skew, SS / TT / FF          53.8 / 44.4 / 40.7 ps    65.6 / 52.0 / 46.6 ps
(limit 80)
utilization                       53.34% (50 to 56%)       53.42% (50 to 57%)
SLVT share (at most 25%)          3.4%                     3.6%
SRAM checks derated by 1.10       636 setup and 636 hold   636 setup and 636 hold
                                  ends at SS and at FF     ends at SS and at FF
timing models against flat        10.7 ps (12 ps)          11.3 ps (12 ps)
loop at SS, engine and bank parts +155.6 / +77.0 ps        +110.5 / +43.6 ps
exceptions naming the loop        0                        0
counters' proof                   8 asserts, 8 covers      12 asserts, 10 covers
================================= ======================== ========================

Sign-off figures
----------------

Every figure of 1.2 equals r19's and r20's (159 figures of the sign-off
report, all alike but the bench's run time). The 2.1 figures are set
beside r20's.

================================ ================ ================ ================
Figure (sign-off command)        1.2              2.1 (r21)        2.1 (r20)
================================ ================ ================ ================
setup at SS (func)               +5.8 ps          +10.5 ps         +17.8 ps
setup at FF (func)               +237.9 ps        +194.0 ps        +194.2 ps
hold at FF (both modes)          +5.8 ps          +5.7 ps          +3.8 ps
hold at SS (both modes)          +5.2 ps          +6.9 ps          +6.5 ps
static drop VDD / VSS            1.54% / 1.09%    1.45% / 1.28%    1.44% / 1.29%
clock-pin slew                   37.6 ps          43.9 ps          42.9 ps
port registers off the mean, SS  23.7 ps          25.0 ps          25.0 ps
placed cells                     63,596           62,505           62,505
cell area                        10,312.9 um2     10,340.9 um2     10,340.9 um2
power (workload, TT)             56.07 mW         63.60 mW         63.59 mW
vias                             692,020          709,148          708,423
================================ ================ ================ ================

The thinnest setup path of the 2.1 rebuild runs from
``u_cturn.u_array.gen_group[2].select_row[4]_reg`` to
``cturn_row_codes[114]_reg``, and its thinnest hold path from
``u_fill.g_buffer[0].address[3]_reg`` to ``fill_bank_address[3]_reg``.
``record`` accepted every 2.1 figure against the values that r20 recorded.

Against r19 and r20
-------------------

Each stage's output was compared byte for byte with the r19 and r20
databases of the same grade, kept from those runs. Where a database
differed, every instance (name, master, origin, orientation, status) and
every net's pins were written out with OpenROAD and compared.

==================== =============================== ===============================
Stage                Revision 1.2 against r19        Revision 2.1 against r19 and r20
==================== =============================== ===============================
synthesis, scan      identical                       identical
floorplan, grid      identical                       identical
placement, chains    identical                       identical
clock tree           4 cells mirrored otherwise      2 cells mirrored otherwise
global route         identical                       13 hold buffers named in
                                                     another order, 26 nets
detailed route       identical                       other wires, 0 violations
ECO, final           identical                       see below
GDS                  identical but for its dates     not compared
==================== =============================== ===============================

The tree stage's last step, ``optimize_mirroring``, flipped other cells in
each grade (``Mirrored 13403 instances`` in r19 against 13399 here for 1.2,
the same count on other cells for 2.1). Everything ahead of it in the
stage's log and database was the same. In 1.2 the global-route stage's
legalization put the four cells back in their rows' orientation, and its
database was identical to r19's. In 2.1 one of the two cells is a flop
(``u_out.slot1[170]_reg``, R180 in r19 and MX here). The global-route
stage then inserted the same 122 hold buffers at the same places, but
numbered 13 of them in another order, and from there the layouts part.

The GDS of 1.2 differs from r19's only in its 143 date records (both
streams hash alike with the dates of the library and its cells blanked).
The final netlist, DEF and database are byte-identical, so the r19 layout,
which run r20 signed off, is the layout that this run built.

The 2.1 layout is a second, different build. Its detailed route ended
with 0 violations after 9 iterations (8 in r20), and its ECO stage read
-12.5 ps at SS on the extracted route (-16.0 ps in r20) and swapped 101
cells (111 in r20). It is now the layout that ``make signoff`` gives for
2.1, and the README's figures for 2.1 are this run's.
The layout picture ``doc/layout_2_1.png`` is now this run's.

Schedule and memory
-------------------

=============================== ========= =========================================
Step                            Ended     Time
=============================== ========= =========================================
both grades to global route     05:06:08  40 minutes, side by side
1.2 detailed route              06:45:57  6,328 s
2.1 detailed route              08:37:48  12,705 s, 5,990 s of it waiting for the lock
1.2 ECO stage                   09:07:47  8,510 s, 6,700 s of it waiting
1.2 final layout and stream     09:14:18  384 s
2.1 ECO stage                   09:43:37  3,950 s, 1,760 s of it waiting
2.1 final layout and stream     09:49:28  344 s
1.2 sign-off part               10:26     hand-off views, sign-off command, own checks
counters' proof (1.2 ring)      10:27
2.1 sign-off part               11:09:25  hand-off views, sign-off command, own checks, proof
=============================== ========= =========================================

Memory in use, sampled each minute with ``free -g``, peaked at 28 GB
(09:04, during the 1.2 ECO stage's route) of the machine's 47 GB.

Still listed
------------

The weaknesses of the README stand. The mirroring pass of the installed
OpenROAD gives a different result from run to run, so a rebuild of 2.1
gives figures a few picoseconds away from r20's (7.3 ps of setup at SS
here). ``flow/cts.tcl``
still sorts the tree's top cells by database handle before it moves them
off the macros (line 63). The moves do not depend on one another, so only
the order of the log lines changed here.
