include = "signoff/xeng_part.limits.toml"
design = "designs/xeng_part.json"

[files]
synth = "build/kit_update/xeng_part/1_2_yosys.v"
odb = "build/kit_update/xeng_part/6_final.odb"
gds = "build/kit_update/xeng_part/6_final.gds"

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
start = "build/flow/xeng_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update is closed by ECO on the signed-off layout, whose ports, pins, outline and logic stay as they are"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's units in the partition's bench use this macro.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xeng_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_part.sdc"]

[[timing.port]]
name = "spine_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dump_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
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
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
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
reason = "the RTL declares the scan ports and ties scan_out low; the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in shift mode, and the tester holds rst_n high while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dump_data[106]", "dump_data[107]", "dump_data[108]", "dump_data[109]", "dump_data[110]", "dump_data[111]", "dump_data[112]", "dump_data[113]", "dump_data[114]", "dump_data[115]", "dump_data[116]", "dump_data[117]", "dump_data[118]", "dump_data[119]", "dump_data[120]", "dump_data[121]", "dump_data[122]", "dump_data[123]", "dump_data[124]", "dump_data[125]", "dump_data[126]", "dump_data[127]"]
reason = "bits 127 to 106 of the partition's dump word are reserved and always zero"

# DECKS
# The kit's extra rules run as at a release, which leaves them out above 10,000 cells. Run over the whole
# partition they took more than an hour a tile.
[decks]
extra_rules = false
