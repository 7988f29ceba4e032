include = ["signoff/xeng_top.limits.toml", "signoff/xeng_top.common.toml", "signoff/kit_update.toml"]
name = "xeng_top_bypass"
design = "build/bypass/design.json"

# BLANKING BYPASS
# The bypass revision is a functional ECO on the top after the kit update. eco/bypass.patch changes the RTL,
# the reference model and the bench, and make applies it to a copy in build/bypass/source. The reference is
# the patched RTL synthesized with the frozen settings, its banned cells swapped as for the kit update.
[files]
synth = "build/bypass/xeng_top/1_2_yosys.v"
odb = "build/bypass/xeng_top/6_final.odb"
gds = "build/bypass/xeng_top/6_final.gds"

# FROZEN DESIGN
# New cells are added beside their loads and only the nets that the change touches are routed again. No start
# cell moves, changes size or goes away.
[frozen]
start = "build/kit_update/xeng_top/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the bypass is added by ECO on the kit-updated layout, whose cells, ports, pins and outline stay where they are"

# The edit adds 42 cells and routes their 117 nets again. Repair may add a few buffers, and the antenna passes
# and the router's access repairs route some neighbouring nets again (70 in the candidate build), so the bounds
# leave room for those and no more.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 250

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
from = ["u_apb.held_enable", "u_apb.held_bypass", "u_apb.held_length", "u_apb.held_threshold", "u_apb.held_median_step", "u_apb.held_mad_step"]
reason = "the held configuration stays still while request is raised, and the staging registers load two clk edges after the synchronized request"
