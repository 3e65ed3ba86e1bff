Sustained workload (bench run ``workload``)
===========================================

The block must hand the matrix unit one row every 32/LANES cycles, and with
LANES = 32 that is one row a cycle. The bench run ``workload`` shows this on a
stream that changes format and orientation from one fragment to the next and
switches tiles twice. It also measures the latency of the first row of a
fragment started on an idle block, and its activity gives the power figure.

The workload
------------

The vectors (``workload`` in ``tests/cases/bench``) come in three segments.

* Segment 0 fills both tiles completely, 1,152 beats.
* Segment 1 holds 32 latency probes of 4 to 12 rows, two for each format
  code and word alignment of ``desc_base``. Each probe waits until every
  earlier row has been taken, then 3 more cycles.
* Segment 2 is the sustained stream of 39 fragments of 64 to 96 rows in three
  epochs, on tiles 0, 1 and 0. Each epoch holds 13 fragments: four drawn at
  random from the untransposed formats and alignments and transposed INT4
  and FP4, three misaligned ones (alignments 1, 2 and 3), transposed INT4,
  INT8, FP4 and INT8 (code 3) one after another, and finally untransposed
  INT8 and transposed INT8. No two neighbouring fragments have the same
  format code. The first two epochs refill 96
  lines and 12 scale blocks of the other tile while they read their own, so
  each epoch boundary switches onto freshly filled data.

``op_ready`` is held high for the whole run, and every descriptor is offered
as soon as the fill beats it depends on have been taken, so the queue is
never starved by the bench.

How throughput is measured
--------------------------

The bench samples the ports every cycle and records the cycle in which each
row is taken (``op_valid`` and ``op_ready`` high at a rising edge of ``clk``).
The measured section runs from the first row of the first fragment of segment
2 to the last row of the last one. Its interval is the number of cycles from
the first to the last row, both included, divided by the number of rows, so
100% is one row a cycle. The longest gap is the largest number of empty cycles
between two rows taken one after the other inside the section. The bench
prints both as ``FIGURE sustained_interval_pct`` and
``FIGURE sustained_max_gap_cycles``, and the sign-off command holds the
interval to the specification's 100%.

First-row latency is the number of cycles from the edge that accepts a probe
to the edge that takes its first row. The bench prints the longest latency
over all probes and over the probes of each alignment, and the sign-off
command holds the first figure to the specification's 10 cycles.

Results
-------

Two sign-off runs give the totals. Run r06 (sign-off record at commit
afee092, whose RTL, bench and vectors are those of daa5d78) and run r09
(``make signoff`` on a fresh clone of commit e3e481f) printed these in the
sign-off command's bench on the RTL. The r09 figures are also those that the
sign-off report records as ``bench_sustained_interval_pct``,
``bench_sustained_rows``, ``bench_sustained_max_gap_cycles``,
``bench_sustained_start_ns`` and ``bench_sustained_end_ns``.

=======================================  ======================  ======================
Figure, bench on the RTL                 r06                     r09
=======================================  ======================  ======================
rows in the measured section             3,035                   3,035
interval                                 100.00%                 100.00%
longest gap between rows                 0 cycles                0 cycles
section start and end                    2,103 ns and 4,950 ns   2,103 ns and 4,950 ns
first-row latency, longest               9 cycles                9 cycles
first-row latency, alignments 0 to 3     9, 9, 9, 9 cycles       9, 9, 9, 9 cycles
rows checked against the model           3,317                   3,317
=======================================  ======================  ======================

The workload vectors are the same in both runs. The r09 RTL differs from
r06's in the register ring, which waits for the core before it copies a
counter snapshot, and that does not touch the operand path. Run r08 (commit
626f70d) had the RTL, bench and vectors of r09 and printed the same figures.

The bench of r06 printed no figures for each fragment. We added that print
(one ``FRAGMENT`` line for each fragment of segment 2) and first ran it on the
RTL on the working tree on top of 8060a24, with the sign-off command's bench
(``--only lock,design,bench,mutants,coverage``). Commit 626f70d carries the
print, so r08 and r09 printed the lines in their own bench on the RTL, and they
match those of the earlier run entry for entry. They give the table below. The
entry is the descriptor's line in ``workload.desc.hex``, cycles count from the
fragment's first row to its last, both included, and the longest gap counts
the empty cycles before the fragment's first row and between its rows.
Transposed fragments start on a line, because the two low bits of
``desc_base`` are ignored.

=====  ====  =============  ============  =========  ====  ======  ===========
Entry  Tile  Format         Orientation   Alignment  Rows  Cycles  Longest gap
=====  ====  =============  ============  =========  ====  ======  ===========
99     0     INT4           untransposed  3          72    72      0
100    0     FP4            untransposed  3          88    88      0
101    0     INT4           untransposed  1          68    68      0
102    0     INT8 (code 3)  untransposed  3          78    78      0
103    0     FP4            untransposed  1          76    76      0
104    0     INT4           untransposed  2          96    96      0
105    0     INT8 (code 3)  untransposed  3          92    92      0
106    0     INT4           transposed    line       64    64      0
107    0     INT8           transposed    line       96    96      0
108    0     FP4            transposed    line       96    96      0
109    0     INT8 (code 3)  transposed    line       64    64      0
110    0     INT8           untransposed  3          91    91      0
111    0     INT8 (code 3)  transposed    line       64    64      0
112    1     FP4            untransposed  2          72    72      0
113    1     INT8           untransposed  1          64    64      0
114    1     INT8 (code 3)  untransposed  3          92    92      0
115    1     FP4            untransposed  3          68    68      0
116    1     INT8 (code 3)  untransposed  1          77    77      0
117    1     INT4           untransposed  2          86    86      0
118    1     FP4            untransposed  3          84    84      0
119    1     INT4           transposed    line       64    64      0
120    1     INT8           transposed    line       96    96      0
121    1     FP4            transposed    line       64    64      0
122    1     INT8 (code 3)  transposed    line       64    64      0
123    1     INT8           untransposed  2          64    64      0
124    1     INT8 (code 3)  transposed    line       64    64      0
125    0     FP4            untransposed  1          65    65      0
126    0     INT4           transposed    line       96    96      0
127    0     INT8 (code 3)  untransposed  0          76    76      0
128    0     FP4            untransposed  2          84    84      0
129    0     INT8           untransposed  1          94    94      0
130    0     INT8 (code 3)  untransposed  2          68    68      0
131    0     INT4           untransposed  3          76    76      0
132    0     FP4            transposed    line       96    96      0
133    0     INT8           transposed    line       64    64      0
134    0     FP4            transposed    line       64    64      0
135    0     INT8 (code 3)  transposed    line       96    96      0
136    0     INT8           untransposed  2          88    88      0
137    0     INT8 (code 3)  transposed    line       64    64      0
total                                                3035  3035    0
=====  ====  =============  ============  =========  ====  ======  ===========

Every fragment took exactly as many cycles as it has rows, and no cycle was
lost at a format change, an orientation change or either tile switch
(entries 111 to 112 and 124 to 125).

RTL and netlists
----------------

The totals above come from the RTL. The netlists were run by the sign-off
command's gate simulation, which ran ``workload`` on the synthesized netlist
and on the final netlist exported from the routed layout, each from three
random starts and from all ones.

* In r06 all eight gate-level runs printed the same totals as the RTL
  (100.00%, 3,035 rows, longest gap 0, latency 9 at every alignment) and
  passed. That bench had no ``FRAGMENT`` print.
* In r09 all eight gate-level runs printed the same totals as the r09 RTL and
  the same 39 ``FRAGMENT`` lines, so the table for each fragment holds for the
  synthesized and the final netlist of r09 as well, and all eight passed. The
  eight runs of r08 printed the same.

The gate simulation takes cells with no delay, so these figures count cycles
of the logic and say nothing about timing, which static timing analysis
covers at 937.5 ps. The sign-off report records figures from the bench on the
RTL only. The gate-level figures were read from the logs of its gate
simulation.

What the run does not show
--------------------------

* ``op_ready`` never falls, so recovery from back-pressure is left to the
  ``backpressure`` runs, which check data and held rows but measure no rate.
* The queue is kept full. A descriptor offered late, or a fragment waiting
  for its tile's fill, leaves gaps that this run does not measure.
* No fragment is shorter than 64 rows. The plan (section Throughput) notes
  that a transposed fragment after an untransposed one on the same tile
  needs about 40 rows of the earlier one to fetch its first block, so
  shorter fragments may not sustain one row a cycle.
