include = "signoff/xeng_top.limits.toml"
design = "designs/xeng_top.json"

[files]
synth = "build/kit_update/xeng_top/1_2_yosys.v"
odb = "build/kit_update/xeng_top/6_final.odb"
gds = "build/kit_update/xeng_top/6_final.gds"

# UPDATED KIT
# The kit update removes the delay cells and the lowest-drive buffer and inverter, and raises the capacitance
# of Metal1 to Metal5 by 12%. Its views are derived from the installed kit into build/kit_update. The rules
# keep the kit's file name, which sign-off widens to its slow and fast corners. The banned cells keep a Liberty
# of their own as an extra library, since the frozen start still holds them and the logic comparison must see
# each swap as a resize. The ECO's final stage fails on any banned cell left in the layout.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "build/kit_update/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit_update/banned/sg13g2_banned_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit_update/banned/sg13g2_banned_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit_update/banned/sg13g2_banned_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# FROZEN DESIGN
# Cells are swapped, resized and added, and the changed nets routed again, on the signed-off database.
[frozen]
start = "build/flow/xeng_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update is closed by ECO on the signed-off layout, whose ports, pins, outline and logic stay as they are"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "xeng_part"
lef = "build/kit_update/xeng_part/xeng_part.lef"
gds = "build/kit_update/xeng_part/6_final.gds"
lib = { slow = "build/kit_update/xeng_part/xeng_part_slow.lib", typical = "build/kit_update/xeng_part/xeng_part_typ.lib", fast = "build/kit_update/xeng_part/xeng_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xeng_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_top.sdc"]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dump_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.553]
output_ns = [0.0, 2.553]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties the top's own scan_out bits low; the chains are stitched after global placement"

# STRUCTURE
# The APB registers take bits 7 to 0 of a write and return their fields with zeros above, up to bit 15 (the
# interface, section APB registers), and bits 111 to 108 of the dump beat are zero.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "APB read data above bit 15 is zero in every register, as the interface's APB register section specifies"

[[allow]]
what = "constant_output"
names = ["dump_data[108]", "dump_data[109]", "dump_data[110]", "dump_data[111]"]
reason = "bits 111 to 108 of the dump beat are zero, as the interface's dump beat table specifies"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB writes take bits 7 to 0 and ignore the rest, as the interface's APB register section specifies"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift mode, and the tester holds both resets high while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

# DECKS
# The kit's extra rules run as at a release, which leaves them out above 10,000 cells. Run over the whole
# partition they took more than an hour a tile.
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge", "u_config.loaded", "u_dump.integration_gray"]
reason = "the configuration handshake and the loaded flag pass through two-stage synchronizers each way, and the integration number crosses to pclk in Gray code, one bit changing in at least 864 cycles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_enable", "u_apb.held_length", "u_apb.held_threshold", "u_apb.held_median_step", "u_apb.held_mad_step"]
reason = "the held configuration stays still while request is raised, and the staging registers load two clk edges after the synchronized request"
