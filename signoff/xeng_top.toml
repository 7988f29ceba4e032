include = "signoff/xeng_top.limits.toml"
design = "designs/xeng_top.json"

[files]
synth = "build/flow/results/ihp-sg13g2/xeng_top/base/1_2_yosys.v"
odb = "build/flow/xeng_top/base/3_2_detail_place.odb"
gds = "build/xeng_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "xeng_part"
lef = "build/flow/xeng_part/base/xeng_part.lef"
lib = { slow = "build/flow/xeng_part/base/xeng_part_slow.lib", typical = "build/flow/xeng_part/base/xeng_part_typ.lib", fast = "build/flow/xeng_part/base/xeng_part_fast.lib" }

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
