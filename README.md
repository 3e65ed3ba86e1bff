# Nantahala-DQL

Nantahala-DQL is the dequantizing weight-fragment loader of an NPU's matrix
unit. It holds two tiles of packed INT4, FP4 (E2M1) or INT8 weight codes with
their BF16 scales in six SRAMs, reads fragments as descriptors name them
(untransposed or through a corner-turn), multiplies each code by its scale with
round-to-nearest-even and hands the matrix unit one row of 32 BF16 values a
cycle. It is a flat ASAP7 hard macro at 937.5 ps (1,066.7 MHz) with an 8-bit
register ring on its own 5 ns clock.

![Placed layout, run r02](doc/layout.png)

The picture is the trial placement of run r02 (140 x 210 um core, code banks in
two columns on the west side, scale banks beside them, lanes to the east).

## Status

The design is not signed off. The RTL, the testbench and the flow through
detailed placement are in place, and CI holds them through scan stitching.
A first full pass (run r03) has routed and streamed the block, but its clock
tree misses the skew and insertion limits, setup and hold miss by a few
picoseconds after extraction, and the sign-off command's full run has not been
made on it. The sign-off command's first whole run on that layout (run r04)
gave SIGNOFF FAIL with 23 checks passing; the six failing checks stand in
`signoff/pending`. The outline is fixed only at RTL freeze, which is not
declared.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| bit-exact against the reference model | every row of 11 bench runs matches | bench, e8a519d |
| one row per cycle sustained (interval at most 100%) | 100% over 3,035 rows, all formats, both orientations, two tile switches | bench `workload`, e8a519d |
| first row at most 10 cycles after acceptance | 9 cycles at every alignment | bench `workload`, e8a519d |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 19 of 20 | mutants, e8a519d |
| coverage 90% of lines and branches | 100% lines, 99.8% branches | coverage, e8a519d |
| core clock 937.5 ps met at SS with 5% OCV | +23.2 ps at placement, ideal clocks | r02, f02de67 |
| hold met at FF | -1.8 ps after routing (flow's extracted report) | r03, cb43754; open |
| ring clock 5 ns | +2,512 ps at placement | r02, f02de67 |
| full scan, clock gating | 13,396 of 13,400 flops are scan flops (the 4 not are reset synchronizers); 74 clock gates; 16 chains shift a pattern through on the routed netlist | r03, cb43754 |
| clock skew 80 ps, insertion 350 ps from the corner pin | 87.7 ps and 372.0 ps at SS after routing | r03, cb43754; open |
| SLVT at most 25% of cells | 0.8% after routing | r03, cb43754 |
| outline 1.5:1 at 54%, fixed at freeze | trial 140 x 210 um, 57.9% after routing | r03, cb43754; open until freeze |
| pins: operand east, fill and descriptor west, ring south, clock southwest | held by `make check-floorplan` | r02, f02de67 |
| signals M1 to M7 (we use M2 to M7), M8 and M9 for power | held by `make check-floorplan` | r02, f02de67 |
| static IR drop 2% per rail | 1.1% | r04 (sign-off), cb43754 |
| GDS, LEF, netlist, SS and FF timing models | GDS and netlist of r03 (LVS passes, 79 DRC markers); LEF and timing models not built | r04; open |

About 52,000 cells and 13,400 flops after synthesis; the run records in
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
