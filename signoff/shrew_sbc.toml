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

# scan chains are stitched after placement; functional mode holds the test pins low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched by location after placement"
