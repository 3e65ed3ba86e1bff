First whole sign-off run (r04)
==============================

``signoff run signoff/nantahala_dql.toml`` on the layout of r03 (the flow of
commit cb43754) gave SIGNOFF FAIL. 23 checks passed: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Six failed, and each stands in
``signoff/pending``.

=============== ================================================================
Check           What failed
=============== ================================================================
routing         3 M4 spacing markers where stacked macros abut (bank0 on bank1,
                bank2 on bank3, scale1 on scale0): the upper macro's
                ``read_data[0]`` pin lies within M4 spacing of the lower
                macro's obstruction
drc             79 markers of M6.W.2 (M6 wider than 640 nm vertically), not yet
                diagnosed
slack           setup -5.5 ps at func/SS on one endpoint; hold -1.8 ps at FF in
                func and shift on one endpoint
clocks          clock-pin slew 226.8 ps at TT on 54 corner-turn flops (limit
                60 ps)
electrical      data slew 0.86 ns on the lanes' ``decode_magnitude[0]`` D pins,
                all driven by one tie cell
record          no recorded row
=============== ================================================================

=========================== ============ ==========
Figure                      Value        Limit
=========================== ============ ==========
setup slack                 -5.5 ps      0
hold slack                  -1.8 ps      0
clock latency (mean)        323 ps       --
clock skew                  88.3 ps      80 ps (own check)
port-register skew          45.2 ps      46.9 ps
static IR drop              1.1%         2%
power (workload)            55.1 mW      --
utilization                 57.9%        54% at freeze
placed cells                67,723       --
die                         144.3 x 214.4 um
=========================== ============ ==========

Causes and next fixes
---------------------

* The tree builder estimated leaf nets on M5, but the global router routes
  them on the signal layers, mostly M2 and M3, and some leaf buffers land on
  the far side of a bank from their flops (flops in the 6 um pin channel). One
  leaf went from 13.9 fF to 36.5 fF. Moving 114 far-off leaf buffers to the
  centre of their flops made it worse (insertion 383 ps, spread 130 ps) and
  was not kept. Next: keep flops out of the pin channels and move only the
  buffers that cross a bank.
* A gap of two rows (0.54 um) between stacked macros in the floorplan clears
  the M4 markers.
* Tie fanout repair after placement (or ``hilomap`` without ``-singleton``)
  clears the data slew.
* A repair stage on the routed database covers the last few picoseconds.
* Hold repair added 10,148 buffers after the tree (half on scan inputs) and
  2,294 after global route, most of the growth from 52,069 to 67,723 cells.

Run times: floorplan 11 s, pdn 53 s, global placement 180 s, stitching 14 s,
placement 94 s, tree 305 s, global route with repair 1,053 s, detailed route
4,931 s, final 201 s, stream 10 s.
