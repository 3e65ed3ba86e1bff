Bench, mutants and coverage on the RTL
======================================

The bench has 12 runs, and all of them pass. Three cases were added for
behaviour that the interface note defines and no run checked: fills of a tile
that a descriptor in flight reads, a counter snapshot across a core reset, and
a ring reset in the raised phase of the configuration toggle. The snapshot
case failed on the RTL of commit 6ef4cf3. The ring side of the snapshot has
since been changed and the note now states when the outcome is fixed, so the
case is no longer a miss (see below).

The figures in the right-hand column come from ``signoff run --only
lock,design,bench,mutants,coverage`` with the project's own configuration on
the working tree on top of 98f5458, whose ``dql_ring`` holds the new ring side
of the snapshot.

============================  ==============================  ==============================  ==============================
Figure                        tree of e8a519d                 working tree on top of 8060a24  working tree on top of 98f5458
============================  ==============================  ==============================  ==============================
bench runs                    11, all pass                    12, ``snapshot_reset`` fails    12, all pass
mutants, all modules          30 of 30                        30 of 30                        30 of 30
mutants, control logic        19 of 20 (2 proved              19 of 20 (2 proved              19 of 20 (2 proved
                              equivalent)                     equivalent)                     equivalent)
lines                         100% (780 of 780)               100% (780 of 780)               100% (789 of 789)
branches                      99.76% (411 of 412)             99.76% (411 of 412)             99.76% (415 of 416)
RTL simulation, all runs      not recorded                    1.9 s                           1.3 to 1.6 s
============================  ==============================  ==============================  ==============================

The sign-off command scores mutants and coverage only when every run passes
with no mutant on, so the mutant and coverage figures of the middle column
were measured on a copy of the configuration whose bench left
``snapshot_reset`` out. Those of the right-hand column cover all 12 runs. The
simulation time there is the sum over the 12 runs of our own Verilator build
of the bench, made with the sign-off command's options, in two measurements
on the shared machine. The branch still
missed is the ``test_mode`` arm of ``dql_reset_sync``, which no functional run
drives. No mutant of the draw falls in the new snapshot logic of ``dql_ring``.

New cases
---------

=================================  ==================  ================================================
Case                               Run                 Outcome on the RTL
=================================  ==================  ================================================
fills during a read of their tile  ``race``            passes; 112 of 362 lines and 24 of 144 scale
                                                       pairs read new
snapshot across a core reset       ``snapshot_reset``  passes; 16 reset positions, 5 must read 0, 8
                                                       accept either (3 read 0), 3 must keep the counts
ring reset in the raised phase     ``reset_ring``      passes; reset values landed at the start of the
                                                       reset
=================================  ==================  ================================================

Fills during a read of their tile. The ``race`` vectors gain a third
segment with six descriptors (untransposed INT4, FP4 and INT8 at several
word alignments, transposed INT4, INT8 and FP4). The fill of every line and
scale block that a descriptor reads is offered only once the descriptor has
been accepted, in random order, with ``op_ready`` at 40% to keep the
descriptor in flight. The generator writes the rows of all four mixes (old or
new lines with old or new scales). Codes are never zero, every nibble
changes, and old and new scales are powers of two far apart, so the four
mixes differ in every lane. The bench finds the mix of each lane and requires
each line, and each scale pair ``2i``, ``2i+1``, to keep one version for the
whole descriptor. It prints the split for each descriptor. Two further
descriptors reread the first two fragments and must see only new data.

Snapshot across a core reset. Before each reset position the run
``snapshot_reset`` builds up the counters (10 to 30 rows), then sends a
``SNAP`` write and a ``SNAP`` read and holds ``rst_n`` low for the minimum
time (20 ns). A position is the ``clk`` edge that first samples ``rst_n`` low.
The bench takes the ring edge of the write's ``DATA`` byte from the ring clock
and measures the ``clk`` period from its own edges, because the simulator
rounds each half period to a whole picosecond (0.938 ns in place of 0.9375
ns). It places the reset at the first ``clk`` edge after ring edge n, or at
the last one at or before ring edge n, counting from the ``DATA`` byte's edge
(n from 0 to 7, 14 positions). One more position holds the reset across the
whole snapshot, and another starts it after a ``SNAP`` read of 0. The
``SNAP`` read after the write is delayed so that its ``DATA`` byte enters at
the first ring edge at or after the reset's first low sample (ring edge 3 at
the earliest). Past the window its bit 0 therefore shows whether the snapshot
was still in flight when the reset started. The bench applies the note's rule
as follows:

* Reset first sampled low within 2 ``ring_clk`` cycles (10 ns) of the
  ``DATA`` byte's edge, or held across the whole snapshot: ``ROWS`` and
  ``STALLS`` must read 0.
* Reset first sampled low later, with the timed read showing bit 0 = 1:
  either 0 or the counts from before the reset, and the log says which.
* Reset first sampled low after a read of bit 0 = 0, which means the
  snapshot completed at an earlier ring edge: the counts from before the
  reset, because the ring keeps its registers.

A position that none of these rules places fails the run, and so does a reset
sampled at another ``clk`` edge than the one planned. The run on the working
tree on top of 98f5458 gave:

==============================================  ===============  ========================
First low sample after the ``DATA`` byte        Rule             ``ROWS`` and ``STALLS``
==============================================  ===============  ========================
held across the whole snapshot                  0                0
0.475, 4.769, 5.565 and 9.509 ns                0                0
10.361, 14.607 and 15.435 ns                    either           0
19.387, 20.835, 24.803, 25.321 and 29.257 ns    either           counts before the reset
30.093 and 34.371 ns, after a read of 0         counts           counts before the reset
==============================================  ===============  ========================

Ring reset in the raised phase. After a ring reset, a ``CREDIT`` write (0x00)
and a ``MODE`` write (0x06) make three transfers, which leaves the toggle
raised with ``DESC_EN`` 0 and both credits at 1 in the core. The ring reset is
then held for 160 ``clk`` cycles while ``desc_ready`` is watched. The log says
where the reset values landed. If at the start, both credits must read 4
through probes during the reset. If at the end, the fill credit must still be
1 and ``desc_ready`` low. After the reset ``MODE`` and ``CREDIT`` must read
their reset values, ``desc_ready`` must be high, and both credits must be 4.

Snapshot failure on the RTL of 6ef4cf3
--------------------------------------

The first version of the case placed the reset a fixed number of ``clk``
cycles after the ``DATA`` byte (13 positions from before the write to 24
cycles after it). On the RTL of commit 6ef4cf3 it failed for the resets 1 to
14 ``clk`` cycles after the ``DATA`` byte, which returned the counts from
before the reset. The first failure::

    SNAPSHOT reset 1 cycles after SNAP, acted at 1614768 ps, SNAP read 1 at 1627813 ps: ROWS 30 STALLS 41, counts before the reset (30 41 before)
    BENCH FAIL cycle 2004 (1880000): snapshot in flight across a core reset at 1: expected ROWS 0 STALLS 0 (the counters after the reset); actual 30 41

In that RTL the core copies the counters into ``snap_hold_rows`` and
``snap_hold_stalls`` about three ``clk`` cycles after the ``DATA`` byte, and a
core reset clears that copy only in a cycle that takes a request. A reset
between the copy and the acknowledge's return to the ring (about three
``ring_clk`` cycles) therefore left the old counts to be copied into ``ROWS``
and ``STALLS``.

The change to the ring side of the snapshot in ``dql_ring`` gives this
failure as its reason. The ring now waits 3 ``ring_clk`` cycles after the
acknowledge arrives and takes zero if the core was seen in reset during the
snapshot. The interface note (section Resets) now states the window in which
the outcome is fixed. A reset first sampled low within 2 ``ring_clk`` cycles of
the edge that takes the ``DATA`` byte gives zero, and a later one while
``SNAP`` still reads 1 gives either zero or the counts from before. The case
was then rewritten to check exactly that rule, with positions taken from the
clocks as described above.

We ran both versions of the case on both RTL versions, with our own Verilator
build of the bench and the ``dql_ring.v`` of 6ef4cf3 in a scratch copy of the
RTL:

=====================================  =============================  ==============================
Case                                   RTL of 6ef4cf3                 working tree on top of 98f5458
=====================================  =============================  ==============================
first version (13 positions by cycle)  fails 9 (1 to 14 cycles)       passes
current version (16 positions)         fails 3 (4.769, 5.565 and      passes
                                       9.509 ns)
=====================================  =============================  ==============================

On the old RTL the current version fails only at positions inside the 10 ns
window. Its later positions there read 1 for ``SNAP`` up to 14.607 ns and 0
from 15.435 ns, so they accept either value or require the counts.

Remaining survivor
------------------

``dql_unpack.v:570``, ``consume`` stuck at 0 in the logic of ``landed_scale``.
In the mutated netlist the select sits only on entry 3 of the landed list. It
changes that entry only in a cycle with ``consume`` and no load into entry 3,
and then entry 3 is empty after the edge in both designs, because a load there
needs ``landed_count - consume = 3``. Entries become valid only through a load
or by shifting a valid entry down, so the valid entries are equal in both
designs while ``landed_count`` is at most 4, which the RTL's own assertion on
the window bookkeeping holds. The list reaches the port only through entry 0.
No output differs, but the prover does not find that invariant, so the mutant
stays a survivor.

Weaknesses
----------

* The transposed descriptors of the old-or-new case read every scale pair
  old (0 of 68 new), because the transposed engine fetches its scales before
  the fill gets to them. The pair rule is therefore exercised only by
  untransposed reads.
* The ring reset case meets only the outcome that this RTL gives (values
  landed at the start of the reset). The other branch of the check has not
  run.
* This RTL gives zero for resets up to at least 15.435 ns after the
  ``DATA`` byte and the counts from 19.387 ns on. The 8 positions between the
  note's 10 ns window and the snapshot's completion accept either value, so a
  change in where the RTL switches would go unnoticed.
* Every snapshot position holds ``rst_n`` low for the minimum time. A scratch
  copy of the RTL in which the ring ignores ``snap_core_reset`` (zero only from
  the synchronized core-alive flag at the copy) passes ``reset_core`` and
  ``reset_both``, and passes ``snapshot_reset`` with the same outcome in all
  16 positions. ``snap_core_reset`` is therefore not checked by effect.
* Each snapshot position is run at one phase of ``clk`` against ``ring_clk``,
  the one that the run happens to give. The window's edge is checked at 9.509
  and 10.361 ns only.
