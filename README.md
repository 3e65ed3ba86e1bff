# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock.

![Placed layout, run r05](doc/layout.png)

The picture is the placement of run r05 (frozen 144.99 x 217.35 um core, code
banks in two columns on the west side, scale banks beside them, lanes to the
east).

## Status

The design is not signed off. RTL freeze is declared at commit 9e1a836 with
the outline fixed at a core of 144.99 x 217.35 um (2,685 sites by 805 rows) and
a die of 149.31 x 221.67 um. The outline gives 54% for the 17,022.5 um2 of
cells, taps and macros that the first full pass (r03) routed. From here on an
RTL change needs a reason from a report, a review or a failing test.

The second full pass (run r05) routed and streamed the frozen layout, and the
sign-off command gave SIGNOFF FAIL with 23 checks passing. Hold misses by
13.9 ps at FF and 8.7 ps at SS, because the ECO stage that repairs it did not
finish its route. Clock-pin slew misses on 9 pins, and `check-clocks` measures
98.7 ps of skew at SS. Each miss stands in `signoff/pending`.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of 11 bench runs matches | r05 sign-off run, 9e1a836 |
| one row per cycle sustained (interval at most 100%) | 100% over 3,035 rows, all formats, both orientations, two tile switches | bench `workload`, r05, 9e1a836 |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | bench `workload`, r05, 9e1a836 |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 19 of 20 | r05, 9e1a836 |
| coverage 90% of lines and branches | 100% lines, 99.8% branches | r05, 9e1a836 |
| core clock 937.5 ps met at SS with 5% OCV | +21.4 ps setup at SS (func), extracted | r05, 9e1a836 |
| hold met at FF (and SS) | -13.9 ps at FF on 145 endpoints, -8.7 ps at SS on one | r05, 9e1a836; open |
| ring clock 5 ns | met; worst setup in func at SS is on clk | r05, 9e1a836 |
| full scan, clock gating | 13,300 of 13,304 flops are scan flops (the 4 not are reset synchronizers); 16 chains shift a pattern through on the routed netlist | r05, 9e1a836 |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 98.7 / 71.4 / 78.9 ps at SS / FF / TT; insertion 346.2 ps at SS | r05 `check-clocks`, 9e1a836; skew open |
| clock-pin slew 60 ps (sign-off clocks check) | 83.6 ps at TT on 9 pins | r05, 9e1a836; open |
| SLVT at most 25% of cells | 3.3% | r05 `check-vt`, 9e1a836 |
| outline 1.5:1 at 54%, fixed at freeze | 144.99 x 217.35 um core; 52.9% after routing | r05, 9e1a836 |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by `make check-floorplan` | r05, 9e1a836 |
| signals M1 to M7 (we use M2 to M7), M8 and M9 for power | held by `make check-floorplan` and the sign-off routing check | r05, 9e1a836 |
| static IR drop 2% per rail | 1.96% (VDD), 1.61% (VSS) | r05, 9e1a836 |
| DRC and LVS | 0 judged DRC markers, LVS passes, 0 router violations | r05, 9e1a836 |
| GDS, LEF, netlist, SS and FF timing models | all written by `make handoff` from the r05 layout, which is not signed off | r05, 9e1a836 |

About 50,800 cells and 13,300 flops after synthesis, 63,456 placed after the
tree and repair; power 55.4 mW on the workload at TT. The run records in
`runs/` give the details and how each figure was made.

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`).

## Test

    make ci

This is the test command that CI runs (`.ci/run` installs pytest and calls
it). It runs the model's unit checks, regenerates and compares the bench
vectors, the four-state check and its failing demonstration, `signoff run
--only lock,design,bench,mutants,coverage`, the flow through global placement with the
floorplan check and `signoff run --early` on that database, and the floorplan
check's failing demonstration.

`make signoff` rebuilds to GDS, runs the whole sign-off configuration and
our own checks (`check-scan-shift`, `check-clocks`, `check-utilization`,
`check-vt`); it takes hours and runs outside CI.

`make handoff`, also part of `make signoff`, writes the integrator's views of the
final layout (GDS, LEF, netlist, SPEF, SDC, SS and FF Liberty) to `build/flow/handoff/`.

Other targets: `make place` (flow to detailed placement), `make loop-report`
(the window request loop's path), `make picture` (doc/layout.png from the
placed database).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the plan (specification), the interface note, the review table |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the testbench, the four-state check, the SRAM models |
| `model/` | the reference model, its checks, the vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis and physical design scripts, one per stage |
| `scripts/` | our own checks and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
