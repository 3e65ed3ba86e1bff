# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock. The chip carries 128 instances.

![Routed layout, run r08](doc/layout.png)

The picture is the final routed layout of run r08 (signal metal M2 to M7 and the SRAMs): die 149.31 x 221.67 um,
code banks in two columns on the west side, scale banks beside them, lanes
against the east edge.

## Targets and results

Every figure below comes from run r08, one `make signoff` from a fresh
clone of commit 626f70d (runs/r08_signoff.rst). The 1.5:1 ratio applies to the
core, the rows' rectangle; the die adds a 2.16 um margin on every side.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of the 12 bench runs matches on the RTL, and on the synthesized and final netlists from four starts each | r08, 626f70d |
| one row per cycle sustained (interval at most 100%) | 100% over 3035 rows, longest gap 0 cycles, all formats, both orientations, two tile switches (runs/sustained_workload.rst) | r08, 626f70d |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | r08, 626f70d |
| mutants (85% of 30, 70% of 20 in control) | 100% and 95% | r08, 626f70d |
| coverage 90% of lines and branches | 100% of lines, 99.76% of branches | r08, 626f70d |
| core clock 937.5 ps met at SS with 5% OCV | setup +7.5 ps at SS, +157.0 at TT, +232.4 at FF (func, extracted) | r08, 626f70d |
| hold met at FF (and SS), 8 ps uncertainty | +5.2 ps at FF, +9.2 at TT, +14.1 at SS, both modes | r08, 626f70d |
| ring clock 5 ns, asynchronous | met; every crossing has a listed scheme (sign-off crossings check) | r08, 626f70d |
| scan shift at 100 MHz | setup +4100.1 ps at SS with every scan flop timed; hold as func; 16 chains shift on the final netlist (own check) | r08, 626f70d |
| full scan, clock gating | 13303 of 13307 flops are scan flops (the 4 others are reset synchronizers); every clock gate is an ICG with its test enable on scan_en | r08, 626f70d |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 52.2 / 47.9 / 47.6 ps at SS / TT / FF; insertion at most 343.2 / 270.3 / 233.2 ps (own check, nominal) | r08, 626f70d |
| clock-pin slew 60 ps (sign-off clocks check) | 81.7 ps | r08, 626f70d |
| port registers within 5% of the period of the mean arrival | 26.6 ps at most | r08, 626f70d |
| SLVT at most 25% of cells | 3.8% | r08, 626f70d |
| outline 1.5:1 at 54%, fixed at freeze | core 144.99 x 217.35 um (1.499:1), die 149.31 x 221.67 um (33097.5 um2); 51.81% after routing | r08, 626f70d |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by make check-floorplan on the stitched placement | make ci, e3e481f |
| signals M1 to M7, M8 and M9 for power | signals on M2 to M7; M8 and M9 carry only the grid (sign-off routing check) | r08, 626f70d |
| static IR drop 2% per rail | 1.29% on VDD, 1.18% on VSS (estimate: SRAM power from the specification) | r08, 626f70d |
| DRC and LVS | 0 judged DRC markers on 69 of the 345 windows of 10 um; the stock classes are not judged; LVS passes; 0 router violations | r08, 626f70d |
| GDS, LEF, netlist, SS and FF timing models | written by make handoff; models within 10.1 ps of flat timing (own check, 12 ps allowed) | r08, 626f70d |

## Status

Run r09 signs the block off; release 1.0 is still to be run. Run r08, one `make signoff` from a fresh
clone of commit 626f70d, passed 27 of the sign-off command's checks and every
one of our own checks. It failed the `clocks` check on a single clock pin:
`u_out.head[520]_reg/CLK` saw 81.7 ps of slew at TT against 60 ps. The clock
tree stage had cut a 159 um leaf net into pieces of equal sink count and left
that flop 105 um from its buffer. Commit e3e481f cuts leaf nets into pieces of
at most 40 um instead. Its own run from a fresh clone (r09) cut that leaf in
two, routed a one-buffer ECO on the routed block, and the sign-off command
gave SIGNOFF PASS on its layout (28 checks pass), and every own check passed
(runs/r09_signoff.rst). The release run on that layout has not been made, so
release 1.0 is not yet marked.

Closed since r06 (runs/r07_closure_trials.rst, runs/r08_signoff.rst):

* Shift mode times every scan flop. `scan_en` is an input there, not a case
  analysis, which had left 12,580 registers behind clock gates untimed.
* Chains are ordered by clock gate. Hold buffers fell from 10,047 to 3,094 and
  hold at FF rose from +0.3 to +5.2 ps.
* M7 and M8 straps at 10.8 um took the static drop from 1.96% to 1.29% of VDD.
* The ECO route drops the clock nets' spacing rule, so a buffered ECO routes
  (four hold buffers on the r06 route in r07, one on the r09 route, each in a
  single pass of under 9 minutes with no marker).
* A core reset during a counter snapshot now gives the value the interface
  note states (bench case `snapshot_reset`).

Open or thin:

* `signoff run --release` on the r09 layout, and the README table moved from r08 to r09 figures.
* Clock insertion at SS reaches 343.2 ps against 350 ps, setup at SS has
  +7.5 ps and hold at FF +5.2 ps.
* The SRAM timing views are typical only and the macro powers are the
  specification's, so paths through the SRAMs and the IR figure are estimates.
* The DRC deck runs on 69 of the die's 345 windows of 10 um and does not judge
  the kit's stock classes.

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`).

## Test

    make ci

This is the test command that CI runs (`.ci/run` installs pytest and calls
it). It runs the model's unit checks, regenerates and compares the bench
vectors, the four-state check and its failing demonstration, `signoff run
--only lock,design,bench,mutants,coverage`, the flow through global placement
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
