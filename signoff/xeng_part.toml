include = "signoff/xeng_part.limits.toml"
design = "designs/xeng_part.json"

[files]
synth = "build/xeng_part/synth.v"
odb = "build/xeng_part/final.odb"
gds = "build/xeng_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's units in the partition's bench use this macro.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
