Window request loop on the final layout (r09)
=============================================

In the untransposed engine the occupancy update, the pointer advance and the
next bank request close in one cycle (plan, section Untransposed engine). A
row a cycle needs each read in the cycle after the advance that frees its
lines, so the loop must meet timing without a multicycle or false path. This
record times the loop on the routed database of run r09, ``make signoff`` on
a fresh clone of commit e3e481f, which ran ``make loop-report`` at its end.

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
runs from ``from_context`` to ``addr_in[0]`` of bank 3 with +50.0 ps, against
+6.4 ps for the whole design at SS in the sign-off run, so the loop is no
longer the block's critical path. The table gives the worst slack of each
part against the r06 and r08 layouts.

======== ================ ============ ============ ============
Corner   Part and check   r06 (ps)     r08 (ps)     r09 (ps)
======== ================ ============ ============ ============
SS       engine setup     +106.1       +110.3       +110.5
SS       engine hold      +37.6        +33.3        +33.4
SS       banks setup      +20.6        +39.8        +50.0
SS       banks hold       +225.9       +254.3       +254.2
TT       engine setup     +306.2       +335.6       +332.8
TT       engine hold      +21.4        +17.9        +17.6
TT       banks setup      +212.1       +287.0       +289.2
TT       banks hold       +139.3       +157.5       +161.2
FF       engine setup     +402.3       +446.2       +445.6
FF       engine hold      +8.9         +7.7         +7.0
FF       banks setup      +315.2       +400.7       +406.5
FF       banks hold       +89.8        +102.4       +108.1
======== ================ ============ ============ ============

The lines that ``make loop-report`` printed for r09::

    loop    corner check startpoint                               endpoint                                    launch capture   slack paths exception
    engine  SS     setup u_unpack.from_context_reg                u_unpack.fit_head[2]_reg/D                     0.0   937.5   110.5   168 none
    engine  SS     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[0].pointer_above[3]_reg/D      0.0     0.0    33.4   168 none
    engine  TT     setup u_unpack.from_context_reg                u_unpack.fit_head[2]_reg/D                     0.0   937.5   332.8   168 none
    engine  TT     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[1].pointer_above[3]_reg/D      0.0     0.0    17.6   168 none
    engine  FF     setup u_unpack.from_context_reg                u_unpack.fit_head[1]_reg/D                     0.0   937.5   445.6   168 none
    engine  FF     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[1].pointer_above[3]_reg/D      0.0     0.0     7.0   168 none
    banks   SS     setup u_unpack.from_context_reg                u_wbuf.u_bank3.u_macro/addr_in[0]              0.0   937.5    50.0    36 none
    banks   SS     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   254.2    36 none
    banks   TT     setup u_unpack.from_context_reg                u_wbuf.u_bank3.u_macro/addr_in[0]              0.0   937.5   289.2    36 none
    banks   TT     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   161.2    36 none
    banks   FF     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   406.5    36 none
    banks   FF     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   108.1    36 none
    exceptions held by the timer: 8, naming u_unpack or u_wbuf: 0

The bank path at SS, from the same output::

      0.0    0.0   clock clk (rise edge)
    340.1  340.1   clock network delay (propagated)
      0.0  340.1 ^ u_unpack.from_context_reg/CLK (SDFHx1_ASAP7_75t_L)
     67.4  407.5 v u_unpack.from_context_reg/QN (SDFHx1_ASAP7_75t_L)
     31.2  438.7 v place8983/Y (BUFx3_ASAP7_75t_SL)
     45.3  484.0 v _45297_/Y (AND2x2_ASAP7_75t_L)
     ...
     30.3  824.1 ^ place7598/Y (BUFx2_ASAP7_75t_L)
     97.3  921.4 ^ _64172_/Y (AO21x1_ASAP7_75t_L)
     37.6  959.0 v _64243_/Y (NOR2x1_ASAP7_75t_L)
     36.4  995.4 v _64244_/Y (AO21x1_ASAP7_75t_L)
     36.2 1031.6 v hold10367/Y (BUFx2_ASAP7_75t_R)
     32.9 1064.6 v place6668/Y (BUFx2_ASAP7_75t_L)
     55.0 1119.5 v hold10368/Y (BUFx2_ASAP7_75t_R)
      2.8 1122.4 v u_wbuf.u_bank3.u_macro/addr_in[0] (fakeram_256x128)
           1122.4   data arrival time

    937.5  937.5   clock clk (rise edge)
    287.3 1224.8   clock network delay (propagated)
    -28.0 1196.8   clock uncertainty
     25.6 1222.3   clock reconvergence pessimism
           1222.3 ^ u_wbuf.u_bank3.u_macro/clk (fakeram_256x128)
    -50.0 1172.3   library setup time
           1172.3   data required time
             50.0   slack (MET)

No exception
------------

The worst path to each of the 204 endpoints, at every corner, is in the
path group ``clk`` and is captured exactly one period (937.5 ps) after its
launch for setup, and on the launch edge for hold. A multicycle path would
move the capture edge, a ``set_max_delay`` would end the path without a
capture clock, and a false path would remove it from the report. The eight
exceptions that the timer holds in func in r09 (the bounds and hold
exceptions of the resets and the crossings, as ``write_sdc`` writes them)
name neither ``u_unpack`` nor ``u_wbuf``.

The report is seen to fail on an exception by ``make loop-report-bad``. It
reads ``tests/cases/loop_multicycle.sdc`` after the func constraints, which
adds ``set_multicycle_path 2 -setup`` to the chip enable of bank 2, and it
passes only if the report stops with "the loop has an exception". The target
came after commit 626f70d, and ``make signoff`` does not run it, so neither
r08 nor r09 ran it. It was run afterwards on the r08 layout with the scripts
of commit e3e481f, those of r09, and again on the r09 layout itself (2 min
19 s, runs/r09_signoff.rst); both printed::

    loop-report-bad: the report failed on the multicycle path, as it must

Its summary named ``u_wbuf.u_bank2.u_macro/ce_in`` at every corner, with
edges 0.0 and 1875.0 for setup and 0.0 and 937.5 for hold, and counted one
exception naming ``u_wbuf``. The worst setup path of each corner was that
of the plain report, to another bank, and the hold check to bank 2 moved to
the edge at 937.5 ps (-603.7 ps of slack at SS on r08, -610.1 ps on r09).
On the r08 layout::

    loop    corner check startpoint                               endpoint                                    launch capture   slack paths exception
    banks   SS     setup u_unpack.from_context_reg                u_wbuf.u_bank3.u_macro/addr_in[0]              0.0   937.5    39.8    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   SS     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -603.7    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    banks   TT     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   287.0    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   TT     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -716.2    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    banks   FF     setup u_unpack.from_context_reg                u_wbuf.u_bank0.u_macro/ce_in                   0.0   937.5   400.7    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 1875.0
    banks   FF     hold  u_unpack.head_valid_reg                  u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5  -780.3    36 u_wbuf.u_bank2.u_macro/ce_in group clk, edges 0.0 and 937.5
    exceptions held by the timer: 9, naming u_unpack or u_wbuf: 1

On the r06 layout at commit 0305f0f the target failed the same way.

Where the margin goes
---------------------

In r02 the same loop had 53.6 ps at SS with ideal clocks and before the SRAM
hold buffers. In r06 ``from_context`` drove the fit selection through four
placement buffers (fanouts of 8, 90, 34 and 44), which took 318 ps of the
path to bank 2. Since r08 it drives one (``place8983``, a ``BUFx3`` with a
fanout of 7), and the cost has moved to the end of the path. In r09 an
``AO21x1`` (``_64172_``) drives 16 pins with 188 ps of slew and takes
97.3 ps, and the two hold buffers in front of the bank pin take 91.2 ps, with
a placement buffer between them. The bank's 50 ps setup time and the 28 ps
of setup uncertainty come on top. The bank's clock arrives 52.8 ps earlier
than the register's at SS (287.3 against 340.1 ps), and the path loses that,
less 25.6 ps of reconvergence credit.

The path has 10.2 ps more than in r08, mostly from two cells. ``place8983``
is an SLVT cell in r09 and takes 31.2 ps instead of 38.0 ps, and ``_45328_``
(``OA21x2``) takes 59.3 ps instead of 66.8 ps. Between ``place8395`` and
``_45328_`` the worst path now runs through ``_45310_``, ``_45312_`` and
``_45318_`` instead of ``_45302_``, ``_45304_`` and ``_45305_``, at about the
same cost (114.7 against 112.2 ps).

The same tail also ends a path from outside the loop. In our own session on
the r09 layout (SS and FF, hand-off SPEF, func constraints), the worst setup
path into any SRAM at SS has +23.7 ps (+9.7 ps in r08), from
``cturn_row_format[1]_reg`` to ``u_wbuf.u_bank3.u_macro/addr_in[0]`` through
``_64172_`` and the five cells after it. It starts at a corner-turn register,
so the loop report does not show it, and it is 17.3 ps from the design's
worst setup path (+6.4 ps). For the loop path above our sessions give
+50.0 ps, as the loop report does.

Open points
-----------

* The bank slacks rest on the SRAMs' typical-only timing, derated by 10% at
  every corner, so they are estimates.
* The report times the three corners in one session. The sign-off command
  times one corner a session and reports only the worst path of the design,
  so its slack for these paths was not read.
* Hold inside the engine at FF (+7.0 ps, from one pointer list entry to
  another) is the smallest margin of the loop.

To refresh this record on a new layout, run ``make handoff`` and ``make
loop-report`` and replace the table and the excerpts with the lines that the
target prints.
