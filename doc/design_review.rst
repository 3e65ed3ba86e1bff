Nantahala-DQL design review
===========================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it by hand and in small cycle
models. A second reading of the plan added cases 12 and 13. A reading of the
layout runs r03 to r06 against the requirements added cases 14 to 18, and a
bench case added case 19. A reading of revision 1.1 against the requirements,
before its ECO, added cases 20 to 24, and its bench and a rebuild of release
1.0 added cases 25 and 26. A reading of revision 2.0, the 1,200 MHz grade,
against the requirements, the 2.0 limits and the released records added
cases 27 to 32, and its trial on the 1.1 layout, its placements and its
first full passes added cases 33 to 35. Faults found in the released 1.0, 1.1
and 2.0 designs added cases 36 to 38, which revisions 1.2 and 2.1 repair.
Each row gives the
failing case, its severity, the fix (or the reason for none) and the test or run
that covers it. The runs named here are the testbench runs listed in the plan's
section Verification and the records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The window asked for the next line only when the current lines would not
       cover one row, yet a read takes two cycles, so two reads must be in
       flight. Untransposed INT4 at base 0 gave two rows in three cycles, and
       aligned INT8 one row in two.
     - high
     - The window requests when the occupancy after this cycle's advance plus
       every line in flight will not cover the next two rows.
     - ``workload`` (sustained interval figure over aligned and misaligned
       fragments of every format)
   * - 2
     - A stall decided in the same cycle let a bank read that was already in
       flight land over a corner-turn column, window line or row scale that had
       not been read. Transposed INT8 with ``op_ready`` low for one cycle lost
       column 3 of the next block.
     - high
     - The advance is decided a cycle ahead from the skid occupancy and the
       operand skid has three entries, so every read knows when it is issued
       whether its landing place frees.
     - ``backpressure`` (random ``op_ready`` in every format, orientation and
       alignment, bit-exact)
   * - 3
     - A transposed INT4 super-row was written half a super-row a cycle from two
       banks, 16 cycles a block, while an INT8 block frees its columns in 8, so
       64 rows took 72 cycles when formats alternated.
     - high
     - An INT4 or FP4 super-row is four rows at a stride of two, written in one
       cycle from four banks, with a fixed lane permutation by format on the
       column read.
     - ``workload`` and ``review`` (back-to-back transposed fragments
       alternating every format, no empty cycle)
   * - 4
     - An INT8 fragment at a word offset spans one line more than its rows, and
       reading one line pair a cycle cost a cycle at every fragment start.
     - medium
     - The read that opens a fragment fetches three consecutive lines, which
       always lie in three banks, and the window counts occupancy in lines.
     - ``workload`` (back-to-back misaligned fragments; first-row latency at
       each alignment)
   * - 5
     - The 2 Kbit corner-turn keeps 64 of each line's 128 bits, so each line was
       read twice and transposed INT8 kept all four banks busy; a fill of the
       idle tile made no progress during it.
     - medium
     - The high half of each line read for an even segment is kept in a 2 Kbit
       holding buffer and written as the odd segment, so each line is read once
       and half the bank cycles stay free (same fix as case 12).
     - ``review`` (fill beats accepted during a transposed INT8 fragment, as a
       figure, and the fill completing)
   * - 6
     - The fill-to-read interlock watched code lines only. A final scale beat
       accepted at edge F and a transposed descriptor for that tile accepted at
       F+1 read stale scales.
     - medium
     - A descriptor waits at the queue head until every fill beat of its
       tile accepted on or before its own edge is written, a scale beat to its
       fourth word (see case 36).
     - ``fill_race`` (fills ending on code and on scale beats, descriptor in the
       same and the next cycle)
   * - 7
     - An asynchronous reset could drop a ready output inside the neighbour's
       input window, so the neighbour counted a beat that the reset discarded.
     - high
     - Each reset is asserted and released synchronously, and the handshake
       outputs are forced low from the synchronized reset and timed against the
       port budgets.
     - reset runs (assertion in each phase of a transfer); the four-state
       simulation
   * - 8
     - After an even number of configuration writes both toggles were 0, so a
       core reset alone left the core on default settings while the ring read
       back programmed values; a ring reset alone failed the other way.
     - high
     - The end of either reset forces a full transfer, and ``desc_ready`` and
       ``fill_ready`` stay low after a core reset until the copy has landed.
     - reset runs (each reset alone after an even and an odd number of writes,
       with an access in the first cycle after reset)
   * - 9
     - The core was sized from the synthesized cell area, which already gave
       54.9% at placement and 57 to 62% after the kit's usual growth.
     - high
     - The outline is derived from the routed cell area of the first full pass
       (r03) and fixed at RTL freeze at 144.99 x 217.35 um; the trial used
       140 x 210 um.
     - the floorplan check in CI and the utilization script at freeze
   * - 10
     - A hand-built clock trunk makes the tree builder treat the tap nets
       separately, and the gated branches then go unbalanced (84 ps of skew with
       72 gates on this kit).
     - high
     - The tree builder starts at the corner pin, with clock wires on M5 and M6,
       coarse clock gates, and the SRAM clock pins hung on the register tree
       after the tree is built. The builder alone still left 98.7 ps of routed
       skew (r05), so the clock tree stage then balances the gated groups and
       leaves with delay buffers (plan, section Floorplan).
     - the skew and insertion-delay script at every corner; the sign-off clock
       check
   * - 11
     - With 12 um channels the logic east of the macros would sit at 61 to 69%
       after growth, above the placer's target density.
     - medium
     - 6 um channels at the pin edges and the larger outline of case 9.
     - density and congestion maps of the trial placement (runs/)
   * - --
     - The loop ends on the SRAMs' chip enable and address pins, whose 50 ps hold
       needs two to five buffers, so its margin is smaller than first shown.
     - note
     - The loop's registers are placed at the banks' pin edge, and the plan
       states the margin (section Budgets).
     - placed timing of the loop (runs/)
   * - 12
     - A transposed INT8 tile read four times in a row read every line twice and
       kept every bank busy for 1,024 cycles, so the fill of the other tile
       stopped and the operand port idled for about 500 cycles at each tile
       change.
     - high
     - The holding buffer of case 5: each line is read once, and the fill of
       the other tile gets half the bank cycles during the fragment.
     - ``review`` (tile B filled during four transposed INT8 passes over tile
       A; idle cycles at the switch, as a figure)
   * - 13
     - An untransposed INT8 fragment reads two banks every cycle, so a
       super-row that needed four banks in one cycle could not be preloaded, and
       a queued transposed INT8 fragment started seven cycles late.
     - high
     - Corner-turn and holding-buffer writes have an enable per stored row, so
       the next transposed fragment is preloaded line by line from the banks that
       the current fragment leaves free.
     - ``review`` (untransposed INT8 followed by transposed INT8 on the other
       tile; empty operand cycles between them, as a figure)
   * - 14
     - The shift constraints held ``scan_en`` at 1 by case analysis. The timer
       then passes no rising edge through the kit's ICG, so on the r06 layout
       only 720 scan inputs and 993 data inputs of the 13,300 scan flops had a
       check in shift.
     - high
     - ``scan_en`` is timed in shift as an input that moves half a shift period
       after the clock edge, so every scan flop is timed through SI and D.
     - r07 (pin counts), r08 (sign-off timing in shift at every corner)
   * - 15
     - Chains followed placement only, so a hop from one flop to the next often
       crossed from one clock gate's branch to another's. Each such hop needed
       a hold buffer (6,473 of the 9,454 at the clock tree in r06), and hold at
       FF had 0.3 ps of slack.
     - medium
     - Chains are ordered by the clock gate that drives the flops, and by
       placement within each group.
     - r07 (hold buffers at the clock tree 9,454 to 4,077), r08
   * - 16
     - Static drop reached 1.96% of VDD against the 2% limit in r06, with the
       bench's activity. The current of the east-centre band ran up to 10.8 um
       along thin M6 straps to the M7 straps at 21.6 um.
     - medium
     - M7 and M8 straps at 10.8 um, the pitch of M5 and M6.
     - r07 (own estimate 2.28% to 1.56%), r08 (sign-off IR check)
   * - 17
     - An ECO detailed route on the routed block stopped twice with DRT-1231 on
       a register it had not touched. Read back, the clock nets' wires break
       their double-spacing rule at 352 places, and the router rips up routed
       nets around them.
     - medium
     - The ECO stage drops the double-spacing rule before its route, since it
       routes no clock net.
     - r07 (the stop reproduced and its markers read, four buffers routed on
       the r06 route), r09 (one buffer routed on the final route)
   * - 18
     - r06's verdict came from a separate recording run on a layout that a
       restarted ``make signoff`` had made, and the final stage changed after
       it.
     - high
     - One ``make signoff`` from a fresh clone of the head, recording its own
       figures. r08 failed one clock-pin slew; the leaf cut was fixed and r09
       passed, followed by ``signoff run --release`` on its layout.
     - r08, r09
   * - 19
     - A core reset a few cycles after a ``SNAP`` write left ``ROWS`` and
       ``STALLS`` at the counts from before the reset, where the interface note
       requires zero.
     - high
     - The ring waits 3 ``ring_clk`` cycles after the core's acknowledge and
       takes zero if the core was seen in reset. The note states the window in
       which the outcome is fixed.
     - ``snapshot_reset`` (runs/bench_mutants.rst)
   * - 20
     - A counter that only saturated reads 0 for every interval after the
       first 4.03 s. Snapshots at 5 s and 6 s after a core reset both read
       0xFFFF_FFFF, so their difference is 0.
     - high
     - Revision 1.1 restarts both counters at each snapshot, from the event of
       the snapshot's own edge, and stops them at 0xFFFF_FFFF.
     - ``ring`` and ``reset_core`` on the revision 1.1 copy (counts between
       consecutive snapshots), ``make proof`` (runs/proof_counters.rst)
   * - 21
     - A proof that a counter at 0xFFFF_FFFF holds fails on correct RTL, where
       a core reset clears it, and passes an ECO that ANDs the saturation into
       the whole enable, reset term included.
     - medium
     - The proof has four properties for each counter (reset, restart, hold at
       the top, step below it), and the saturation gates only the event term.
     - ``make proof``, ``make proof-bad`` (runs/proof_counters.rst)
   * - 22
     - No bench run can reach 2^32 events, so a mutant in the saturation
       compare would survive and its branch would stay uncovered.
     - low
     - The proof covers saturation. In the sign-off run on the revision 1.1
       copy no mutant was drawn in the compare, and both arms of its branch
       are covered without saturation.
     - ``make proof``; ``mutants`` and ``coverage`` on the ECO configuration
   * - 23
     - A harness that forces a reset in its first cycle cannot reach the 1.0
       wrap, so smtbmc ends undecided and pdr times out, which could pass for
       the proof being seen to fail.
     - medium
     - Every start value is free and no reset is forced. ``proof-bad`` passes
       only on a FAIL of the named properties with a trace from 0xFFFF_FFFF
       to 0 and one in which a snapshot leaves the count running.
     - ``make proof-bad`` (runs/proof_counters.rst)
   * - 24
     - The router reroutes neighbouring nets in an ECO, and destroying every
       wire for DRT-1231 reroutes the whole block, so goals set from the
       change's own nets alone would fail.
     - medium
     - The goals in the ECO configuration are derived from the change, the
       fill it covers, the dropped clock spacing rule and the r08 and r09 ECO
       routes. Only a net that DRT-1231 names loses its wire.
     - ECO trials on the r09 layout (runs/eco_trials.rst), r12
       (runs/r12_signoff.rst)
   * - 25
     - With 1.1's restart, a ring reset after an odd number of snapshots
       cleared the request toggle, which the running core took as one more
       snapshot, so the counts since the last snapshot were lost. In 1.0 the
       same take only rewrote the hidden snapshot copy.
     - high
     - The ring reset keeps the request toggle while the core runs and sets
       the acknowledge seen to it. A snapshot in flight at the ring reset is
       dropped, as the interface note states.
     - ``reset_ring`` on the revision 1.1 copy (odd and even snapshot counts
       before the ring reset)
   * - 26
     - Two builds of one commit at the same thread count gave different
       layouts. The clock tree cut long leaf nets in the order of database
       handles, whose strings hold memory addresses.
     - medium
     - The leaf drivers, and the stitch stage's tie nets, are taken in the
       order of their names, and the thread count is pinned.
     - r10 against r09 and trials on r09's databases
       (runs/repeatability.rst), r11 and r12 (the same final layout)
   * - 27
     - At 833.3 ps the window loop's bank part misses, while its engine part
       has almost nothing left. The r12 layout timed at 833.3 ps gives the
       bank part -66.1 ps and the engine part +4.5 ps at SS, so one more gate
       in the engine part fails it.
     - high
     - The engine part takes no logic. The bank branch is shortened instead:
       the context flag gets one kept copy per bank, each bank's request and
       address are formed for every outcome from registers and picked by the
       latest signal last, and the fill and corner-turn addresses reach each
       bank's final AND-OR stage as one input. The flow can hang the code
       banks' clocks at the loop registers' latency (a 2.0 setting of the
       tree stage).
     - Loop report on the 2.0 layout at SS, TT and FF
   * - 28
     - The spare first-row cycle was claimed twice. An opening request from a
       queue-head register gives the first row at E+10, and a fourth lane
       stage on top gives E+11.
     - high
     - The lanes keep their stages, with the normalizing shift and the
       special cases moved from the decode stage to the multiply stage. The
       descriptor path meets timing without the spare cycle.
     - First-row latency goal in the bench (9 cycles at every alignment on
       the 2.0 RTL)
   * - 29
     - The plan's path list missed the paths that limit release 1.0
       (``read_index`` to the row codes, the corner-turn format to the bank
       addresses, the merge select to the lanes). The r12 layout at 833.3 ps
       also shows why ``merge_select`` reaches the bank addresses: synthesis
       merged ``current_cturn`` into its kept copy, and ``request_active``
       into ``from_context``, so neither copy existed in 1.0 or 1.1.
     - high
     - Both registers of each pair carry keep. The merge select has a copy for
       each group of four lanes, the corner-turn array has registered column
       and row selects for each column group, and the corner-turn's staged
       format reaches only its port.
     - Path table of the 2.0 trial (runs/r13_grade_trial.rst)
   * - 30
     - The descriptor port keeps 44.8% of the period outside the block, so
       ``desc_base`` to the head's bank addresses has 432 ps inside at
       833.3 ps and was -45.5 ps on the r12 layout.
     - medium
     - The bank and the low address bit of each first-row line come from the
       line's three low bits, and the increment of the upper bits runs beside
       them, picked by a carry per bank. No cycle is added.
     - Path table of the 2.0 trial, and the sign-off command's port items on
       the 2.0 layout
   * - 31
     - A counter split into a low part and a registered carry reads
       0x0000_0000 after 0x0000_FFFF and an event, so the step property as
       written fails.
     - low
     - The 2.0 counters count by bytes, each with a registered flag that is
       set while the byte is all ones, so the count register itself is exact
       at every edge and the snapshot copies it unchanged. The properties are
       bound to the copied value, and a variant without the carry between
       bytes must fail.
     - ``make grade-proof`` and ``make grade-proof-bad``
       (runs/proof_counters_1200.rst)
   * - 32
     - The shared sign-off file gave the scan ports' budgets in nanoseconds
       for 937.5 ps.
     - low
     - The budgets for the scan ports in func and for the interfaces in shift
       moved into a file for each grade, and the 2.0 configuration sets 40% of
       833.3 ps. The SDC takes 40% of the grade's period.
     - The sign-off command's port items on the 2.0 layout
   * - 33
     - The flow's SDC sets a hold uncertainty on the SRAM clock pins, which
       replaces the clock's uncertainty there, so the flow timed every SRAM
       input with no setup uncertainty. Sign-off reads the mode SDC and
       counts it. On the second 2.0 placement the flow read -30.0 ps where
       the functional SDC gave -58.0 ps on the same path.
     - medium
     - The flow's SDC gives the SRAM pins' setup uncertainty, 28 ps, in both
       grades. Releases 1.0 and 1.1 were built without it and signed off with
       the uncertainty counted.
     - Placed timing of the 2.0 trial (runs/r13_grade_trial.rst)
   * - 34
     - The fill's bank request and address came out of the read pointer's
       multiplexers and through the arbitration into the chip enables, -63.7
       ps at the first 2.0 placement.
     - medium
     - The head entry's request and address are registers, loaded from the
       entry that heads the buffer after the edge. Assertions compare them
       with the multiplexer's value.
     - Placed timing of the 2.0 trial, and the bench on the 2.0 RTL
   * - 35
     - At 1,200 MHz the clock root and the buffers above the registers'
       subtree, placed by the tree builder at the rows' ends beside the code
       banks, draw their current over 7 um of M1 and M2 to the nearest core
       strap, because the strap on the macros' side lies inside their grid.
       Static drop on VSS was 2.13% there in r14 and r15.
     - high
     - In the 1,200 MHz grade the tree stage moves the top five levels of
       the tree and their dummy loads 8 um clear of any macro's side. The
       flow's own estimate on the tree fell from 20.2 to 15.0 mV, and the
       sign-off command's static drop on the routed r17 layout to 1.22% on
       VSS and 1.41% on VDD.
     - The sign-off command's ir check on the r17 layout, SIGNOFF PASS in
       the release run (runs/r17_release_2_0.rst)
   * - 36
     - A descriptor waited at the queue head while any fill stage held a beat
       of its tile, however late the beat was accepted. Code beats to tile 0
       at full rate with a tile 0 descriptor accepted in cycle 20 held its
       first row until about 11 cycles after the stream stopped (3,011 cycles
       in a 3,000-cycle stream), and a tile 1 descriptor behind it as long.
     - high
     - Each descriptor takes, after its acceptance edge, the number of code
       writes and scale-beat writes still to come up to its tile's last held
       beat, and waits only for those. Code and scale beats are counted apart,
       because each stream is written in order but either can overtake the
       other.
     - ``fill_stream`` (fails on the 1.1 RTL with the first row 299 cycles
       after acceptance)
   * - 37
     - A subnormal scale counted as zero. INT8 code 5 with scale 0x0040
       (2^-127) gave 0x0000 instead of 0x0120, and INT4 -8 with scale 0x0010
       gave 0x8000 instead of 0x8080. The plan's Numerics rule 3 and the model
       stated the same rule.
     - high
     - The lane normalizes a subnormal scale's fraction beside the code's
       magnitude and carries the exponent base in two's complement, so only
       a rounded result below 2^-126 flushes. Rule 3 and the model changed
       with it.
     - ``numeric`` (its subnormal segment fails on the 1.1 RTL with 216
       wrong lanes); the model's unit checks
   * - 38
     - The SRAM derate of 10% for the typical-only view was set with
       ``-cell_delay``, which OpenSTA applies to the macros' delay arcs and not
       to their setup and hold checks, so every SRAM input was timed at SS and
       FF with the typical 50 ps checks and no margin.
     - medium
     - ``constraints/common.sdc`` also derates the SRAMs' checks by 10%, with
       the early factor above 1 so that hold grows too.
     - ``make check-sram-derate`` on each layout (fails on the released SDC
       with every check at 50 ps); ``make check-sram-derate-bad``
