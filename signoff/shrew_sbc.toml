include = "signoff/shrew_sbc.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder, which a trial run can point elsewhere with -D
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/shrew_sbc.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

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
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
from = ["u_apb.settings_payload", "u_apb.clear"]
to = ["u_link.u_settings_link.captured"]
reason = "the settings payload is held while its request is high and is captured only on the synchronized request"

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
