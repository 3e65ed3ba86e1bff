include = ["signoff/nantahala_dql.limits.toml", "signoff/nantahala_dql.common.toml", "signoff/nantahala_dql.grade_1066.toml"]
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
# The estimate is made from the change and the 1.0 database.
# - Gates. Synthesis of the patched RTL gives 50,890 cells against 50,877
#   for the 1.0 RTL, with the same 13,307 flops. The ECO keeps the 1.0
#   incrementers and builds the change around their next-state nets instead.
#   For each counter that is 32 next-state gates (OA21, and AO21 for the
#   restart of bit 0), 8 NOR4 and 2 NAND4 for the all-ones compare, 4 NOR3
#   for the hold term, 1 NOR3 for the restart value, 4 snapshot inverters and
#   1 reset buffer, 53 cells. The ID adds 7 and the snapshot request at a
#   ring reset 3, so 116 cells in all.
# - Repair buffers. None are expected, because no new net has more than 8
#   loads and every new gate sits beside the registers that it serves.
# - Removed cells. The change removes no gate. The command counts no filler,
#   so the fillers that the new cells replace are not counted either.
# - Nets. The 116 new nets, and 149 nets of the 1.0 netlist that gain or
#   lose a pin: 68 next-state nets, 64 counter outputs, 13 register outputs
#   of the ID decode, the event terms and the request, the two resets, the
#   snapshot net and the core-alive flag, so 265. The router moves few
#   neighbours for so local a change: the one-buffer ECO of r09 moved none
#   beyond its own two nets. We allow 10, so 275.
# - A first trial of the stage on the r09 layout, before this estimate was
#   revised, counted 115 cells added, 0 removed and 265 nets rerouted for a
#   version with one gate fewer. It also showed that the command counts
#   neither fill nor the clock tree's dropped spacing rule, which the first
#   estimate had included.
# Each goal is twice the estimate.
[[goal]]
figure = "cells_added"
max = 232

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 550

[[goal]]
figure = "cells_moved"
max = 0
