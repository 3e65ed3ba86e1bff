# Bench vectors

The files in this folder are the stimulus and expected operand rows of the
top-level testbench. They are written by `python3 model/gen_cases.py tests/cases/bench`
(also `make cases`) from the reference model, with fixed seeds, and must not
be edited by hand. `make cases-check` writes them again into the build folder
and compares.

Each set of vectors is three files: `NAME.fill.hex` (fill stream),
`NAME.desc.hex` (descriptor stream) and `NAME.rows.hex` (expected rows). The
word layouts are at the top of model/gen_cases.py. A set is split into
segments, which the bench runs in the order its test procedure gives.

| Vectors | Bench runs |
| --- | --- |
| workload | `+test=workload` |
| backpressure | `+test=backpressure` |
| race | `+test=race` |
| partial | `+test=partial` |
| numeric | `+test=numeric` |
| ring | `+test=ring` |
| reset | `+test=reset_core`, `+test=reset_ring`, `+test=reset_both`, `+test=snapshot_reset` |
| review | `+test=review` |
