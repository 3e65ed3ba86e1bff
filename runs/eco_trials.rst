Revision 1.1 ECO trials on the r09 layout
=========================================

Before the ECO stage went into a full ``make signoff``, we ran it on the
release 1.0 database of run r09 (``6_final.odb`` of commit e3e481f) with 8
threads, and judged the result with the sign-off command in a scratch
configuration that names the same limits, the patched copy's design, the
resynthesized patched RTL and a ``[frozen]`` table against r09's database.
The trials ran from the working tree between commits 89bea02 and eac4a7e.

Trials
------

========= ============================== =====================================================
Trial     Script state                   Outcome
========= ============================== =====================================================
t1        first version                  stopped: a register name differs in the netlist
                                         (``ring_out_data[0]_reg``, not ``u_ring.out_data``)
t2        output registers found from    stopped before routing: fillers put back with
          the ``ring_out_data`` port     ``setLocation`` moved by a row on mirrored rows
t3        fillers put back by origin,    routed with 0 violations, then ``check_placement``
          gaps filled by the placer      failed: the filler placer did not see the fillers
                                         put back and placed 497,118 over them
t4        gaps filled with one-site      stopped by the kernel's memory limit in detailed
          fillers by the script          route, beside a 26 GB route of another run
t5        as t4                          stopped by hand for the ring reset fix below
t6        ring reset fix, 115 cells      routed, 0 violations, 1,207 s; sign-off could not
                                         read its netlist
t6r       t6 with its cells renamed      27 checks passed; electrical, equiv and record failed
t6i       t6r with the fixed ID decode   equiv, rtl and structure passed
          and NOR3x1 hold gates
========= ============================== =====================================================

The ring reset fix came from the bench on the patched copy, whose
``reset_ring`` run failed without it (design review, case 25).

t6 wrote its own summary::

    cells added 115 logic, 124 fillers
    fillers removed 424, put back 497005
    start cells moved 0
    nets routed again 263, violations left 0
    edit and route 1207 s

What the trials found
---------------------

* An instance and a net of one name. Each new cell had the name of its
  output net. The database allows that, but the Verilog netlist does not, and
  the command's netlist reader stopped (``Cannot add cell
  `\eco_id_address_high' because a signal with the same name was already
  created``). Every check that reads the netlist ended in ERROR, and the
  parasitics check found 110 new nets without parasitics, because their
  SPEF names no longer matched. The cells are now named ``eco_gate_*``. t6r
  is t6 with its 115 cells renamed, and its parasitics check passed.
* The ID decode in invalid phase states. The ring's output byte takes the
  read value when the phase is neither the hop nor the command phase, and
  synthesis made the phase register one-hot. t6 decoded the data phase from
  ``phase[1]`` alone, which agrees in the three legal states only. The
  equivalence check compares next states from every register state::

      fail registers: 2 of 13307 registers' next states differ from the synthesised netlist: ring_out_data[0]_reg, ring_out_data[1]_reg

  The stage now decodes the data phase as neither ``phase[0]`` nor
  ``phase[2]`` (one NAND2 more). t6i applied that change to t6r's netlist,
  and the check proved all 13,307 registers and 533 outputs equal to the
  resynthesized netlist, and ``rtl`` proved 13,614 registers equal to the
  RTL.
* Slew on the hold term. A NOR3xp33 driving the eight next-state gates of
  one byte gave 326.3 ps at SS against the 320 ps limit on eight pins in both
  modes. The hold gates are now NOR3x1.
* What the command counts. t6r's ``frozen`` check counted 115 cells added,
  0 removed, 0 moved and 265 nets rerouted, and passed on pins, pin order,
  outline, placement and the clock tree. The fillers that the new cells
  replaced, and the clock nets whose spacing rule the stage drops before
  routing, are not counted. The ECO goals were revised from these counts
  (signoff/nantahala_dql_eco.toml).

Before and after
----------------

Figures of the sign-off command on r09 (release run) and on t6r, the same
layout apart from the ECO.

=========================== =============== ===============
Figure                      r09             t6r
=========================== =============== ===============
setup, worst                +6.4 ps         +6.1 ps
hold, worst                 +5.2 ps         +5.0 ps
cell area                   9,841.1 um2     9,851.7 um2
wire length                 456,316 um      457,057 um
power                       55.689 mW       55.692 mW
static drop VDD / VSS       1.25% / 1.14%   1.25% / 1.14%
=========================== =============== ===============

The t6i netlist was not routed, and no trial ran the own checks. The stage
as committed runs in r11 (runs/r11_signoff.rst).
