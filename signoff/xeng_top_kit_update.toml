include = ["signoff/xeng_top.limits.toml", "signoff/xeng_top.common.toml", "signoff/kit_update.toml"]
design = "designs/xeng_top.json"

[files]
synth = "build/kit_update/xeng_top/1_2_yosys.v"
odb = "build/kit_update/xeng_top/6_final.odb"
gds = "build/kit_update/xeng_top/6_final.gds"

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

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_enable", "u_apb.held_length", "u_apb.held_threshold", "u_apb.held_median_step", "u_apb.held_mad_step"]
reason = "the held configuration stays still while request is raised, and the staging registers load two clk edges after the synchronized request"
