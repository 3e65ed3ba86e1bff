Window request loop on the final layout (r06)
=============================================

In the untransposed engine the occupancy update, the pointer advance and the
next bank request close in one cycle (plan, section Untransposed engine). A
row a cycle needs each read in the cycle after the advance that frees its
lines, so the loop must meet timing without a multicycle or false path. This
record times the loop on the routed database of run r06, whose layout was
built at commit daa5d78.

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

Every part closes at every corner in one period. The worst loop path runs
from ``from_context`` to the chip enable of bank 2 with 20.6 ps at SS,
against +17.9 ps for the whole design at SS in the sign-off run, so the loop
is near the critical path.

======== ============== ============= ============= ============
Corner   engine setup   engine hold   banks setup   banks hold
======== ============== ============= ============= ============
SS       +106.1 ps      +37.6 ps      +20.6 ps      +225.9 ps
TT       +306.2 ps      +21.4 ps      +212.1 ps     +139.3 ps
FF       +402.3 ps      +8.9 ps       +315.2 ps     +89.8 ps
======== ============== ============= ============= ============

The lines that ``make loop-report`` printed for r06::

    loop    corner check startpoint                               endpoint                                    launch capture   slack paths exception
    engine  SS     setup u_unpack.from_context_reg                u_unpack.fit_head[0]_reg/D                     0.0   937.5   106.1   168 none
    engine  SS     hold  u_unpack.g_list[3].pointer_above[2]_reg  u_unpack.g_list[1].pointer_above[2]_reg/D      0.0     0.0    37.6   168 none
    engine  TT     setup u_unpack.from_context_reg                u_unpack.fit_head[0]_reg/D                     0.0   937.5   306.2   168 none
    engine  TT     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[1].pointer_above[3]_reg/D      0.0     0.0    21.4   168 none
    engine  FF     setup u_unpack.from_context_reg                u_unpack.fit_head[2]_reg/D                     0.0   937.5   402.3   168 none
    engine  FF     hold  u_unpack.g_list[3].pointer_above[3]_reg  u_unpack.g_list[1].pointer_above[3]_reg/D      0.0     0.0     8.9   168 none
    banks   SS     setup u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5    20.6    36 none
    banks   SS     hold  u_unpack.from_context_reg                u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   225.9    36 none
    banks   TT     setup u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5   212.1    36 none
    banks   TT     hold  u_unpack.from_context_reg                u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0   139.3    36 none
    banks   FF     setup u_unpack.from_context_reg                u_wbuf.u_bank2.u_macro/ce_in                   0.0   937.5   315.2    36 none
    banks   FF     hold  u_unpack.from_context_reg                u_wbuf.u_bank1.u_macro/ce_in                   0.0     0.0    89.8    36 none
    exceptions held by the timer: 8, naming u_unpack or u_wbuf: 0

The bank path at SS, from the same output::

      0.0    0.0   clock clk (rise edge)
    296.0  296.0   clock network delay (propagated)
      0.0  296.0 ^ u_unpack.from_context_reg/CLK (SDFHx1_ASAP7_75t_L)
     62.9  358.8 v u_unpack.from_context_reg/QN (SDFHx1_ASAP7_75t_L)
     40.9  399.7 v place10235/Y (BUFx3_ASAP7_75t_L)
     50.8  450.5 v place10233/Y (BUFx10_ASAP7_75t_L)
    137.2  587.7 v place10232/Y (BUFx4f_ASAP7_75t_SL)
     89.2  677.0 v place10231/Y (BUFx4f_ASAP7_75t_SL)
     64.4  741.3 v _45297_/Y (AND2x2_ASAP7_75t_L)
     ...
     44.8 1043.8 v place7078/Y (BUFx10_ASAP7_75t_L)
     70.5 1114.4 v u_wbuf.u_bank2.u_macro/ce_in (fakeram_256x128)
           1114.4   data arrival time

    937.5  937.5   clock clk (rise edge)
    253.5 1191.0   clock network delay (propagated)
    -28.0 1163.0   clock uncertainty
     22.0 1185.0   clock reconvergence pessimism
           1185.0 ^ u_wbuf.u_bank2.u_macro/clk (fakeram_256x128)
    -50.0 1135.0   library setup time
           1135.0   data required time
             20.6   slack (MET)

No exception
------------

The worst path to each of the 204 endpoints, at every corner, is in the
path group ``clk`` and is captured exactly one period (937.5 ps) after its
launch for setup, and on the launch edge for hold. A multicycle path would
move the capture edge, a ``set_max_delay`` would end the path without a
capture clock, and a false path would remove it from the report. The eight exceptions that the timer holds in func (the
bounds and hold exceptions of the resets and the crossings, as ``write_sdc``
writes them) name neither ``u_unpack`` nor ``u_wbuf``.

To see the report catch an exception, we ran it once with a copy of the func
constraints that adds ``set_multicycle_path 2 -setup`` (and ``1 -hold``) to
the chip enable of bank 2. It named that pin at every corner, with edges 0.0 and 1875.0, counted
two exceptions naming ``u_wbuf`` and stopped with an error.

Where the margin goes
---------------------

In r02 the same loop had 53.6 ps at SS with ideal clocks and before the SRAM
hold buffers. On the routed layout ``from_context`` drives the fit selection
through four placement buffers (fanouts of 8, 90, 34 and 44), which take
318 ps of the path, and the bank's 50 ps setup time and the 28 ps of setup
uncertainty come on top. The bank's clock arrives 42.5 ps earlier than the
register's at SS, and the path loses that, less 22.0 ps of reconvergence
credit.

Open points
-----------

* The bank slacks rest on the SRAMs' typical-only timing, derated by 10% at
  every corner, so they are estimates.
* The report times the three corners in one session. The sign-off command
  times one corner a session, and its per-corner slack for these paths was
  not compared.
* Hold inside the engine at FF (+8.9 ps, from one pointer list entry to the
  next) is the smallest margin of the loop.

To refresh this record on a new layout, run ``make handoff`` and ``make
loop-report`` and replace the table and the excerpts with the lines that the
target prints.
