include = ["signoff/xeng_top.limits.toml", "signoff/xeng_top.common.toml"]
design = "designs/xeng_top.json"

[files]
synth = "build/flow/results/ihp-sg13g2/xeng_top/base/1_2_yosys.v"
odb = "build/flow/xeng_top/base/6_final.odb"
gds = "build/flow/xeng_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "xeng_part"
lef = "build/flow/xeng_part/base/xeng_part.lef"
gds = "build/flow/xeng_part/base/6_final.gds"
lib = { slow = "build/flow/xeng_part/base/xeng_part_slow.lib", typical = "build/flow/xeng_part/base/xeng_part_typ.lib", fast = "build/flow/xeng_part/base/xeng_part_fast.lib" }

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_enable", "u_apb.held_length", "u_apb.held_threshold", "u_apb.held_median_step", "u_apb.held_mad_step"]
reason = "the held configuration stays still while request is raised, and the staging registers load two clk edges after the synchronized request"
