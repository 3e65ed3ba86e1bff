# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock, and a 1,200 MHz grade at 833.3 ps in the
same die and pins. The chip carries 128 instances.

![Routed layout of revision 1.2, run r19](doc/layout.png)

The picture is the routed layout of revision 1.2 from run r19 (signal metal M2
to M7 and the SRAMs): die 149.31 x 221.67 um, code banks in two columns on
the west side, scale banks beside them, lanes against the east edge.

## Releases

| Revision | What it is | Layout from | Verdict |
| --- | --- | --- | --- |
| 1.2 | revision 1.1 with the fill interlock, subnormal scales and SRAM check derate repaired, at 937.5 ps | commit f020672, run r19 (runs/r19_repairs.rst), rebuilt byte for byte by `make signoff` in r21 | SIGNOFF PASS (release run, r20; `make signoff`, r21); every own check and the counters' proof pass |
| 2.1 | revision 2.0 with the same repairs, at 833.3 ps (1,200 MHz), from `grade_1200/rtl` | commit 5924a56, `make signoff` in run r21 (runs/r21_signoff_all.rst); an earlier build in r19 and r20 | SIGNOFF PASS (`make signoff`, r21; release run on the r20 build); every own check and the counters' proof pass |
| 2.0 | the function of 1.1 at 833.3 ps | commit c4b8eb5, run r17 (runs/r17_release_2_0.rst) | SIGNOFF PASS (release run), superseded by 2.1 |
| 1.1 | the ring's interval counters restart at each snapshot and stop at 0xFFFF_FFFF, `ID` reads 0xD2; an ECO on the routed 1.0 database | commit a17dbf8, run r12 (runs/r12_signoff.rst) | SIGNOFF PASS (release run), superseded by 1.2 |
| 1.0 | the first signed-off layout | commit e3e481f, run r09 (runs/r09_signoff.rst) | SIGNOFF PASS (release run), superseded by 1.2 |

Releases 1.0, 1.1 and 2.0 carry the three faults that revisions 1.2 and 2.1
repair, and their sign-off timed the SRAMs' setup and hold checks without
the 10% derate of the SRAMs' typical view (design review, cases 36 to 38).
They were not timed again with the repaired constraints. Their flow, the
1.1 ECO stage (`eco/revision_1_1.tcl`) and their configurations
(`signoff/nantahala_dql.toml`, `signoff/nantahala_dql_eco.toml`) run at
commit ae051b0, where `make signoff` builds all three.

The integrator's views are those of revision 1.2 at 937.5 ps and of
revision 2.1 at 833.3 ps, which `make signoff` writes to
`build/grade_1066/flow/handoff/` and `build/grade_1200/flow/handoff/`. Pins,
pin order, outline, clocks, budgets and the LEF's obstructions are those of
release 1.0 (doc/integration.rst, section Revisions 1.2 and 2.1).

## Revisions 1.2 and 2.1

Three faults of releases 1.0, 1.1 and 2.0 are repaired in both grades. The
release 1.0 RTL, bench, model and vectors stay as released and locked, so
the 937.5 ps design takes the repairs as the specification's rules for a
late change require: `eco/revision_1_2.patch` changes the copy under
`build/eco/src` after `eco/revision_1_1.patch`, and make generates the
copy's vectors again from its own model. The 2.1 modules in
`grade_1200/rtl` take the repairs directly. The lane change alone adds
about 2,300 cells over 32 lanes, far beyond an ECO, so both grades are new
layouts from their RTL.

| Fault | Repair | Test that fails before and passes after |
| --- | --- | --- |
| A descriptor waited while any fill stage held a beat of its tile, so a full-rate stream of beats held it (first row 3,010 cycles after acceptance in a 3,000-cycle stream) | each descriptor counts only the code and scale-beat writes still owed at its acceptance edge (plan, section Arbitration and fills) | `fill_stream`: first row 299 cycles after acceptance on the 1.1 RTL; 11 cycles for code beats and 16 for scale beats on 1.2 and 2.1 |
| A subnormal scale counted as zero (INT8 5 times 0x0040 gave 0x0000, not 0x0120) | the lane normalizes the scale's fraction beside the code's magnitude, and only a rounded result below 2^-126 flushes (plan, section Numerics, rule 3) | `numeric`'s subnormal segment: 216 wrong lanes on the 1.1 RTL; an exhaustive sweep of both lanes against the model, 0 mismatches (189,148 before) |
| The SRAM derate of 10% covered their delays but not their 50 ps setup and hold checks | `constraints/common.sdc` derates the checks too (`-cell_check`, early factor above 1 for hold) | `make check-sram-derate`: every SRAM check at 55 ps; 1,272 ends at 50 ps with the released SDC |

## Targets and results, revision 1.2

Every figure comes from run r19 (runs/r19_repairs.rst): the sign-off
command on `signoff/nantahala_dql_1066.toml` and our own checks on the same
layout. The 1.5:1 ratio applies to the core, the rows' rectangle; the die
adds a 2.16 um margin on every side.

| Target (specification) | Measured |
| --- | --- |
| bit-exact against the reference model | every row of the 12 bench runs matches on the RTL, and on the synthesized and final netlists from four starts each |
| one row per cycle sustained | 100% over 3035 rows, longest gap 0 cycles, all formats, both orientations, two tile switches |
| first row at most 10 cycles after acceptance with the block idle (the plan, section Pipeline and advance) | 9 cycles at every alignment |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95% |
| coverage 90% of lines and branches | 100% of lines, 99.58% of branches |
| core clock 937.5 ps met at SS with 5% OCV | setup +5.8 ps at SS, +164.7 at TT, +237.9 at FF (func, sign-off command); shift +4148.3 ps at SS |
| hold met at FF (and SS), 8 ps uncertainty | +5.8 ps at FF, +6.9 at TT, +5.2 at SS, both modes (sign-off command) |
| SRAM setup and hold checks derated by 10% | every SRAM input at 55.00 ps of setup at SS and of hold at FF, 636 ends each (own check) |
| window loop closed with no exception | engine part +155.6 ps, bank part +77.0 ps at SS; closed at TT and FF; no exception names the loop (loop report) |
| ring clock 5 ns, asynchronous | met; every crossing has a listed scheme (sign-off crossings check) |
| scan shift at 100 MHz | setup +4148.3 ps at SS with every scan flop timed (sign-off command); hold as func; 16 chains shift on the final netlist (own check) |
| full scan, clock gating | 13,467 of 13,471 flops are scan flops (the 4 others are reset synchronizers); every clock gate is an ICG with its test enable on scan_en |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 53.8 / 44.4 / 40.7 ps at SS / TT / FF; insertion at most 325.1 / 255.8 / 221.1 ps (own check, nominal) |
| clock-pin slew 60 ps | 37.6 ps (sign-off clocks check) |
| port registers within 5% of the period of the mean arrival | 23.7 ps at most at SS, of 46.9 (sign-off clocks check) |
| SLVT at most 25% of cells | 3.4% |
| outline 1.5:1 at 54%, fixed at freeze; pins and pin order of release 1.0 | core 144.99 x 217.35 um (1.499:1), die 149.31 x 221.67 um; 0 changes in pins, pin order and outline (sign-off frozen check); 53.34% after routing |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 carry only the grid (sign-off routing check) |
| static IR drop 2% per rail | 1.54% on VDD, 1.09% on VSS (estimate: SRAM power from the specification) |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows of 10 um; the stock classes (54,537 markers in 15 rules) are not judged; LVS passes; 0 router violations |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | written to `build/grade_1066/flow/handoff`; models within 10.7 ps of flat timing over 3,072 port slacks (own check, 12 ps allowed) |
| counters exact at every snapshot | 8 properties proved on the 1.2 ring, saturation included (`make proof`); the same harness fails on the 1.0 RTL (`make proof-bad`, in `make ci`) |

## Targets and results, revision 2.1

Revision 2.1 is held to the same targets with the 1,200 MHz grade's period
and budgets (signoff/nantahala_dql_1200.limits.toml). Every figure comes
from run r21 (runs/r21_signoff_all.rst), the `make signoff` build: the
sign-off command on `signoff/nantahala_dql_1200.toml` and our own checks on
the same layout.
Rows that the 1.2 table answers alike (bit-exact rows, full scan, clock
gating, outline, layers, the ring clock) are left out.

| Target (specification, 1,200 MHz grade) | Measured |
| --- | --- |
| one row per cycle sustained | 100% over 3035 rows, longest gap 0 cycles |
| first row at most 10 cycles after acceptance with the block idle | 9 cycles at every alignment |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95%, by the design's own bench alone |
| coverage 90% of lines and branches | 100% of lines, 99.62% of branches, by the design's own bench alone |
| core clock 833.3 ps met at SS with 5% OCV | setup +10.5 ps at SS, +136.4 at TT, +194.0 at FF (func); shift +4195.7 ps at SS |
| hold met at FF (and SS), 8 ps uncertainty | +5.7 ps at FF, +7.3 at TT, +6.9 at SS, both modes |
| SRAM setup and hold checks derated by 10% | every SRAM input at 55.00 ps of setup at SS and of hold at FF, 636 ends each (own check) |
| window loop closed with no exception | engine part +110.5 ps, bank part +43.6 ps at SS; closed at TT and FF (loop report) |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 65.6 / 52.0 / 46.6 ps at SS / TT / FF; insertion at most 347.1 / 270.2 / 231.6 ps (own check, nominal) |
| clock-pin slew 60 ps | 43.9 ps |
| port registers within 5% of the period of the mean arrival | 25.0 ps at most at SS, of 41.7 |
| SLVT at most 25% of cells | 3.6% |
| utilization, pins and outline of release 1.0 | 53.42% after routing; 0 changes in pins, pin order and outline (sign-off frozen check) |
| static IR drop 2% per rail | 1.45% on VDD, 1.28% on VSS (estimate: SRAM power from the specification) |
| DRC and LVS | 0 judged DRC markers on 69 of 345 windows; LVS passes; 0 router violations |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | written to `build/grade_1200/flow/handoff`; models within 11.3 ps of flat timing over 3,072 port slacks (own check, 12 ps allowed) |
| counters exact at every snapshot | 12 properties proved on the 2.1 ring (`make grade-proof`) |

## How far a rebuild repeats

The flow runs each grade on a pinned thread count (8 for 937.5 ps, 7 for
833.3 ps). On this machine, two fresh clones of the same flow files gave
byte-identical final netlists and DEFs for every released layout (r11 and
r12 for release 1.0, r17 and r18 for 1.0, 1.1 and 2.0), and run r21
rebuilt the 1.2 layout of r19 byte for byte (netlist, DEF and database; the
GDS apart from its dates). The tree stage's mirroring pass in the installed
OpenROAD can flip other cells from run to run. In r21 it flipped a flop of
the 2.1 layout the other way, global route then numbered 13 hold buffers
in another order, and the 2.1 layout came out different from r20's, with
7.3 ps less setup slack at SS and 1.9 ps more hold slack at FF
(runs/r21_signoff_all.rst).

## Status

`make signoff` from a fresh clone with `build/` empty (run r21,
runs/r21_signoff_all.rst) gave SIGNOFF PASS on both revisions (30 checks
each, `record` 37 of 37), and every own check and both counters' proofs
passed. It exited 0 after 6.7 hours.

**Revision 1.2** is the layout of run r19 (runs/r19_repairs.rst), which
r21 built again byte for byte. The sign-off command on
`signoff/nantahala_dql_1066.toml` gave SIGNOFF PASS with 29 checks in r19,
and every own check (scan shift, clocks, utilization, Vt mix,
SRAM derate, timing models, loop report) and the counters' proof passed on
the same layout. Its first layout failed the slew item at SS on three pins
by up to 2.4 ps, and the ECO stage's electrical repair on the extracted
route, now run in both grades, cleared them.

**Revision 2.1** is the layout of run r21. The earlier build of runs r19
and r20 (runs/r20_grade_1200.rst) also passed, with setup +17.8 ps at SS
and hold +3.8 ps at FF, and `signoff run --release` gave SIGNOFF PASS on it
and on 1.2 (30 checks each, `record` 37 of 37) in run r20.

**Releases 1.0, 1.1 and 2.0** stay as released at their commits and are
superseded by 1.2 and 2.1. The pending list (`signoff/pending`) is empty.

Thin, resting on estimates, or not done:

* Revision 1.2: setup at SS has +5.8 ps and hold at FF +5.8 ps (+5.2 ps
  at SS, on a scan input).
* Revision 2.1: hold at FF has +5.7 ps and setup at SS +10.5 ps, and the
  latest flop at SS is 2.9 ps inside the 350 ps insertion limit.
* Hold inside the block alone is thin at FF. Timed flat inside a top, with
  the top's wires at the pins and the top's clock tree, a
  register-to-register hold path inside the block can read several
  picoseconds worse than alone. No top exists here, so this was not timed.
* The SRAM timing views are typical only and the macro powers are the
  specification's, so paths through the SRAMs, the power and the IR figure
  are estimates. The SRAMs' delays and checks carry a 10% derate for it.
* The DRC deck runs on 69 of the die's 345 windows of 10 um and does not
  judge the kit's stock classes.
* The bench cannot reach the counters' saturation, which rests on the proof
  alone. The proof covers the counters from one `clk` edge to the next with
  `snap_take` as the RTL forms it, not the ring-side handshake or the read
  path. A snapshot still in flight when a ring reset starts loses its
  counts, as the interface note states, and no bench run checks that case.
* One control mutant survives on both grades (`u_unpack.consume` stuck at 0
  in the landed-scale list), and the bench does not show by its effect that
  the ring side sees the core in reset (runs/bench_mutants.rst).
* The fill interlock's bench case for a write held behind reads of the
  other tile depends on the bank schedule: 7 of its 16 phases would show a
  descriptor released one write early. The RTL's assertions check the
  counts in every run, but the sign-off command does not count an
  assertion as a failure.
* A descriptor waits for every earlier beat of its tile, also those it does
  not read, so with scale beats held its first row can come 16 cycles after
  acceptance instead of 9.
* `ID` reads 0xD2 in revisions 1.1, 1.2, 2.0 and 2.1, so software cannot
  tell a repaired revision from a released one by the register.
* Releases 1.0, 1.1 and 2.0 were not timed again with the SRAM checks
  derated.
* The clock tree's mirroring pass in the installed OpenROAD can flip cells
  differently from run to run (runs/repeatability.rst), so a rebuild of 2.1
  gives a slightly different layout (runs/r21_signoff_all.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys,
OpenROAD, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, jq, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`).

## Test

    make ci

This is the test command that CI runs (`.ci/run` installs pytest, jq and z3
where they are missing, and calls it). It runs the model's unit checks,
regenerates and compares the release bench vectors, builds the revision 1.2
and 2.1 sources, runs the four-state check on both and its failing
demonstration, `signoff run --only lock,design,bench,mutants,coverage` on
revision 1.2, the counters' proof and its failing demonstration on the 1.0
RTL, the flow through global placement and scan stitching with the
floorplan and SRAM derate checks and `signoff run --early` on that
database, and the failing demonstrations of both checks. For revision 2.1
it adds the lock, design and bench checks, its counters' proof and the
proof's failing demonstration, the extra bench's failing demonstration, and
its flow through scan stitching with the same checks.

`make signoff` builds release 1.0's floorplan, against which both grades'
pins and outline are judged, then revisions 1.2 and 2.1 from the RTL to GDS
side by side (8 and 7 threads; a lock keeps the two detailed routes apart),
then runs the two sign-off parts one after another: each writes the
hand-off views, runs the sign-off configuration and our own checks
(`check-scan-shift`, `check-clocks`, `check-utilization`, `check-vt`,
`check-sram-derate`, `check-models`, `loop-report`) and the counters'
proof. It runs outside CI. `make grade-signoff` does the 2.1 part alone.
After a change that moves the recorded figures, run `make signoff` with
`SIGNOFF_FLAGS=--record` (1.2) or `GRADE_SIGNOFF_FLAGS=--record` (2.1) and
commit `runs/signoff.csv`. `make checks-bad loop-report-bad proof-bad`
shows each own check failing on a bad input.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification), the interface note, the integration notes, the review table |
| `rtl/` | the Verilog RTL of release 1.0, one module per file |
| `tb/` | the testbench, the four-state check, the SRAM models |
| `model/` | the reference model, its checks, the vector generator |
| `eco/` | the patches of revisions 1.1 and 1.2 to the RTL, bench and model, and the 1.1 ECO stage (run at commit ae051b0) |
| `grade_1200/` | the 2.1 modules, the extra bench and the 2.1 ring's proof |
| `formal/` | the proof of the ring's interval counters |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, physical design and hand-off scripts, one per stage |
| `scripts/` | our own checks, the layout picture and the IR map |
| `signoff/` | the sign-off configurations of 1.2 and 2.1, of the earlier releases, and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
