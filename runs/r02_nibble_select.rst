Nibble select moved into the staged register (r02)
==================================================

Cause and fix
-------------

In r01 the lanes' decode registers were 23 ps short. The transposed engine
presents two INT4 or FP4 rows from one column register, and a single flop
chose the low or the high nibble of all 256 bits on the way to the lanes, so
its fanout tree took 370 ps of the cycle. The staged register now shifts the
high nibbles down after the first take, and the lanes read it directly (they
ignore the upper nibble of a 4-bit code). The register's clock gate opens for a
load or a shift, and the held column's own state chooses between them, so the
select comes from flops ahead of the register, off the lane path. Commit
e8a519d; the bench passed all runs on it.

=============================== ========= =========
Figure                          r01       r02
=============================== ========= =========
cells after synthesis           52,023    52,069
worst setup slack, func, SS     -23.1 ps  +23.2 ps
total negative slack            -76.6 ps  0
utilization at placement        --        53% (report_design_area)
=============================== ========= =========

The new worst paths, all with +23 to +27 ps, run from the corner-turn's read
index into the cells of row 6 and from the merge select into the lanes'
decode registers. Copies of those two registers would relieve both if the
clock tree takes the margin away.

The window request loop
-----------------------

``make loop-report`` reports the one-cycle loop from the untransposed engine's
registers to the code banks' pins. On this database its worst path ends on a
bank's chip enable with 53.6 ps to spare, at the slow corner with ideal clocks
and before the SRAM hold buffers::

    u_unpack.from_context_reg/QN (SDFHx1)          98.7   98.7
    _46404_/Y (INVx4)        fanout 16             63.4  162.1
    _46448_/Y (AO21x1)                             50.1  212.2
    _46465_/Y (AOI211x1)                           28.5  240.7
    _46466_/Y (OR5x1)                              55.1  295.8
    _46468_/Y (OA211x2)                            53.1  348.9
    _46469_/Y (OAI22x1)                            58.4  407.4
    place7399/Y (BUFx6f)     fanout 27             49.6  456.9
    _46528_/Y (NOR2x1)                             63.1  520.0
    _46531_/Y (AO32x1)                             45.6  565.7
    _46552_/Y (OA31x2)                             39.9  605.5
    _46553_/Y (OR2x2)                              49.6  655.1
    _65660_/Y (NOR2x1)                             17.1  672.2
    _65661_/Y (OR3x1)                              49.4  721.7
    place6405/Y (BUFx10)                           48.0  769.6
    u_wbuf.u_bank2.u_macro/ce_in                   36.2  805.9
    library setup time                                   -50.0
    slack (MET)                                           53.6

The address pins have 118 ps or more. The loop has no multicycle or false
path; the SRAMs' 50 ps hold will take part of this margin after the clock
tree, which the first full pass will show.

Early sign-off
--------------

``signoff run --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, nothing failing). It noted
that the two reset pins are bounded by ``set_max_delay`` alone, with no port
budget, as intended.
