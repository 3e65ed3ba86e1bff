Revision 2.0 trial at 833.3 ps (r13, placement)
=================================================

Revision 2.0 is the function of revision 1.1 closed at 833.3 ps. We took the
path list first from the routed 1.1 layout of r12, timed at the new period
with the 2.0 budgets, and then from the 2.0 RTL placed on the release 1.0
floorplan. Both tables come from ``scripts/path_groups.tcl`` at SS in func,
with the functional SDC (``GRADE=1200``), 5% OCV and 28 ps of setup
uncertainty. On the routed layout it reads the sign-off command's extracted
SS parasitics and the built tree. On a placed database it uses placement
estimates and ideal clocks, with scan flops and clock gates in.

The routed 1.1 layout at 833.3 ps
---------------------------------

The r12 ECO database and its sign-off SPEF, in a timing session of its own.
373 endpoints were worse than -42 ps, in 32 groups. The groups that the plan
names, each with its worst path::

    corner-turn read                  -85.2 ps  u_cturn.read_index[2]_reg/QN -> cturn_row_codes[154]_reg/D
    merge into the lanes              -96.0 ps  u_ctrl.merge_select_reg/QN -> u_lane[17].decode_magnitude[6]_reg/D
    corner-turn format to banks       -83.4 ps  cturn_row_format[1]_reg/QN -> u_wbuf.u_bank2.u_macro/addr_in[1]
    descriptor to head addresses      -45.5 ps  desc_base[4] -> head_bank_address[21]_reg/D
    row counter                       -97.9 ps  u_ring.rows_count[0]_reg/QN -> u_ring.rows_count[31]_reg/D
    stall counter                     -98.8 ps  u_ring.core_mode[2]_reg/QN -> u_ring.stalls_count[31]_reg/D
    funnel shifter                     87.0 ps  u_unpack.g_funnel[0].select[13]_reg/QN -> u_unpack.row_codes[20]_reg/D
    advance into clock gates          -75.5 ps  cturn_row_format[1]_reg/QN -> u_fill.u_packer_gate.u_icg/ENA
    skid and op_ready                  22.6 ps  op_ready -> u_out.g_entry_gate[2].u_gate.u_icg/ENA
    fill inputs                        66.3 ps  fill_valid -> fill_pending[0]_reg/D
    fill_ready                         89.1 ps  u_core_reset.reset_n_second_reg/QN -> fill_ready
    desc_ready                         85.6 ps  u_core_reset.reset_n_second_reg/QN -> desc_ready
    operand outputs                    77.6 ps  u_core_reset.reset_n_second_reg/QN -> op_last
    ring inputs                      2442.2 ps  ring_in_data[0] -> ring_out_data[1]_reg/D
    ring outputs                     2633.0 ps  u_ring_reset.reset_n_second_reg/QN -> ring_out_valid

Other groups under -42 ps were the fill's ``buffer_read`` into the banks'
write data (-66.3 ps), ``from_context`` to ``request_last`` (-73.2 ps) and
``merge_select`` into the bank and scale addresses (-92.5 ps). The loop
report (``flow/report_loop.tcl``) on the same layout gave the engine part
+4.5 ps and the bank part -66.1 ps at SS, with no exception.

The netlist showed why ``merge_select`` reached the bank addresses, which the
RTL does not ask for. Synthesis merges equal flops, and keep was on the copy
alone, so ``current_cturn`` was merged into ``merge_select`` and
``request_active`` into ``from_context``. Neither copy existed in 1.0 or 1.1.

RTL changes
-----------

Each was made at its group's cause, in a complete module file under
``grade_1200/rtl``:

* ``dql_ring``: each 32-bit counter counts by bytes, with a registered flag
  for each byte that is set while the byte is all ones. The register stays
  exact at every edge, and saturation reads the four flags.
* ``dql_ctrl`` and the top: keep on ``current_cturn`` as well, a merge select
  for each group of four lanes, the first-row bank and low address bit from
  the line's three low bits with the upper increment beside them, and
  registered dispatch terms so that ``fill_pending`` reaches the engines in
  two gates.
* ``dql_lane``: the decode stage ends at the magnitude and the leading one,
  and the normalizing shift and special cases move into the multiply stage.
  The lane keeps its stages.
* ``dql_cturn`` and ``dql_cturn_array``: registered column and row selects for
  each of the eight column groups, loaded from the index's next value; the
  staged format feeds only its port; the walk registers and the bank request
  are formed for both outcomes of the late control inputs and picked last.
* ``dql_unpack`` and ``dql_wbuf``: keep on ``request_active`` as well, a
  context copy for each bank, each bank's request formed for every outcome
  and picked last, and the fill and corner-turn address as one input of each
  bank's final stage.
* ``dql_fill``: the write data, the head entry's bank request and its line
  address are registers loaded from the entry that heads the buffer after
  the edge, each checked by an assertion against the multiplexer's value.

Placed timing, before and after
-------------------------------

Each step was synthesized (833.3 ps), scan-swapped and placed on the 1.0
floorplan with the shared flow. The flow's own report agreed with these
figures only once the flow's SDC counted the SRAM pins' setup uncertainty
(design review case 33); before that it read -35.7 and -30.0 ps for the
second and third rows.

================================== ============ ==========================================================
RTL                                 worst (ps)   worst group
================================== ============ ==========================================================
1.1 RTL with the 2.0 settings        -102.9      ``fill_pending`` to bank 0 ``ce_in``, 28 groups under -20
2.0 RTL, first integration            -63.7      ``u_fill.buffer_read`` to bank 0 ``ce_in``
fill head request registered          -58.0      ``current_cturn`` to bank 0 ``addr_in``
fill head address registered (r13)    -40.8      ``unpack_row_last`` to bank 2 ``ce_in``, 9 endpoints under -20
================================== ============ ==========================================================

The named groups on the r13 placement::

    corner-turn read                   94.4 ps  u_cturn.u_array.gen_group[1].select_row[1]_reg/QN -> cturn_row_codes[34]_reg/D
    merge into the lanes               51.3 ps  u_ctrl.g_merge_select[3].merge_select_reg/QN -> u_lane[14].decode_leading[0]_reg/D
    corner-turn format to banks    no timed path
    descriptor to head addresses       69.6 ps  desc_format[1] -> head_bank_address[21]_reg/D
    row counter                       217.5 ps  u_ring.taken_reg_reg/QN -> u_ring.rows_count[31]_reg/D
    stall counter                     235.1 ps  u_core_reset.reset_n_second_reg/QN -> u_ring.stalls_count[0]_reg/D
    funnel shifter                    244.8 ps  u_unpack.g_funnel[2].select[9]_reg/QN -> u_unpack.row_codes[153]_reg/D
    advance into clock gates           34.7 ps  u_ctrl.unpack_row_last_reg/QN -> u_unpack.u_request_gate.u_icg/ENA
    skid and op_ready                 107.4 ps  op_ready -> advance_next_reg/D
    fill inputs                       124.6 ps  fill_valid -> fill_pending[1]_reg/D
    fill_ready                         68.3 ps  u_core_reset.reset_n_second_reg/QN -> fill_ready
    desc_ready                        134.4 ps  u_core_reset.reset_n_second_reg/QN -> desc_ready
    operand outputs                    86.8 ps  u_core_reset.reset_n_second_reg/QN -> op_last

Placed SS timing is within 5% of the period (-41.7 ps) with the r13 RTL, and
the descriptor path met without the spare first-row cycle. The worst group
left runs from the order FIFO's last-row flag through the pop and the next
current engine into the untransposed bank select, and on to a bank that sits
far from the logic. Placement estimates were optimistic by 50 ps and more
after routing in release 1.0 (r09), so this figure only ranks the RTL.

Size
----

================== ========== ==========
synthesis           1.1 RTL    2.0 RTL
================== ========== ==========
cells               50,890     51,590
flops               13,307     13,572
cell area (um2)     7,822.7    7,941.2
================== ========== ==========

Release 1.0 grew from 50,877 synthesized to 58,912 placed cells after scan,
repair, hold buffers and the tree (16%). The same growth puts 2.0 at about
59,800 placed cells, not the 62,000 first expected.

Function
--------

``make grade-function`` on the r13 RTL (commit f0db201) ran the locked 1.1
bench, the mutants and coverage on the 2.0 tree::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 100 % (850 of 850), branches 99.786 % (466 of 467)
    PASS  mutants      all 30 of 30 caught, control 19 of 20 caught (2 others proved equivalent)

The bench gave a first row 9 cycles after acceptance at every alignment and
a sustained interval of 100% over 3,035 rows. The first draw on the
integrated RTL left two survivors. Survivor 24, lane 29's fraction bit 5
stuck at 0 in the NaN test, is now caught by the extra bench
(``grade_1200/tb/nantahala_dql_extra_tb.sv``, ``+test=nan``), whose failing
demonstration is ``make grade-extra-bench-bad``. The extra bench counts in
the working check and not at a release, where the locked bench alone gives
29 of 30. Survivor 104 is the landed-scale shift of entry 3 of the
untransposed engine's landed list, the same survivor as in 1.0 and 1.1. A row
that is consumed from entry 3 leaves the list with at most three rows, so the
shifted value is never read, and scratch runs of the mutant on entries 0 to 2
fail at once. It stays listed.

The counters' proof on the 2.0 ring (``make grade-proof``) proved 12
properties and reached 10 covers, and the carry-less variant failed its step
properties (``make grade-proof-bad``, runs/proof_counters_1200.rst).

Not checked here: hold, the clock tree and routing, which the first full pass
covers.
