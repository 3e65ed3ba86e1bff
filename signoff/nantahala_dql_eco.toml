include = ["signoff/nantahala_dql.limits.toml", "signoff/nantahala_dql.common.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision 1.1 is a functional ECO on the routed release 1.0 database"

# ECO GOALS
# The estimate was made before the stage ran, from the change and the 1.0
# database.
# - Gates. Synthesis of the patched RTL gives 50,890 cells against 50,877
#   for the 1.0 RTL, with the same 13,307 flops. The ECO keeps the 1.0
#   incrementers and builds the change around their next-state nets instead.
#   For each counter that is 32 next-state gates (OA21, and AO21 for the
#   restart of bit 0), 8 NOR4 and 2 NAND4 for the all-ones compare, 4 NOR3
#   for the hold term, 1 NOR3 for the restart value, 4 snapshot inverters and
#   1 reset buffer, 53 cells. The ID adds 6 and the snapshot request at a
#   ring reset 3, so 115 cells in all.
# - Repair buffers. None are expected, because no new net has more than 8
#   loads and every new gate sits beside the registers that it serves.
# - Fill. The 115 cells are 724 sites wide. The fill is mostly two-site
#   cells, so each new cell covers about half its width in fillers plus one
#   cut at an edge, 724 / 2 + 58, about 420 fillers removed. About one free
#   site is left at an edge of each cell and gets a one-site filler, about
#   115 more cells.
# - Nets. The 115 new nets, and 148 nets of the 1.0 netlist that gain or
#   lose a pin: 68 next-state nets, 64 counter outputs, 12 register outputs
#   of the ID decode, the event terms and the request, the two resets, the
#   snapshot net and the core-alive flag, so 263. The stage drops the clock
#   tree's double-spacing rule before routing (see the ECO script), and the
#   threshold ECOs of r08 and r09 counted 166 and 168 rerouted nets for 0
#   and 2 touched nets, so the dropped rule alone counts about 166.
#   Neighbours that the router moves are set at 100, about 530 in all.
# Each goal is twice the estimate.
[[goal]]
figure = "cells_added"
max = 460

[[goal]]
figure = "cells_removed"
max = 840

[[goal]]
figure = "nets_rerouted"
max = 1060

[[goal]]
figure = "cells_moved"
max = 0
