include = "signoff/xeng_top.limits.toml"
design = "designs/xeng_top.json"

[files]
synth = "build/xeng_top/synth.v"
odb = "build/xeng_top/final.odb"
gds = "build/xeng_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
