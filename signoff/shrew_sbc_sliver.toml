include = "signoff/shrew_sbc.limits.toml"
name = "shrew_sbc-sliver"
design = "eco/design.json"
patience = 4

# the ECO stage's database, the flow's synthesis of the patched RTL and the
# routed base build; make passes eco and base with -D
[vars]
eco = "build/eco/layout"
resynth = "build/eco/flow"
base = "build/flow"

[files]
synth = "$resynth/synth/shrew_sbc.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# met5 and via4 carry only the supply grid, so they can be held whole; the
# grid's met4 straps and met1 rails share their layers with signal wiring
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["*u_apb*sliver_threshold*", "*u_link*sliver_threshold*", "u_link.u_settings_link.captured[65]", "u_link.u_settings_link.captured[66]", "u_link.u_settings_link.captured[67]", "u_link.u_settings_link.captured[68]", "*u_splitter*stage4_fold_*", "*u_splitter*stage5_fold_*"]
reason = "the revision adds 16 flops on existing clock leaves: the threshold in the APB register, in the settings capture register (bits 68:65) and in the core's shadow register, and the east and north fold flags of splitter stages 4 and 5"

# the revision's own limit: at most 250 cells added or moved by the ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/shrew_sbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shrew_sbc_shift.sdc"]

# the srams are placed with run-time copies of their views that carry an
# antenna gate area on every input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$eco/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the 0.04 ns transition limit of the OpenRAM view is its largest characterized slew, not a limit of the macro; the pins are held to the SDC's max_transition"

# functional mode holds the test pins low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after floorplanning and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored"

# crossings between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_calib_link.req", "u_apb.u_settings_link.req", "u_apb.u_status_link.ack", "u_link.u_calib_link.ack", "u_link.u_settings_link.ack", "u_link.u_status_link.req", "u_link.core_alive", "u_link.settings_wanted"]
reason = "handshake requests and acknowledges, and the core's alive and settings-wanted levels, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_payload", "u_apb.clear", "u_apb.sliver_threshold"]
to = ["u_link.u_settings_link.captured"]
reason = "the settings payload, threshold included, is held while its request is high and is captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.calib_address", "u_apb.calib_point"]
to = ["u_link.u_calib_link.captured"]
reason = "the calibration address and data are held while their request is high and are captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_payload"]
to = ["u_apb.u_status_link.captured"]
reason = "the status snapshot is held while its request is high and is captured only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own two-flop synchronizer"

# shift mode holds test_mode, which bypasses both reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_apb_n", "rst_core_n"]
modes = ["shift"]
reason = "in test mode each reset pin acts directly on its flops, and the tester holds both resets steady while it shifts and captures"
