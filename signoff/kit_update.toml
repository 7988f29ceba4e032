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
