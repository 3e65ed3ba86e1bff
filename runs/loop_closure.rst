Window request loop on the final layout (r08)
=============================================

In the untransposed engine the occupancy update, the pointer advance and the
next bank request close in one cycle (plan, section Untransposed engine). A
row a cycle needs each read in the cycle after the advance that frees its
lines, so the loop must meet timing without a multicycle or false path. This
record times the loop on the routed database of run r08, ``make signoff`` on
a fresh clone of commit 626f70d, which ran ``make loop-report`` at its end.

How the loop is timed
---------------------

``make loop-report`` reads ``6_final.odb``, the hand-off SPEF of each corner
and ``constraints/func.sdc`` into one session with the SS, TT and FF corners.
The hand-off SPEF is one extraction with the via resistances that the
sign-off extraction uses, written once for each corner, since the kit has one
set of RC rules. The loop is reported in two parts.

============ ==================================================================
Part         Paths
============ ==================================================================
``engine``   from the loop registers to their own D pins
``banks``    from the loop registers to ``addr_in*`` and ``ce_in`` of the four
             code banks (``u_wbuf.u_bank*.u_macro``)
============ ==================================================================

The loop registers are those of ``u_unpack`` that hold the occupancy and the
pointer:

======================================================= ==========================================
Registers                                               Role
======================================================= ==========================================
``reserved``, ``landed_count``                          lines in flight and rows landed
``head_valid``, ``head_keep``, ``head_pop``             state of the head of the landed list
``fit_context``, ``fit_head``, ``from_context``         the registered fit of the next row, and
                                                        which of the two applies
``request_pointer``, ``write_slot``                     pointer of the next row, next window line
``g_list[*].pointer_above``, ``g_funnel[*].select``     pointer list and the shifter's copies
======================================================= ==========================================

For each part, corner and check the target reads the worst path to every
endpoint (the 168 D pins of the loop registers and the 36 bank pins) and
prints the worst of them, with its launch and capture edges as the timer
reports them, and then the worst bank path at SS in full.

Results
-------

Every part closes at every corner in one period. The worst loop path at SS
runs from ``from_context`` to ``addr_in[0]`` of bank 3 with +39.8 ps, against
+7.5 ps for the whole design at SS in the sign-off run, so the loop is no
longer the block's critical path. The table gives the worst slack of each
part against the r06 layout.

======== ================ ============ ============
Corner   Part and check   r06 (ps)     r08 (ps)
======== ================ ============ ============
SS       engine setup     +106.1       +110.3
SS       engine hold      +37.6        +33.3
SS       banks setup      +20.6        +39.8
SS       banks hold       +225.9       +254.3
TT       engine setup     +306.2       +335.6
TT       engine hold      +21.4        +17.9
TT       banks setup      +212.1       +287.0
TT       banks hold       +139.3       +157.5
FF       engine setup     +402.3       +446.2
FF       engine hold      +8.9         +7.7
FF       banks setup      +315.2       +400.7
FF       banks hold       +89.8        +102.4
======== ================ ============ ============

The lines that ``make loop-report`` printed for r08::

    loop    corner check startpoint                               endpoint                                    launch capture   slack paths exception
    engine  SS     setup u_unpack.from_context_reg                u_unpack.fit_head[2]_reg/D                     0.0   937.5   110.3   168 none
    engine  SS     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[0].pointer_above[3]_reg/D      0.0     0.0    33.3   168 none
    engine  TT     setup u_unpack.from_context_reg                u_unpack.fit_context[1]_reg/D                  0.0   937.5   335.6   168 none
    engine  TT     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[0].pointer_above[3]_reg/D      0.0     0.0    17.9   168 none
    engine  FF     setup u_unpack.from_context_reg                u_unpack.fit_head[1]_reg/D                     0.0   937.5   446.2   168 none
    engine  FF     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[0].pointer_above[3]_reg/D      0.0     0.0     7.7   168 none
    banks   SS     setup u_unpack.from_context_reg                u_wbuf.u_bank3.u_macro/addr_in[0]              0.0   937.5    39.8    36 none
    banks   SS     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   254.3    36 none
    banks   TT     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   287.0    36 none
    banks   TT     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   157.5    36 none
    banks   FF     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   400.7    36 none
    banks   FF     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   102.4    36 none
    exceptions held by the timer: 8, naming u_unpack or u_wbuf: 0

The bank path at SS, from the same output::

      0.0    0.0   clock clk (rise edge)
    338.2  338.2   clock network delay (propagated)
      0.0  338.2 ^ u_unpack.from_context_reg/CLK (SDFHx1_ASAP7_75t_L)
     67.4  405.6 v u_unpack.from_context_reg/QN (SDFHx1_ASAP7_75t_L)
     38.0  443.6 v place8983/Y (BUFx3_ASAP7_75t_L)
     46.0  489.6 v _45297_/Y (AND2x2_ASAP7_75t_L)
     ...
     30.5  834.1 ^ place7598/Y (BUFx2_ASAP7_75t_L)
     98.8  932.8 ^ _64172_/Y (AO21x1_ASAP7_75t_L)
     37.0  969.9 v _64243_/Y (NOR2x1_ASAP7_75t_L)
     36.5 1006.4 v _64244_/Y (AO21x1_ASAP7_75t_L)
     36.4 1042.8 v hold10364/Y (BUFx2_ASAP7_75t_R)
     32.3 1075.1 v place6668/Y (BUFx2_ASAP7_75t_L)
     54.2 1129.3 v hold10365/Y (BUFx2_ASAP7_75t_R)
      2.9 1132.2 v u_wbuf.u_bank3.u_macro/addr_in[0] (fakeram_256x128)
           1132.2   data arrival time

    937.5  937.5   clock clk (rise edge)
    286.9 1224.4   clock network delay (propagated)
    -28.0 1196.4   clock uncertainty
     25.5 1222.0   clock reconvergence pessimism
           1222.0 ^ u_wbuf.u_bank3.u_macro/clk (fakeram_256x128)
    -50.0 1172.0   library setup time
           1172.0   data required time
             39.8   slack (MET)

No exception
------------

The worst path to each of the 204 endpoints, at every corner, is in the
path group ``clk`` and is captured exactly one period (937.5 ps) after its
launch for setup, and on the launch edge for hold. A multicycle path would
move the capture edge, a ``set_max_delay`` would end the path without a
capture clock, and a false path would remove it from the report. The eight
exceptions that the timer holds in func in r08 (the bounds and hold
exceptions of the resets and the crossings, as ``write_sdc`` writes them)
name neither ``u_unpack`` nor ``u_wbuf``.

The report is seen to fail on an exception by ``make loop-report-bad``. It
reads ``tests/cases/loop_multicycle.sdc`` after the func constraints, which
adds ``set_multicycle_path 2 -setup`` to the chip enable of bank 2, and it
passes only if the report stops with "the loop has an exception". The target
came after commit 626f70d, so r08 did not run it. We ran it on the r06
layout at commit 0305f0f, and it printed::

    loop-report-bad: the report failed on the multicycle path, as it must

Its summary named ``u_wbuf.u_bank2.u_macro/ce_in`` at every corner, with
edges 0.0 and 1875.0 for setup (the worst setup path moved to another bank)
and 0.0 and 937.5 for hold, and counted one exception naming ``u_wbuf``::

    loop    corner check startpoint                               endpoint                                    launch capture   slack paths exception
    banks   SS     setup u_unpack.from_context_reg                u_wbuf.u_bank3.u_macro/addr_in[6]              0.0   937.5    68.0    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   SS     hold  u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -644.4    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    banks   TT     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   256.6    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   TT     hold  u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -739.3    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    banks   FF     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   358.9    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   FF     hold  u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -793.9    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    exceptions held by the timer: 9, naming u_unpack or u_wbuf: 1

Where the margin goes
---------------------

In r02 the same loop had 53.6 ps at SS with ideal clocks and before the SRAM
hold buffers. In r06 ``from_context`` drove the fit selection through four
placement buffers (fanouts of 8, 90, 34 and 44), which took 318 ps of the
path to bank 2. In r08 it drives one (``place8983``, a ``BUFx3`` with a
fanout of 7, 38.0 ps), and the cost has moved to the end of the path. An
``AO21x1`` (``_64172_``) drives 16 pins with 191 ps of slew and takes
98.8 ps, and the two hold buffers in front of the bank pin take 90.6 ps, with
a placement buffer between them. The bank's 50 ps setup time and the 28 ps
of setup uncertainty come on top. The bank's clock arrives 51.3 ps earlier
than the register's at SS (286.9 against 338.2 ps), and the path loses that,
less 25.5 ps of reconvergence credit.

The same tail also ends a path from outside the loop. In our own session on
the r08 layout (SS and FF, hand-off SPEF, func constraints), the worst setup
path into any SRAM at SS has +9.7 ps, from ``cturn_row_format[1]_reg`` to
``u_wbuf.u_bank3.u_macro/addr_in[0]`` through ``_64172_`` and the five cells
after it. It starts at a corner-turn register, so the loop report does not
show it, and it is 2.1 ps from the design's worst setup path (+7.5 ps). The
same session gave +39.8 ps for the loop path above.

Open points
-----------

* The bank slacks rest on the SRAMs' typical-only timing, derated by 10% at
  every corner, so they are estimates.
* The report times the three corners in one session. The sign-off command
  times one corner a session and reports only the worst path of the design,
  so its slack for these paths was not read.
* Hold inside the engine at FF (+7.7 ps, from one pointer list entry to
  another) is the smallest margin of the loop.
* ``make loop-report-bad`` ran on the r06 layout only.

To refresh this record on a new layout, run ``make handoff`` and ``make
loop-report`` and replace the table and the excerpts with the lines that the
target prints.
