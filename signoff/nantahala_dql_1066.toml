include = ["signoff/nantahala_dql.limits.toml", "signoff/nantahala_dql.common.toml", "signoff/nantahala_dql.grade_1066.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/grade_1066/flow/1_synth.v"
odb = "build/grade_1066/flow/6_final.odb"
gds = "build/grade_1066/flow/6_final.gds"

# The compute unit takes the revision without a change of its floorplan. The
# floorplan stage places the pins, and routing keeps them, so release 1.0's
# floorplan holds the pin shapes and order that its integrator was given.
[frozen]
start = "build/flow/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]
reason = "revision 1.2 keeps the die, pin shapes, layers and order of release 1.0"
