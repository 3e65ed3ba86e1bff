include = ["signoff/nantahala_dql.limits.toml", "signoff/nantahala_dql.common.toml", "signoff/nantahala_dql.grade_1066.toml"]
design = "design.json"
# A flat 52,000-cell block with six SRAMs runs past the default time-outs.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
