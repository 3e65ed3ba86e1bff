Second run from a fresh clone (r09)
===================================

r09 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
e3e481f, with ``build/`` linked to an empty folder, on 8 threads. It differs
from r08 only in the clock tree stage, whose leaf nets are cut into pieces of
at most 40 um (runs/r08_signoff.rst). It started at 02:12 UTC and ended
at 04:37 UTC. ``signoff run --release`` was then run on its layout (below).

Clock tree
----------

The leaf that failed in r08 is now cut into two pieces, the lone flop on one
of them::

    cts: leaf clkbuf_leaf_16_u_out.g_entry_gate\[0\].u_gate.gated_clk spans 159.0 um, cut into 2

The stage's report is otherwise as in r08 (insertion at SS from 318.4 to
363.1 ps with derates, against 317.9 to 363.1 ps).

Buffered ECO route on the routed database
-----------------------------------------

After routing (4,555 s), extraction gave -47.5 ps of setup at SS and -1.8 ps
of hold at FF. The ECO swapped 232 cells, which left one hold endpoint under
its 5 ps margin, and repair added one hold buffer. Its two nets were routed on
the full routed block, with the clock nets' spacing rule dropped, in one pass
of 8.6 minutes and with no marker::

    eco: 232 threshold swaps
    eco: 1 cells added, 0 resized, 0 moved, 0 removed, 2 nets to route
    eco: double-spacing rule dropped from 167 routed nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:02:20, elapsed time = 00:08:34, memory = 25254.70 (MB), peak = 27815.64 (MB)
    eco: detailed route left 0 violations

This is the buffered ECO route on a final routed database that r08 did not
need. With the flow's own extracted timing after the ECO:

=========================== ================= =================
Flow's extracted timing      before the ECO    after the ECO
=========================== ================= =================
setup SS                     -47.5 ps          +6.4 ps
hold SS                      +3.6 ps           +15.3 ps
hold FF                      -1.8 ps           +5.2 ps
=========================== ================= =================

Sign-off command in the run
---------------------------

The sign-off command (``--record``) gave SIGNOFF PASS on the r09 layout
(28 checks passed, 6 with nothing to judge)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 93 s
    PASS  crossings    10 of 10 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  placement    4 of 4 items passed, 207 s
    PASS  grid         7 of 7 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 289 s
    PASS  electrical   13 of 13 items passed, 290 s
    PASS  corners      11 of 11 items passed, 296 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  macros       11 of 11 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 366 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  rtl          6 of 6 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 621 s
    PASS  clocks       16 of 16 items passed, 622 s
    PASS  constrained  19 of 19 items passed, 622 s
    PASS  sdc          21 of 21 items passed, 623 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  routing      6 of 6 items passed, 689 s
    PASS  ir           2 of 2 items passed, 716 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       35 figures were written to runs/signoff.csv, not compared

Own checks
----------

Our own checks then passed on the same layout, and ``make signoff`` ended
with ``make signoff exit 0 after 8700 s``::

    check_scan_shift: every chain of build/flow/6_final.v shifts as build/flow/3_scan_chains.txt states
    check-clocks: insertion delay and skew of clk within limits in SS_func SS_shift FF_func FF_shift TT_func TT_shift
    check_utilization: 51.84% within the band of 50 to 56%
    check_vt: SLVT share 3.9% within the limit of 25%
    check_models: 3072 port slacks compared, largest difference 10.1 ps, tolerance 12 ps

The worst clock-pin slew at TT is 45.6 ps (0 of 13,307 pins over 60 ps). The
figures r09 recorded are in ``runs/signoff.csv``.

Release run
-----------

``signoff run --release`` on the same configuration then judged the same
build. The netlist, final database and GDS whose hashes its report lists are
the r09 build's own files. Nothing was left unrun or pending, and the run
took 11 min 54 s of wall time (125 min of CPU). It gave SIGNOFF PASS with 29
checks passed and 5 with nothing to judge::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  crossings    10 of 10 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 183 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  macros       11 of 11 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 519 s
    PASS  clocks       16 of 16 items passed, 519 s
    PASS  constrained  19 of 19 items passed, 519 s
    PASS  sdc          21 of 21 items passed, 520 s
    PASS  power        4 of 4 items passed, 531 s
    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  routing      6 of 6 items passed, 661 s
    PASS  ir           2 of 2 items passed, 704 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS nantahala_dql: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of the 33 checks that the ``--record`` run also made has the
same result and text in both reports, apart from the report paths. The one
figure that moved is the RTL simulation time (1.96 s, then 1.78 s), which is
not recorded.

The ``record`` check is the one the ``--record`` run could not make. Of its
37 items, two are bookkeeping (no figure missing from ``runs/signoff.csv``,
no recorded figure left unmeasured) and 35 compare a figure with its
recorded value, within 2% (for a slack, 2% of the period, 18.75 ps). The two
exception counts must match exactly (within 0.02). Since
the release run judged the layout that wrote the record, every figure equals
its recorded value. The 22 bench figures are left out below::

    listed | pass | 0 figures are not in runs/signoff.csv (--record writes them)
    measured | pass | 0 recorded figures were not measured
    cell_area_um2 | pass | 9841.1, recorded as 9841.1 (within 197)
    core_area_um2 | pass | 31514, recorded as 31514 (within 630)
    die_area_um2 | pass | 33098, recorded as 33098 (within 662)
    excepted_endpoints | pass | 1448, recorded as 1448 (within 0.02)
    exceptions | pass | 11, recorded as 11 (within 0.02)
    hold_slack_ns | pass | 0.005223, recorded as 0.005223 (within 0.0187)
    max_delays_ns | pass | 10.938, recorded as 10.938 (within 0.219)
    period_ns | pass | 0.9375, recorded as 0.9375 (within 0.0187)
    power_mw | pass | 55.689, recorded as 55.689 (within 1.11)
    setup_slack_ns | pass | 0.006405, recorded as 0.006405 (within 0.0187)
    synth_cells | pass | 50877, recorded as 50877 (within 1.02e+03)
    timed_endpoints | pass | 69117, recorded as 69117 (within 1.38e+03)
    wire_length_um | pass | 4.5632e+05, recorded as 4.5632e+05 (within 9.13e+03)

This shows that the record was written and read back. How far a rebuild of
the same commit repeats these figures is in the record "Repeatability of a
rebuild".

Worst paths
-----------

The sign-off command's slack items give the worst setup and hold path of
each mode and corner. The release run and the ``--record`` run give the same
items. Paths to output ports are items of their own and are not in the
table (output setup is at least +140.4 ps to ``fill_ready`` at SS, output
hold at least +21.5 ps to ``op_data[355]`` at FF).

===== ====== ========== ================================ ======== =========================================
Mode  Corner Setup      Setup path                       Hold     Hold path
===== ====== ========== ================================ ======== =========================================
func  SS     +6.4 ps    u_cturn.read_index[3]_reg/QN to  +15.3 ps u_out.slot0[501]_reg/QN to
                        cturn_row_codes[178]_reg/D                lane_result[497]_reg/SI
func  TT     +154.4 ps  desc_base[4] to                  +9.2 ps  u_out.slot0[501]_reg/QN to
                        head_bank_address[21]_reg/D               lane_result[497]_reg/SI
func  FF     +231.5 ps  desc_base[4] to                  +5.2 ps  u_unpack.g_list[3].tag_above[4]_reg/QN to
                        head_bank_address[21]_reg/D               u_unpack.g_list[1].tag_above[4]_reg/D
shift SS     +4092.4 ps scan_en to                       +15.3 ps as func SS
                        u_ring.u_snap_copy_gate.u_icg/SE
shift TT     +4272.4 ps scan_en to                       +9.2 ps  as func TT
                        u_ring.u_snap_copy_gate.u_icg/SE
shift FF     +4367.6 ps scan_en to                       +5.2 ps  as func FF
                        u_ring.u_snap_copy_gate.u_icg/SE
===== ====== ========== ================================ ======== =========================================

* ``read_index[3]`` to ``cturn_row_codes[178]`` (setup, SS) is bounded by
  the read index's buffer tree of 18, 21 and 40 loads into the corner-turn
  row multiplexers, and we would first give the ECO's setup repair, which
  stops at 0 ps, the 10 ps margin that the clock tree and global route stages
  use.
* ``desc_base[4]`` to ``head_bank_address[21]`` (setup, TT and FF) is
  bounded by the descriptor port's 420 ps budget, counted from a reference
  register whose clock comes about 45 ps after the capture register's at TT,
  and needs no widening, though moving the capture register's gate
  (``u_ctrl.u_head_gate``) later in the tree would come first.
* ``scan_en`` to ``u_ring.u_snap_copy_gate.u_icg/SE`` (setup, shift) is
  bounded by the tester's timing, an input delay of half the 10 ns shift
  period on ``scan_en``, and needs no widening.
* ``u_out.slot0[501]`` to ``lane_result[497]/SI`` (hold, SS and TT) is a
  scan hop with no cell between QN and SI, whose capture clock under
  ``g_group[3].u_round_gate`` arrives 31 ps after the launch clock under
  ``u_out.g_entry_gate[1]`` at TT, and since the flow never times TT, a hold
  buffer on this SI net would be tried first.
* ``g_list[3].tag_above[4]`` to ``g_list[1].tag_above[4]`` (hold, FF) is one
  AOI21 from a gated flop to an ungated one whose clock arrives 34 ps later
  behind three delay buffers, and it sits at the ECO's hold margin of 5 ps by
  construction, so raising that margin to 8 ps would be tried first.

The flow's own report of the final layout (``6_final_report.txt``) gives
the same setup and hold at SS and FF to 0.1 ps. Both read one extraction
(the command's SPEF of each corner equals the flow's ``6_final.spef`` apart
from its date line) and the same port budgets, drivers, loads and derates.
The flow has no TT corner and no shift mode, and its constraints leave
``scan_en`` and ``test_mode`` free, where the func constraints hold both by
case analysis and the shift constraints hold ``test_mode``. None of these
differences moves the worst figures at SS and FF.

Hold from the scan inputs is next in line at SS and TT. The path from
``scan_in[5]`` to ``lane_result[21]_reg/SI`` has +19.3 ps at SS, +12.0 ps
at TT and +8.1 ps at FF in both modes, by the timing check's list of
endpoint slacks. Its launch is the input delay of 0 ps counted from the
reference register that the port budgets use at each corner
(``u_cturn.walk_lanes[2]_reg`` at SS, ``u_lane[29].multiply_sum[1]_reg`` at
TT, ``u_cturn.u_array.gen_row[4].gen_bank[0].entry[0]_reg`` at FF).
