Run r12: release 1.0 rebuilt and revision 1.1 signed off
========================================================

r12 is one ``make signoff ECO_SIGNOFF_FLAGS=--record`` from a fresh clone of
commit a17dbf8 in a new folder, with ``build/`` linked to an empty folder and
8 threads. It rebuilt release 1.0, applied the revision 1.1 ECO to that
layout, and signed off both side by side. It exited 0 after 8,263 s::

    SIGNOFF PASS nantahala_dql: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nantahala_dql_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff exit 0 after 8263 s

The 1.0 sign-off compared its figures with r09's record (37 of 37 items
within tolerance). The ECO sign-off ran with ``--record`` and wrote its 35
figures to ``runs/signoff.csv``.

Stage times: flow to GDS 88 minutes (detailed route 3,378 s), the ECO
stage 1,193 s, the 1.1 hand-off views 4 minutes, then both sign-off runs
with their own checks side by side, about 23 minutes.

Release 1.0, rebuilt
--------------------

r12's 1.0 layout is r11's: the same ``6_final.def`` apart from its header,
the same netlist and final report (runs/repeatability.rst), and the same
sign-off figures (runs/r11_signoff.rst).

The ECO
-------

The stage (``eco/revision_1_1.tcl``) read ``build/flow/6_final.odb`` and
wrote ``build/eco/flow/6_final.odb``, its DEF, netlist, SPEF and GDS::

    eco: 116 cells added to the netlist
    eco: 497008 fillers put back, 449 covered by new cells, 122 one-site fillers added
    eco: 116 cells added, 449 fillers removed, 265 nets to route
    start cells moved 0
    nets routed again 265, violations left 0
    edit and route 1073 s

==================================== ======= ==================================
New cells                            Count   Serve
==================================== ======= ==================================
OA21x2, AO21x1                       66      next state of the 64 counter bits
NOR4xp25, NAND4xp25                  20      all-ones compare of both counters
NOR3x1                               8       hold term, one for each byte
NOR3xp33                             3       restart value of bit 0, request
                                             kept at a ring reset
INVx2                                8       inverted snapshot, one for each
                                             byte
BUFx2                                2       core reset near each counter
NAND3xp33, NAND2xp5, NOR4xp25,       7       ID read decode and the two output
OR4x1, AND2x2, OR2x2                         bits
OR2x2                                2       next state of the snapshot request
                                             and its acknowledge seen
==================================== ======= ==================================

The sign-off command's ``frozen`` check against the rebuilt 1.0 database and
the ECO goals::

    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    cells_added | 116 (at most 232)
    cells_removed | 0 (at most 0)
    nets_rerouted | 266 (at most 550)
    cells_moved | 0 (at most 0)

The stage counted 265 nets whose pins changed; the command counted one more,
a neighbour that the router moved. The equivalence checks proved the ECO
netlist against the resynthesized 1.1 RTL (13,307 registers, 533 outputs,
642 macro inputs) and against the 1.1 RTL (13,614 registers).

Before and after
----------------

Sign-off command figures of r12's 1.0 layout and of its ECO.

=============================== ==================== ====================
Figure                          1.0 (rebuilt)        1.1 (ECO)
=============================== ==================== ====================
setup, func SS / TT / FF        +8.4 / +152.6 /      +5.4 / +152.5 /
                                +229.9 ps            +229.6 ps
hold, func and shift,           +7.2 / +8.6 /        +6.8 / +8.5 /
SS / TT / FF                    +5.0 ps              +4.9 ps
shift setup, SS                 +4,093.6 ps          +4,088.1 ps
placed cells                    58,912               59,028
cell area                       9,840.2 um2          9,851.5 um2
wire length                     456,466 um           457,216 um
power                           55.693 mW            55.696 mW
static drop VDD / VSS           1.26% / 1.15%        1.26% / 1.15%
clock-pin slew                  45.3 ps              45.3 ps
utilization (own check)         51.83%               51.87%
model check (own check)         10.1 ps              10.1 ps
=============================== ==================== ====================

Own checks on the ECO layout, the same as on 1.0::

    SCAN SHIFT PASS: 16 chains, 1008 shifts
    check-clocks: insertion delay and skew of clk within limits in SS_func SS_shift FF_func FF_shift TT_func TT_shift
    check_utilization: 51.87% within the band of 50 to 56%
    check_vt: SLVT share 3.9% within the limit of 25%
    check_models: 3072 port slacks compared, largest difference 10.1 ps, tolerance 12 ps
    counters_proof: PASS, 8 assert statements
    counters_cover: PASS, 8 cover statements

and the loop report ran to its summary on both layouts. The layout picture
of the ECO database is ``doc/layout.png``.

Worst paths
-----------

The sign-off command's slack items of release 1.1. Paths to output ports
are items of their own and are left out.

===== ====== =========== ====================================== ======= =========================================
Mode  Corner Setup       Setup path                             Hold    Hold path
===== ====== =========== ====================================== ======= =========================================
func  SS     +5.4 ps     u_ring.core_mode[2]_reg/QN to          +6.8 ps scan_in[5] to lane_result[21]_reg/SI
                         u_ring.stalls_count[31]_reg/D
func  TT     +152.5 ps   desc_base[4] to                        +8.5 ps scan_in[5] to lane_result[21]_reg/SI
                         head_bank_address[21]_reg/D
func  FF     +229.6 ps   desc_base[4] to                        +4.9 ps u_unpack.g_list[3].tag_above[4]_reg/QN to
                         head_bank_address[21]_reg/D                    u_unpack.g_list[1].tag_above[4]_reg/D
shift SS     +4,088.1 ps scan_en to                             +6.8 ps as func SS
                         u_ring.u_snap_copy_gate.u_icg/SE
shift TT     +4,270.9 ps as shift SS                            +8.5 ps as func TT
shift FF     +4,365.4 ps as shift SS                            +4.9 ps as func FF
===== ====== =========== ====================================== ======= =========================================

On the 1.0 layout the setup path at SS was ``u_ctrl.merge_select_reg/QN`` to
``u_lane[17].decode_magnitude[6]_reg/D`` at +8.4 ps. The other items were
the same paths, within 0.4 ps, and 5.5 ps for shift setup.

* ``core_mode[2]`` to ``stalls_count[31]`` (setup, SS) is the 1.0 counter's
  enable and 32-bit increment, followed by the ECO's OA21 into the register.
  It is bounded by the increment's carry chain. We would first size the
  ECO's OA21 up or move it to SLVT, which touches no start cell.
* ``desc_base[4]`` to ``head_bank_address[21]`` (setup, TT and FF) is bounded
  by the descriptor port's 420 ps budget and needs no widening.
* ``scan_en`` to the snapshot copy gate's SE (setup, shift) is bounded by the
  tester's timing, half the 10 ns shift period on ``scan_en``, and needs no
  widening.
* ``scan_in[5]`` to ``lane_result[21]/SI`` (hold, SS and TT) is a scan input
  with a zero minimum input delay, counted from the mean clock arrival, with
  no cell between the port buffer and SI, so its margin is what that
  register's clock arrives after the mean. The flow never times TT, so a hold
  buffer on this input would be tried first.
* ``g_list[3].tag_above[4]`` to ``g_list[1].tag_above[4]`` (hold, FF) is one
  AOI21 from a gated flop to an ungated one with a later clock, held at the
  release ECO's 5 ps hold margin. Raising that margin to 8 ps would be tried
  first.

Release run
-----------

``signoff run signoff/nantahala_dql_eco.toml --release`` then judged the
same build in r12's checkout, moved by ``git pull`` to commit 612cd5a, which
adds the recorded figures and the run's records and changes nothing that
the flow or the checks read. Nothing was pending, and it took 802 s::

    PASS  frozen       5 of 5 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  ir           2 of 2 items passed, 796 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS nantahala_dql_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 22 checks passed as in the ``make signoff`` run. This layout is
release 1.1.

Not checked
-----------

* No bench run reaches a counter's saturation. It rests on the proof.
* The ECO layout was judged by the command's DRC deck on its 69 windows, as
  1.0 was, and the stock classes are not judged.
