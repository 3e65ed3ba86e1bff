Repeatability of a rebuild
==========================

A rebuild of the release's flow files on another host gave a layout close to
r09's but not the same one. We rebuilt it here as r10, a ``make gds`` from a
fresh clone of commit 89bea02 on 8 threads, started at 07:43 UTC. The flow
scripts, constraints and RTL of 89bea02 are those of e3e481f, the commit of
r09. Every stage's output of r10 was compared with r09's as soon as r10 wrote
it. r10 was stopped at 08:05 UTC, 3.5 minutes into detailed routing, to free
the memory for a trial of the revision 1.1 ECO, so the comparison ends at
global route.

Files were compared byte for byte. Where a database differed, every instance
(name, master, origin, orientation, status) and every net's pins were
written out with OpenROAD and compared, once by name and once without names.

Stage by stage
--------------

==================== ============================================== ===============================================
Stage                Outputs compared                               r10 against r09
==================== ============================================== ===============================================
synthesis            ``1_synth.v``, statistics, summary, checks     identical
scan flop swap       ``1_scan.odb``, ``1_scan.v``, domain counts    identical
floorplan            ``2_floorplan.odb``                            identical
power grid           ``2_pdn.odb``                                  identical
global placement     ``3_gplace.odb``                               identical
scan chains          ``3_stitch.odb``, chain report                 identical
detailed placement   ``3_place.odb``, timing report                 identical
clock tree           ``4_cts.odb``, both stage reports              database differs, reports identical
global route         ``5_grt.odb``, both stage reports              database and final report differ
detailed route       ``5_route.log`` as far as r10 ran              differs from its first design statistics
ECO, final           none                                           not reached
==================== ============================================== ===============================================

The first stage that differs is the clock tree. Its database differs from
r09's in 533 bytes. The same 11 leaf nets are cut into the same 13 new
buffers at the same places, but in another order, so ``clock_split_0`` to
``clock_split_12`` name other buffers in each run. The first two cuts of each
run were::

    r09  cts: leaf clkbuf_leaf_7_u_out.g_entry_gate\[0\].u_gate.gated_clk spans 75.0 um, cut into 2
    r09  cts: leaf clkbuf_leaf_1_u_cturn.u_scale.current_clk spans 71.0 um, cut into 2
    r10  cts: leaf clkbuf_leaf_17_u_out.g_entry_gate\[2\].u_gate.gated_clk spans 89.0 um, cut into 2
    r10  cts: leaf clkbuf_leaf_17_u_cturn.u_scale.current_clk spans 94.0 um, cut into 2

Arrivals, balancing, repair and legalization then came out the same, and so
did both of the stage's reports. Only ``optimize_mirroring`` at the end of
the stage differs. It flipped 12,607 cells in r09 and 12,606 in r10, and the
one left over is ``hold13779`` (MY in r09, R0 in r10, on the same site)::

    r09  [INFO DPL-0020] Mirrored 12607 instances
    r10  [INFO DPL-0020] Mirrored 12606 instances

From there the runs part. Global route on r10's tree found other wires, and
the repair that follows it added other buffers:

=============================== ================= =================
After global route              r09               r10
=============================== ================= =================
hold buffers added              644               632
placed cells                    58,924            58,912
global route wire               565,272 um        565,269 um
setup SS / FF (flow estimate)   +9.1 / +231.1 ps  +10.0 / +230.9 ps
hold SS / FF (flow estimate)    +18.6 / +10.0 ps  +18.6 / +10.0 ps
=============================== ================= =================

Cause
-----

The clock tree stage cuts long leaf nets in the order of ``lsort -unique``
over the leaf drivers (``flow/cts.tcl``, line 256). The drivers are database
handles, and the string of a handle holds the object's memory address. The
address changes from one process to the next under address-space
randomization, so the order can change from one run to the next on any host,
this one included. We sorted the same 20,001 instance handles of r09's
placed database in three OpenROAD sessions. The first and third sessions
gave one order, the second another.

The order decides which new buffer gets which name, and with it the order in
which the new instances and nets enter the database. Nothing else in the
stage changed, yet the mirroring pass flipped one cell fewer, and the first
global route of the next stage ended with 525,865 vias against 525,868.

Fix
---

We sort the leaf drivers by name, and the flow now does so. In
``flow/cts.tcl``, line 256::

    foreach driver [lsort -unique [lmap sink [core_sinks] {lindex $sink 1}]] {

becomes::

    foreach name [lsort -unique [lmap sink [core_sinks] {[lindex $sink 1] getName}]] {
        set driver [$block findInst $name]

We ran the stage with this change twice on r09's placed database (trials
cts-1 and cts-2 below). Both wrote byte-identical databases and logs, with
the leaves cut in name order. Apart from the split buffers' names, their
placement equals r09's, ``hold13779`` included. The names differ from r09's,
so a rebuild with the change need not give r09's layout and will need a
record of its own.

``flow/stitch.tcl`` sorts database handles the same way at line 201 (the tie
nets of the scan outputs). Synthesis leaves a single tie net, so that order
cannot matter today. The same change (sort by name) keeps it safe, and it
is made there too. ``flow/flow.mk`` now sets ``NUM_THREADS = 8``, so that a
value in the environment no longer replaces it (see below).

Trial runs on r09's databases
-----------------------------

Since r10 stopped in detailed routing, we ran single stages of the release's
scripts on r09's own inputs, from the repository's root with the output sent
to a scratch folder, and compared the outputs with r09's (written on 8
threads).

========== ============================= ======= ==========================================
Trial      Stage and input               Threads Result
========== ============================= ======= ==========================================
gpl-1      global placement, 2_pdn.odb   2       byte-identical to r09
cts-1, -2  clock tree with the fix,      1 each  identical to each other; r09's placement
           3_place.odb                           apart from the split buffers' names
grt-1, -2  global route, 4_cts.odb       1 each  byte-identical to r09
eco-1      ECO, 5_route.odb              2       database and report byte-identical to
                                                 r09, SPEF apart from its date line
fin-1      fill and final, 5_eco.odb     2       database, DEF, netlist and report
                                                 byte-identical to r09, SPEF apart from
                                                 its date line
========== ============================= ======= ==========================================

Each of these stages therefore repeats on identical input, and gives the
same result on 1 or 2 threads as on r09's 8. The ECO stage extracts the
route, swaps 232 cells, adds one hold buffer and runs the detailed router
over the whole block, so the router repeats as well on an unchanged route::

    eco: 232 threshold swaps
    eco: 1 cells added, 0 resized, 0 moved, 0 removed, 2 nets to route
    [INFO DRT-0267] cpu time = 00:45:00, elapsed time = 00:22:52, memory = 25324.90 (MB), peak = 25646.95 (MB)
    eco: detailed route left 0 violations

The detailed route stage itself (4,555 s on 8 threads in r09) was not
repeated.

Settings that could differ on another host
------------------------------------------

Apart from the cause above, the flow has no random seed, no setting that
depends on the date or time, and no ``glob``. Tcl dictionaries keep the order
of insertion, and every other sort is by name, number or position. The other
things that a host can change are these:

* The thread count is set by ``NUM_THREADS ?= 8`` in ``flow/flow.mk``, so a
  ``NUM_THREADS`` in the environment replaces it without notice. No stage we
  tried changed its result with the thread count, but the scan swap,
  floorplan, power grid, scan chain, detailed placement and detailed route
  stages were not tried on another count. Writing ``NUM_THREADS = 8`` keeps
  the environment out, while ``make NUM_THREADS=4`` still works.
* The tools are whatever ``openroad`` and ``yosys`` are on the path and the
  platform under ``FLOW_HOME``, with no version check. Both of our runs used
  OpenROAD 26Q2 and Yosys 0.69. Adding ``openroad -version`` and
  ``yosys -V`` to the synthesis stamp in ``flow/flow.mk`` would rebuild, and
  show, a change of tool.
* ``TMPDIR`` is set to ``/tmp``. ABC's temporary folder has a new name in
  every run, but the netlist does not depend on it (r09 and r10 synthesized
  byte-identical netlists).

Which figures repeat
--------------------

Everything made before the clock tree repeats exactly, and so do the
figures that depend on nothing later: the synthesized cell count (50,877),
the core and die areas, the period, and the bench, coverage and mutant
figures, which come from the RTL. The figures of the layout depend on the
clock tree's order and repeat only within the record's tolerance of 2% (of
the period, 18.75 ps, for a slack). With the fix, every stage that we ran
after the clock tree repeated on identical input, so we expect the layout
figures to repeat exactly as well. The detailed route stage is the one link
not shown.

The rebuild on the other host, also at 8 threads, gave:

=============================== =============== =============== ==============
Figure                          r09             other host      tolerance
                                                                or limit
=============================== =============== =============== ==============
setup slack, func SS            +6.4 ps         +7.2 ps         18.75 ps
hold slack, FF                  +5.2 ps         +5.0 ps         18.75 ps
cell area                       9,841.1 um2     9,840.2 um2     197 um2
wire length                     456,316 um      456,381 um      9,126 um
placed cells                    58,925          58,912          not recorded
clock insertion, SS             343.9 ps        344.3 ps        350 ps limit
clock skew, SS                  52.7 ps         53.3 ps         80 ps limit
detailed route time             4,555 s         4,153 s         not recorded
=============================== =============== =============== ==============

Each of these recorded figures lies well inside its tolerance. The record
also holds the exception counts (11 exceptions, 1,448 excepted endpoints)
to their exact values, and those were not compared for the other host.

The other host's 58,912 placed cells are the count r10 reached after global
route, which fits a run that drew r10's order of leaf cuts and added no cell
in the ECO. We have not shown that it did.

Not checked
-----------

* r10 stopped in detailed route, so no routed, ECO or final figure of r10
  was compared.
* The sign-off command was not run on any rebuilt layout.
* The detailed route stage was not repeated, and five stages before the
  clock tree were run on 8 threads only.

Two rebuilds with the fix
-------------------------

r11 and r12 are ``make signoff`` runs from fresh clones of 5ed64f0 and
a17dbf8, whose flow files are the same, each on 8 threads with ``build/``
empty at the start. We compared their stage outputs as for r10.

==================== =======================================================
Stage                r12 against r11
==================== =======================================================
synthesis to         byte-identical
detailed placement
clock tree           differs in one cell's orientation: ``hold13690`` is MY
                     in r11 and R0 in r12 (``Mirrored 12609 instances``
                     against 12608); reports identical
global route         database bytes differ; every instance (name, master,
                     origin, orientation) and every net's pins are the same;
                     reports identical
detailed route       database bytes differ; the router's violation counts
                     per iteration are the same (20,103, 3,233, 5, 2, 2, 0)
final                ``6_final.def`` identical apart from its header,
                     ``6_final.v`` and the final report identical
==================== =======================================================

The one difference that remains comes from ``optimize_mirroring`` after the
clock tree's legalization, in the installed OpenROAD. The OpenROAD change
"dpl: make optimize_mirroring deterministic" addresses it. The global route
stage's legalization places that buffer the same way in both runs, so the
final layouts are the same. The fix trials of the clock tree on 1 thread
(cts-1, cts-2) mirrored two other hold buffers than r11 did, so the mirroring
pass can also depend on the thread count.

So, on this machine at 8 threads, a rebuild of the same flow files now gives
the same final layout, and with it the same sign-off figures. On another
machine, or at another thread count, we expect the layout figures to repeat
within the record's tolerance only, as they did for r09 and the other host's
rebuild. r11's 1.0 layout is a new layout against r09's (the leaf cuts now
follow names), and its sign-off figures lie within the record of r09
(runs/r11_signoff.rst).

The speed-grade setting
-----------------------

Revision 2.0 shares the flow, so its settings are selected by ``GRADE`` and
the 1.0 build takes the values it was built with: the same constraints, no
bank clock step in the tree stage, and no setup uncertainty at the SRAM pins
in the flow's SDC. Two checks show that the 1.0 layout did not move.

* The mode SDCs as the timer writes them (``flow/handoff_sdc.tcl``) on the r12
  1.0 layout are identical, line for line, with the new constraint files and
  ``GRADE=1066`` in func and in shift.
* ``make grt`` of release 1.0 at commit 8458e08 into a folder of its own, on
  8 threads, gave the same synthesized netlist as r12, the same placed
  timing (-14.4 ps, -116.9 ps TNS), and a global-routed database whose DEF
  equals r12's apart from its header, with the same stage report.

Detailed routing and the later stages were not rerun for this check. They
read only that database and the unchanged stage scripts, and r11 and r12
show that they repeat at 8 threads.
