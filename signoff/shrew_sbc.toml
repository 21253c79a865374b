include = "signoff/shrew_sbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/shrew_sbc.v"
odb = "build/flow/final/shrew_sbc.odb"
gds = "build/flow/final/shrew_sbc.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
