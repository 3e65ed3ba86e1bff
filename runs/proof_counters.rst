Formal proof of the ring's interval counters
============================================

We proved the revision 1.1 behaviour of ``rows_count`` and ``stalls_count`` in
``dql_ring`` with SymbiYosys (Yosys 0.69, smtbmc on Z3 4.13.3). The same
harness was run on the release 1.0 ``dql_ring``, where it fails as it must.
Both runs were made on the working tree on top of 89bea02, the 1.1 RTL being
the patched copy that ``make eco-source`` writes.

Harness
-------

The properties sit in ``ring_counter_props``, which is bound into ``dql_ring``
and reads ``core_reset``, ``snap_take``, ``taken_reg``, ``stalled_reg``,
``core_mode`` and the two counters. The RTL is read unchanged. At each ``clk``
edge the harness keeps a copy of what it sampled, and it checks the counters
against that copy at every solver step:

==================  ================================================  =========================
Property            Condition at the last ``clk`` edge                Counter after the edge
==================  ================================================  =========================
``*_reset``         ``core_reset``                                    0
``*_restart``       ``snap_take``, no reset                           the edge's event (0 or 1)
``*_hold_at_max``   no reset or snapshot, counter at 0xFFFF_FFFF      0xFFFF_FFFF
``*_step``          no reset or snapshot, counter below 0xFFFF_FFFF   counter plus the event
==================  ================================================  =========================

The event is ``taken_reg && core_mode[2]`` for ROWS and ``stalled_reg &&
core_mode[2]`` for STALLS. There is no assumption. Every input is free and
every register starts free, so the counters can start at 0xFFFF_FFFF and the
first cycle need not be in reset. Both ``clk`` and ``ring_clk`` are driven by
the solver with ``multiclock on``, which leaves their edges in any order and
ratio. The kit's clock-gating cell is cut, so its output is free. It clocks
only the snapshot copies (``snap_hold_*``, ``ring_rows``, ``ring_stalls``),
and none of them feeds the counters. Eight covers show that each case is
reached on 1.1, for example a counter at 0xFFFF_FFFF with its event, and a
reset with the counter at 0xFFFF_FFFF.

Results
-------

``make proof ECO_DIR=build/h2_eco FORMAL_DIR=build/h2_formal`` and ``make
proof-bad FORMAL_DIR=build/h2_formal``, with ``-j 2``:

==============  ==============  ===========================================  =========
Target          RTL             Result                                       Wall time
==============  ==============  ===========================================  =========
``proof``       1.1 (patched)   8 of 8 properties proved, 8 of 8 covers hit  1.7 s
``proof-bad``   1.0 (``rtl/``)  FAIL on the 4 expected properties            1.6 s
==============  ==============  ===========================================  =========

The proof time includes a fresh ``eco-source``. The 1.1 proof closes by
induction at one step, with a base case of 6 steps::

    engine_0.induction: ##   0:00:00  Temporal induction successful.
    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    DONE (PASS, rc=0)

Release 1.0 failures
--------------------

On 1.0 the ``_hold_at_max`` and ``_restart`` properties fail for both
counters at step 1. The ``_step`` and ``_reset`` properties hold. Smtbmc ran with
``--keep-going``, so every failure has a trace::

    failed assertion dql_ring.\u_counter_props.rows_restart at ring_counter_props.sv:49.13-49.76 step 1
    failed assertion dql_ring.\u_counter_props.stalls_restart at ring_counter_props.sv:50.13-50.80 step 1
    failed assertion dql_ring.\u_counter_props.rows_hold_at_max at ring_counter_props.sv:54.13-54.64 step 1
    failed assertion dql_ring.\u_counter_props.stalls_hold_at_max at ring_counter_props.sv:57.13-57.68 step 1

The counter wraps from 0xFFFF_FFFF to 0 (``rows_hold_at_max``, trace1):

====  ===  ==============  =============  =============  ==============
Step  clk  ``core_reset``  ``snap_take``  row event      ``rows_count``
====  ===  ==============  =============  =============  ==============
0     0    0               0              1              0xFFFFFFFF
1     1    0               0              0              0x00000000
====  ===  ==============  =============  =============  ==============

``stalls_hold_at_max`` (trace2) shows the same for STALLS, 0xFFFFFFFF to
0x00000000 with the stall event set.

A snapshot edge leaves both counts running (``rows_restart`` and
``stalls_restart``, trace0). ROWS should restart at 0 and STALLS at 1:

====  ===  =============  =========  ==============  ===========  ================
Step  clk  ``snap_take``  row event  ``rows_count``  stall event  ``stalls_count``
====  ===  =============  =========  ==============  ===========  ================
0     0    1              0          0xFFFFFFC3      1            0x001FFFFE
1     1    0              0          0xFFFFFFC3      0            0x001FFFFF
====  ===  =============  =========  ==============  ===========  ================

``proof-bad`` passes only when the run ends in FAIL, the failed properties are
exactly these four, and each trace shows its failure at a ``clk`` edge (a
wrap from 0xFFFF_FFFF to 0, or a count that runs on through ``snap_take``).
The VCD files are left in ``build/``.

Checks of the checks
--------------------

- The harness run in prove mode on 1.0 ends ``DONE (FAIL, rc=2)``, and
  ``proof_log.py proved`` rejects it.
- The ``bad`` task run on 1.1 passes, and ``proof_log.py failed`` rejects it.
- Without ``RTL_DIR``, sby stops before a verdict, and the reader rejects the
  log because it has no DONE line.
- We ran five hand edits of the 1.1 counters in scratch, and the proof failed
  on each. They are not kept as targets.

=================================================  ===========================================
Edit to the 1.1 counters                           Failed properties
=================================================  ===========================================
restart of ROWS to 0 whatever the event            ``rows_restart``
saturation tested on bits 30 to 0 only             ``rows_step``
``row_event`` without ``core_mode[2]``             ``rows_restart``, ``rows_step``
core reset ignored with STALLS at 0xFFFF_FFFF      ``rows_reset``, ``stalls_reset``
snapshot ignored with ROWS at 0xFFFF_FFFF          ``rows_restart``, ``stalls_restart``
=================================================  ===========================================

Limits
------

- Only the counters' step from one ``clk`` edge to the next is proved.
  ``snap_take`` is taken as the RTL forms it. The handshake that turns a
  ``SNAP`` write into one ``snap_take``, the held copies and the ROWS and
  STALLS read path are not covered here.
- The start state is free, so the covers are reached from free states, not
  from a reset. 0xFFFF_FFFF cannot be reached from reset in a bounded run.
- Yosys' own Verilog reader drops the ``bind`` without an error, which gave
  an empty proof that passed on the first attempt. We read the sources with
  ``read_slang``, and the log reader fails unless the model holds all eight
  assertions (or covers) by name.
- ``proof`` was run with ``ECO_DIR=build/h2_eco``, not with the default
  ``build/eco``.
