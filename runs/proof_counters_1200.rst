Formal proof of the revision 2.0 ring counters
==============================================

We proved the revision 2.0 ``rows_count`` and ``stalls_count`` in ``dql_ring``
(``grade_1200/rtl/dql_ring.v``) with SymbiYosys (SBY 0.68, Yosys 0.69, smtbmc
on Z3 4.13.3), and showed the proof failing on a copy of the same ring with the
carry into the upper bytes taken out. Both runs were made on the working tree
on top of 9af4e5e, with a 2.0 source tree in which only ``dql_ring`` was
replaced.

The 2.0 counters
----------------

In 1.1 each counter is one 32-bit register with an enable, a 32-bit increment,
the all-ones compare and the restart in front of it. In 2.0 the register keeps
its name and width but steps as four bytes. A flag register per byte
(``rows_full``, ``stalls_full``) is set while its byte is 0xFF. Byte 0 steps
with the event unless all four flags are set, and byte *k* steps when byte
*k* - 1 steps and its flag is set. The flag of a byte is loaded on the same
edge as the byte, with the compare of the old byte against 0xFE.

The count registers therefore hold the exact count at every edge, and the
snapshot copies them unchanged into ``snap_hold_rows`` and
``snap_hold_stalls``. There is no pending carry, so the properties bind
``rows_count`` and ``stalls_count`` as in 1.1, and these are also the values a
snapshot copies. The longest carry chain is eight bits, and the saturation test
reads four flags. The cost is eight flops.

Harness
-------

The properties sit in ``ring_counter_props`` (``grade_1200/formal``), bound
into ``dql_ring``. The eight properties of the 1.1 harness are kept as they
are, and four are added:

==================  ================================================  ==============================
Property            Condition at the last ``clk`` edge                After the edge
==================  ================================================  ==============================
``*_reset``         ``core_reset``                                    counter 0
``*_restart``       ``snap_take``, no reset                           counter is the edge's event
``*_hold_at_max``   no reset or snapshot, counter at 0xFFFF_FFFF      counter 0xFFFF_FFFF
``*_step``          no reset or snapshot, counter below 0xFFFF_FFFF   counter plus the event
``*_copy``          ``snap_take``                                     held copy is the counter
                                                                      before the edge, or 0 in reset
``*_flags``         any step                                          each flag equals its byte
                                                                      being 0xFF
==================  ================================================  ==============================

Every input is free, and every register starts free except that the flags must
agree with the bytes of the counts until the first ``clk`` edge. The counts can
still start at any value, 0xFFFF_FFFF included. ``*_flags`` is asserted at
every step, so the proof shows that the agreement holds for every later edge.
A core reset and a restart clear the counts and the flags together.

For ``*_copy`` the kit's clock-gating cell is modelled as a latch that is open
while ``CLK`` is low, and an AND (``grade_1200/formal/icg_model.v``), instead
of the cut output of the 1.1 harness. ``scan_en`` stays free. Ten covers show
the cases reached, the eight of 1.1 and a carry across several bytes for each
counter (0x00FF_FFFF with a row event, 0xFFFE_FFFF with a stall event).

Results
-------

``make -f Makefile -f grade_1200/formal.mk grade-proof`` and ``grade-proof-bad``,
each with ``GRADE_SRC=build/g1/src GRADE_MODULES=grade_1200/rtl/dql_ring.v
GRADE_FORMAL_DIR=build/g1/formal_make``, with ``-j 2``:

===================  ====================  ============================================  =========
Target               RTL                   Result                                        Wall time
===================  ====================  ============================================  =========
``grade-proof``      2.0 ring              12 of 12 properties proved, 10 of 10 covers   4.5 s
``grade-proof-bad``  2.0 ring, no carry    FAIL on the 2 expected properties             1.8 s
===================  ====================  ============================================  =========

The proof closes by induction at one step, with a base case of 6 steps::

    engine_0.induction: ##   0:00:00  Temporal induction successful.
    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    DONE (PASS, rc=0)

The failing demonstration
-------------------------

``tests/cases/ring_without_carry.patch`` ties the steps of bytes 1 to 3 to 0
in both counters. ``rows_step`` and ``stalls_step`` fail at step 1, and no
other property fails. In trace1 both counts wrap within the low byte::

    step clk core_reset snap_take row_event rows_count stall_event stalls_count
       0   0          0         0         1 0x000000FF           1 0x000000FF
       1   1          0         0         0 0x00000000           0 0x00000000

``grade-proof-bad`` passes only when sby ends in FAIL, the failed properties
are exactly ``rows_step`` and ``stalls_step``, and each trace shows a ``clk``
edge without reset or snapshot where the count below 0xFFFF_FFFF does not
become the count plus the event.

Checks of the checks
--------------------

- ``grade_proof_log.py proved`` rejects the log of the failing run, and
  ``failed`` rejects the log of the passing one.
- With ``timeout 1`` and ``depth 60`` in a scratch copy of ``counters.sby``,
  sby ended ``DONE (TIMEOUT, rc=8)``, and ``proved`` rejected the log.
- The 1.1 harness run on the 2.0 ring fails ``*_hold_at_max`` and ``*_step``
  for both counters, because it leaves the flags free at the start.
- We ran seven hand edits of the 2.0 ring in scratch with the ``bad`` task.
  The proof failed on each. They are not kept as targets.

==================================================  ================================================
Edit to the 2.0 ring                                Failed properties
==================================================  ================================================
ROWS copied as ``rows_count + 1``                   ``rows_copy``
snapshot clock gate enable tied to 0                ``rows_copy``, ``stalls_copy``
ROWS flag loaded with the compare against 0xFF      ``rows_flags``, ``rows_hold_at_max``, ``rows_step``
ROWS saturation test on flags 2 to 0 only           ``rows_step``
ROWS flags kept through a restart                   ``rows_flags``, ``rows_step``
STALLS without the saturation test                  ``stalls_hold_at_max``
ROWS byte 2 steps without the flag of byte 1        ``rows_step``
==================================================  ================================================

The 1.1 targets ``proof`` and ``proof-bad`` still pass with the 1.1 harness
(``FORMAL_DIR=build/g1/formal_release``).

Logic depth
-----------

``path_groups.tcl`` on the synthesized netlist (SS, no wires, ideal clocks,
833.3 ps), 1.1 RTL against the tree with the 2.0 ring, both synthesized in
``build/g1``. The second table is the worst path between the named registers,
taken from an OpenSTA session on the same netlists.

=====================================================  ============  ============
Named group, slack                                     1.1           2.0 ring
=====================================================  ============  ============
row counter (any start to ``u_ring.rows*``)            152.9 ps      337.5 ps
stall counter (any start to ``u_ring.stalls*``)        64.6 ps       307.8 ps
=====================================================  ============  ============

=================================================  ============  ============
Worst path, slack                                  1.1           2.0 ring
=================================================  ============  ============
``core_mode[2]`` to ``stalls_count[*]``            115.9 ps      326.9 ps
``core_mode[2]`` to ``rows_count[*]``              216.9 ps      337.5 ps
``rows_count[*]`` to ``rows_count[*]``             152.9 ps      482.2 ps
``stalls_count[*]`` to ``stalls_count[*]``         64.6 ps       472.5 ps
``rows_count[*]`` to ``snap_hold_rows[*]``         685.1 ps      674.0 ps
=================================================  ============  ============

No ``u_ring`` group has less than 300 ps of slack in 2.0. The worst ring paths
now start at ``core_mode[2]`` or a flag and run through one byte's increment.
The synthesized netlist has 13,315 flops against 13,307, the eight flag flops,
all present by name (``u_ring.rows_full[0..3]_reg``,
``u_ring.stalls_full[0..3]_reg``). The 1.1 bench passes on this tree (lock,
design and bench, 16 of 16 bench items).

Limits
------

- Only the counters' step from one ``clk`` edge to the next and the copy on a
  snapshot edge are proved. The handshake that forms ``snap_take``, the ring
  side copies and the read path are not covered here.
- The start state is constrained so that the flags agree with the counts.
  That a reset or restart from a state where they disagree makes them agree is
  read from the RTL, not proved.
- ``*_copy`` depends on the latch model of the clock-gating cell, which was
  written for this proof and not checked against the cell's own views.
- The depth figures are from synthesis without wires. The routed slack of the
  2.0 ring has not been measured.
