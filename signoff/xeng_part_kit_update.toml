include = ["signoff/xeng_part.limits.toml", "signoff/kit_update.toml"]
design = "designs/xeng_part.json"

[files]
synth = "build/kit_update/xeng_part/1_2_yosys.v"
odb = "build/kit_update/xeng_part/6_final.odb"
gds = "build/kit_update/xeng_part/6_final.gds"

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
