# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock. The chip carries 128 instances.

![Routed layout of release 1.1, run r12](doc/layout.png)

The picture is the routed layout of release 1.1 from run r12 (signal metal M2
to M7 and the SRAMs): die 149.31 x 221.67 um, code banks in two columns on
the west side, scale banks beside them, lanes against the east edge.

## Releases

| Release | What it is | Layout from | Verdict |
| --- | --- | --- | --- |
| 1.1 | the register ring's interval counters restart at each snapshot and stop at 0xFFFF_FFFF, `ID` reads 0xD2; made as an ECO on the routed 1.0 database | commit a17dbf8, run r12 (runs/r12_signoff.rst) | `make signoff` SIGNOFF PASS on both layouts with every own check and the proof; `signoff run --release` on the ECO configuration SIGNOFF PASS, 30 checks, record 37 of 37 |
| 2.0 | the function of 1.1 at 833.3 ps (1,200 MHz) in the same die and pins, from its own RTL modules (`grade_1200/rtl`) and the shared flow | commit c4b8eb5 (flow) and 048ebab (checks), run r17 (runs/r17_release_2_0.rst) | `signoff run --release` SIGNOFF PASS, 30 checks, record 37 of 37; one `make signoff` from a fresh clone of 9ff95fa (run r18, runs/r18_signoff_all.rst) SIGNOFF PASS on 1.0, 2.0 and the 1.1 ECO with every own check and the proofs, its 2.0 layout byte-identical to r17's |
| 1.0 | the first signed-off layout | commit e3e481f, run r09 (runs/r09_signoff.rst) | `make signoff` SIGNOFF PASS with every own check; `signoff run --release` SIGNOFF PASS, 29 checks, record 37 of 37 |

The integrator's views are those of release 1.1: `make signoff` (or `make
eco-signoff` on a built 1.0 layout) writes them to `build/eco/flow/handoff/`,
beside the 1.0 views in `build/flow/handoff/`. Pins, pin order, outline,
clocks, budgets and the LEF's obstructions are those of 1.0
(doc/integration.rst, section Revision 1.1). At 833.3 ps the views are
those of release 2.0 in `build/grade_1200/flow/handoff/` (doc/integration.rst,
section Revision 2.0, the 1,200 MHz grade).

## Revision 2.0

Revision 2.0 is the 1,200 MHz speed grade: the function of release 1.1 at
833.3 ps, with the die, pins and pin order of release 1.0, for compute units
on the 9,600 MT/s memory. `make grade-signoff` builds it from the RTL to GDS
under `build/grade_1200/` (the modules of `grade_1200/rtl` replace those of
the 1.1 RTL, and `GRADE=1200` selects its settings in `flow/flow.mk` and
`constraints/grade.sdc`), then runs its sign-off configuration
(`signoff/nantahala_dql_1200.toml`), our own checks and the counters' proof.

Release 2.0 is the layout of run r17, built by `make signoff` from a fresh
clone of commit c4b8eb5 and judged at commit 048ebab, which changes only
the pending list and the sign-off schedule of `make signoff`, so no stage
was rebuilt. `signoff run signoff/nantahala_dql_1200.toml --release` gave
SIGNOFF PASS with 30 checks and `record` 37 of 37, and `make grade-checks`
gave SIGNOFF PASS with every own check and the counters' proof
(runs/r17_release_2_0.rst). The static drop that r15 missed fell from 2.13%
to 1.22% on VSS once the tree stage put the clock root 8 um off the macros'
sides. The pending list is empty. Run r18, one `make signoff` from a fresh
clone of commit 9ff95fa, rebuilt the same 2.0 layout byte for byte and gave
SIGNOFF PASS on all three configurations with every own check and the
proofs (runs/r18_signoff_all.rst). `make grade-signoff` writes its views to
`build/grade_1200/flow/handoff/`.

![Routed layout of revision 2.0, run r17](doc/layout_2_0.png)

The r17 layout (signal metal M2 to M7 and the SRAMs) keeps the 1.0
floorplan: code banks in two columns on the west side, the engines between
the banks' pin edge and the lanes, lanes against the east edge. Global route
had no overflow.

Every figure below comes from run r17: the release run
(`signoff run --release`) for the sign-off command's figures, and `make
grade-checks` on the same layout for the own checks.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| function of revision 1.1, bit-exact | the locked 1.1 bench passes its 12 runs on the RTL, and on the synthesized and final netlists | r17 |
| one row per cycle sustained | 100% over 3035 rows, longest gap 0 cycles | r17 |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | r17 |
| mutants (85% of 30, 70% of 20 in control) | 96.7% and 95% by the locked bench alone, which binds at a release (release run); 100% and 95% with the extra bench (`make grade-checks`) | r17 |
| coverage 90% of lines and branches | 100% of lines, 99.79% of branches | r17 |
| core clock 833.3 ps met at SS with 5% OCV | setup +7.3 ps at SS, +144.4 at TT, +205.3 at FF (func, sign-off command) | r17 |
| hold met at FF (and SS), 8 ps uncertainty | +5.0 ps at FF, +10.0 at TT, +11.2 at SS, both modes | r17 |
| window loop closed with no exception | engine part +111.5 ps, bank part +94.7 ps at SS; closed at TT and FF; no exception names the loop (loop report) | r17 |
| scan shift at 100 MHz | setup +4205.5 ps at SS; 16 chains shift on the final netlist (own check) | r17 |
| clock skew 80 ps, insertion 350 ps | skew 56.7 / 45.7 / 45.4 ps, insertion at most 316.1 / 248.5 / 218.0 ps at SS / TT / FF (own check) | r17 |
| clock-pin slew 60 ps | 43.5 ps (sign-off clocks check) | r17 |
| port registers within 5% of the period of the mean arrival | 23.4 ps at most, of 41.7 | r17 |
| port budgets, 50.2% / 44.8% / 35.2% of the period outside | 418.4 / 373.4 / 293.4 ps outside (sign-off sdc check); every slack item passes, output setup +54.3 ps at SS | r17 |
| SLVT at most 25% of cells | 3.8% | r17 |
| die, pins and pin order of release 1.0 | 0 changes in pins, pin order and outline (sign-off frozen check against the 1.0 database) | r17 |
| die area at most 33,100 um2 | 33,098 um2; utilization 52.22% | r17 |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7 (sign-off routing check) | r17 |
| static IR drop 2% per rail (SRAMs 3.94 and 1.35 mW) | 1.41% on VDD, 1.22% on VSS (estimate: SRAM power from the specification); r15 had 2.13% on VSS | r17 |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows; LVS passes; 0 router markers (the ECO stage routed nothing) | r17 |
| GDS, LEF, netlist, SPEF, SDC, SS and FF models | written to `build/grade_1200/flow/handoff`; models within 10.5 ps of flat timing (own check) | r17 |
| counters exact at every snapshot | 12 properties proved on the 2.0 ring (`make grade-proof`, r17); the variant without the carry between bytes fails (`make grade-proof-bad`, in `make ci`) | r17 |

Steps of the work and their records: the trial on the routed 1.1 layout at
833.3 ps and the RTL changes that took placed SS slack from -102.9 to -40.8
ps (r13, runs/r13_grade_trial.rst), the first full pass (r14), the first
closure round and the fix for the drop judged at the clock tree (r15 and
r16, runs/r15_grade_closure.rst), the release run (r17,
runs/r17_release_2_0.rst), and one `make signoff` of all three
configurations (r18, runs/r18_signoff_all.rst).

## Targets and results, release 1.1

Every figure below comes from run r12, one `make signoff
ECO_SIGNOFF_FLAGS=--record` from a fresh clone of commit a17dbf8: the sign-off
command on the ECO configuration (signoff/nantahala_dql_eco.toml) and our own
checks on the ECO layout. The 1.5:1 ratio applies to the core, the rows'
rectangle; the die adds a 2.16 um margin on every side.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of the 12 bench runs matches on the RTL, and on the synthesized and final netlists from four starts each | r12 |
| one row per cycle sustained (interval at most 100%) | 100% over 3035 rows, longest gap 0 cycles, all formats, both orientations, two tile switches (runs/sustained_workload.rst) | r12 |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | r12 |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95% | r12 |
| coverage 90% of lines and branches | 100% of lines, 99.76% of branches | r12 |
| core clock 937.5 ps met at SS with 5% OCV | setup +5.4 ps at SS, +152.5 at TT, +229.6 at FF (func, sign-off command; the SS path runs into the new restart gate of stalls_count[31]) | r12 |
| hold met at FF (and SS), 8 ps uncertainty | +4.9 ps at FF, +8.5 at TT, +6.8 at SS, both modes (sign-off command) | r12 |
| ring clock 5 ns, asynchronous | met; every crossing has a listed scheme (sign-off crossings check) | r12 |
| scan shift at 100 MHz | setup +4088.1 ps at SS with every scan flop timed (sign-off command); hold as func; 16 chains shift on the final netlist (own check) | r12 |
| full scan, clock gating | 13303 of 13307 flops are scan flops (the 4 others are reset synchronizers); every clock gate is an ICG with its test enable on scan_en | r12 |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 52.7 / 45.2 / 45.0 ps at SS / TT / FF; insertion at most 343.7 / 269.0 / 232.2 ps (own check, nominal) | r12 |
| clock-pin slew 60 ps (sign-off clocks check) | 45.3 ps | r12 |
| port registers within 5% of the period of the mean arrival | 26.6 ps at most | r12 |
| SLVT at most 25% of cells | 3.9% | r12 |
| outline 1.5:1 at 54%, fixed at freeze | core 144.99 x 217.35 um (1.499:1), die 149.31 x 221.67 um (33097.5 um2); 51.87% after routing | r12 |
| pins: operand east, fill and descriptor west, ring south, clock southwest | the pins, pin order and outline of release 1.0, unchanged (sign-off frozen check); held on 1.0 by make check-floorplan in make ci | r12 |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 carry only the grid (sign-off routing check) | r12 |
| static IR drop 2% per rail | 1.26% on VDD, 1.15% on VSS (estimate: SRAM power from the specification) | r12 |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows of 10 um; the stock classes are not judged; LVS passes; 0 router violations | r12 |
| GDS, LEF, netlist, SS and FF timing models | written by make eco-signoff to build/eco/flow/handoff; models within 10.1 ps of flat timing (own check, 12 ps allowed) | r12 |
| revision 1.1 behaviour of `ID`, `ROWS` and `STALLS` | the bench on the patched copy passes every run; the counters' saturation and restart proved (8 properties, `make proof`), and the same harness fails on the 1.0 RTL (`make proof-bad`) | r12 |
| ECO netlist equals the 1.1 RTL | 13,307 registers, 533 outputs and 642 macro inputs proved equal to the resynthesized 1.1 netlist (equiv); 13,614 registers proved equal to the 1.1 RTL (rtl) | r12 |
| ECO keeps pins, pin order, outline, placement and clock tree of 1.0 | 0 changes in each (sign-off frozen check) | r12 |
| ECO goals: cells added at most 232, removed 0, moved 0, nets rerouted at most 550 (twice the estimate in signoff/nantahala_dql_eco.toml) | 116 added, 0 removed, 0 moved, 0 resized, 266 nets rerouted | r12 |

## Targets and results, release 1.0

The same targets on release 1.0, from run r09 (commit e3e481f), whose layout
the release run judged again. Each timing figure is the sign-off command's
slack item (runs/r09_signoff.rst, section Worst paths, gives the paths). The
flow's own report of that layout gives the same setup and hold at SS and FF
to 0.1 ps, because it reads the same extraction and budgets. It has no TT
corner and no shift mode.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of the 12 bench runs matches on the RTL, and on the synthesized and final netlists from four starts each | r09 |
| one row per cycle sustained (interval at most 100%) | 100% over 3035 rows, longest gap 0 cycles, all formats, both orientations, two tile switches (runs/sustained_workload.rst) | r09 |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | r09 |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95% | r09 |
| coverage 90% of lines and branches | 100% of lines, 99.76% of branches | r09 |
| core clock 937.5 ps met at SS with 5% OCV | setup +6.4 ps at SS, +154.4 at TT, +231.5 at FF (func, sign-off command) | r09 |
| hold met at FF (and SS), 8 ps uncertainty | +5.2 ps at FF, +9.2 at TT, +15.3 at SS, both modes (sign-off command) | r09 |
| ring clock 5 ns, asynchronous | met; every crossing has a listed scheme (sign-off crossings check) | r09 |
| scan shift at 100 MHz | setup +4092.4 ps at SS with every scan flop timed (sign-off command); hold as func; 16 chains shift on the final netlist (own check) | r09 |
| full scan, clock gating | 13303 of 13307 flops are scan flops (the 4 others are reset synchronizers); every clock gate is an ICG with its test enable on scan_en | r09 |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 52.7 / 44.5 / 42.9 ps at SS / TT / FF; insertion at most 343.9 / 268.5 / 230.2 ps (own check, nominal) | r09 |
| clock-pin slew 60 ps (sign-off clocks check) | 45.6 ps | r09 |
| port registers within 5% of the period of the mean arrival | 26.6 ps at most | r09 |
| SLVT at most 25% of cells | 3.9% | r09 |
| outline 1.5:1 at 54%, fixed at freeze | core 144.99 x 217.35 um (1.499:1), die 149.31 x 221.67 um (33097.5 um2); 51.84% after routing | r09 |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by make check-floorplan on the stitched placement | make ci |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 carry only the grid (sign-off routing check) | r09 |
| static IR drop 2% per rail | 1.25% on VDD, 1.14% on VSS (estimate: SRAM power from the specification) | r09 |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows of 10 um; the stock classes are not judged; LVS passes; 0 router violations | r09 |
| GDS, LEF, netlist, SS and FF timing models | written by make handoff; models within 10.1 ps of flat timing (own check, 12 ps allowed) | r09 |

## How far a rebuild repeats

`make signoff` rebuilds release 1.0 before it applies the ECO, so the ECO
starts from the release's database as make rebuilds it, and finds every
object it edits by query. Two builds of the same commit used to part at the clock tree, whose leaf
cuts followed an order of database handles (r09 against r10). The cuts now
follow the drivers' names. r11 and r12, fresh clones of two commits with the
same flow files, each on 8 threads on this machine, then gave the same final
layout: the same `6_final.def` apart from its header, the same netlist and
the same figures. One clock-tree buffer was still mirrored differently after
the clock tree stage, by the installed OpenROAD's `optimize_mirroring`, and
the next stage's legalization placed it the same way in both runs
(runs/repeatability.rst).

* Repeat exactly: the synthesized netlist and every figure fixed before the
  clock tree (cell count 50,877, core and die, period), the bench, coverage
  and mutant figures, and, on this machine at 8 threads, the whole layout
  and every sign-off figure of r11 and r12.
* Repeat within the record's tolerance only (2%, 18.75 ps for a slack):
  layout figures between r09 and r11 (setup at SS +6.4 and +8.4 ps, hold at
  FF +5.2 and +5.0 ps, 58,925 and 58,912 cells), and, we expect, rebuilds on
  another machine or at another thread count. r11's 1.0 sign-off compared
  its figures with r09's record and passed all 37 items.

The speed-grade setting leaves release 1.0 as it was: built through global
route at commit 8458e08, its database equals r12's apart from the DEF header,
and its mode SDCs as the timer writes them are unchanged
(runs/repeatability.rst). In run r17, `make signoff` from a fresh clone of
c4b8eb5 built release 1.0 beside 2.0, and its 1.0 sign-off passed with
`record` 37 of 37 against r09. Run r18, from a fresh clone of 9ff95fa,
rebuilt the 1.0, 2.0 and 1.1 layouts with final netlists and DEFs
byte-identical to r17's (runs/r18_signoff_all.rst).

Release 1.0 keeps r09's layout and figures. A rebuild of it with today's
flow gives r11's layout, which passes the same sign-off, and that layout is
the start of the 1.1 ECO.

## Status

**Release 2.0** is the layout of run r17 (runs/r17_release_2_0.rst), and
`signoff run --release` on the 2.0 configuration gave SIGNOFF PASS with 30
checks and `record` 37 of 37. Run r18 (runs/r18_signoff_all.rst) was one
`make signoff` from a fresh clone of commit 9ff95fa, `build/` empty, with no
other job on the machine: it exited 0 after 15,049 s with SIGNOFF PASS on
release 1.0 (29 checks), revision 2.0 (30 checks) and the revision 1.1 ECO
(30 checks), `record` 37 of 37 in each, every own check passing on all
three layouts, and the counters' proofs passing on the 2.0 and 1.1 rings.
Its final netlists and DEFs are byte-identical to r17's, so the release 2.0
layout is the one that r18 signed off. Memory in use peaked at 28 GB. In
r17, an earlier schedule of `make signoff` ran the 1.1 ECO's route beside
the 2.0 sign-off and the kernel ended it for lack of memory; the schedule
that r18 ran (commit 9a5bf25) keeps the routes and the sign-off parts apart.

**Release 1.1** is the ECO layout of run r12: one `make signoff
ECO_SIGNOFF_FLAGS=--record` from a fresh clone of commit a17dbf8, with
`build/` empty at the start, exited 0 after 8,263 s. It rebuilt release 1.0
and gave SIGNOFF PASS on it (29 checks, `record` 37 of 37 against r09's
figures), applied the ECO, and gave SIGNOFF PASS on the ECO configuration (29
checks). Every own check passed on both layouts, and so did the proof.
`signoff run --release` on the ECO configuration then judged the same
layout in r12's checkout, moved to commit 612cd5a (which adds the recorded
figures and the run's records), and gave SIGNOFF PASS with 30 checks passed
and its `record` check comparing 37 items with `runs/signoff.csv`. The run
before, r11, stopped in its ECO stage on a stray bracket
(runs/r11_signoff.rst). The pending list (`signoff/pending`) is empty.

Revision 1.1 was made as the specification's rules require for a late change.
The release 1.0 RTL, bench and `design.json` stay as they are and are locked.
`eco/revision_1_1.patch` changes a copy of them under `build/eco/src`, and the
ECO stage (`eco/revision_1_1.tcl`) edits the routed 1.0 database in place.

* The patch changes the ring's counters and `ID`, and, because the bench on the
  patched copy showed that a ring reset after an odd number of snapshots
  restarted the counters through the 1.0 handshake, the ring reset's handling
  of the snapshot request (design review, case 25). The bench on the copy
  checks `ID`, the counts between consecutive snapshots with `COUNT_EN`
  toggled, with rows and stalls on the snapshot's own edge, across a core
  reset and a ring reset, and a snapshot in the first cycle after each reset.
  On the copy every bench run passes, with mutants 30 of 30 and 19 of 20 in
  control, and coverage of 100% of lines and 99.76% of branches (r12).
* The counters are proved on the patched ring (`make proof`: 8 properties,
  saturation included, from free start values) and the same harness fails on
  the 1.0 RTL with a trace from 0xFFFF_FFFF to 0 and one in which a snapshot
  leaves the count running (`make proof-bad`, runs/proof_counters.rst).
* The ECO stage finds its registers and nets by query, adds 116 cells
  beside the registers that they serve with every start cell locked, and
  reroutes the nets whose pins changed. In r12 it moved and removed none,
  rerouted 266 nets with 0 router violations in 1,193 s, and took setup at SS from +8.4 to +5.4 ps and hold at
  FF from +5.0 to +4.9 ps.
* Rebuilds now repeat further: the clock tree's leaf cuts follow the drivers'
  names, not database handles (runs/repeatability.rst).

Thin, resting on estimates, or not done (none of these fails a limit):

* Revision 2.0: setup at SS has +7.3 ps and hold at FF +5.0 ps; the mutant figures above the bars
  rest in part on the extra bench, which does not count at a release (the
  locked bench alone catches 29 of 30); the landed-scale survivor stays; the
  proof of the 2.0 ring assumes that each byte's flag matches its byte until
  the first clock edge; `grade_1200/formal/grade_proof_log.py` repeats part
  of `formal/proof_log.py`; the code banks' clock step of the tree stage
  added no buffer in r14, because the estimate at the tree already put the
  banks at the loop registers' latency.
* Setup at SS has +5.4 ps and hold at FF +4.9 ps in release 1.1, and SS
  clock insertion reaches 343.7 ps against 350 ps.
* Hold at FF is +5.0 ps in 1.0 and 2.0 and +4.9 ps in 1.1, inside the
  block alone. Timed flat inside a top, with the top's wires at the pins
  and the top's clock tree, a register-to-register hold path inside the
  block can read several picoseconds worse than alone, which would take
  most of that margin. No top exists here, so this was not timed.
* The timing models agree with flat timing within 10.1 ps against the
  check's 12 ps tolerance.
* The SRAM timing views are typical only and the macro powers are the
  specification's, so paths through the SRAMs, the power and the IR figure are
  estimates.
* The DRC deck runs on 69 of the die's 345 windows of 10 um and does not judge
  the kit's stock classes.
* The bench cannot reach saturation, which rests on the proof alone. The proof
  covers the counters from one `clk` edge to the next with `snap_take` as the
  RTL forms it, not the ring-side handshake or the read path.
* A snapshot still in flight when a ring reset starts loses its counts, as the
  interface note states. No bench run checks that case.
* One control mutant survives on both revisions (`u_unpack.consume` stuck at 0
  in the landed-scale list), and the bench does not show by its effect that
  the ring side sees the core in reset (runs/bench_mutants.rst).
* The ECO stage's route loop and final checks repeat those of the release's
  own ECO and final stages, which stay as release 1.0 built them.
* The clock tree's mirroring pass in the installed OpenROAD can flip a hold
  buffer differently from run to run (runs/repeatability.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys,
OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, jq, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`).

## Test

    make ci

This is the test command that CI runs (`.ci/run` installs pytest, jq and z3
where they are missing, and calls it). It runs the model's unit checks,
regenerates and compares the bench vectors, the four-state check and its
failing demonstration, `signoff run --only lock,design,bench,mutants,coverage`,
the same lock, design and bench checks on the revision 1.1 copy, the
counters' proof and its failing demonstration on the 1.0 RTL, the flow through
global placement and scan stitching with the floorplan check and `signoff run
--early` on that database, and the floorplan check's failing demonstration.
For revision 2.0 it adds the lock, design and bench checks on its
configuration, its counters' proof and the proof's failing demonstration,
the extra bench's failing demonstration, and its flow through scan
stitching with the floorplan check and `signoff run --early`.

`make signoff` rebuilds release 1.0 from the RTL to GDS and applies the
revision 1.1 ECO to that layout, beside the revision 2.0 flow (8 and 7
threads; a lock keeps the detailed routes and ECO stages apart). It then
runs the three sign-off parts one after another: each writes the hand-off
views, runs the sign-off configuration and our own checks
(`check-scan-shift`, `check-clocks`, `check-utilization`, `check-vt`,
`check-models`, `loop-report`), and the counters' proof where the ring is
new. It runs outside CI; r18 took 15,049 s (runs/r18_signoff_all.rst). `make
eco-signoff` does the ECO part alone on a built 1.0 layout, and `make
grade-signoff` the 2.0 part. After a change that moves the recorded figures,
run `make signoff` with `SIGNOFF_FLAGS=--record` (1.0),
`ECO_SIGNOFF_FLAGS=--record` (1.1) or `GRADE_SIGNOFF_FLAGS=--record` (2.0)
and commit `runs/signoff.csv`. `make
checks-bad loop-report-bad proof-bad` shows each own check failing on a bad
input.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification), the interface note, the integration notes, the review table |
| `rtl/` | the Verilog RTL of release 1.0, one module per file |
| `tb/` | the testbench, the four-state check, the SRAM models |
| `model/` | the reference model, its checks, the vector generator |
| `eco/` | revision 1.1: the patch to the RTL, bench and model, the ECO stage, its make rules |
| `formal/` | the proof of the ring's interval counters |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, physical design and hand-off scripts, one per stage |
| `scripts/` | our own checks, the layout picture and the IR map |
| `signoff/` | the sign-off configurations of 1.0 and 1.1 and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
