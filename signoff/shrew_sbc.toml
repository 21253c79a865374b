include = "signoff/shrew_sbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/shrew_sbc.v"
odb = "build/flow/final/shrew_sbc.odb"
gds = "build/flow/final/shrew_sbc.gds"
