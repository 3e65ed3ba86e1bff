# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock. The chip carries 128 instances.

![Routed layout, run r09](doc/layout.png)

The picture is the final routed layout of run r09 (signal metal M2 to M7 and
the SRAMs): die 149.31 x 221.67 um, code banks in two columns on the west
side, scale banks beside them, lanes against the east edge.

## Targets and results

Every figure below comes from run r09, one `make signoff` from a fresh
clone of commit e3e481f (runs/r09_signoff.rst), whose layout the release run
judged again. The 1.5:1 ratio applies to the core, the rows' rectangle; the
die adds a 2.16 um margin on every side.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of the 12 bench runs matches on the RTL, and on the synthesized and final netlists from four starts each | r09, e3e481f |
| one row per cycle sustained (interval at most 100%) | 100% over 3035 rows, longest gap 0 cycles, all formats, both orientations, two tile switches (runs/sustained_workload.rst) | r09, e3e481f |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | r09, e3e481f |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95% | r09, e3e481f |
| coverage 90% of lines and branches | 100% of lines, 99.76% of branches | r09, e3e481f |
| core clock 937.5 ps met at SS with 5% OCV | setup +6.4 ps at SS, +154.4 at TT, +231.5 at FF (func, extracted) | r09, e3e481f |
| hold met at FF (and SS), 8 ps uncertainty | +5.2 ps at FF, +9.2 at TT, +15.3 at SS, both modes | r09, e3e481f |
| ring clock 5 ns, asynchronous | met; every crossing has a listed scheme (sign-off crossings check) | r09, e3e481f |
| scan shift at 100 MHz | setup +4092.4 ps at SS with every scan flop timed; hold as func; 16 chains shift on the final netlist (own check) | r09, e3e481f |
| full scan, clock gating | 13303 of 13307 flops are scan flops (the 4 others are reset synchronizers); every clock gate is an ICG with its test enable on scan_en | r09, e3e481f |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 52.7 / 44.5 / 42.9 ps at SS / TT / FF; insertion at most 343.9 / 268.5 / 230.2 ps (own check, nominal) | r09, e3e481f |
| clock-pin slew 60 ps (sign-off clocks check) | 45.6 ps | r09, e3e481f |
| port registers within 5% of the period of the mean arrival | 26.6 ps at most | r09, e3e481f |
| SLVT at most 25% of cells | 3.9% | r09, e3e481f |
| outline 1.5:1 at 54%, fixed at freeze | core 144.99 x 217.35 um (1.499:1), die 149.31 x 221.67 um (33097.5 um2); 51.84% after routing | r09, e3e481f |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by make check-floorplan on the stitched placement | make ci, e3e481f |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 carry only the grid (sign-off routing check) | r09, e3e481f |
| static IR drop 2% per rail | 1.25% on VDD, 1.14% on VSS (estimate: SRAM power from the specification) | r09, e3e481f |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows of 10 um; the stock classes are not judged; LVS passes; 0 router violations | r09, e3e481f |
| GDS, LEF, netlist, SS and FF timing models | written by make handoff; models within 10.1 ps of flat timing (own check, 12 ps allowed) | r09, e3e481f |

## Status

**Release 1.0** is the layout and figures of commit e3e481f, run r09: one
`make signoff` from a fresh clone of that commit, with `build/` empty at the
start, exited 0 after 8,700 s. The sign-off command gave SIGNOFF PASS
(28 checks passed, 6 with nothing to judge) and every own check passed
(`check-scan-shift`, `check-clocks`, `check-utilization`, `check-vt`,
`check-models`, `loop-report`). `signoff run --release` on that layout then
gave SIGNOFF PASS with 29 checks passed, its `record` check comparing all 37
figures with `runs/signoff.csv` (runs/r09_signoff.rst). The commits after
e3e481f change only records, documents, this file and the layout picture's
script (which shows fewer layers). The pending list
(`signoff/pending`) is empty.

Closed since r06 (runs/r07_closure_trials.rst, runs/r08_signoff.rst,
runs/r09_signoff.rst):

* Shift mode times every scan flop. `scan_en` is an input there, not a case
  analysis, which had left 12,580 registers behind clock gates untimed.
* Chains are ordered by clock gate. Hold buffers fell from 10,047 (r06) to
  3,094 (r08) and hold at FF rose from +0.3 to +5.2 ps.
* M7 and M8 straps at 10.8 um took the static drop from 1.96% to 1.25% of VDD
  (r09).
* The ECO route drops the clock nets' spacing rule, so a buffered ECO routes
  (four hold buffers on the r06 route in r07, one on the r09 route, each in a
  single pass of under 9 minutes with no marker).
* Clock-tree leaf nets are cut into pieces of at most 40 um. r08 had failed
  the sign-off clock-pin slew on one flop (81.7 ps against 60 ps); r09's worst
  pin has 45.6 ps.
* A core reset during a counter snapshot now gives the value the interface
  note states (bench case `snapshot_reset`).

Thin or resting on estimates (none of these fails a limit):

* Setup at SS has +6.4 ps, hold at FF +5.2 ps, and clock insertion at SS
  reaches 343.9 ps against 350 ps (r09).
* The timing models agree with flat timing within 10.1 ps against the check's
  12 ps tolerance (r09).
* The SRAM timing views are typical only and the macro powers are the
  specification's, so paths through the SRAMs, the power and the IR figure are
  estimates.
* The DRC deck runs on 69 of the die's 345 windows of 10 um and does not judge
  the kit's stock classes.
* The bench's `snapshot_reset` case does not show by its effect that the
  ring side sees the core in reset (runs/bench_mutants.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`).

## Test

    make ci

This is the test command that CI runs (`.ci/run` installs pytest, jq and z3
and calls it). It runs the model's unit checks, regenerates and compares the
bench vectors, the four-state check and its failing demonstration, `signoff
run --only lock,design,bench,mutants,coverage`, the same lock, design and bench
checks on the revision 1.1 copy, the counters' proof and its failing
demonstration on the 1.0 RTL, the flow through global placement
and scan stitching with the floorplan check and `signoff run --early` on that
database, and the floorplan check's failing demonstration.

`make signoff` rebuilds everything from the RTL to GDS, writes the hand-off
views, runs the whole sign-off configuration and then our own checks
(`check-scan-shift`, `check-clocks`, `check-utilization`, `check-vt`,
`check-models`, `loop-report`). It takes about two hours on 8 threads and
runs outside CI. After a change that moves the recorded figures, run it as
`make signoff SIGNOFF_FLAGS=--record` and commit `runs/signoff.csv`.
`make checks-bad loop-report-bad` shows each own check failing on a bad input.

`make handoff` writes the integrator's views of the final layout to
`build/flow/handoff/`: GDS, LEF, the Verilog netlist, SPEF for SS, TT and FF,
the SDC of each mode, and SS and FF Liberty timing models (doc/integration.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification), the interface note, the integration notes, the review table |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the testbench, the four-state check, the SRAM models |
| `model/` | the reference model, its checks, the vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, physical design and hand-off scripts, one per stage |
| `scripts/` | our own checks, the layout picture and the IR map |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
