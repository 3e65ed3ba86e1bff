Bench, mutants and coverage on the RTL
======================================

``signoff run --only lock,design,bench,mutants`` and ``--only coverage`` on the
tree of commit e8a519d: all 11 bench runs pass, mutants 30 of 30 over all
modules and 19 of 20 in control logic (two more proved equivalent and
replaced), coverage 100% of lines (780 of 780) and 99.76% of branches (411 of
412; the ``test_mode`` arm of ``dql_reset_sync`` is never driven in functional
runs).

Earlier survivors and their tests
---------------------------------

* ``dql_cturn_scale.v:131``, a constant bit of the valid-lane compare: the
  partial run now has a transposed fragment for every N mod 32.
* ``dql_ring.v:296``, the core's fill-credit copy loading outside its
  handshake: the ring reset run checks the programmed credits exactly while
  the ring is held in reset.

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
stays a survivor. All 11 runs pass with it switched on.

Weakness
--------

Whether a ring reset ends a transfer in the toggle's raised phase depends on
the number of transfers before it (the interface note leaves the outcome
free). The ring reset run first makes the count even, so the case that lands
the reset values at the start of the reset is not checked by effect.
Old-or-new fills (a fill of a tile that a descriptor in flight reads) and a
snapshot across a core reset are not tested.
