# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock.

![Placed layout, run r06](doc/layout.png)

The picture is the placement of run r06 after the clock tree (frozen 144.99 x
217.35 um core, code banks in two columns on the west side, scale banks beside
them, lanes to the east).

## Status

The design is signed off. Run r06 rebuilt it with `make signoff` from a
clean checkout, and `signoff run signoff/nantahala_dql.toml --record` on that
layout (commit afee092) gave SIGNOFF PASS with 27 checks passing and none
pending. Our own checks (scan shift, clock skew and insertion, utilization,
Vt mix) pass on the same layout. `runs/signoff.csv` holds the recorded
figures.

RTL freeze is declared at commit 9e1a836 with the outline fixed at a core of
144.99 x 217.35 um (2,685 sites by 805 rows) and a die of 149.31 x 221.67 um.
The outline gives 54% for the 17,022.5 um2 of cells, taps and macros that the
first full pass (r03) routed. From here on an RTL change needs a reason from a
report, a review or a failing test.

Note that two margins are thin. Hold at FF has 0.3 ps of slack on scan
inputs fed straight from the previous register, and static IR drop is 1.96%
of VDD against 2%. Both figures rest on the SRAMs' typical-only timing and on
the specification's macro powers, so they are estimates (runs/r06).

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of 11 bench runs matches | r06 sign-off run, daa5d78 |
| one row per cycle sustained (interval at most 100%) | 100% over 3,035 rows, all formats, both orientations, two tile switches | bench `workload`, r06, daa5d78 |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | bench `workload`, r06, daa5d78 |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 19 of 20 | r06, daa5d78 |
| coverage 90% of lines and branches | 100% lines, 99.8% branches | r06, daa5d78 |
| core clock 937.5 ps met at SS with 5% OCV | +17.9 ps setup at SS (func), extracted | r06, daa5d78 |
| hold met at FF (and SS) | +0.3 ps at FF, +13.5 ps at SS, both modes | r06, daa5d78 |
| ring clock 5 ns | met; worst setup in func at SS is on clk | r06, daa5d78 |
| full scan, clock gating | 13,300 of 13,304 flops are scan flops (the 4 not are reset synchronizers); 16 chains shift a pattern through on the routed netlist | r06 `check-scan-shift`, daa5d78 |
| clock skew 80 ps, insertion 350 ps from the corner pin | skew 64.0 / 48.9 / 54.0 ps at SS / FF / TT; insertion at most 316.9 ps at SS | r06 `check-clocks`, daa5d78 |
| clock-pin slew 60 ps (sign-off clocks check) | 45.8 ps | r06, daa5d78 |
| SLVT at most 25% of cells | 3.4% | r06 `check-vt`, daa5d78 |
| outline 1.5:1 at 54%, fixed at freeze | 144.99 x 217.35 um core; 53.17% after routing | r06 `check-utilization`, daa5d78 |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by `make check-floorplan` | r06, daa5d78 |
| signals M1 to M7 (we use M2 to M7), M8 and M9 for power | held by `make check-floorplan` and the sign-off routing check | r06, daa5d78 |
| static IR drop 2% per rail | 1.96% (VDD), 1.90% (VSS), estimate | r06, daa5d78 |
| DRC and LVS | 0 judged DRC markers, LVS passes, 0 router violations | r06, daa5d78 |
| GDS, LEF, netlist, SS and FF timing models | written by `make handoff` from the r06 layout | r06, daa5d78 |

About 50,800 cells and 13,300 flops after synthesis, 64,414 placed after the
tree and repair; power 55.5 mW on the workload at TT. The run records in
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
